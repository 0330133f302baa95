r11: make signoff from a clean checkout
=======================================

r11 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone, with the fixes of
r10 and the balanced tree. It stopped twice in the ECO stage and was resumed in the same
clone after each fix was committed. Only the ECO stage and those after it were redone, since
no earlier stage's inputs had changed.

.. list-table::
   :header-rows: 1

   * - segment
     - commit
     - wall time
     - end
   * - synthesis to ECO
     - 314d48c
     - 1:10:45
     - ECO detailed route stopped, DRT-1231 on a lane FIFO flop
   * - ECO
     - e701a1b
     - 0:30:45
     - retry loop routed, but left 52 router violations
   * - ECO off, fill, GDS, sign-off, own checks
     - 82f6385
     - 0:38:26
     - sign-off 27 passed, electrical failed; own checks 2 passed, 3 failed

Flow
----

Placement: 48,837 instances, core_clk +81.0 ps with ideal clocks. The tree stage padded 306
cells, added 192 lane hold cells and 5,661 hold buffers. Global route had no overflow, and
repair added 50 cells for slew and 1,673 for hold. Detailed route ended with no violation.
The routed timing read by the ECO stage::

    routed     SS  core_clk    setup WNS     18.5 ps, TNS        0.0 ps, failing     0; hold WNS      1.8 ps, failing     0
    routed     FF  core_clk    setup WNS    309.5 ps, TNS        0.0 ps, failing     0; hold WNS     -5.9 ps, failing     2

Sign-off read both FF hold misses as met (+1.4 ps worst), so the repair that was turned off
was not needed this time.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
     - limit
   * - setup, SS
     - +2.7 ps
     - +18.5 ps
     - 0
   * - hold, worst corner
     - -8.8 ps
     - +1.4 ps
     - 0
   * - core_clk skew, SS
     - 189.9 ps
     - 57.2 ps
     - 80 ps
   * - core_clk insertion, SS
     - 372.9 ps
     - 325.3 ps
     - 350 ps
   * - rx_fclk insertion, SS
     - 293 to 329 ps
     - 261 to 274 ps
     - 150 ps
   * - worst lane spread, SS
     - 162.4 ps
     - 12.9 ps
     - 40 ps
   * - clock pin slew, TT
     - 71.3 ps
     - 59.5 ps
     - 60 ps
   * - port register skew, SS
     - 75.6 ps
     - 16.4 ps
     - 44.6 ps
   * - pins over the slew limit, SS
     - 196
     - 26
     - 0
   * - placed instances
     - 54,514
     - 55,628
     - 96,000
   * - utilisation
     - 54.7%
     - 55.2%
     - 54% within a point
   * - idle over full power, standard cells
     - 57.4%
     - 57.9%
     - 15%
   * - power, IR drop
     - 29.3 mW, 1.87%
     - 30.0 mW, 1.88%
     - 2.5%

DRC (48,559 markers in rules that stock blocks break, not judged), LVS, routing, equivalence,
the RTL check, gate simulation, crossings and structure passed. The function group ran on
314d48c, before the bench gained the counter-saturation and held-strobe tests (cba0ec1),
which a separate run on that commit passed with mutants at 96.7% and 100%.

Not done
--------

- The ECO repair round is off (``flow/eco.tcl``), so the 26 slew pins were not mended.
- Utilisation rose past 55% with the hold buffers, most of them on scan paths.
