Berounka-TMUX integration notes
===============================

The trigger ASIC carries two copies of Berounka-TMUX, one per detector half.
Both are the same hard macro, ``berounka_tmux``, with six SRAMs inside, built
flat in ASAP7. Each copy takes 12 link lanes of its half on the west edge,
the crossing strobe and APB on the south edge, and feeds four merger slots on
the east edge. The block is built at 12 lanes because that is the count that
places at the planned size (Berounka-TMUX specification, Lane count). The port
timing and the register map are in the Berounka-TMUX interface document, and
the design, floorplan and budgets in the Berounka-TMUX specification.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Notes
   * - GDS, LEF
     - Signals on M1 to M7, power on M8 and M9 from the top. The die is
       139.32 x 185.76 um. The LEF is an abstract with every used layer
       blocked over the die.
   * - Liberty
     - Timing model of the routed block at SS, TT and FF, written one corner
       per session, with an ideal drive on the inputs so that no driving cell
       is counted twice
   * - Netlist, SPEF
     - Flat, with the scan chains stitched
   * - SDC
     - One set per mode, ``func`` and ``shift``

``make views`` writes all of them into ``build/flow/views``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Neighbour
   * - West
     - ``rx_fclk[2:0]``, ``rx_data[191:0]``, ``rx_rst_n[2:0]``, each group's
       clock in the middle of its 64 data pins, group 0 at the bottom
     - Link PHY
   * - East
     - ``slotK_data[127:0]``, ``slotK_valid``, ``slotK_xing[11:0]`` for K = 0
       to 3, slot 0 at the bottom
     - Merger
   * - South
     - ``core_clk``, ``core_rst_n``, ``xing_strobe``, ``xing_number[11:0]``
       under the middle, APB to the east, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]`` and ``scan_out[7:0]`` to the west
     - Clock root, timing distribution, control processor, test controller

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.12224 GHz
     - Chip PLL, 28 times the bunch-crossing rate of 40.08 MHz
   * - ``rx_fclk[g]``
     - 561.12 MHz
     - Forwarded by the link PHY with each group of four lanes, 14 times the
       crossing rate. It must be locked in frequency to the same bunch-crossing
       clock as core_clk. Its phase is free and may wander slowly.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous

All five clocks are treated as asynchronous inside the block. In the ``shift``
mode every clock pin runs at 100 MHz.

The block's core_clk insertion delay is held under 350 ps (292 ps planned at
SS), so that the chip tree can balance the two copies and the merger against
each other. The rx_fclk insertion is specified at 150 ps or less, but the
built trees miss it at SS (see the README for the figures of the last run). Input and output delays on
core_clk and pclk are counted from the clock at the block's registers, so the
chip timing of the strobe and slot paths must include the block's insertion
delay. The Liberty model carries it.

Merger
------

Crossing N leaves on slot N mod 4 as 24 consecutive beats of 128 bits, with
``slotK_valid`` high and ``slotK_xing`` = N for all 24. There is no
back-pressure, so the merger must take a beat in every valid cycle. Each slot
carries one crossing in every four, so the merger has 112 core cycles per
crossing on each slot. The merger must capture the slot outputs on the next
core_clk edge with at most 400 ps of its own (wire and setup), counted as
above. Of the 16 sector positions of each rank, the four that name lanes 12 to
15 are always zero, so the merger sees 36 candidates per crossing from each
copy. Two copies drive two sets of four slots with the same crossing on the
same slot number in the same cycles, as long as both see the same strobes.

Timing distribution
-------------------

The timing distribution block must drive ``xing_strobe`` for one core_clk
cycle exactly every 28 cycles, with ``xing_number`` counting up by one per
strobe modulo the orbit length (3564 unless reprogrammed), valid with the
strobe, at most 450 ps after the clock at the block's registers and held 0 ps.
Both copies must get the same strobe in the same cycle.

A strobe outside this pattern never makes the block send wrong data, but it
can cost data. An early strobe is ignored, and a late or out-of-sequence strobe
resyncs, which sends that crossing empty and discards the stored frames. The
first strobe after a core reset or after a pause resyncs as well.

Latency and links
-----------------

With alignment depth L, crossing X is read at the strobe for X + L, and its
first beat leaves 6 core cycles after that strobe is sampled, its last 29
cycles after. For L = 8 (the reset value) the data of crossing X leaves
8 x 25 ns + 5.3 ns after the strobe for X. A lane frame for X must complete at
the pins at least 13 core cycles (11.6 ns) before the strobe for X + L is
sampled, so L must cover the link latency plus that margin. A frame that
reaches the block more than 31 crossings ahead of the crossing being read is
dropped as early.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Reset
     - Minimum length
     - Notes
   * - ``core_rst_n``
     - 40 ns
     - core_clk and pclk running. Configuration returns to reset values,
       and the lanes stay in sync.
   * - ``rx_rst_n[g]``
     - 40 ns
     - rx_fclk[g] running. Only lanes 4g to 4g+3 are affected.
   * - ``presetn``
     - 40 ns
     - pclk and core_clk running. Configuration is kept.

The resets are asynchronous at the pins and may be asserted and released in
any order. Each enters every domain it clears through its own synchroniser.
Each ``rx_rst_n`` pin is sampled in core_clk as well as in its rx_fclk, so
that the bank writers drop the frames that the reset cuts, and it must be
treated as asynchronous to both. An APB transfer may start as soon as
``presetn`` rises. The bridge leaves reset two or three pclk edges later, and a
transfer that it misses in its setup phase is taken from its access phase and
answered one or two cycles late. After ``core_rst_n`` rises, a transfer started
before the fourth pclk edge may complete with pslverr and no effect. A core
reset returns the configuration to its reset values, so the control processor
must write any other configuration again and then APPLY.

Scan
----

The block has full scan with 8 chains, each inside one clock domain, so no
lockup latch is needed. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` high. ``scan_en`` also opens every clock gate, and ``test_mode``
holds every synchronised reset inactive.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Chain
     - Clock
     - Flops, estimated from the RTL
   * - 0 to 3
     - ``core_clk``
     - about 1,675 each, 6,700 in all
   * - 4 to 6
     - ``rx_fclk0`` to ``rx_fclk2``
     - about 1,970 each
   * - 7
     - ``pclk``
     - about 85

The longest chain takes about 20 us to load at 100 MHz. ``scan_in`` and
``scan_out`` are timed with 4.5 ns outside the block in ``shift``.

Power and IR drop
-----------------

All figures in this section are estimates from the energy budget in the
specification for the design as it stands, at SS (0.63 V, 100 C), with the
leakage of the synthesised netlist. They are replaced by the power run on the
routed block.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Per copy
     - Full load
     - Idle
   * - Standard cells, dynamic and leakage
     - 6.6 mW
     - 2.8 mW
   * - SRAMs, 6 x 2.0 mW assumed
     - 12 mW
     - 0
   * - Total
     - 19 mW
     - 2.8 mW

Leakage is about 0.45 mW at SS and 100 C in the synthesised netlist, most of
it in SLVT and LVT cells, against about 0.11 mW if the block were mostly RVT.
The specification limits idle standard-cell power to 15% of full load. By the
budget the block reaches about 43%, because the 12 lane front ends keep
capturing and checking idle frames at 561 MHz, so the crate's standby budget
should not count on less until the measured ratio is known.

The block takes 2.5% of the 0.63 V supply (15.75 mV) per rail as its own share
of static IR drop, at 2.0 mW per SRAM. That is about 30 mA per rail at full
load. The chip grid's drop down to the block's M9 straps comes on top and must
fit in the chip's own share.

What is estimated
-----------------

* Every SRAM figure. The ``fakeram_256x64`` has a single typical Liberty view,
  timed with a 10% derate, and its power is taken as 2.0 mW.
* Die size and instance count, until the first placement at 12 lanes. The
  runs so far (r02 to r05) used the 16-lane build.
* All power figures and the idle ratio, until the power run on the routed
  block with the ``+test=sustained`` and ``+test=idle`` workloads.
* Insertion delays, until the clock tree is built.
