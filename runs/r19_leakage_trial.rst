r19: leakage recovery on the routed design, as a trial
======================================================

r19 tries a new stage, ``flow/leakage.tcl``, on the final database of the ``1c84d41``
rebuild of r14 (sha256 ``b8f2522a003c860b``, the one behind ``runs/power_ratio.txt``), with
that database's own extraction. The stage ran by hand with ``THREADS=4``, ``LEAKAGE_DB`` and
``LEAKAGE_SPEF`` set to the final database and SPEF, and wrote its database to
``build/flow/leakage``. ``make power-report`` then ran with ``CHECK_DB`` on that database,
the same SPEF and the same idle and sustained activity, and ``scripts/clock_report.tcl`` ran
on both databases with the final extraction at SS, TT and FF. The machine was shared, so the
times are wall-clock times under load.

Cause
-----

In idle, leakage was 1.095 mW of the 6.068 mW that the standard cells draw at SS. SLVT cells
took 0.643 mW of it with 5.7% of the cells, and 1,037 of those were clock cells that the tree
stage had made SLVT to pull its late branches in. LVT took 0.383 mW, mostly in flops and
clock cells. Most of these cells have far more slack than they need once the design is
routed and repaired.

Stage
-----

The stage reads the routed, repaired database with both corners and the extracted SPEF read
for each, as the ECO stage does. Every LVT and SLVT cell is tried at RVT, and an SLVT cell that
fails there is tried at LVT. Cells go one at a time from the largest leakage down, then by
name, and timing is incremental. A swap is kept when no pin of the cell or of its input
drivers drops under 20 ps of setup or under the hold floor (3 ps, or the design's hold WNS if
higher), and no pin that was already under them loses slack. The 20 ps leaves room for the
final stage's fill and extraction. A clock cell is judged on every register, SRAM and gate
pin below it, and the core_clk sinks must stay within 70 ps of skew and 340 ps of insertion at
SS, 10 ps inside the specification's limits, because the session has no TT arrivals. Cells
with over 400 such pins (the trunk and the upper branches) are not tried. Neither are the
rx_fclk trees, whose insertion is already over its limit. At the end the worst setup and hold
paths are searched, and any swapped cell on a net of a path that lost slack would be swapped
back. A higher threshold voltage also slows the output edge, so the output and load pins of a
swapped cell must stay within 95% of the Liberty limit of 320 ps on signal nets and within
57 ps at SS on clock nets, the ECO stage's figures, and a pin that was already over them may
not get slower. The stage fails if the design's worst slew ends past those limits.

A swap needs no new route because every flavour of a cell has the same LEF footprint. The
stage checks that for every pair of masters it uses (size, site, the shapes of every pin and
every obstruction) and does not use a pair that differs. In its first run the comparison
took the implant layers by name, so RVTN against LVTN differed, and every pair was refused.
The implant layers are now compared by shape with the flavour left out of the name, and no
pair differed.

Slew
----

The first run that swapped cells checked no slew. It kept 12,596 swaps, and
``report_check_types -max_slew -max_capacitance -max_fanout -violators`` on its database, in a
session of its own with both corners and the same SPEF, found seven signal pins over the
limit::

    _41553_/A1                            320.00  323.14   -3.14 (VIOLATED)
    _41533_/A1                            320.00  322.92   -2.92 (VIOLATED)
    ...
    _40056_/Y                             320.00  320.30   -0.30 (VIOLATED)

The sign-off command would have failed its electrical check on them. The slew rule above
was then added, and the stage ran again on the same input. It kept one swap fewer and turned
two SLVT cells to LVT instead of RVT, and the same check then found no pin over the limit.
Power came out the same to within 1 uW. Everything below is from that second run.

Results
-------

The stage tried 13,259 cells and kept 12,595 swaps in 686 s after loading (12 min 27 s in
all, 2.7 GB)::

    clock    L    -> R      1950
    clock    SL   -> L        51
    clock    SL   -> R       916
    data     L    -> R      7920
    data     SL   -> L       121
    data     SL   -> R      1637
    swapped back by the design check: 0
    worst signal slew slack: 12.8% of the limit before, 8.1% after
    worst core_clk and pclk slew at SS: 70.6 ps before, 70.5 ps after

Slack is the stage's own, on the final extraction, and skew and insertion come from the clock
report. Power is from ``scripts/power_units.tcl`` at SS, standard cells only. Before is
``runs/power_ratio.txt``, made by the same script on the same database, SPEF and activity,
and after is the swapped database (100.0% of pins annotated in both runs).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, core_clk, SS
     - +8.5 ps
     - +8.9 ps
   * - hold WNS, core_clk, FF
     - +1.9 ps
     - +8.5 ps
   * - core_clk skew, SS / TT / FF
     - 57.1 / 53.6 / 57.2 ps
     - 49.1 / 46.1 / 49.4 ps
   * - core_clk insertion, SS / TT / FF
     - 326.4 / 247.0 / 209.1 ps
     - 339.8 / 258.1 / 215.4 ps
   * - leakage, idle, RVT
     - 0.069 mW (36,774 cells)
     - 0.131 mW (49,197 cells)
   * - leakage, idle, LVT
     - 0.383 mW (10,926 cells)
     - 0.055 mW (1,228 cells)
   * - leakage, idle, SLVT
     - 0.643 mW (2,885 cells)
     - 0.036 mW (160 cells)
   * - leakage, idle, all
     - 1.095 mW
     - 0.223 mW
   * - standard cells, idle
     - 6.068 mW (151.4 pJ/crossing)
     - 5.034 mW (125.6 pJ/crossing)
   * - standard cells, full load
     - 10.170 mW (253.7 pJ/crossing)
     - 8.898 mW (222.0 pJ/crossing)
   * - idle over full load
     - 59.7%
     - 56.6%

Leakage fell by 80%, and the idle leakage is now under the 250 uW of the specification's
power budget. Internal power fell as well, because the RVT cells draw less per edge and
load their drivers less (clock 3.364 to 3.223 mW in idle, 5.330 to 5.026 mW at full load).
The ratio moved only 3.1 points, since leakage and the clock tree are paid in both runs. The
swaps slowed data paths and so lifted hold at FF from +1.9 to +8.5 ps. The clock swaps moved
the early sinks later than the late ones, so skew fell at every corner, and insertion at SS
rose to 339.8 ps, where the stage's 340 ps bound stopped it. The rx_fclk insertion and the
lane spreads are unchanged (rx_fclk insertion at SS is 170.0 to 176.2 ps before and after, a
miss that this stage does not touch).

Not done
--------

- The stage is not in the make flow yet. It ran on the final database, after fill, and not on
  the ECO stage's output, where the flow would run it. Fill was not placed again, so fill cells
  of the old threshold voltage now sit beside swapped cells in this database.
- No GDS was written, and the sign-off command, DRC and LVS did not run on the swapped design.
  The slack above is the stage's own timing, not sign-off's.
- The activity was not recorded again on the swapped netlist. Only masters changed, so every
  instance and net name is the same and the earlier activity was read in full.
- The stage checked skew and insertion at SS only. TT and FF come from the clock report above.
- The design check at the end found nothing to undo, so its undo path did not run, and the
  final slew check passed in the only run that had it. Neither has been seen to fail.
