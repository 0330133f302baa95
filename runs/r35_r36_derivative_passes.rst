r35 and r36: first full passes of the 16-lane level
===================================================

Both runs are ``make signoff-level LEVEL=berounka_tmux16 THREADS=7`` from an empty build folder.
r35 built commit ``ea5600f`` (its tree target 345 ps, the fifth tree of r34) in the project's
checkout, and r36 built ``31f76c5`` (the row taps and trunk that the specification describes,
target 325 ps) in a separate work tree. They ran side by side with other work. r36 took from
00:16 to 02:56 up to the end of the sign-off command: synthesis to global route in 18 minutes,
detailed route 22, the ECO stage 34, the leakage stage 14, final database, GDS and views 16,
and the sign-off command 40.

Sign-off
--------

::

    r35  SIGNOFF FAIL berounka_tmux16 (not signed off): 26 passed; failed: ir, electrical, record
    r36  SIGNOFF FAIL berounka_tmux16 (not signed off): 26 passed; failed: ir, electrical, record

            fail slew/func/SS: 53 pins over; worst g_lane[12].u_lane_fifo.cell_391/B 0.3461 ns (at most 0.32)
            fail drop/VDD: 2.9198 % (at most 2.5), 18.4 mV at g_bank[2].u_bank.u_sram.u_ram (65.222, 90.288)
            fail drop/VSS: 2.5198 % (at most 2.5), 15.9 mV at g_bank[7].u_bank.u_sram.u_ram (142.658, 184.944)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r35
     - r36
   * - setup, worst of both modes and three corners
     - +8.4 ps (SS)
     - +6.0 ps (SS)
   * - hold
     - +5.4 ps (FF)
     - +4.7 ps (SS)
   * - core_clk insertion and skew at SS (clock report)
     - 362.9 ps (over 350), 43.5 ps
     - 348.0 ps, 49.9 ps (FF: 230.4, 52.0)
   * - rx_fclk insertion at SS, worst lane spread
     - 136.1 to 140.0 ps
     - 136.7 to 140.4 ps, 16.5 ps (lane 14)
   * - signal slew
     - 334.9 ps, 29 pins over 320
     - 346.1 ps, 53 pins over 320
   * - static IR drop, VDD and VSS
     - 2.92%, 2.52%
     - 2.92%, 2.52%
   * - placed cells, utilisation, SLVT
     - 65,026, 53.8%, 0.5%
     - 64,487, 53.7%, 0.6%
   * - power (sign-off, SS, SRAMs at 2.0 mW)
     - 37.6 mW
     - 37.6 mW
   * - idle-to-full power ratio
     - 48.2% (5.28 against 10.95 mW)
     - 48.5% (5.30 against 10.93 mW)
   * - scan shift, four-state check
     - pass (8 chains, 16,541 flops; 33,834 samples)
     - pass, and the views read-back at SS, TT and FF

The rx_fclk figures above leave out the port's driving cell, as the clock report did until
commit ``0443c3f``. Counted as core_clk is, with the cell, they are about 26 ps higher
(estimate from the 12-lane level).

Both runs predate the pending rows of this level, which now list ir, the slew items of
electrical and record with these figures, so the same result reads as open, not signed off.
DRC, LVS, routing, antenna, crossings, equivalence, gate-level simulation, the bench, coverage
(100% and 100%) and mutants pass in both. ``record`` fails because ``runs/signoff.csv`` has
no row for this level.

The ECO stage at 16 lanes
-------------------------

Setup after detailed route was -30.5 ps (r35) and -40.4 ps (r36) at SS. The ECO stage then
made it far worse while reading it better::

    r36  routed     SS  core_clk    setup WNS    -40.4 ps, TNS     -157.2 ps, failing     7
         repair 1   SS  core_clk    setup WNS      6.7 ps, TNS        0.0 ps, failing     0
         repaired 1 SS  core_clk    setup WNS   -101.7 ps, TNS    -1352.5 ps, failing    31
         repair 2   SS  core_clk    setup WNS      6.2 ps, TNS        0.0 ps, failing     0
         repaired 2 SS  core_clk    setup WNS   -112.9 ps, TNS    -1632.6 ps, failing    32

Every failing path is one class: lane 12's FIFO read pointer, through the Gray decode that
selects one of four entries for the 88 multiplexer bits of the head entry, across the left
macro column of row 3 to bank 6's entry register. Once routed, the ECO's slew repair, which
timed without wire (review row L5), had put a ``BUFx16f`` on the select net of 93 loads, whose
wire then gave 361 ps of slew at the multiplexer and 119 ps of wire delay. At 12 lanes the same
gap was 15 to 31 ps. The leakage stage's threshold-voltage step took setup back::

    r35  setup by threshold voltage: 7 cells made faster, worst setup 7.7 ps at SS (-96.1 ps before)
    r36  setup by threshold voltage: 7 cells made faster, worst setup 6.1 ps at SS (-112.9 ps before)

Both times it took lane 12's read pointer flops and its decode to SLVT, but the select net's
slew stays over the limit. The plan is to mend that net before routing (a driver sized for its
load and a copy of the decode for each half of the entry), so that the ECO has nothing to buffer
there.

Static IR drop
--------------

The grid is the 12-lane level's. With four SRAMs in a column and 5.5 to 7.7 um between them,
a column's SRAMs reach M6 through five strap pairs for 8 mW, where at 12 lanes eight pairs
carried 6 mW. Review row V4 foresaw it, and the specification's estimate of 1.92% left it out.
The fix is M6 strap pairs over the macros of this level, which cost about 40 of the 656 M6
tracks over a column.

What was not run
----------------

r35's views read-back did not run: the stamps of its build folder saw the flow files that had
changed in the checkout since the run began, and the step started to rebuild the level from
synthesis, so it was stopped. The command that stopped it matched r36's top-level make as well,
whose sign-off command went on to its end. r36's own checks and views read-back were then run
in its work tree with ``make checks`` and ``make views-check`` (``LEVEL=berounka_tmux16
THREADS=7``), on the same build. Neither run wrote the per-lane skew report, the power breakdown
or the integration figures of this level.
