r32: release 1.1 through make signoff
=====================================

r32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit ``b99db1f``,
and is the run of release 1.1. Its build folder was seeded with the stages of run r28 from
synthesis to the ECO stage. Between ``14d6361``, which r28 built, and ``b99db1f`` no input of
those stages changed (``flow/eco.tcl`` is back to r28's), so make's content stamps matched
and it redid the leakage stage onwards, from 20:31 to 21:25 on the machine's clock. r28 took
those stages 1 h 32 min from an empty build folder. So this is not a run from an empty build
folder, and the stages before the leakage stage were run once, by r28.

Against release 1.0 (r24) it carries the received CRC behind a gate, LVT gates and gate leaves
and RVT ``BUFx6f`` free leaves in the rx trees, the zeroed candidate word of the lane front
end, the global-route stage with mirroring inside its last incremental route and a last setup
repair, the scan reorder weighed by hold skew, and setup by threshold voltage in the leakage
stage (records r27 and r28).

Flow
----

The flow up to the ECO stage is r28's (``runs/r28_release_attempt.rst``): global route at
-46.7 ps after repair, detailed route clean, and the ECO stage at -11.7 ps of setup at SS on
three clock gate enables. The leakage stage first made two cells of the worst paths faster,
each one swap timed on the extracted wires::

    before     SS  core_clk    setup WNS    -11.7 ps, TNS      -30.6 ps, failing     3; hold WNS      9.4 ps, failing     0
    setup by threshold voltage: 2 cells made faster, worst setup 6.7 ps at SS (-11.7 ps before)
      g_lane\[5\].u_lane_fifo.read_gray_q\[0\]$_SDFFCE_PP0P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
      u_core_reset_sync.reset_n_sync$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL

Both are launch flops of the failing enables, lane 5's FIFO read pointer and the core reset
synchroniser. It then took 9,659 of 10,190 data cells and 2,866 of 3,223 clock cells to a
higher threshold voltage::

    setup WNS at SS: 6.7 ps before, 7.2 ps after
    hold WNS at FF: 3.5 ps before, 3.7 ps after
    core_clk at SS: skew 77.5 ps before, 58.5 ps after; insertion 344.9 ps before, 344.7 ps after

Hold buffers: 1,765 from the tree stage, 478 from global route and 334 from the ECO stage, 2,577
in all against r24's 3,055.

Sign-off
--------

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst figures::

    setup/func/SS   +7.2 ps   u_core_reset_sync.reset_n_sync to g_bank[4].u_gate_fifo_read.u_icg/ENA
    hold/func/FF    +3.7 ps   g_lane[4].u_lane_fifo.reset_request_q to g_lane[2].u_lane_fifo.reset_request_q/SI, the same in shift
    hold/func/TT    +16.1 ps  paddr[3] to request_address[1]/D
    slew/func/TT    39.8 ps (at most 60) at g_lane[6].u_lane_rx.push_entry[42]/CLK
    port skew/TT    19.8 ps (at most 44.6) for core_clk, 22.3 ps (at most 89.1) for rx_fclk1
    signal slew     301.8 ps (at most 320) at g_lane[4].u_lane_fifo.cell_397/B, SS
    ir drop/VDD     1.88% (at most 2.5)
    power total     28.31 mW on the run test=sustained, mode func, corner SS

The mutant draw catches 96.7% of all mutants and 100% of control mutants. Its one survivor is
number 22, which ``formal/mutant24`` proves unable to reach an output.

Own checks
----------

Scan shift, the four-state simulation, the clock report and the area report pass, and the
views read back at SS, TT and FF. The power ratio fails::

    PASS  scan shift: 8 chains, 12680 flops, each bit out after exactly its chain length
    PASS  xprop: no output unknown after reset in 33834 checks
    PASS  clock report: core_clk, lanes and rx_fclk within their limits at SS, FF, TT
    PASS  area report: utilisation 53.4%, outline 0.750, SLVT 0.7%, 49889 cells
    FAIL  power ratio: idle is 47.2% of full load, limit 15%
    checks: 4 passed, 1 failed
    PASS  views SS
    PASS  views TT
    PASS  views FF

The power ratio reads 3.940 mW in idle against 8.352 mW at full load, standard cells at SS on
the sign-off command's extraction (``runs/power_ratio.txt``, ``runs/power_breakdown.txt``).

.. list-table::
   :header-rows: 1

   * - 
     - r24 (release 1.0)
     - r32 (release 1.1)
   * - setup at SS, hold at FF
     - +4.8, +2.7 ps
     - +7.2, +3.7 ps
   * - core_clk skew and insertion at SS
     - 58.0, 340.0 ps
     - 58.5, 344.7 ps
   * - rx_fclk insertion at SS
     - 127.9 to 129.7 ps
     - 136.8 to 143.8 ps
   * - worst lane spread at SS
     - 12.9 ps
     - 22.0 ps (lane 4)
   * - clock pin slew at TT
     - 51.1 ps
     - 39.8 ps
   * - cells, utilisation, SLVT
     - 50,787, 53.7%, 1.6%
     - 49,889, 53.4%, 0.7%
   * - hold buffers
     - 3,055
     - 2,577
   * - idle, full load, ratio
     - 4.82, 9.02 mW, 53.4%
     - 3.94, 8.35 mW, 47.2%
   * - full-load power with the SRAMs at 2.0 mW
     - 28.96 mW
     - 28.31 mW

The rx trees' LVT gates and leaves put the latest rx sinks 7 to 14 ps later than r24's, and the
RVT free leaves put each lane's earliest capture flop 6 to 16 ps later (lane report,
``runs/lane_skew.rst``).
Lane 4's capture flops hang on two free leaves, 21.9 ps apart at SS, which sets its spread.

How far a rerun moves the figures
---------------------------------

A second ``make signoff THREADS=8`` from a clean clone of release 1.0's commit ``9b25eac`` gave
the same verdict and own checks as r24, but its pre-ECO setup read -6.1 ps against r24's
-3.8 ps, and it ended at setup +5.5 ps, hold +2.1 ps and core_clk skew 53.4 ps against +4.8,
+2.7 and 58.0. That run's build is not on this machine, so we took r24's inputs through the
flow again, stage by stage, each at 8 threads, and compared the databases byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - rerun against r24
   * - synthesis to the tree stage (netlist, floorplan, scan, power grid, placement,
       stitching, tree and tree repair, chain list)
     - identical, every stage's input hashes too
   * - global route, from r24's tree database
     - reports and timing identical; the database differs in one flop,
       ``g_lane[6].u_lane_fifo.status_q[1][0]``, mirrored in r24 and not in the rerun
       (15,752 against 15,751 cells mirrored)
   * - detailed route, twice from r24's global-route database
     - identical to r24's routed database both times
   * - extraction and pre-ECO timing, from r24's routed database, at 1 and 8 threads
     - identical (SPEF apart from its date line), setup -3.8 ps
   * - detailed route, extraction and pre-ECO timing from the rerun's global-route database
     - routed differently on 9,270 of 51,415 nets, pre-ECO setup -2.7 ps

The one step that does not repeat is ``optimize_mirroring`` in the global-route stage. In a
public version of its source (OpenROAD's ``src/dpl/src/OptMirror.cpp`` at commit ``01fa3de``,
read through a code index, since the installed build's source is not on this machine), the
command sorts the nets by wire length alone, keeps their boxes in a map keyed by the net's
memory address and flips cells greedily in that order, so cells with equal gains can come out
either way when the memory layout changes. Run alone on the same database, the command gave
one result in each of 36 runs with the usual memory allocation and two results (13,744 and
13,745 cells mirrored) when the allocator was told to scatter its pages. In the flow, the
global route's threads set that layout. OpenROAD pull request 10573, "dpl: make
optimize_mirroring deterministic" (github.com/The-OpenROAD-Project/OpenROAD/pull/10573), is
marked merged in its public thread, whose comments date from June 2026. Only the thread was
read, not its change, so what it alters is not stated here, and whether the installed 26Q2
build holds it is not known. The same command runs in the placement and tree stages as well,
which repeated in every comparison above.

We cannot make the stage repeat with the installed build, short of taking mirroring out of it,
and release 1.1 keeps it, inside the stage's last incremental route. One flip there changed
18% of the routed nets and moved pre-ECO setup by 1.1 ps, and the three pre-ECO figures on
9b25eac's inputs now known are -2.7, -3.8 and -6.1 ps. The spread that the margins must cover
is therefore about 3.4 ps of pre-ECO setup, and, from the two full runs of 1.0, 0.7 ps of
final setup, 0.6 ps of final hold and 4.6 ps of core_clk skew. Release 1.1's final margins
(setup +7.2 ps, hold +3.7 ps, skew 21.5 ps under its limit) are above that spread, though the
ECO stage's own spread on 1.1 is larger: r28's ECO left -11.7 ps, which the leakage stage's
threshold-voltage step then mended. A later OpenROAD build that holds that pull request should
be run twice and compared in the same way.

CI
--

``.ci/run`` in a clean clone of ``b99db1f``, with an empty HOME and ``THREADS=4``: 4 passed, 0
failed, in 8 min 36 s.

Not run
-------

A run of ``b99db1f`` from an empty build folder. The hold report by class (``make
hold-report``) was not run, so the hold buffers are counted from the stages' logs only.
