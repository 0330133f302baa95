Berounka-TMUX interface
=======================

Berounka-TMUX takes 12 serial link lanes on its west edge, a crossing strobe
and APB on its south edge, and drives four merger slot ports on its east edge.
This document gives what is seen at every port and register, with every
number and rule that a testbench needs. The design behind it is described in
the Berounka-TMUX specification. All figures are for ``LANES = 12``, the
count at which the block is built. The RTL also builds at 16 lanes, and the
end of Register map says what changes then.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 891 ps
     - 28 cycles per crossing of 25 ns
   * - ``rx_fclk[g]``
     - 1782 ps
     - One per group, lanes 4g to 4g+3, any phase against core_clk and each
       other
   * - ``pclk``
     - 10 ns
     - Any phase

In the ``shift`` mode every clock runs at 100 MHz with ``scan_en`` and
``test_mode`` high.

Ports
-----

Input and output delays on core_clk and pclk count from the clock edge as it
arrives at the block's registers, that is the pin plus the mean insertion
delay. The rx data count from the rx_fclk edge at the pins.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Timing and use
   * - ``rx_fclk``
     - in
     - 3
     - Forwarded link clock of each group
   * - ``rx_data``
     - in
     - 192
     - Lane l in bits [16l+15:16l], SDR on the rising edge of
       ``rx_fclk[l/4]``. After an edge the data may change from 200 ps on and
       is stable from 700 ps on, until 200 ps after the next edge.
   * - ``rx_rst_n``
     - in
     - 3
     - Active low, asynchronous, one per group, at least 40 ns

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Timing and use
   * - ``slotK_data``, K = 0 to 3
     - out
     - 128
     - Beat data on core_clk, stable 400 ps before the next edge at the
       merger's end (output delay 400 ps), held at least 0 ps after it
   * - ``slotK_valid``
     - out
     - 1
     - High for the 24 beats of a crossing, same timing
   * - ``slotK_xing``
     - out
     - 12
     - Crossing number of the beats, same timing

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Timing and use
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - Active low, asynchronous, at least 40 ns
   * - ``xing_strobe``
     - in
     - 1
     - One-cycle pulse on core_clk, valid 450 ps after the edge (input delay
       450 ps), held 0 ps
   * - ``xing_number``
     - in
     - 12
     - Crossing number, valid with the strobe, same timing
   * - ``pclk``
     - in
     - 1
     -
   * - ``presetn``
     - in
     - 1
     - Active low, asynchronous, at least 40 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - APB3 on pclk, input delay 4.5 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB3 on pclk, output delay 4.5 ns
   * - ``scan_en``
     - in
     - 1
     - Scan enable, 0 in ``func``, 1 in ``shift``. Also the test enable of
       every clock gate.
   * - ``test_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``. Holds every synchronised reset inactive.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains in ``shift``, 4.5 ns in and out at 100 MHz. ``scan_out``
       is 0 in the RTL, and the chains are stitched in the flow.

Lane data
---------

Frame format
~~~~~~~~~~~~

Each lane carries one frame of 14 words per crossing, back to back, one word
per rx_fclk edge, word 0 first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Content
   * - 0
     - Crossing number [15:4], sector ID [3:0]
   * - 1
     - CRC-16 of words 0, 2, 3, ... 13
   * - 2 to 5
     - Candidate 0, most significant word first (word 2 is bits [63:48])
   * - 6 to 9
     - Candidate 1
   * - 10 to 13
     - Candidate 2

The CRC uses the polynomial 0x1021 with initial value 0xFFFF, no reflection and
no final XOR (CRC-16/IBM-3740, check value 0x29B1 over the ASCII string
``123456789``). It runs over words 0 and 2 to 13 in that order, each word most
significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Candidate bits
     - Field
   * - [63:60]
     - Quality. 0 marks an empty candidate, whose other bits are ignored.
   * - [59]
     - Charge
   * - [58:50]
     - pT
   * - [49:41]
     - eta
   * - [40:31]
     - phi
   * - [30:0]
     - Track address

Two examples, with the words in hexadecimal:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Words 0 to 13
   * - Idle, crossing 0x123, sector 5
     - 1235 70FE, then twelve 0000
   * - Crossing 0x123, sector 5, candidate 0 with quality 0xA, charge 1,
       pT 0x155, eta 0x0AA, phi 0x2CC, address 0x12345678, candidates 1 and 2
       empty
     - 1235 257C AD55 5566 1234 5678, then eight 0000

Alignment
~~~~~~~~~

A lane delivers only frames that start while it is in sync (LANE_SYNC bit set).
It tests one assumed frame position at a time. A position whose CRC fails in
hunt or presync is abandoned, and the next test starts 15 words after the
failed one. Three good frames in a row enter sync, so after a clean start the
fourth frame is the first one delivered. From any position the lane is in sync
within 237 words (17 crossings). In sync, a frame with a bad CRC is dropped and
counted as a CRC error, and the fourth bad frame in a row leaves sync, which
counts one loss of sync. The lane then tests the same position first.

Crossing number and sector ID come from word 0 of each frame. The crossing
number must be below the orbit length, and the sector ID must equal the lane's
entry in SECTOR_ID0 and SECTOR_ID1, or the frame is dropped as corrupt. A
frame's crossing number is judged against the active orbit length, also while
an apply is pending.

Delivery window
~~~~~~~~~~~~~~~

Call n(C) the core_clk edge that samples the strobe for crossing C, and L the
alignment depth. Crossing X is read at the strobe for X + L. A frame for
crossing X is delivered only if its last entry is committed by edge
n(X + L). Counted from the rx_fclk edge that samples word 13 at the pin, the
commit takes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Core cycles after word 13
   * - Least
     - just over 8
   * - Most, bank otherwise idle
     - 11, or 13 after a metastable synchroniser stage
   * - Most, the bank's other lane ending in the same cycle and a read pair
       stalling the writer
     - 16

So a frame whose word 13 is sampled 16 core cycles or more before n(X + L) is
delivered, and one sampled less than 8 core cycles before is counted as late.
In between, either can happen. An accepted strobe sampled at edge n sets the
window for the entries that the bank writer starts to judge from edge n+5 on,
so a frame whose entries it starts to judge before edge n(X + L - 31) + 5 is
counted as early. Frames are judged in the core domain, so their counters move
a few cycles after the commit point.

Crossing strobe
---------------

The strobe is sampled at edge n. It is judged in the next cycle and is:

#. Ignored and counted (STROBE_COUNTS[7:0]) if fewer than 28 cycles have passed
   since the previous accepted strobe, or if ``xing_number`` is not below the
   orbit length. While an apply is pending, the staged orbit length is used.
#. Otherwise accepted. An accepted strobe resyncs (counted in
   STROBE_COUNTS[15:8]) if it is the first since core reset, if its apply
   changed the depth or the orbit length, if its number is not the previous
   accepted number plus one modulo the orbit, or if more than 28 cycles have
   passed since the previous accepted strobe.

An accepted strobe with number C sends crossing R = (C - L) mod orbit on slot
R mod 4, with the depth and orbit in force after its apply. After a resync the
crossing R is sent with every candidate empty, and frames committed before the
resync are discarded. During a core reset strobes are not sampled and not
counted. Strobes every 28 cycles with numbers counting up modulo the orbit are
normal running, in which the block takes in and delivers one crossing every 28
core cycles.

Slot outputs
------------

Beat j (0 to 23) of the crossing R whose strobe is sampled at edge n is driven
on slot R mod 4 from edge n+6+j. ``slotK_valid`` is high for exactly the 24
cycles after edges n+6 to n+29, and ``slotK_xing`` equals R in all of them.
Only one slot is valid at a time.

Beat j carries output positions 2j (``slotK_data[63:0]``) and 2j+1
(``slotK_data[127:64]``). Position p is rank p div 16 of the lane that the
active sector order names for position k = p mod 16. A candidate that is absent
(empty at the link, or its frame late, early, corrupt, incomplete or lost in a
resync) is sent as 64 zero bits, and so is a position that names lane 12 or
above. With the reset order (lane k at position k), beat 0 carries rank 0 of
lanes 0 and 1, beat 5 rank 0 of lanes 10 and 11, beats 6 and 7 are zero, and
beat 8 carries rank 1 of lanes 0 and 1.

While valid is low, data and crossing number hold their last values. After
core reset all slot outputs are 0.

APB
---

The block is an APB3 slave. ``paddr[11:2]`` selects a 32-bit register and
``paddr[1:0]`` are ignored. A transfer whose setup phase is sampled at pclk
edge s has ``pready`` high in the cycle after edge s+3 and completes at edge
s+4, with three wait states, as long as core_clk runs. ``prdata`` and
``pslverr`` are valid while ``pready`` is high. ``pslverr`` is 0 in every other
cycle, and ``prdata`` holds the value of the last completed transfer (0 after
a write or an error).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Result
   * - Mapped register
     - Done, ``pslverr`` 0. A write returns ``prdata`` 0.
   * - Unmapped address
     - ``pslverr`` 1, ``prdata`` 0, no effect
   * - Write to a read-only register
     - No effect, ``pslverr`` 0
   * - Read of COUNTER_CLEAR
     - 0
   * - Any access while the core is in reset
     - Completes in its first access-phase cycle (no wait state) with
       ``pslverr`` 1, ``prdata`` 0, no effect
   * - Any access while the pclk domain is in reset
     - Not taken. ``pready``, ``pslverr`` and ``prdata`` stay 0.

Register map
------------

Reset values are in parentheses. Staged registers read back the staged value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544D580C (0x544D5800 + LANES)
   * - 0x004
     - APPLY
     - W, R
     - Write bit 0 = 1 to apply the staged depth, orbit and order at the next
       accepted strobe. Reads bit 0 = apply pending.
   * - 0x008
     - ALIGN_DEPTH
     - RW staged
     - [4:0] L (8). Every value is accepted. With L = 0 a crossing is read at
       its own strobe, so a link frame, which ends after that strobe, is late.
   * - 0x00C
     - ORBIT_LENGTH
     - RW staged
     - [11:0] (3564). A write below 64 is ignored and sets
       STATUS.config_error.
   * - 0x010
     - LANE_ENABLE
     - RW
     - [11:0] (0xFFF). Takes effect at once. A disabled lane's entries are
       dropped without being counted. Frames committed before a disable are
       still sent.
   * - 0x014
     - STATUS
     - RO, W1C
     - [0] apply pending, [1] some lane of the block (0 to 11) is named in
       no position of the active order, [2] config_error (sticky, write 1 to
       clear), [3] running (a strobe has been accepted since core reset)
   * - 0x018
     - LANE_SYNC
     - RO
     - [11:0] lane in sync, through a synchroniser
   * - 0x01C
     - LANE_ALIVE
     - RO
     - [11:0] the group's rx clock has toggled a divided clock within the
       last 31 core cycles. The four lanes of a group read alike.
   * - 0x020
     - SECTOR_ORDER0
     - RW staged
     - Lanes for positions 0 to 7, position k in [4k+3:4k] (0x76543210).
       A position that names lane 12 to 15 is sent empty.
   * - 0x024
     - SECTOR_ORDER1
     - RW staged
     - Positions 8 to 15, position k in [4(k-8)+3:4(k-8)] (0xFEDCBA98)
   * - 0x028
     - SECTOR_ID0
     - RW
     - Expected sector ID of lanes 0 to 7, lane l in [4l+3:4l] (0x76543210)
   * - 0x02C
     - SECTOR_ID1
     - RW
     - Lanes 8 to 11 in [15:0] (0xBA98). Bits [31:16] read 0 and ignore
       writes.
   * - 0x030
     - STROBE_COUNTS
     - RO
     - [7:0] ignored strobes, [15:8] resyncs
   * - 0x034
     - COUNTER_CLEAR
     - W
     - Bit l (0 to 11) clears lane l's counters, bit 31 clears
       STROBE_COUNTS
   * - 0x100 + 8l, l = 0 to 11
     - LANE_ERRORS0[l]
     - RO
     - [7:0] crc_error, [15:8] corrupt, [23:16] late, [31:24] early
   * - 0x104 + 8l
     - LANE_ERRORS1[l]
     - RO
     - [7:0] incomplete, [15:8] loss of sync

The lane addresses of lanes 12 to 15 (0x160 to 0x17C) are unmapped, and bits
above lane 11 read 0 and ignore writes. At ``LANES = 16`` the map extends to
lanes 12 to 15 in the same pattern: ID reads 0x544D5810, the lane fields are
16 bits wide, SECTOR_ID1 holds lanes 8 to 15 (0xFEDCBA98), and the
lane-enable reset value is 0xFFFF.

Counters
~~~~~~~~

All counters are 8 bits and saturate at 255. Each frame that ends in the bank
writer and is not committed increments exactly one of crc_error, corrupt, late,
early and incomplete, the first that applies in that order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Counter
     - Frame
   * - crc_error
     - CRC of the frame failed (in sync)
   * - corrupt
     - Sector ID not the expected one, crossing number not below the orbit
       length, or the crossing already committed for this lane
   * - late
     - Crossing already read or being read: d = 0 or d >= orbit - orbit/2,
       where d = (X - R) mod orbit
   * - early
     - 32 <= d < orbit - orbit/2
   * - incomplete
     - A candidate named in the presence mask was not written for this frame

A frame whose entries stop before its last one counts as incomplete when the
lane's next entry arrives, if that entry is for another crossing or follows
entries that the lane's full FIFO lost. An entry after such a loss always
starts a new frame, so no frame commits on ranks that another frame wrote. The
writer cannot tell whether that entry belongs to the frame left open, so a
frame that loses entries in its middle counts twice, as incomplete when the
entry after the loss arrives and again at its end as a frame of its own, in the
order above. A frame cut by an rx reset, a core reset, a resync or a lane
disable is not counted, because those clear the frame tracking, and the rest of
a frame after a resync or an enable counts as incomplete at its end. Loss of
sync counts each fall of the synchronised LANE_SYNC bit, whatever the cause, for
a disabled lane too. Loss of sync and STROBE_COUNTS count from the end of core
reset. The frame counters (crc_error,
corrupt, late, early and incomplete) count nothing for a disabled lane or
before the first accepted strobe after core reset.

Resets
------

Each reset pin is asynchronous and active low, and enters each domain that it
clears through a two-flop synchroniser. The flops of a domain are reset from
the third rising edge of its clock after the pin falls, and run again from the
third rising edge after it rises (the fourth, if the pin changes within the
synchroniser's setup window). The clock must run for both. A reset shorter than
its minimum may leave the domains that it clears disagreeing.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Reset
     - Minimum
     - Synchronised into
     - What it does alone
   * - ``core_rst_n``
     - 40 ns, core_clk and pclk running
     - core_clk, pclk
     - Clears the sequencer, banks, page tables, crossbar, slot ports, the
       register file (configuration back to reset values, counters to 0) and
       the bridge's request toggle. Slot outputs go to 0 and valid stays low.
       Strobes are not sampled. APB accesses complete at once with pslverr.
       Each FIFO is emptied through its write-side reset request, and a lane
       whose rx clock is stopped stays empty until the clock runs again.
       Entries pushed in the first seven rx cycles after the pin rises may be
       lost. For a lane whose rx clock is stopped when the pin rises, they are
       the first eleven rx cycles after the clock runs again. The lane front ends stay in sync. After release, the first
       accepted strobe (sampled at edge n) resyncs, and the bank writers drop
       every lane entry that they take before edge n+2.
   * - ``rx_rst_n[g]``
     - 40 ns, rx_fclk[g] and core_clk running
     - rx_fclk[g], core_clk at half rate
     - Puts lanes 4g to 4g+3 into hunt and empties their FIFOs, whose read
       sides stay empty until the write side is released. The bank writers
       drop the frame tracking of those lanes while the reset is seen in
       core_clk, which is 2 to 4 core cycles after each edge of the pin, or 6
       after a metastable first stage. A frame cut by the reset therefore
       commits nothing and counts nothing. LANE_SYNC falls (one loss of sync
       per lane that was in sync), and LANE_ALIVE falls if the reset holds the
       group's divided clock for more than 31 core cycles.
       Crossings whose frames are lost are sent with those lanes' candidates
       empty. Nothing else changes.
   * - ``presetn``
     - 40 ns, pclk and core_clk running
     - pclk, core_clk
     - Clears the bridge and both ends of the toggle pair. ``pready``,
       ``pslverr`` and ``prdata`` are 0 and no transfer is taken. An access in
       flight may or may not have taken effect, and is never completed or
       executed after the reset. Configuration, counters and traffic are kept.

40 ns spans four pclk edges, enough for the pclk synchroniser to assert and for
the bridge to clear its end of the toggle pair before the register file, which
ignores the toggle for 7 core cycles after its own reset, looks at it again. A
shorter pulse can reach core_clk and miss pclk, which would repeat the last
APB write. For ``rx_rst_n``, 40 ns is 22 rx cycles, well above the five that
the synchroniser and the FIFO write-side reset need. Its copy in core_clk is a
two-flop synchroniser clocked on every second core_clk edge, and the pulse
spans 22 of its edges. core_clk must run during an ``rx_rst_n`` pulse
too: if it stops for about five rx cycles while a one-cycle rx reset passes,
the FIFO's read side misses the write side's acknowledge and keeps a stale
write pointer.

The bridge leaves reset two or three pclk edges after ``presetn`` rises. A
transfer whose setup phase is sampled before that is taken from its access
phase instead, so it is answered one or two cycles later than usual but never
lost. After ``core_rst_n`` rises, a transfer whose setup phase is sampled
before the fourth pclk edge may complete with pslverr and no effect. Otherwise
the first transfer after either reset has the normal three wait states. An
access in flight when ``core_rst_n`` falls completes normally if the register
file executed it and its answer reached the bridge before the reset did, and
otherwise with pslverr. Either way nothing of it remains after the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A candidate write to the page being snapshot or read
     - Never happens. The writer waits while a strobe at least 28 cycles
       after the previous accepted one is in the pin register, and in the
       read-issue cycles, and refuses a write to the page being read. Such a
       frame counts as late. An early strobe does not make the writer wait.
       A strobe held high from then on, for example one whose number is not
       below the orbit length and so is never accepted, keeps every writer
       waiting for as long as it stays high. Five entries can wait in a lane
       (the entry register and the four-entry FIFO), so a hold that keeps the
       writers waiting about one frame (28 cycles) can drop entries. A frame
       that loses an entry is never committed, and one that loses its last
       entry counts as incomplete unless the resync that ends the hold clears
       the frame tracking first (Counters).
   * - A frame end in the strobe cycle
     - The commit waits until after the snapshot and clear. The frame then
       commits if its crossing is still in the window. If it is the crossing
       now being read, it counts as late.
   * - A page-table commit and a clear of the same page
     - Never in the same cycle. A commit reaches the page table one cycle
       after the writer decides it, and the snapshot at n+1 takes a commit
       that is still on its way. The clear comes at edge n+2. A second frame
       for a committed crossing that is being read counts as corrupt if the
       writer looks its page up before the clear, and as late after it.
   * - A frame still open when its crossing is read
     - The ranks that it wrote are forgotten and the frame stays open. Its
       last entry, if it comes, is judged as usual: late while its crossing
       is behind the read crossing, and incomplete once the orbit brings it
       back into the window, because its earlier ranks no longer count. A frame with the same
       crossing number one orbit later commits only on ranks that it writes
       itself.
   * - APB during either reset
     - As in the APB table: pslverr during a core reset, nothing taken during
       a pclk-domain reset.
   * - A configuration apply at a strobe
     - An APPLY write that has completed before edge n is applied at the
       strobe sampled at n, if accepted. One in flight may be applied there or
       at the next accepted strobe. The strobe takes the staged values as they
       stand in its judging cycle, and a staged write in flight may or may not
       be among them. An APPLY while one is pending leaves it pending.
   * - A resync with frames in flight
     - Entries in flight are judged again against the new window. Frame
       tracking is cleared, so a frame with ranks written before the resync
       counts as incomplete. Committed frames are discarded, and their
       crossings are sent empty.
   * - A counter clear with an increment
     - The clear wins and the event is lost.
   * - An order write during a crossing
     - Goes to the staged order only. The crossing in progress and every
       later one run on the active order until an apply at an accepted strobe.
   * - A strobe early, late or out of sequence
     - Early (under 28 cycles after the previous accepted one): ignored and
       counted, R, P and the output are unchanged. Exactly 28: normal. Late
       (over 28), or a number out of sequence: accepted with a resync. Number
       not below the orbit length: ignored and counted.
   * - A push into a full FIFO
     - The entry is dropped and not counted. At the design's rates a lane FIFO
       fills only while a strobe held high keeps the writers waiting.
   * - A lane disable or enable in mid-frame
     - Disable drops the lane's entries and clears its tracking, counting
       nothing. After an enable the rest of a frame is tracked as a new frame
       and counts as incomplete.
   * - A SECTOR_ID write in mid-frame
     - The frame is checked at its last entry against the value in force then.
