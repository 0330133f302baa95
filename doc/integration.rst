Berounka-TMUX integration notes
===============================

The trigger ASIC carries two copies of Berounka-TMUX, one per detector half.
Both are the same hard macro, ``berounka_tmux``, built flat in ASAP7 with six
``fakeram_256x64`` SRAMs inside. Each copy takes 12 link lanes of its half on
the west edge, the crossing strobe and APB on the south edge, and feeds four
merger slots on the east edge. The block is built at 12 lanes because that is
the count that places at the planned size (Berounka-TMUX specification, Lane
count). What is seen at the ports and registers is specified in the
Berounka-TMUX interface document.

The figures below come from run r41, the ``make signoff-berounka_tmux`` of
release 1.3 (commit ``128f225``), which is the 12-lane half of ``make
signoff``. Its build folder held the stages up to the ECO stage from run r40,
built from an empty folder on the same inputs at commit ``ca9a164``, so make
redid the leakage stage and everything after it.
The macro size, pins, supply straps and the strip along the top edge are read
from the abstract that ``make views`` writes, and the scan chain lengths from
the chain list of the tree stage (``make cts``). The clock arrivals, the scan
shift check and the idle power ratio come from ``make checks``, the full-load
power and the IR drop from the sign-off command (``make signoff-run``), and
the insertion delays and the read-back of the models from ``make
views-check``. Only the comparison with the r14 models under Views read-back
is older, because no make target repeats it.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS, DEF
     - The final layout with filler cells
   * - LEF
     - Abstract: pins, the supply straps on M9 as pins, and every layer from
       M1 to M9 blocked over the block
   * - Liberty
     - One timing model per corner (``berounka_tmux_SS.lib``, ``_TT``,
       ``_FF``), written from the routed block and its extracted parasitics in
       one session per corner
   * - Netlist, SPEF
     - Flat, with the scan chains stitched, and the extracted parasitics
   * - SDC
     - The block's constraints for ``func`` and ``shift``

The models are written in ``func`` with the tree propagated. They carry no
on-chip variation, so the chip applies its own derate to them (5% in the
specification). The inputs are taken with an ideal drive, because the chip's
timer computes its own driver into the pin capacitance that the model gives.
Each model has one clock-to-output table per arc, filled with the late value,
so hold at the slot and APB outputs needs the allowance given under Views
read-back.

Placement and pins
------------------

The macro is 139.32 x 185.76 um. Its cells stop 2.16 um inside the edge, so
it needs no keep-out of its own. The abstract blocks M1 to M9 over the block,
except a strip along the top edge (see Views read-back), and the chip routes
no wire across it. Pins are reached from outside the edge on their own layer.

Each copy's origin goes on a multiple of 0.432 um in x and 2.16 um in y. The
pins then stay on the M4 and M5 tracks (0.048 um pitch) and the edges on the
site grid (0.054 um sites, 0.270 um rows). The views are read back in ``R0``.
Two copies in ``R0`` whose x origins differ by a multiple of 21.6 um have their
M9 straps on one pitch. A mirrored copy keeps its pins on the tracks, but its
straps then sit at other offsets from its origin.

Each span runs from the lower edge of a group's first pin to the upper edge of
its last pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 20 30

   * - Pins
     - Edge
     - Layer
     - Span from the origin, um
     - Neighbour
   * - ``rx_fclk[2:0]``, ``rx_data[191:0]``, ``rx_rst_n[2:0]``
     - West
     - M4
     - y 31.97 to 168.22
     - Link PHY. Group g in row g from the bottom, its clock in the middle of
       its 64 data pins at 0.384 um pitch, its reset below them.
   * - ``slotK_data[127:0]``, ``slotK_valid``, ``slotK_xing[11:0]``
     - East
     - M4
     - y 17.57 to 182.66
     - Merger. Slot K in band K from the bottom, 41 um each, 0.288 um pitch.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - M5
     - x 4.42 to 42.79
     - Test controller
   * - ``core_rst_n``, ``xing_strobe``, ``xing_number[11:0]``
     - South
     - M5
     - x 66.82 to 86.18
     - Timing distribution
   * - ``core_clk``
     - South
     - M5
     - x 89.09 to 89.11
     - Chip clock tree
   * - ``pclk``, ``presetn``, APB
     - South
     - M5
     - x 93.55 to 132.94
     - Control processor

Power grid
----------

The block's grid runs M1 and M2 rails, M5 and M6 straps, M7, and M8 and M9
straps. M8 runs horizontally and M9 vertically, each in VDD and VSS pairs of
1.6 um straps 1.6 um apart on a 21.6 um pitch. The seven VDD and seven VSS
straps of M9 are the block's supply pins, running from y = 2.151 to 183.609 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - M9 straps, left edge from the origin
     - Width
   * - ``VDD``
     - 4.86 + 21.6 k um, k = 0 to 6
     - 1.6 um
   * - ``VSS``
     - 1.66 + 21.6 k um, k = 0 to 6
     - 1.6 um

The chip feeds both supplies from above, through V9 onto these straps, since
M9 is the top routing layer and the abstract blocks it over the block. The
sign-off command measured the block's static drop with the supply fed over
all of its M9 straps, which is its default. The chip must therefore land on
every strap often enough that its own drop down to the straps fits the chip's
share, because the drops of the two levels add.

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
       crossing rate. It must be locked in frequency to the same
       bunch-crossing clock as core_clk. Its phase is free and may wander
       slowly.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous

All five clocks are treated as asynchronous inside the block. In ``shift``
every clock pin runs at 100 MHz.

The specification limits core_clk insertion to 350 ps and rx_fclk insertion
to 150 ps, both at SS with the 5% derate, and the trees of run r41 meet both.
Its clock report (``scripts/clock_report.tcl`` in ``make checks``, with the
derate, on the extracted final layout) gives the earliest and latest core_clk
register arrivals and the latest rx_fclk arrival of each group. Both clocks
are counted from the clock's edge at the input of the ``BUFx2`` driving cell
that the constraints put on the clock port:

.. list-table:: Clock arrivals, ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, earliest and latest
     - 290.9, 344.6
     - 212.4, 264.8
     - 166.0, 223.2
   * - ``rx_fclk[0]`` to ``rx_fclk[2]``, latest
     - 133.4 to 137.6
     - 101.5 to 104.5
     - 84.8 to 87.5

The insertion delay from each clock pin to the block's clocked cells is below,
without derate, as the block session of ``make views-check``
(``scripts/views_block.tcl``) reads it from the final layout. The mean is the
arrival that the port budgets count from, and the chip balances core_clk to the
two copies and the merger with it.

.. list-table:: Insertion delay, ps: earliest, mean and latest clocked cell
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 223.1, 271.6, 298.9
     - 167.6, 202.8, 233.2
     - 135.0, 165.1, 199.2
   * - ``rx_fclk[0]``
     - 74.6, 93.0, 105.7
     - 57.3, 72.1, 82.7
     - 48.2, 61.1, 70.8
   * - ``rx_fclk[1]``
     - 75.9, 94.8, 109.6
     - 58.6, 73.6, 85.6
     - 49.3, 62.5, 73.4
   * - ``rx_fclk[2]``
     - 75.0, 94.8, 108.8
     - 57.6, 73.5, 85.1
     - 48.3, 62.4, 73.0
   * - ``pclk``
     - 114.1, 119.8, 126.7
     - 81.0, 84.9, 89.4
     - 62.4, 65.3, 68.5

The clocked cells are the registers, the clock gates and the SRAMs. The
figures count from the pin with an ideal drive, as the models do. The clock
arrivals above and the README's insertion figures include the constraints'
``BUFx2`` driving cell and the 5% derate, and are therefore larger.

Port budgets
------------

The specification sets these budgets. Input and output delays on core_clk and
pclk count from the clock at the block's registers, that is the pin plus the
mean insertion delay above. The rx data count from the rx_fclk edge at the
pins.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``rx_data``
     - ``rx_fclk[g]``
     - Data changes from 200 ps after the edge at the pins and is stable from
       700 ps until 200 ps after the next edge
   * - ``xing_strobe``, ``xing_number``
     - ``core_clk``
     - Valid 450 ps after the clock, held 0 ps
   * - ``slotK_data``, ``slotK_valid``, ``slotK_xing``
     - ``core_clk``
     - The merger takes 400 ps before the next edge, and needs the data held 0 ps
   * - APB inputs and outputs
     - ``pclk``
     - 4.5 ns in and 4.5 ns out
   * - ``scan_in``, ``scan_out``
     - every clock, ``shift``
     - 4.5 ns in and out at 100 MHz

The block's constraints put a ``BUFx2_ASAP7_75t_R`` on every input and 5 fF on
every output, and 27 ps (core_clk), 53 ps (rx_fclk) and 300 ps (pclk) of setup
uncertainty and 8 ps of hold uncertainty on every clock.

Merger
------

Crossing N leaves on slot N mod 4 as 24 consecutive beats of 128 bits, with
``slotK_valid`` high and ``slotK_xing`` = N for all 24. There is no
back-pressure, so the merger must take a beat in every valid cycle. Each slot
carries one crossing in every four, so the merger has 112 core cycles per
crossing on each slot. Of the 16 sector positions of each rank, the four that
name lanes 12 to 15 are always zero, so the merger sees 36 candidates per
crossing from each copy. Two copies drive two sets of four slots with the same
crossing on the same slot number in the same cycles, as long as both see the
same strobes.

Timing distribution
-------------------

The timing distribution block must drive ``xing_strobe`` for one core_clk
cycle exactly every 28 cycles, with ``xing_number`` counting up by one per
strobe modulo the orbit length (3564 unless reprogrammed), valid with the
strobe. Both copies must get the same strobe in the same cycle.

A strobe outside this pattern never makes the block send wrong data, but it
can cost data. An early strobe is ignored, and a late or out-of-sequence strobe
resyncs, which sends that crossing empty and discards the stored frames. The
first strobe after a core reset or after a pause resyncs as well.

To change the orbit length, write ORBIT_LENGTH and then APPLY, and have the
timing distribution count in the new orbit from its next strobe. The first
strobe accepted after the APPLY applies the new length and resyncs. Until then,
strobes whose number is not below the new length are ignored, and no crossing
is sent for them.

Latency and links
-----------------

With alignment depth L, crossing X is read at the strobe for X + L, and its
first beat leaves 6 core cycles after that strobe is sampled, its last 29
cycles after. For L = 8 (the reset value) the data of crossing X leaves
8 x 25 ns + 5.3 ns after the strobe for X. A lane frame for X must complete at
the pins at least 16 core cycles (14.3 ns) before the strobe for X + L is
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
     - Clocks that must run, and effect
   * - ``core_rst_n``
     - 40 ns
     - core_clk and pclk. Configuration returns to reset values, and the
       lanes stay in sync.
   * - ``rx_rst_n[g]``
     - 40 ns
     - rx_fclk[g] and core_clk. Only lanes 4g to 4g+3 are affected.
   * - ``presetn``
     - 40 ns
     - pclk and core_clk. Configuration is kept.

The resets are asynchronous at the pins and may be asserted and released in
any order, together or alone. Each enters every domain that it clears through
its own synchroniser. Each ``rx_rst_n`` pin is sampled in core_clk as well as
in its rx_fclk, so it must be treated as asynchronous to both. After power-up
the chip holds all five resets for at least 40 ns with every clock running,
and then releases them in any order. An APB transfer may start as soon as
``presetn`` rises, and is answered one or two cycles late while the bridge
leaves reset. After ``core_rst_n`` rises, a transfer started before the fourth
pclk edge may complete with pslverr and no effect. A core reset returns the
configuration to its reset values, so the control processor must write any
other configuration again and then APPLY.

Scan
----

The block has full scan with eight chains, each inside one clock domain, so no
lockup latch is needed. The lengths are those of the chain list that the tree
stage writes (``make cts``). The scan shift check of ``make checks`` shifted
every chain of the final netlist and found each bit out after exactly its
chain length.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Chain
     - Clock pin
     - Flops
     - Contents
   * - 0 to 3
     - ``core_clk``
     - 1,677 or 1,678 each
     - FIFO read sides, banks, sequencer, crossbar, slots, register file
   * - 4 to 6
     - ``rx_fclk[0]`` to ``rx_fclk[2]``
     - 1,985 each
     - Lane front ends and FIFO write sides of groups 0 to 2
   * - 7
     - ``pclk``
     - 86
     - APB bridge and its held request

That is 12,752 flops. Each SDFH flop drives the next from its inverted output,
so a bit comes out inverted once per flop passed. Shift runs at 100 MHz on
every clock pin, so the longest chain loads in 1,985 cycles (19.9 us).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Mission mode, constraints ``berounka_tmux.func.sdc``
   * - ``shift``
     - 1
     - 1
     - Every clock at 100 MHz. ``scan_en`` selects the scan inputs and opens
       every clock gate, and ``test_mode`` holds every synchronised reset
       inactive. Constraints ``berounka_tmux.shift.sdc``.

Power and IR drop
-----------------

These figures are at sign-off's power corner (SS, 0.63 V, 100 C). Full-load
power and IR drop come from the sign-off command with the sustained bench
workload, and the idle figures from the power ratio check of ``make checks``
(``scripts/power_ratio.tcl``) with the idle and sustained bench runs. The
full-load power takes the SRAMs' power from their typical-only Liberty view,
and the IR drop takes 2.0 mW per SRAM, so both are estimates where the SRAMs
count.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Per copy
     - Value
   * - Full load, standard cells and the six SRAMs as their Liberty view
       gives them (19.93 mW)
     - 28.44 mW
   * - Idle (links sending idle frames), standard cells, against their
       full-load power. No SRAM is accessed.
     - 48.2% (4.09 against 8.48 mW)
   * - Static IR drop, 2.0 mW per SRAM
     - 1.88% (VDD) and 1.82% (VSS) of 0.63 V, against the block's share of
       2.5% per rail

The idle ratio misses the specification's 15%, because the tree
above the clock gates and the always-clocked lane front ends already take most
of the idle power (``signoff/pending``). The crate's standby budget should
count on the measured ratio.

Views read-back
---------------

``make views-check`` reads the views back at SS, TT and FF, one session per
corner. A first session times the block's own ports on the final database
with its SPEF, in ``func`` without port budgets, driving cells or derate,
because that is how the model is written. A second session reads the
technology and cell LEFs of the platform, the abstract and that corner's
model, links a top of two copies with every port on a top port, and times it
with the block's clocks and budgets. It fails on any pin that is missing,
moved or of another direction between the LEF, the layout, the netlist and
the model, on a missing file or report section, and on a timing difference
beyond 1 ps. Both sessions use the same timer, layout and libraries, so only
the model's rounding and its load tables can set them apart, and 1 ps is an
eighth of the 8 ps hold uncertainty that the chip keeps. ``make views-faults``
shows the check failing on a pin moved in a copy of the LEF, a pin dropped
from it, and block figures without one port group.

The read-back of run r41 passed at SS, TT and FF. The model columns below
come from its top session (``scripts/views_check.tcl``) and the block's
earliest clock-to-output from its block session.

.. list-table:: Model at the top, ps
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (worst pin of the group)
     - SS
     - TT
     - FF
   * - ``rx_data`` setup, hold (against rx_fclk at the pin)
     - -11.4, 78.7
     - -17.3, 65.6
     - -17.3, 59.0
   * - ``xing_strobe``, ``xing_number`` setup, hold
     - -67.7, 173.8
     - -65.1, 137.5
     - -62.5, 121.0
   * - APB inputs setup, hold
     - 383.6, 54.5
     - 247.7, 44.1
     - 172.4, 35.0
   * - Slots clock-to-output, model
     - 555.5
     - 389.5
     - 298.9
   * - Slots clock-to-output, block earliest
     - 366.8
     - 262.4
     - 199.5
   * - APB outputs clock-to-output, model
     - 368.3
     - 247.0
     - 179.4
   * - APB outputs clock-to-output, block earliest
     - 272.5
     - 187.0
     - 138.2

Setup and hold count from the clock edge at the block's pin, and clock-to-output
includes the insertion delay. A negative setup means that the data may arrive
that long after the edge at the pin. Against the model, every judged figure of
the block agrees within 0.4 ps. Setup, hold and insertion agree within 0.01 ps
at every corner. The model's clock-to-output is 0.31 to 0.36 ps earlier than
the block's, from its load table at the 5 fF load.

The model gives each output only its late clock-to-output, so the earliest
that the chip sees is later than the block's earliest by 34.4 ps (SS), 17.1 ps
(TT) and 11.9 ps (FF) on the slots, and by 15.3, 9.7 and 6.2 ps on the APB
outputs. Hold at the merger and at the APB master must allow that much, or be timed flat with the
netlist and SPEF. With the port budgets and no derate, the top of two copies
meets setup by 180.1 ps (SS) and hold by 22.3 ps (FF) at worst, with hold at
the outputs taken from the model's late clock-to-output.

OpenSTA reports a model's insertion delay at the chip level only for clock
pins that have a clock-to-output arc. The rx_fclk insertion is in the models
but not in ``report_clock_latency`` at the top, so the check reads it from the
model itself, and the chip should take it from the table above.

The abstract leaves a 2.14 um strip along the top edge (y from 183.623 um to
the edge) free on every layer, since it blocks only up to the block's own
shapes. The strip lies inside the block, and the chip should keep its wires out of it. No
chip-level route was run, so pin access through the abstract's obstructions is
untried.

Before this check, the models were written with ``set_drive 0`` after the
constraints' ``BUFx2`` driving cell. OpenSTA keeps the driving cell in that
case, so the r14 models counted it into every arc from an input. Read back
against the ``1c84d41`` block at TT, such a model was later by 15.9 to 25.3 ps
in insertion, 18.2 and 23.2 ps in clock-to-output and 15.0 to 22.7 ps in hold
requirement, and its setup requirement was 11.2 to 19.6 ps too small. These
are the only figures here that are not from run r41. That comparison was made
once, with the r14 models against the layout of run r14 rebuilt at commit
``1c84d41``, and no make target repeats it, so it cannot be renewed from a
later run. The r14 models are superseded, and
``make views`` now reads the constraints without their driving cells.

What is estimated
-----------------

* Every SRAM figure. The ``fakeram_256x64`` has a single typical Liberty view,
  so its timing is derated by 10% at every corner, its power is that view's,
  and the IR drop takes it as 2.0 mW. The SS and FF models therefore rest on a typical-only SRAM view for
  every path through an SRAM.
* The power figures, which rest on the bench workloads and the assumed SRAM
  power.
