r25: scan-shift hold buffers and the reorder's skew measure
===========================================================

Scan shift was the largest hold-buffer class of r24. Its hold report counts 1,150 scan-shift
buffers on core_clk (627 from the tree stage, 514 from global route and 9 from the ECO), and
1,185 hold buffers sit on the scan links of its global-route database, all clocks counted. We
looked for the cause on r24's own databases first and then changed the scan reorder
(``flow/scan_reorder.tcl``) to weigh the skew that the hold check actually sees. r25 is ``make
groute THREADS=8`` with that change on commit ``7142ee9``, from copies of r24's stages up to
stitching, so the placement and the clock tree are r24's. It is judged against r24 at the
same point. The change halves the scan hold buffers, but setup after global route misses by
28.7 ps where r24 met it, so it is not taken into the flow.

Cause
-----

Every link of the eight chains (12,672 links, from one flop's QN to the next flop's SI) was
timed for hold at FF with ``report_checks``, in a session set up as in ``flow/groute.tcl``, on
r24's tree database after the reorder had been replayed on it. The replay gives r24's
``chains.txt`` exactly. The hold buffers in front of each SI were then counted in r24's
tree-stage and global-route databases. No link within one leaf took a buffer. Those 10,601
links have a median slack of 23.6 ps before repair, and none is under 12 ps. Every buffer is
on one of the 2,071 leaf changes.

For a leaf change the hold check takes the launch leaf early and the capture leaf late, and the
pessimism removal gives back only the part of the two clock paths that they share. Over the
leaf changes of r24, the skew that the check sees fits::

    capture - launch + 0.18 (capture - parting)

to 1.1 ps rms over all 2,071 of them, with all three terms the early arrival at FF, and
``parting`` the arrival at the driver of the last clock net that both leaves share. The tree
was padded to one target at SS, so the nominal skew of a leaf change is about zero, and the
derate term sets the cost. The 487 changes that took tree-stage buffers have a median nominal
skew of 0.3 ps and a derate term of 20.8 ps. The reorder weighed later arrival at SS alone, and
1,679 of the 2,071 changes step by under 2 ps there, so it did not see this cost.

.. list-table:: r24, scan links by where the two clock paths part (FF, placement parasitics)
   :header-rows: 1

   * - link
     - links
     - derate term, median
     - slack before repair, median
     - under 12 ps
     - buffers, tree stage
     - buffers, global route
   * - within one leaf
     - 10,601
     - 0
     - 23.6 ps
     - 0
     - 0
     - 0
   * - leaf change, parting under 50 ps above the leaf
     - 1,524
     - 5.3 ps
     - 14.0 ps
     - 600
     - 138
     - 423
   * - leaf change, parting 50 to 100 ps above the leaf
     - 212
     - 11.0 ps
     - 12.3 ps
     - 102
     - 78
     - 23
   * - leaf change, parting 100 ps or more above the leaf (root gate or trunk)
     - 335
     - 22.4 ps
     - -0.5 ps
     - 284
     - 436
     - 87

The SI hold time is 4.2 ps (median, up to 8.8 ps), and a plain QN-to-SI hop takes about 47 ps
at FF, so a step with more than about 11 ps of this skew falls under the 12 ps margin of
global route. Of the 533 buffers that global route put on scan links, 424 are on links whose
slack at the end of the tree stage was between 10 and 12 ps. The tree stage repairs to 10 ps
and global route to 12 ps, so these links were passed by the one and took one buffer each from
the other. Their skew moved by only 0.7 ps (median) from placement to global-route parasitics. The
other 109 sit on links that global-route parasitics or the moves of ``repair_design`` took
under 12 ps, 74 of them on links that already had tree-stage buffers.

Change
------

The reorder keeps its greedy walk, nearest leaf next with each flop of a leaf taken nearest
first, and every chain keeps its flops, clock, ends and port buffers. Only the cost of a step
to another leaf changes. It is now the hold skew above, at the same 2 um per ps. Each leaf's
arrival is read as the earliest of both corners (``arrival_min_rise``, the early arrival at
FF) in place of the latest. Its clock path is walked up to the port through buffer inputs and
clock-gate CLK pins, and the parting point is the first net on the capture leaf's path that
the launch leaf's path also holds. The chain list keeps its format, and the table that the
stage prints counts, in its middle column, the leaf changes with over 2 ps of that skew.

On the reorder alone, without repair, 1 and 5 um per ps gave 919 and 848 leaf changes with
over 5 ps of hold skew, for 31.2 and 35.0 mm of chain wire, against 876 and 32.8 mm at 2 um per
ps, so the cost stayed at 2 um per ps. Since the trial is not kept, the change is not in the
flow. It is kept as ``runs/r25/scan_reorder.patch`` against ``flow/scan_reorder.tcl``, and the
trial rebuilds with ``git apply runs/r25/scan_reorder.patch`` and ``make groute THREADS=8`` on
r24's stages up to stitching. Two figures in the patch's comments were corrected after the run.

Results
-------

The tree as built is r24's, line for line, since the reorder comes after it::

    core_clk sinks from 197.8 to 360.0 ps as built
    cells made SLVT: 1371, core_clk sinks from 197.8 to 330.1 ps
    padding: 293 cells, core_clk sinks from 286.8 to 330.1 ps after legalisation

The reorder then printed (leaf changes, changes with over 2 ps of hold skew, wire in um, before
and after, for the stitch order and the new order)::

    chain  clock        flops  before: leaf changes/skewed/um  after: leaf changes/skewed/um
    0      core_clk      1674    1049    999         3760     228    181         4087
    1      core_clk      1675    1114   1028         2367     517    307         4552
    2      core_clk      1675    1362   1280         2151     624    384         4380
    3      core_clk      1675    1254   1124         2428     303    246         4647
    all                          9573   8755        17399    2071   1466        32779

On the same measure, r24's order has 1,380 leaf changes with over 5 ps of hold skew and r25's
876, and the skew above 5 ps adds up to 8,557 and 3,423 ps. The count of leaf changes does not
move, since every leaf is still entered once. Tree repair found 1,051 hold endpoints (r24:
1,327) and added 1,874 hold buffers (r24: 2,278). Global route found 540 (r24: 772) and added
491 (r24: 749)::

    routed     SS  core_clk    setup WNS    -88.2 ps, TNS     -370.7 ps, failing    14; hold WNS     21.2 ps, failing     0
    routed     FF  core_clk    setup WNS    278.7 ps, TNS        0.0 ps, failing     0; hold WNS      5.0 ps, failing     0
    repaired   SS  core_clk    setup WNS    -28.7 ps, TNS      -59.8 ps, failing     3; hold WNS     23.6 ps, failing     0
    repaired   FF  core_clk    setup WNS    278.8 ps, TNS        0.0 ps, failing     0; hold WNS     11.6 ps, failing     0

``make hold-report HOLD_STAGE=groute`` on r25, and ``scripts/hold_report.tcl`` with
``HOLD_STAGE=groute`` on r24's tree-stage and global-route databases (from a folder of its own,
so that the report lands there), count the hold buffers by class. r25's report::

    class                    clock          cts  groute   total
    scan shift               core_clk       224     302     526
    core to core, register   core_clk       437     103     540
    core to core, SRAM       core_clk      1060      52    1112
    all                                    1874     491    2365
    2365 hold buffers in 2032 strings, 0 not classed

.. list-table:: Hold buffers by class at global route, tree stage plus global route
   :header-rows: 1

   * - class
     - r24
     - r25
   * - scan shift, core_clk
     - 626 + 515 = 1,141
     - 224 + 302 = 526
   * - scan shift, rx_fclk0 to 2 and pclk
     - 35
     - 17
   * - core to core, register, core_clk
     - 440 + 181 = 621
     - 437 + 103 = 540
   * - core to core, SRAM
     - 1,045 + 15 = 1,060
     - 1,060 + 52 = 1,112
   * - other classes
     - 170
     - 170
   * - all
     - 2,278 + 749 = 3,027
     - 1,874 + 491 = 2,365

The SRAM class gained 52 buffers, 37 of them at global route. The tree is the same, and the
cause was not traced.

.. list-table:: r25 against r24, through global route
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - hold buffers on scan links, tree stage and global route
     - 652 and 533 (1,185)
     - 240 and 315 (555)
   * - hold buffers in all, tree stage and global route
     - 2,278 and 749 (3,027)
     - 1,874 and 491 (2,365)
   * - scan chain wire, from the reorder
     - 30,881 um
     - 32,779 um
   * - core_clk sinks at SS, tree stage (placement parasitics)
     - 286.8 to 330.1 ps
     - 286.8 to 330.1 ps
   * - setup at SS and hold at FF after tree repair
     - -2.7 and +7.5 ps
     - -56.3 and +8.2 ps
   * - setup at SS before global-route repair
     - -51.6 ps, 10 endpoints
     - -88.2 ps, 14 endpoints
   * - setup at SS and hold at FF after global-route repair
     - +0.3 and +11.5 ps
     - -28.7 ps (3 endpoints, TNS -59.8 ps) and +11.6 ps
   * - global route wire, overflow
     - 447,080 um, 0
     - 448,468 um, 0

Setup
-----

The three setup misses after global route are the enables of the FIFO read root gates of banks
5, 3 and 2, from the core reset synchroniser through the lane FIFO read logic to the gate at the
core_clk pin. No scan net lies on these paths. r24 met the same endpoints by 3.0 to 4.9 ps.
The setup repair of global route reached +0.6 ps on its own estimate (r24: +0.3 ps), and the
loss came in the hold repair, legalisation and incremental route after it, which the stage does
not follow with another setup repair. On bank 5 the enable driver sees 30.2 fF against 10.1 fF
in r24, where the repair of global route had split the 180 um enable net with a buffer. The
tree stage shows the same pattern: its setup repair ended at +1.4 ps (r24: +1.1 ps) and the stage at
-56.3 ps on lane 4's FIFO read pointer into a fine gate enable. There r24's setup repair had
split the pointer flop's output net with a buffer, and r25's did not.

One more ``repair_timing -setup -repair_tns 100``, run on r25's global-route database in a
session of its own that wrote nothing, mended all of them with 8 threshold-voltage swaps and one
pin swap::

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -31.861 |    -9330.1 |      -74.6 |      4 | g_bank\[5\].u_gate_fifo_read.u_icg/ENA
      final |       0 |       8 |        0 |      0 |     1 |    +0.0% |    0.396 |    -9292.9 |        0.0 |      0 | _57447_/ENA

Hold at FF read +11.0 ps after it. We read the misses as the repair's own variation on paths
with little margin, which any change to the netlist before global route can move, but one trial
cannot show that. The trial misses a figure that r24 met at the same point, so the change is
not taken into the flow.

r26: a last setup repair at global route
-----------------------------------------

r26 takes the same reorder with one more step in the global-route stage
(``runs/r25/groute_setup.patch``): after the mirroring of cells, setup is repaired again and
the changed nets routed again. The reorder's comments differ from r25's, so the tree stage ran
again and gave r25's figures. The repair reached +0.6 ps on its own estimate with 6 threshold
voltage swaps and one pin swap, but the stage's summary after the incremental route read::

    repaired   SS  core_clk    setup WNS    -29.5 ps, TNS      -62.1 ps, failing     3; hold WNS     24.0 ps, failing     0
    repaired   FF  core_clk    setup WNS    279.0 ps, TNS        0.0 ps, failing     0; hold WNS      6.8 ps, failing     0

A probe session on the saved database routed it globally afresh and read -15.6 ps, and
``repair_timing -setup`` then reached +1.1 ps with 3 swaps, with a new estimate agreeing at
+1.1 ps. The gap lies in the stage, not in the repair. ``optimize_mirroring`` moves pins after
the last global route, so the summary and the repair read wires from before the mirroring, and
the incremental route after the new repair reroutes the moved nets. That holds for r24 as
well: its +0.3 ps at global route was read on those wires, and its detailed route came out at
-3.8 ps. Neither the reorder nor the extra repair is in the flow. The next step is to mirror
before the stage's last route and repair, and to judge the reorder again on that stage.

Not run
-------

Detailed route, the ECO stage, the leakage and final stages and sign-off were not run on this
trial, so the extracted hold and setup, the buffer count after the ECO and the sign-off hold
margin are not known, nor whether the ECO stage would have repaired the three setup misses as
it repaired r24's routed -3.8 ps. The scan shift simulation was not run, since it needs a final
netlist. Only one cost per ps of hold skew was taken through the flow. The per-link timing and
buffer counts above came from the probe scripts in ``runs/r25`` (``links.tcl`` and
``common.tcl`` in OpenROAD with ``LINKS_DB``, ``LINKS_CHAINS`` and ``LINKS_OUT`` set,
``bufcount.tcl`` with ``COUNT_DB``, and the Python summaries on their tables). The replays of
the reorder at 1, 2 and 5 um per ps, the probes of clock-to-output and parting points, and the
setup repair probe were one-off sessions with fixed paths, and are not kept.
