r34: the 16-lane derivative, synthesis to the clock tree
========================================================

r34 is the first build of the level ``berounka_tmux16``: ``make cts LEVEL=berounka_tmux16`` at 4
and 5 threads, from commit ``e98e90a`` (lane count by define, flow by level) through
``31f76c5``, with six versions of the core_clk tree judged at the tree stage. Each tree was
built on the same placement, whose report came out the same at 4, 5 and 7 threads.

Synthesis, floorplan and placement
----------------------------------

::

    cells 56775, flops 16541, cell area after scan 10010 um2, macros 5618 um2
    growth allowance 15%, planned final area 17245 um2, core target 31935 um2
    die 158.76 x 211.68 um, core 154.44 x 207.36 um (32025 um2)
    utilisation now 48.8%, planned 53.8%
    west band 53.08 um, left column x 56.862, channel 75.20 to 132.68 um, right column x 134.298
    south strip 15.12 um, macro rows 48.06 um

    instances 63212, cell area 10279 um2, macros 5618 um2, utilisation 49.6%
    Vt: RVT 50385, LVT 10488, SLVT 2339 (3.7% of cells), 0 LVT or SLVT cells in the receive clusters
    core_clk  setup WNS     67.7 ps, TNS        0.0 ps, hold WNS     30.2 ps

The die is 33,606 um2 against the goal of at most 33,607 um2. Placed timing at SS, with scan
flops, clock gates, the 5% derate and the uncertainties, leaves 67.7 ps on core_clk, from lane
12's FIFO read pointer to bank 6's entry register across the left column of row 3. The
floorplan and scan check passes 11 of 11 (``make ci-floorplan``), and ``signoff run --early``
on the placed database passes its 5 checks.

The core_clk tree
-----------------

The 12-lane tree packs all root gates at the pin, and at 16 lanes the top row lies about 50 um
further away. Each version below was timed by the tree stage itself, at SS on placement
parasitics with the functional SDC's derate: the latest sink as the builder leaves it, and
after the step that makes branches later than the target SLVT.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Tree
     - as built, ps
     - after SLVT, ps
     - what limited it
   * - Root gates clustered at row taps, one trunk net from the pin to the four tap buffers
     - 387.7
     - 353.4
     - repeaters that the tree stage put on the 183 um trunk net, 162 ps to the third tap;
       six levels and 144 ps below bank 7's datapath gate, whose fine gate sat 64 um from its
       registers
   * - A trunk buffer at every row, fine gates moved to their registers
     - 401.5
     - 372.4
     - 27 to 32 ps a stage for 48 um; gates assigned by their direct loads, so all slot gates
       went to tap 1
   * - A trunk buffer every two rows, gates assigned by their registers, SLVT root gates
     - 407.2
     - 368.1
     - slew repeaters at the trunk buffers' own inputs
   * - Root gates at their registers instead of at the taps
     - 423.4
     - 382.8
     - a repeater on every tap net, 46 ps through the slot 3 gate
   * - Gates at the taps, gates that clock only fine gates driven directly, 32-flop leaves
     - 394.1
     - 358.9
     - the trunk (174 ps to tap 3) and slot 3's gate 94 um from its fine gates
   * - SLVT trunk buffer at the pin, two trunk buffers dividing the way to the top tap into
       three equal segments, slot gates in the east band (``31f76c5``)
     - 362.8
     - 334.8
     - bank 5 to 7 datapath and lane-present registers, the lane-sync synchronisers

Padding the last tree to 329 ps gave sinks from 307.1 to 338.3 ps after legalisation, because
the chain on bank 5's datapath branch ended in a buffer that drives 34 um of wire and
overshot by 9 ps. The committed target is therefore 325 ps. The run r32 of the 12-lane level
grew by 12.7 ps from the tree stage to sign-off, which would put the derivative's latest sink
at about 347 ps against the 350 ps limit: the margin is thin, and the tree is not final.

After the tree the enable of slot 0's staging gate, now in the east band, read -149.6 ps at SS,
and repair took the stage to +3.1 ps of setup.

Checks
------

The 12-lane level's tree stage at the head of these changes gives the same tree as run r33
(``chains.txt``, ``latency.rpt``, ``timing.rpt``, ``electrical.rpt`` and ``hold.rpt`` equal), so
the derivative's settings leave it alone.

What was not run
----------------

r34 stops at the tree stage. Runs r35 (the fifth tree) and r36 (the last tree) are full passes.
