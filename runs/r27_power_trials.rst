r27: idle-power changes, judged at global route
===============================================

The breakdown of release 1.0 (``runs/power_breakdown_r24.txt``, made by ``make power-report``'s
script on r24's final database and activity) put most of the idle excess over the
specification's budget in the clock networks: the rx trees took 1.37 mW of idle clock power, of
which 0.34 mW in their SLVT ``BUFx12f`` leaves of the always-clocked registers, and their SLVT
gates and gate leaves leaked 0.25 mW with the clock shut. The ungated core_clk branch took
0.81 mW, 0.20 mW of it in 38 delay cells above its fine gates. The received CRC, 16 flops a
lane loaded once a frame, was clocked on every edge. We made one change for each of these
causes and judged them in four trials, each ``make groute THREADS=4`` from an empty build
folder, against r24 at the same point.

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - changes
   * - t1
     - received CRC behind a gate; rx gates and gate leaves LVT, free leaves RVT ``BUFx4f``;
       global route with the mirroring inside its last incremental route and a last setup
       repair; scan reorder weighed by hold skew (``runs/r25/scan_reorder.patch``)
   * - t2
     - t1 without the scan reorder
   * - t3
     - t1 with RVT ``BUFx6f`` free leaves, a hold repair after the last setup repair, padding
       after the fine gates of the ungated branch instead of above them, and the alignment
       state taken off the ungated list (synthesis gave it no gate)
   * - t4
     - t3 with the padding as in r24

Results
-------

Setup and hold are at SS and FF on global-route parasitics, from each stage's
``timing.rpt``. Power is ``scripts/power_ratio.tcl`` with ``CHECK_SPEF=placement`` on the
global-route database after ``flow/names.tcl`` (the Verilog reader refuses the stage's net
names otherwise), so it lacks the leakage stage and the routed wires of the final figures.

.. list-table::
   :header-rows: 1

   * - 
     - r24
     - t1
     - t2
     - t3
     - t4
   * - setup after tree repair, ps
     - -2.7
     - +1.5
     - +1.4
     - -35.6
     - -19.5
   * - clock padding cells
     - 293
     - 215
     - 215
     - 268
     - 200
   * - setup at global route before repair, ps
     - -51.6
     - -28.0
     - -19.2
     - -92.0
     - -73.5
   * - setup after repair, ps
     - +0.3 (wires before mirroring)
     - -13.9
     - -11.0
     - -49.6
     - -41.4
   * - hold at FF after repair, ps
     - +11.5
     - +6.5
     - +7.4
     - +11.5
     - +11.4
   * - hold buffers, tree stage and global route
     - 3,027
     - 2,533
     - 3,143
     - 2,566
     - 2,632
   * - idle and full-load power, mW
     - 5.981, 10.416
     - 
     - 
     - 5.194, 9.584
     - 5.276, 9.660
   * - ratio
     - 57.4%
     - 
     - 
     - 54.2%
     - 54.6%

The rx tree and received CRC changes (t4 against r24) took 0.71 mW off idle and 0.76 mW off
full load. Most of the saving is in clock networks and leakage that idle and full load share,
so the ratio moved by 2.8 points only. The scan reorder, now on the global-route stage that
reads the mirrored wires, took about 600 hold buffers off (t1 against t2) for 3 ps of setup,
where r25 had read 29 ps on the stale wires. The ``BUFx4f`` free leaves of t1 read up to
68 ps of slew at SS on placement parasitics in a review probe, over the tree stage's 55 ps
mend threshold, so t3 and t4 use ``BUFx6f`` (40.6 ps at worst).

Padding after the fine gates (t3 against t4) took only 0.08 mW off idle. It moves each fine
gate's clock pin earlier by the pad delay that it no longer sees, 2 to 61 ps, and the same time
comes off its enable's setup: the enable of ``_56775_`` from lane 2's FIFO read pointer went
from -15.4 to -35.6 ps at the tree stage and ended global route at -49.6 ps against -29.8 ps.
That change is dropped.

The global-route stage now mirrors cells inside its last incremental route, so that its summary
reads the wires that mirroring leaves, and repairs setup once more after it. Its own estimate
then read +2.8 and +3.3 ps in t3 and t4 and the summary after the following incremental route
-49.6 and -41.4 ps, on the FIFO read gate enable that the repair had reported mended. With a
second hold repair after that setup repair (t3, t4) the stage ended 28 to 38 ps worse than
without it (t1, t2), though the trials differ in other changes too, and the flow leaves hold to
the ECO stage. The remaining gap between the repair's estimate and the routed wires is open
(``doc/design_review.rst``, row L5).

Taken into the flow
-------------------

The received CRC gate, the rx tree threshold voltages with ``BUFx6f`` free leaves, the
global-route stage of t1 and t2 (mirroring inside the last incremental route, then a last setup
repair), and the scan reorder. With them, the zeroed candidate word of the lane front end
(``ebbd8fd``), which no trial carried. Release 1.1 (run r28) builds them.

Not run
-------

Detailed route, the ECO, leakage and final stages and sign-off were not run on the trials, and
t1 and t2 were not measured for power. The alignment state change of t3 and t4 was withdrawn
before the release, since synthesis gave those registers no gate.
