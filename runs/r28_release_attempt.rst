r28: first release run of 1.1, stopped on setup after the ECO stage
=====================================================================

r28 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``14d6361``, from an empty build folder, started at 17:36. It carried every change of trial
r27 that was kept, and the zeroed candidate word of the lane front end. We stopped it at 19:08,
in the views after the final stage, because its ECO stage had ended with setup missed at SS,
so its sign-off could not pass. CI (``.ci/run`` in a clean clone of ``14d6361``, empty HOME,
``THREADS=4``) passed beside it, 4 passed and 0 failed in 8 min 35 s.

Stages
------

::

    rx_fclk[0]: 52 gates (20 driving their flops, 96 gate leaves), 237 free flops on 15 leaves, 12 branches, 3 roots
    padding: 245 cells, core_clk sinks from 287.6 to 332.0 ps after legalisation
    repaired     SS  core_clk  setup WNS    -37.2 ps, TNS       -53.9 ps, failing     4, hold WNS     11.5 ps
    routed     SS  core_clk    setup WNS    -84.4 ps, TNS     -237.1 ps, failing    12; hold WNS     14.9 ps, failing     0
    repaired   SS  core_clk    setup WNS    -46.7 ps, TNS      -82.2 ps, failing     3; hold WNS     13.8 ps, failing     0

The last two lines are global route before and after repair. Detailed route ended with no
violation. In the ECO stage (run at 8 threads, two rounds)::

    routed     SS  core_clk    setup WNS    -17.1 ps, TNS      -42.8 ps, failing     5; hold WNS     15.1 ps, failing     0
    repair 1   SS  core_clk    setup WNS      4.4 ps, TNS        0.0 ps, failing     0; hold WNS     19.5 ps, failing     0
    round1     SS  core_clk    setup WNS    -17.7 ps, TNS      -64.6 ps, failing     6; hold WNS     10.2 ps, failing     0
    repair 2   SS  core_clk    setup WNS      3.4 ps, TNS        0.0 ps, failing     0; hold WNS     10.2 ps, failing     0
    repaired 2 SS  core_clk    setup WNS    -11.7 ps, TNS      -30.6 ps, failing     3; hold WNS      9.4 ps, failing     0

The first round's route stopped twice on a pin without an access point next to a new cell
(DRT-1231) and ended clean at its third attempt, each in a new session. The second round's
route ended clean at its first.

Cause
-----

The three endpoints left are clock gate enables: ``_56951_``, the fine gate of lane 5's bank
entry registers on the ungated branch, whose enable comes from lane 5's FIFO read pointer
(-11.7 ps), and the FIFO read gates of banks 4 and 5, whose enables come from the core reset
synchroniser (-9.7 and -9.3 ps). The first path launches at 286 ps and the gate's clock pin is
at 183 ps, because the gate sits above its own subtree. Its data path runs through the read
pointer's fanout, a ``BUFx2`` of 29 loads, an ``INVx1`` of 13 and a ``BUFx6f`` of 78.

Each round's repair reached its target on its own timing and missed it once the changed nets
were routed and extracted: +4.4 ps read -17.7 ps, and +3.4 ps read -11.7 ps. The repair times
the nets that it changes on estimated wires and the others on extracted ones, and on these
high-fanout nets the estimate was 15 to 22 ps too kind. In r24 the same comparison was within
1 ps (+5.3 against +4.3 ps). The repair stopped at zero slack, so it had no room for that error.

Fix
---

The ECO stage now repairs setup to a 20 ps margin, and counts every endpoint under that margin
as one to repair (commit ``27fc4f9``). Run r29 takes it through ``make signoff``.

Figures
-------

The tree stage padded 245 cells (r24: 293) and made 1,113 cells SLVT (1,371). Hold buffers:
1,765 from the tree stage, 478 from global route and 334 from the ECO, 2,577 in all against
r24's 3,055. The leakage stage swapped 9,655 of 10,190 data cells and 2,863 of 3,223 clock
cells to a higher threshold voltage, and took core_clk skew at SS from 77.5 to 58.5 ps with
insertion at 344.7 ps.

Not run
-------

The views, the sign-off command and the project's own checks, since the run was stopped.
