r40 and r41: release 1.3, the lost-entry mend and LVT rx gates
================================================================

Release 1.3 carries one RTL change against 1.2. A lane FIFO drops a push that finds it full, and
the bank writer joined the entries of two frames of one crossing around such a loss (review row
D7). Commit ``ca9a164`` adds the ``gap`` field to the FIFO entry, set on the first entry written
after a lost push, and the writer never joins such an entry to the lane's open frame. r40 built
that RTL from synthesis, and r41 redid the leakage stage and everything after it with the rx gate
step of commit ``f5ccaf4``.

r40
---

r40 is ``make gds views THREADS=8`` in a checkout of ``ca9a164`` with an empty build folder for
the level, from 17:46 to 19:41 on the machine's clock, then ``make signoff-berounka_tmux
SIGNOFF_FLAGS=--record`` in the same folder at ``80dd9d5``, which changes no input of the flow.
CI and ``make formal`` ran beside it for part of the time.

Synthesis gave 44,161 cells against r39's 43,623. The tree stage built the same rx trees (116
gates a group) and repaired setup to -23.7 ps at SS, against -50.1 ps in r38. Both ECO routes
stopped on a pin without access point (DRT-1231) and were finished in a second session, as the
stage is written to do::

    routed     SS  core_clk    setup WNS    -34.2 ps, TNS     -159.9 ps, failing     9   (global route)
    repaired   SS  core_clk    setup WNS    -31.0 ps, TNS      -44.3 ps, failing     4
    routed     SS  core_clk    setup WNS     -3.4 ps, TNS       -7.8 ps, failing     3   (detailed route)
    ECO route 1: stopped after 320 s, pin g_lane\[8\].u_lane_fifo.u_sync_write_pointer.d\[2\]$_SDFFCE_PP0P_/SE without access point
    ECO route 2: 0 violations after 726 s
    repaired 1 SS  core_clk    setup WNS     -9.3 ps, TNS      -21.8 ps, failing     4
    repaired 2 SS  core_clk    setup WNS     -3.7 ps, TNS       -3.7 ps, failing     1
    setup by threshold voltage: 5 cells made faster, worst setup 5.9 ps at SS (-3.7 ps before)
    clock cells: 3205 tried, 2743 swapped, 462 left as they were
    core_clk at SS: skew 77.0 ps before, 53.7 ps after; insertion 344.7 ps before, 344.6 ps after

The sign-off command passed (``SIGNOFF PASS berounka_tmux: 28 passed``) with setup +6.8 ps and
hold +4.8 ps, and the own checks passed but the power ratio, which read 49.2% against release
1.2's 49.0%::

    idle   340-2835    2.373     1.511     0.370     4.255     0.773    100.0%
    full   540-6528    4.971     3.326     0.351     8.649     7.989    100.0%

The power breakdown put the rise in the clock networks that idle and full load share. Idle
leakage rose from 0.341 to 0.370 mW, and of that the core_clk clock cells took 30.6 uW: 131 SLVT
``BUFx12f`` buffers leak 69 uW against 84 and 44 uW in r38. The ECO stage left core_clk insertion
at 344.7 ps, where r38 had 336.4 ps, and the leakage stage keeps it at 340 ps or below, so that
stage raised 2,743 clock cells against r39's 2,849. The ungated core_clk branch also took 0.035
mW more in idle (35 tree cells against 33). None of it comes from the new RTL, whose 72 flops
(a ``gap`` bit for each FIFO place and entry register, and ``lost_q`` for each lane) add 0.008
mW to the FIFO write sides in idle.

The listed figure of the miss may not get worse, and the core_clk tree cannot give the stage
more room without a new tree stage. The rx_fclk trees can. Their 348 SLVT gates leak 101 uW
(a sixth of that at LVT), and r40's groups reach their latest sinks at 126.2 to 129.7 ps at SS
against the 150 ps limit. With every gate at LVT on r40's final database and the sign-off
parasitics, they read 133.4 to 137.6 ps, with setup and hold unchanged. Commit ``f5ccaf4``
therefore adds a step to the leakage stage that tries each rx gate at LVT and keeps it while its
group's latest sink stays under 140 ps at SS.

r41
---

r41 is ``make gds views THREADS=8`` in r40's build folder at ``128f225``, which redid the
leakage stage and the stages after it, then ``make signoff-berounka_tmux
SIGNOFF_FLAGS=--record``. CI ran beside it for its first 25 minutes.

The leakage stage made the same data and clock swaps as in r40, and then took every rx gate to
LVT, with nothing swapped back by the design check::

    clock cells: 3205 tried, 2743 swapped, 462 left as they were, 830 s
    rx_fclk gates: 348 tried, 348 to LVT; latest sink at SS 126.2/129.7/129.0 ps before, 133.6/137.9/137.0 ps after, limit 140 ps; 867 s
    setup WNS at SS: 5.9 ps before, 6.8 ps after
    hold WNS at FF: 3.1 ps before, 4.9 ps after

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst figures::

    setup/func/SS   +6.8 ps   u_sequencer.gap_q[3] to g_bank[4].u_bank.u_gate_datapath.u_icg/ENA
    hold/func/SS    +4.8 ps   u_regs.address_q[8] to response_rdata[28]/SI
    hold/func/FF    +4.9 ps   g_bank[4].u_bank.lane_present[1] to g_bank[4].u_bank.lane_data[126]/SI
    slew/func/TT    50.0 ps (at most 60) at g_slot[3].u_slot_port.nonzero_q[1]/CLK
    port skew/TT    24.2 ps (at most 44.6) for core_clk
    signal slew     302.4 ps (at most 320) at g_lane[7].u_lane_fifo.cell_387/B, FF
    ir drop/VDD     1.88% (at most 2.5)
    power total     28.44 mW on the run test=sustained, mode func, corner SS

The mutant draw catches 96.7% of all mutants and 100% of control mutants, with number 22 the
one survivor, as before. In r40, run with CI and ``make formal`` beside it, the sign-off command
left control mutant 105 (the reset value of ``select_load_q``) undecided and counted it as a
survivor (95%), which ``formal/mutant106`` proves unable to reach an output at ``ca9a164``.

Own checks::

    PASS  scan shift: 8 chains, 12752 flops, each bit out after exactly its chain length
    PASS  xprop: no output unknown after reset in 33834 checks
    PASS  clock report: core_clk, lanes and rx_fclk within their limits at SS, FF, TT
    PASS  area report: utilisation 53.4%, outline 0.750, SLVT 0.8%, 49953 cells
    FAIL  power ratio: idle is 48.2% of full load, limit 15%
    checks: 4 passed, 1 failed
    PASS  views SS
    PASS  views TT
    PASS  views FF

The clock report at SS, driving cell included::

    clock       6717     290.9     344.6      53.7       344.6   core_clk, limits 80 and 350 ps
    group 0     1985      14.5     107.6       133.4   rx_fclk0, limit 150 ps
    group 1     1985      14.5     108.9       137.6   rx_fclk1, limit 150 ps
    group 2     1985      14.5     107.9       136.6   rx_fclk2, limit 150 ps

Hold buffers, by ``make hold-report`` on the ECO stage's database, which r41 shares with r40:
1,769 from the tree stage, 499 from global route and 130 from the ECO stage, 2,398 in all
against r38's 2,526.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r38 (release 1.2)
     - r40
     - r41 (release 1.3)
   * - setup, hold
     - +6.5 ps, +4.5 ps
     - +6.8 ps, +4.8 ps
     - +6.8 ps, +4.8 ps
   * - rx_fclk insertion at SS, driving cell included
     - 127.1 to 132.8 ps
     - 126.2 to 129.7 ps
     - 133.4 to 137.6 ps
   * - worst lane spread at SS
     - 7.7 ps
     - 11.1 ps
     - 10.9 ps
   * - core_clk insertion and skew at SS
     - 340.0, 55.8 ps
     - 344.6, 53.7 ps
     - 344.6, 53.7 ps
   * - placed cells, utilisation, SLVT
     - 49,404, 53.1%, 1.5%
     - 49,953, 53.4%, 1.5%
     - 49,953, 53.4%, 0.8%
   * - idle, full load, ratio
     - 4.19 mW, 8.56 mW, 49.0%
     - 4.26 mW, 8.65 mW, 49.2%
     - 4.09 mW, 8.48 mW, 48.2%

Against r40, the rx gates take 0.025 mW less clock power a group in idle (0.030 against 0.055
mW) and leak 15.9 uW in all against 101.1 uW, which takes 0.17 mW off both idle and full load
(``runs/power_breakdown.txt``; r38's is kept as ``runs/power_breakdown_r38.txt``). The power
ratio stays in ``signoff/pending`` with the new figure.

What was not run
----------------

r41 is not a run from an empty build folder: its stages up to the ECO stage are r40's, which
was one, on the same inputs. The 16-lane level was not built with the RTL of ``ca9a164`` or the
rx gate step. No ECO script or metal patch was made outside the flow.
