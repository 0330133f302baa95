Berounka-TMUX specification
===========================

Berounka-TMUX is the input demultiplexer of the Level-1 global muon trigger.
Each of its 12 link lanes delivers one frame per bunch crossing with up to
three muon candidates of one detector sector. The block stores the candidates
by crossing number in six SRAM banks, reads every crossing back at a
programmed alignment depth, and sends it to one of four merger slots as 48
candidate positions in a programmed sector order. The trigger ASIC carries two
copies as hard macros, one per detector half.

The block is built flat in ASAP7 as one level, ``berounka_tmux``, at
1.122 GHz, with six ``fakeram_256x64`` macros and about 48,000 placed
instances.

As an example, take a muon in sector 5 in crossing 1000. Lane 5 receives the
frame for crossing 1000 about two crossings later. The lane front end checks
its CRC and pushes the candidate into the lane FIFO. Bank 2 (lanes 4 and 5)
writes it into the SRAM page that belongs to crossing 1000 and marks the page
as committed. With the alignment depth L = 8, the strobe for crossing 1008
makes the sequencer read crossing 1000 from all six banks. The candidate
leaves on slot 0 (1000 mod 4) in the beat that the sector order gives it, six
to 29 cycles after that strobe.

Lane count
----------

The RTL takes the lane count as the parameter ``LANES``, 12 or 16 in groups of
four, and the block is built at 12 because that is the count that places at
the planned 48,000 instances. The first synthesis at 16 lanes gave 57,800
cells (r01) and placed as 62,548 instances before the clock tree and hold
repair (r03). The same RTL at 12 lanes synthesises to 44,294 cells, and with
the 8% that taps and placement repair added at 16 lanes it places at about
48,000 (derived). The lane front ends and FIFOs are 45% of the cell area,
because each FIFO holds four 89-bit entries in flops. The same RTL is also
built at 16 lanes, as the level ``berounka_tmux16`` in an outline of its own
(The 16-lane derivative).

At 12 lanes the block has three rx groups (``rx_fclk[2:0]``, ``rx_rst_n[2:0]``,
``rx_data[191:0]``), six banks and six SRAMs in two columns of three. The
output format does not change. A rank still has 16 sector positions, a
crossing still takes 24 beats, and a position that names lane 12 or above is
sent as an empty candidate. The registers of lanes 12 to 15 are unmapped.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 54

   * - Clock
     - SDC name
     - Period
     - Source and use
   * - ``core_clk``
     - ``core_clk``
     - 891 ps
     - Chip PLL, south edge. 28 cycles per crossing. Everything from the
       FIFO read sides to the slot ports.
   * - ``rx_fclk[g]``, g = 0 to 2
     - ``rx_fclk0`` to ``rx_fclk2``
     - 1782 ps
     - Link PHY, west edge, one per group of four lanes (lanes 4g to 4g+3).
       14 words per crossing.
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB, south edge.

The crossing rate is 40.08 MHz, so a crossing is 25 ns, 28 core cycles or 14
rx cycles. The rx clocks are frequency-locked to core_clk through the
bunch-crossing clock, but their phase is unknown, so all five clocks are
treated as asynchronous to each other. In the ``shift`` mode every clock pin
runs at 100 MHz with ``scan_en`` and ``test_mode`` high.

Units
-----

Lane front end
~~~~~~~~~~~~~~

Each lane (``tmux_lane_rx``) captures its 16 data bits at the pin on the rising
edge of its group clock and tests one assumed frame position at a time. For
the assumed position it runs the CRC over words 0 and 2 to 13 and compares it
with word 1 once word 13 is in. The alignment state machine works as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Good frame
     - Bad frame
   * - hunt
     - Go to presync.
     - Slip one word. The next assumed frame starts 15 words after the failed
       one.
   * - presync
     - Count it. The third good frame in a row, counting the one found in hunt,
       enters sync.
     - Go to hunt with a one-word slip.
   * - sync
     - Clear the bad-frame count.
     - Drop the frame. The fourth bad frame in a row leaves sync for hunt,
       which tests the same position first.

Only frames that start in sync are pushed. A corrupt frame in sync costs
only that frame, because the lane keeps its position.

In sync, a present candidate (quality not zero) is pushed when its last word is
in, at word 5, 9 or 13 for ranks 0, 1 and 2. The last entry of a frame carries
the frame status: the CRC result, the sector ID and the presence mask. If
candidate 2 is absent, a status-only entry is pushed at word 13 instead. A
frame therefore costs the FIFO max(1, present) entries, and an idle frame one.
Candidates of a frame with a bad CRC have already been pushed when the CRC is
known, so its last entry carries ``crc_ok = 0`` and the bank writer drops the
whole frame.

The 89-bit FIFO entry is laid out as follows (``tmux_pkg::fifo_entry_t``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - Candidate, meaningful only with ``has_candidate``
   * - [75:64]
     - Crossing number from word 0
   * - [77:76]
     - Rank, 0 to 2 (2 for a status-only entry)
   * - [78]
     - ``has_candidate``
   * - [79]
     - ``last``, the frame status fields below are valid
   * - [80]
     - ``crc_ok``
   * - [84:81]
     - Sector ID from word 0
   * - [87:85]
     - Presence mask, bit r for rank r
   * - [88]
     - ``gap``, set by the FIFO on the first entry that it writes after a lost
       push

The payload words of empty candidates still change on every rx cycle, because
idle frames may carry any bits there. The front end therefore passes a word on
to the candidate assembly registers and to the FIFO storage only while the
candidate is present, and zero otherwise, so that those registers' inputs stay
still in idle. The FIFO stores the candidate field only for an entry with a
candidate, so the field that the bank writer sees with a status-only entry is
left over from an earlier entry and means nothing.

Lane FIFO
~~~~~~~~~

The lane FIFO (``tmux_lane_fifo``) is four entries deep with Gray pointers
that cross through two-flop synchronisers. Its write side, the storage and the
read multiplexer are on the rx clock and sit in the receive cluster, so only
the selected head entry crosses the macro column to the bank writer. A
status-only entry leaves the 64-bit candidate field of its storage slot
unclocked.

A push that finds the FIFO full, or arrives while the write-side reset clears
the pointer, is lost. The FIFO then sets ``gap`` on the next entry that it
writes, which tells the bank writer that the lane's stream has a hole before
that entry. Nothing fills a FIFO in normal operation, since the writer takes an
entry every few cycles, but a strobe held high keeps the writers waiting
(Berounka-TMUX interface document, Where requests meet), and a lane then loses
entries once its five places are taken.

The read pointer and the reset request run on a gated copy of core_clk. The
top's ``g_bank[b].u_gate_fifo_read`` passes it to the read sides of lanes 2b
and 2b+1 while either is held empty or offers an entry, which covers every
load of both registers. In idle that is one cycle per crossing.

The two core-side synchronisers, of the write pointer and of the write-side
reset acknowledge, run on ``sync_clk``, which ``u_gate_sync`` at the top
passes on every second core_clk edge (Clocking). Each stage therefore has a
full 1782 ps to settle, as at the rx side, and an entry reaches the bank
writer up to two core cycles later than with full-rate stages, and three later
after a metastable first stage. The pointer
and the acknowledge are sampled on the same edges, so the acknowledge is
still seen before the pointer jumps to zero and after it has settled there.

A reset of either side empties the FIFO. The core side raises a write-side
reset request during a core reset and drops it as soon as the synchronised
acknowledge from the write side is seen high. It must not wait for the
acknowledge to fall as well, because the write side holds the acknowledge
high for as long as it sees the request, and the two would wait for each
other. The read side stays empty while the request or the synchronised
acknowledge is high. A lane whose rx clock has stopped therefore stays empty
after a core reset until its clock runs again.

A push into a full FIFO is dropped and not counted. It cannot happen at the
design's rates: a lane pushes at most three entries per crossing, 8 core
cycles apart, and its bank writer takes an entry of the lane every third cycle
whenever it is not stalled, which is at least 21 cycles in each 28.

Bank writers and page tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank b (``tmux_bank``) holds lanes 2b and 2b+1 in one ``fakeram_256x64``. The
32 crossings in flight occupy 32 pages of 8 words. The crossing being read, R,
is in page P, and a crossing X lies in page (P + d) mod 32, where
d = (X - R) mod orbit length. The SRAM address is {page, lane bit, rank}, so
192 of the 256 words are used.

For example, with the orbit of 3564, L = 8 and P = 17, the strobe for
crossing 3 sets R = 3559. A frame for crossing 2 has d = 7 and goes to page 24.
Seven accepted strobes later R = 2 and P = 24, and the page is read.

Beside each bank a page table keeps, for every page and lane, a committed bit
and the presence mask (256 flops). The writer copies the FIFO head of each lane
into an entry register and takes the two entry registers in turn through a
three-stage pipeline:

#. Stage A computes d and the page against the current R.
#. Stage B checks the window (1 <= d <= 31 and X below the orbit length) and
   reads the committed bit of (page, lane).
#. Stage C writes the candidate into the SRAM, and at the frame's last entry
   commits the page or drops the frame and counts the reason.

A candidate is written only if it is in the window, its page is not the page
being read and (page, lane) is not yet committed. The writer tracks the frame
in progress of each lane (its crossing and the ranks written). An entry with a
different crossing, or with ``gap`` set, starts a new frame, and the open one
is counted as incomplete. Without the ``gap`` rule a link that sends a crossing
again after the FIFO lost the first frame's last entry would join the two, and
the second frame could commit on ranks that the first wrote, whatever the first
frame's CRC. The last entry commits the page only if the CRC is good, the sector
ID matches the lane's expected ID, the frame is in the window and not on the
page being read, the page is not committed, and every rank in the presence
mask was written for this frame. Otherwise the frame is dropped and exactly one
of the lane's counters increments, as given in the Berounka-TMUX interface
document (Counters). A frame that lands on the page being read, because its
distance was computed before the strobe advanced R, counts as late.

A corrupt header therefore never overwrites a committed frame, and a frame cut
by the window edge, a resync, a reset or a lost entry never commits a rank that
it did not write. Tracking is cleared at every frame end, at a resync, while the lane is
disabled, while the lane's rx reset is asserted and at core reset. Entries of
a disabled lane or of a lane whose rx reset is seen in core_clk, and all
entries before the first accepted strobe after a core reset, are popped and
dropped without being counted. Such a drop loads nothing. An entry that is
already in the entry register or in stages A to C when the lane is disabled
or its rx reset arrives is dropped at stage C, with no SRAM write, commit or
count, so the last entry of a frame cut by the reset cannot complete or count
that frame alone. The pop is combinational (a valid FIFO head and a free entry
register), and the read pointer advances behind the FIFO read gate, which
opens for every entry offered. The entry registers load only for an enabled
lane out of rx reset once a strobe has been accepted, behind fine gates of their own on the
ungated clock (Clocking). For example, a lane disabled in idle traffic keeps
its FIFO empty however long it stays off, and has nothing stale to judge after
it is enabled again.

The rx reset reaches the writers through the top, which synchronises each
``rx_rst_n`` pin into core_clk with a two-flop synchroniser
(``g_group[g].u_sync_rx_reset``) on the half-rate ``sync_clk``. While it is
low the writers hold the tracking of the group's four lanes closed and drop
their entries. The reset
empties those lanes' FIFOs, so without it a frame cut by the reset would leave
its tracking open and the next frame could count the cut frame's ranks as its
own. The reset pulse of 40 ns covers the synchroniser many times over, since
it spans 22 edges of ``sync_clk``.

When a crossing is read while a frame for it is still open, the ranks written
for that frame are forgotten, and the frame stays open. Its remaining entries
still belong to it, and its last entry is judged as usual (late while the
crossing is behind R, incomplete once the orbit brings it back into the window). This closes a hazard of
frames that stay open for a long time. A frame for crossing 5 that wrote rank
0 and then stopped (its rx clock stopped in mid-frame, for example) would
otherwise still hold rank 0 when frames with the number 5 come again one orbit
later. Its last entry could then commit a rank whose SRAM word now belongs to
another crossing. The ranks are dropped in the cycle after edge n+3 (see
Crossing sequencer), when R has its new value, which is the first cycle after
the strobe in which stage C can act.

Reads have priority over writes. Stage C waits in the cycle in which the
snapshot is taken, that is with a strobe in the pin register at least 28
cycles after the previous accepted one, and in the two read-issue cycles of
each rank. A commit leaves stage C into a commit register and is written into
the page table one cycle later, so that every enable of the page table comes
from a flop. The snapshot takes a commit that is still in that register, and
the page is cleared one cycle after the snapshot, so no commit is lost
between them. An early strobe, or a strobe held high, does not stall the
writer. If it did, an entry could wait in stage B through a second advance of
R, and a frame whose crossing had just been read would commit to the page of
the crossing 31 ahead.

Crossing sequencer
~~~~~~~~~~~~~~~~~~

The sequencer (``tmux_sequencer``) registers ``xing_strobe`` and
``xing_number`` at the pin. The number is valid only with the strobe, so its
register loads only in a cycle with the strobe high. Call n the core_clk edge
that samples the strobe high and C its number. The strobe is judged in the
cycle after edge n and is accepted if the core is out of reset, at least 28
cycles have passed since the previous accepted strobe, and C is below the
orbit length (the staged one if an apply is pending). A strobe that is not
accepted is ignored and counted. During a core reset strobes are not sampled
at all.

At an accepted strobe, edge n+1 does the following:

#. If an apply is pending, the staged depth L, orbit length and sector order
   become active and the pending flag clears. The staged values are taken as
   they stand in the judging cycle.
#. P advances by one. The next R is computed as (C - L) mod orbit in two
   cycles and is valid from edge n+3.
#. The crossing resyncs if this is the first accepted strobe since core
   reset, L or the orbit length changed with this apply, C is not the previous
   C plus one modulo the orbit, or more than 28 cycles have passed since the
   previous accepted strobe.

The snapshot of page P (the new one) is loaded from all page tables at edge n+1
and the page is cleared at edge n+2. A resync instead clears every page table
and all frame tracking at edge n+2, cancels writer stages A and B, counts the
resync, and sends crossing R with every candidate empty, on time. Entries in
flight stay in the entry registers and are judged again against the new
window. No entry enters stage A at edges n+2 to n+4, while the window for the
new R is not yet valid.

The snapshot of a resync crossing is loaded at edge n+1, before the full
clear, so it can still hold commits. The sequencer sets an empty flag for the
crossing at the same edge, and every bank masks its snapshot with it. No SRAM
read is issued, every lane register loads a clear present flag at n+5, and
the bank reports no candidate to the crossbar.

In normal running R and P therefore advance by exactly one per strobe, and
every page is read and cleared once per 32 crossings. A pause in the strobes
resyncs on the restart, so pages committed before the pause are never read as
current data.

Read schedule
~~~~~~~~~~~~~

The read runs in three ranks, one every 8 cycles. For rank r each bank reads
lane 0 and then lane 1, and only where the snapshot shows the candidate. The
``fakeram_256x64`` drives X on ``rd_out`` after a cycle without ``ce_in``, so
data flops load only in the cycle after a read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step, for rank r = 0, 1, 2
   * - n
     - Strobe and number registered at the pin
   * - n+1
     - Accept, P advances, snapshot of the new page, configuration applied
   * - n+2
     - Page clear (or full clear at a resync)
   * - n+2+8r
     - Lane 0 read: SRAM input registers loaded, SRAM clock gate enabled
   * - n+3+8r
     - SRAM clocked for lane 0, lane 1 read issued
   * - n+4+8r
     - Lane 0 data into the holding register, SRAM clocked for lane 1
   * - n+5+8r
     - Both lane registers of every bank loaded with a present flag each
   * - n+5 to n+28
     - Crossbar select for beat j decoded and registered at n+5+j
   * - n+6+j
     - Beat j (0 to 23) driven at the slot port

Read issue (n+2) to first beat (n+6) is 4 cycles, against the bound of 6. A
bank is busy for reads at most 6 cycles per crossing and for writes at most 6,
out of 28. The next strobe is sampled at n+28 and its first beat leaves at
n+34, right after beat 23 at n+29.

Read crossbar and slot ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output order is rank-major: positions 0 to 15 are the rank-0 candidates of
the 16 sector positions in the programmed order, followed by ranks 1 and 2.
The order gives a lane number (0 to 15) for each of the 16 positions. A list
in which some lane of the block appears nowhere is legal, repeats or drops
candidates exactly as programmed, and sets a status bit. At 12 lanes the reset
order, which names lane k at position k, is such a list only in appearance:
positions 12 to 15 name lanes that do not exist and are always empty, and the
status bit stays clear because lanes 0 to 11 all appear. Beat j carries
positions 2j and 2j+1. For each half of the beat, the crossbar
(``tmux_crossbar``) registers a one-hot lane select a cycle ahead, so the
cycle into the slot staging registers holds only an AND-OR over the 12 lane
registers and the wire across the macro field. A position that names lane 12
or above selects nothing. An absent candidate is forced to zero. In a
crossing with no candidate at all, every lane register's present flag is
clear for all three ranks, so the select is never read and its gate stays
shut. Each bank reports whether its snapshot holds a candidate and the
crossing is not sent empty, and the top ORs the six flags. A crossing sent
empty after a resync therefore counts as one without a candidate. Its select
keeps the lanes of the last beat before it, and these never reach a slot,
because every present flag is clear (Crossing sequencer). With lanes 3 and 7
at positions 14 and 15, for example, the select of beat 23 names them, the
strobe 28 cycles later repeats its number and resyncs, and its crossing still
leaves as zeros. The next crossing with a candidate loads a fresh select at
its first beat, in the same edge as its lane registers.

Crossing R goes to slot R mod 4 (``tmux_slot_port``). The staging register is
the output register. Each 64-bit half loads only for a present candidate and is
cleared once for an absent one, so idle crossings send zeros without clocking
the data flops. The slot's root gate opens only for such a beat, so in idle it
stays shut as well. The valid flag and the crossing number are not behind that
gate. They stay on the ungated clock (the crossing number under a fine gate of
its own), so every crossing is labelled at its first beat whether or not any
half loads. Only one slot is valid at a time, because 24 beats fit in the
28-cycle crossing.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

The APB3 bridge (``tmux_apb_bridge``, pclk) passes each access to the register
file (``tmux_regs``, core_clk) by a toggle handshake with held address and
data. Both ends of the toggle pair are reset by either reset. Configuration
registers are staged, and a write to APPLY makes them active at the next
accepted strobe, so a crossing always runs on one order, depth and orbit
length. The register map, the APB timing, the counters, the reset lengths and
what each reset does alone are specified in the Berounka-TMUX interface
document. Note that the bridge takes the first transfer after its reset from
the access phase as well as the setup phase, because a master that leaves
reset with ``presetn`` can present its first setup phase while the bridge's
reset synchroniser still holds the bridge in reset.

Every reset is asynchronous at its pin and enters each domain that it clears
through a two-flop synchroniser (``tmux_reset_sync``). All flops reset
synchronously or not at all, so every flop is a scan flop. ``test_mode`` holds
every synchronised reset inactive during scan shift. The copy of each rx reset
in core_clk (see Bank writers and page tables) is the exception. It resets no
flop, so it goes through a plain two-flop synchroniser, and the constraints
bound its pin-to-first-stage path to one core_clk period like the reset pins.

Delivery window
---------------

The commit latency decides which frames make the window. Counted from the
rx_fclk edge that samples word 13 at the pin (edge k), the last entry is
written into the FIFO at edge k+1, two core cycles later. Its write pointer
reaches the first synchroniser stage within one core period, the maximum
delay of the crossing, and is taken at the next edge of the half-rate
synchroniser clock, so within three core cycles in all. The second stage
follows two core cycles after the first. The bank then needs one cycle to
load the entry register and three for stages A to C, so the commit register is
loaded at the sixth core edge after the first synchroniser stage.
The snapshot takes the commit from that register, a cycle before the page
table itself is written. The
other lane of the bank adds at most one cycle, and a read pair that stalls
stage C two. The snapshot of crossing X sees every commit up to the edge that
samples the strobe for X + L, which gives the window at the pins in the
Berounka-TMUX interface document (Delivery window). Those figures are bounds
read from the RTL, and the ``+test=window`` bench run moves a frame across
both edges.

Protocol models
---------------

The page-ownership protocol between the writers and the sequencer is
model-checked in Murphi (``formal/murphi``, ``make model``). Both models finish
in under two minutes.

The page model works at the level of messages. It keeps one lane, 3 pages, 2
ranks, a depth of 1 and an orbit of 6 or 8 crossings, with crossing numbers up
to 7, so that a number at or above the short orbit can be sent. That keeps the
aliasing of the full design (32 pages and an orbit of at least 64), in which a
crossing number comes back to a page one orbit later. Frames may be good or
bad and have any presence mask. Strobes may be on time, early or after a
pause, with any number. The model also applies new orbit lengths, toggles the
lane enable, and resets the lane FIFO, the lane receiver and the core. It
checks that no committed page is overwritten, that the page being read is
never written, that every candidate sent belongs to the crossing being read
and was written by the frame that committed it, that R stays inside the orbit,
and that nothing deadlocks. It leaves out changes of L, the counters and the
cycle timing.

The bank-pipeline model follows one bank of two lanes cycle by cycle, with the
entry registers, stages A to C, the stall, the commit register, the snapshot,
the page clear and the SRAM input register. It has 3 pages, 2 ranks, an orbit
of 4 and a crossing of 8 cycles with rank reads 4 cycles apart, which keeps
the order of every event that the writer sees. Strobes come on time or late,
stay high for any number of cycles, and may resync by any distance. Lane 0
sends good frames with rank 0 present and rank 1 present or not, and lane 1
sends one candidate per frame to compete for the stages and the SRAM port. It
leaves out bad frames, configuration changes, core reset and the counters. Its
lane receiver reset stops a frame without clearing the tracking, which is a
harder case than the RTL, where the rx reset also clears it.

Each rule below has a constant at the top of the model that checks it. With
the constant set false, the model gives the counterexample named.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Rule
     - Model
     - Counterexample without it
   * - Disabling a lane clears its frame tracking.
     - Page
     - A candidate sent that the committing frame did not write
   * - While an apply is pending, a strobe number is judged against the staged
       orbit length, because that strobe will run on it.
     - Page
     - R outside the orbit after a shorter orbit is applied
   * - The ranks of a frame still open when its crossing is read are
       forgotten.
     - Page, bank pipeline
     - A candidate sent that the committing frame did not write, one orbit
       after it was written
   * - Stage C stalls only for a strobe that can be accepted, and in the
       read-issue cycles.
     - Bank pipeline
     - A candidate of another crossing sent, after a strobe held high

For the third rule the models are not aligned with the RTL. Both models close
the tracking when the crossing is read, while the RTL keeps the frame open and
clears only its ranks, so that the rest of the frame is still counted. The
models count nothing, and for what they check the two rules are the same. The
bank-pipeline model also drops the ranks at edge n+2, when R moves in the
model, and the RTL in the cycle after edge n+3, when R has its new value.
Stage C is stalled in between, so no entry sees the difference.

The bench replays four of these counterexamples. ``+test=strobes`` applies a
shorter orbit while the strobe numbers are above it and holds the strobe high
for 28 to 60 cycles under full traffic. ``+test=errors`` disables a lane in the
middle of a frame that follows a bad-CRC frame with the same crossing number,
and ``+test=orbit`` stops an rx group in mid-frame for 34 and 45 crossings of a
64-crossing orbit before resuming the same frame. Each of these fails on a copy
of the RTL with its rule removed. The lane-disable run catches the missing rule
only through the lane's counters, not through a candidate at the outputs.

Floorplan
---------

Die size
~~~~~~~~

The die is a 3:4 rectangle, taller than wide, sized so that cells and macros
fill 54% of the core once the clock tree, repair and hold buffers are in:

.. math::

   A_{core} = \frac{A_{cells}\,(1 + g)(1 + t) + A_{macros}}{0.54},
   \qquad W = \sqrt{0.75\,A_{core}}, \qquad H = \tfrac{4}{3}W

The macros take 6 x 16.72 x 42.0 = 4,213 um2 by their LEF. The first
synthesis at 12 lanes has 6,706 um2 of cells with 12,673 flops (r01). Scan
replaces every ``DFFHQNx1`` (0.2916 um2) by an ``SDFHx1`` (0.3645 um2), and at
16 lanes the floorplan's count after scan came out 1.15 times the synthesised
area (r02, 10,087 against 8,768 um2), so A_cells is about 7,720 um2 at 12
lanes. Taps and end caps add t = 1%, and the growth allowance g for the clock
tree, repair and hold buffers is 15%. That gives A_core = 24,400 um2. The
floorplan script computes the same from the synthesised netlist, rounds the
height to a multiple of eight rows and adds a 2.16 um margin, which gives a die
of 139.32 x 185.76 um with a core of 135.00 x 181.44 um (derived). At 16 lanes
the same rule gave 158.76 x 211.68 um (r02), and the placement filled 49.4% of
that core before the clock tree (r03).

The die is not bounded by the clock at this size. The insertion budget below
allows about 237 um (Manhattan) from the core_clk pin to the farthest core
sink, and the farthest sink (slot 3 staging) is 209 um away in this core.

Regions
~~~~~~~

The data flows from west to east in three rows, one per lane group, above a
south strip. The floorplan script shares the free width of the macro field
between the west band, the channel and the east band in proportion to the
cell area that each holds. The widths below are derived from the 12-lane
synthesis in the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - West band
     - About 43 um. Three receive clusters, group 0 at the bottom, each
       centred on its rx_fclk pin with its 64 data pins beside it. Lane front
       ends, FIFO storage, read multiplexers and write sides, nearly half of
       the flops. The FIFO read sides and their core-side synchronisers sit
       here too, so core_clk enters the band only behind ``u_gate_sync`` and
       ``g_bank[b].u_gate_fifo_read``.
   * - Left column
     - Banks 0, 2 and 4 (bank 2g in row g), mirrored (``MY``) so that the
       pins face the channel.
   * - Channel
     - About 48 um. Bank writers, page tables, SRAM input and lane registers,
       sequencer, crossbar, register file counters.
   * - Right column
     - Banks 1, 3 and 5, unmirrored (``R0``), pins facing the channel.
   * - East band
     - About 4 um. Slot staging registers at the pins, slot 0 at the bottom.
   * - South strip
     - 15.12 um: APB bridge, register decode, strobe register, reset
       synchronisers. The core_clk root sits here under the channel.

The rows are 55.44 um apart, so each macro, 42 um tall, is centred in its row
with about 12 um between macros of a column.
The fakeram clock pin sits at the top end of the macro's pin edge, so each SRAM
clock branch ends at the top of its row.

Tracks over the macro columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run vertically, so M6 (0.064 um
pitch) is the only signal layer that crosses a column. Over a 42 um macro there
are 656 M6 tracks. The power grid draws no M6 strap over a macro, so
all of them are free for signals.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Crossing, per row
     - Wires
     - Tracks free
     - Use
   * - Left column: 4 lanes x (89 head entry + head valid + pop + read
       active + sync level), 2 read-side clocks, alive toggle, rx reset
     - 376
     - 656
     - 57%
   * - Right column: 128 beat data, 2 present flags, 4 slot selects, beat
       load, first beat, 12 crossing bits, reset and scan enable
     - 150
     - 656
     - 23%

The FIFO read sides sit with their storage in the west band, so their
pointers, reset handshake and synchronisers stay on that side of the column.
Only the head entry with its valid flag and the pop cross, together with each
lane's read-active enable and the two gated clocks, which may reach the root
gates at the south pin either over the column or down the west band. The left
column is the tight one. M6 over the columns is therefore kept for these wires
and the grid straps, and carries no other route. Had the FIFO read multiplexer
been placed in the channel, four entries per lane would have needed
1,408 wires per row, 250% of the tracks. The right column has room to take the
beat bus across once and spread it in the east band. These figures are per
row and do not depend on the number of rows. The gaps between the macros of a
column give some room on the lower layers as well.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - 192 ``rx_data``, 3 ``rx_fclk``, 3 ``rx_rst_n``
     - Each group's clock in the middle of its 64 data pins at 0.384 um
       pitch, centred on its row, M4
   * - East
     - 4 x (128 ``slotK_data``, ``slotK_valid``, 12 ``slotK_xing``) = 564
     - Four equal bands over the macro field at 0.288 um pitch, slot 0 at the
       bottom, M4
   * - South
     - ``core_clk``, ``core_rst_n``, strobe and number, APB, scan
     - core_clk under the channel centre with the strobe to its west, APB
       under the east half, scan under the west band, M5

Clocking
--------

core_clk tree
~~~~~~~~~~~~~

The core_clk root buffer sits at the south pin under the channel. The root
gates sit next to it, and each drives its own branch:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Root gate (``tmux_clock_gate``)
     - Copies
     - Enabled
   * - ``g_bank[b].u_bank.u_gate_sram``
     - 6
     - The cycle after an SRAM access is registered (``ce_q``)
   * - ``g_bank[b].u_bank.u_gate_datapath``
     - 6
     - Writer stage C acting on an entry with a candidate, lane-0 data due,
       or lane registers loading with a present candidate to load or a set
       flag to clear
   * - ``u_crossbar.u_gate_select``
     - 1
     - The 24 select cycles of a crossing whose snapshot holds a present
       candidate in some bank and which is not sent empty after a resync
       (``select_load`` and ``crossing_present``)
   * - ``g_slot[s].u_slot_port.u_gate_data``
     - 4
     - A beat of the slot's own crossing in which a half loads a present
       candidate or clears a nonzero one, and reset
   * - ``g_bank[b].u_bank.u_gate_writer``
     - 6
     - An entry held, a read that the snapshot asks for, an SRAM access,
       lane-0 data due, an event to send, or reset
   * - ``g_bank[b].u_bank.u_gate_page_table``
     - 6
     - A commit in the commit register, an advance, a resync, or reset
   * - ``u_regs.u_gate_regs``
     - 1
     - An APB request seen, executed or answered, the settling count after a
       reset, an event to count, a change of a synchronised lane-sync bit, or
       either reset (the core reset or the core_clk copy of the APB reset)
   * - ``u_gate_sync``
     - 1
     - Every second cycle (``sync_phase_q``), and every cycle of a core reset
   * - ``g_bank[b].u_gate_fifo_read``
     - 6
     - The FIFO read side of lane 2b or 2b+1 held empty (core reset, reset
       request or acknowledge) or offering an entry (``read_active``)

Finer gates come from enable-coded registers that synthesis turns into
``ICGx1`` gates, four flops or more per enable. The 132 synchroniser flops
that bring the FIFO write pointers, the FIFO reset acknowledges, the rx resets
and the lane-sync and alive levels into core_clk sit behind ``u_gate_sync``,
which halves their clock. The register file, with its counters and their 84
fine gates, sits behind ``u_gate_regs``, whose enable is the union of the load
conditions of those registers. The apply request is a one-cycle pulse set by
the executing write and cleared in the answer cycle, both of which open the
gate. The pending flag and the active configuration are held in the
sequencer, so an apply takes effect at the next accepted strobe with the
register-file gate shut. The alive toggle of a group is bit 2 of its rx_fclk
divider, so it changes every four rx cycles (about 8 core cycles) and each
level is sampled about four times by the half-rate synchroniser. In idle and
in the sustained workload no access or event arrives, so the gate stays shut. The lane front ends have their own rx
trees with no gate ahead of the registers that must see every word (rx_fclk
trees).

Only what must see every cycle, what a gate would cost more than it saves, or
what would end too late on the tree below a root gate stays on the ungated
branch. Counted from the enables of the RTL with the four-flop rule above,
that is 105 flops and 52 fine gates, and the synthesis of commit ``4f01607``
gives the same counts on core_clk, beside its 37 root gates:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Registers
     - Flops
     - Why ungated
   * - Core reset and presetn synchronisers into core_clk
     - 4
     - They make the resets that open the gates.
   * - ``sync_phase_q``
     - 1
     - Toggles in every cycle, and is the enable of ``u_gate_sync``.
   * - Strobe pin register ``strobe_q``
     - 1
     - A strobe can come in any cycle.
   * - Sequencer gap and step counters
     - 6, and 4 behind a fine gate
     - They count every cycle of a crossing.
   * - Sequencer schedule: advance, read issue, read lane, rank, lane load,
       select load and beat, beat load, first beat, window valid, new read
       crossing, pending apply, event pulses, order check
     - 18
     - Decoded from the step counter in every cycle. Together they change in
       most cycles of a crossing, and they drive the gate enables.
   * - Sequencer crossing registers (R, window, active configuration, slot
       select) and the bank snapshots
     - 7 fine gates
     - Each loads once per crossing behind its own fine gate. A root gate
       above them would save only gate cycles.
   * - Crossing-number pin register ``number_q``
     - 1 fine gate
     - Loads with the strobe.
   * - APB request-toggle synchroniser
     - 2
     - The toggle must be seen at once, or the APB answer comes later.
   * - Alive detection
     - 3, and 15 behind 3 fine gates
     - The idle count advances in every cycle.
   * - Bank commit registers ``commit_q``
     - 6
     - Each clears in the cycle after its commit. Behind the writer gate it
       would hold that gate open one more cycle per idle crossing for the 19
       flops, 4 fine gates and the buffers of the branch, to save 27 cycles of
       one flop.
   * - Bank entry registers, entry valid flags ``entry_valid_q`` and frame
       tracking (``track_open_q``, ``track_written_q``, ``track_crossing_q``)
     - 60, and 1,200 behind 36 fine gates
     - Below the writer gate they sat two gate levels from the pin and ended
       last on the tree (Measures that the budget assumes).
   * - Slot valid flags ``valid_q`` and crossing numbers ``xing_q``
     - 4, and 48 behind 4 fine gates
     - Below the slot gate they sat two gate levels from the pin, and slot 3's
       crossing number ended last on the tree (same section).

The FIFO read sides sit behind ``g_bank[b].u_gate_fifo_read``, whose enable is
exactly the conditions that load them.

In idle, the datapath, crossbar and slot gates stay shut, and the bank gates
open only for the traffic that idle frames bring. Each lane's status entry
passes stages A to C and commits its page. The two entries of a bank open its
writer gate for about 6 cycles per crossing, and its page-table gate for the
commits. The read page is cleared at every advance, because an idle frame
commits its page like a full one, and a second frame for that crossing must
still find the page committed and be counted as corrupt.

Every sink of core_clk targets one latency, 319 ps at SS without derate,
because the tree builder does not balance gated branches against each other.
Short branches are padded after their gate with placed delay cells. The root
gates and the trunk and branch buffers are LVT. As built (``flow/cts.tcl``), the
tree is timed at SS with the 5% derate after the builder has run, buffers and
fine gates on branches later than 310 ps are made SLVT, and every earlier
branch is padded to 310 ps. An RVT trunk (``BUFx12f_ASAP7_75t_R`` at 41 ps
per 65 um stage instead of 35) would put the farthest sink at about 357 ps
before derate and 375 ps after it, over the limit. The plan hung the SRAM
clock pins on the register tree after it is built. The flow instead
keeps each SRAM clock pin on its own ``u_gate_sram`` root gate and pads it to
25 ps before the common target, the lead that the skew budget below allows.

Clock slew
~~~~~~~~~~

Every clock pin must stay under 60 ps of slew at TT. Placement parasitics read
0.7 to 1.6 times the extracted slew on the r12 tree, so the slew is mended
twice (``flow/clock_slew.tcl``): on placement parasitics in the tree stage, at
55 ps at SS, and on the extracted wires in the ECO stage, at 57 ps at SS. A
driver whose own output is slow with several slow loads is taken one size up.
Otherwise the slow loads get a ``BUFx12f`` repeater, halfway to a single load
or at the centre of several, and loads inside a receive cluster get one in that
cluster's fence. The trunk buffer of the root gates is left alone, since a
larger one slowed every gated branch through the port's driving cell, and its
loads are clock gates rather than registers. A repeater that the ECO stage adds
has no extracted wire until the design is routed again, so that stage runs a
second round, which repairs timing only.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Stage delays are from the SS Liberty (0.63 V, 100 C), with 65 um of M5 clock
wire per stage (19.3 ohm/um and 0.172 fF/um, Elmore).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Farthest core sink, 209 um from the pin
     - Cell
     - ps
   * - Pin and port net, ``BUFx2`` driver
     -
     - 10
   * - Root buffer (``core_clk_gate_buffer``), 37 root gates
     - ``BUFx16f_ASAP7_75t_L``
     - 52
   * - Root gate driving its first buffer
     - ``ICGx1``
     - 39
   * - Branch, 209 um at 0.54 ps/um
     - ``BUFx12f_ASAP7_75t_L``
     - 113
   * - Two distribution levels
     - ``BUFx12f_ASAP7_75t_L``
     - 50
   * - Leaf, 16 flops
     - ``BUFx4_ASAP7_75t_R``
     - 55
   * - Total at SS
     -
     - 319
   * - With the 5% late derate
     -
     - 335
   * - Insertion limit
     -
     - 350

The root buffer drives the clock pins of the 37 root gates (2.06 fF each)
and about 8 fF of wire in the root cluster, 84 fF in all, from the 19 to 22 ps
slew that the pin's ``BUFx2`` driver gives. OpenSTA on the SS Liberty puts its
rising output at 52 ps and its falling output at 50 ps. The six FIFO read gates
add 4 ps of that. The earlier 25 ps left out the gate load. With the 31 root
gates of run r18 the same sum gives 331 ps with the derate, against the
333.6 ps measured there. The margin is 15 ps, or about 28 um of extra distance
to the farthest sink. The root-gate row has not been derived again, neither
for the slower edge at its clock pin (77 ps against 66 ps with 31 gates) nor
for the ``ICGx4`` that the flow puts there.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Skew budget, all core_clk sinks at one corner
     - ps
   * - Balance inside a gated subtree after the tree is built
     - 20
   * - Residual between root-gate subtrees after padding
     - 10
   * - LVT trunk against RVT leaves, tracked across corners
     - 15
   * - SRAM clock pins ahead of their bank registers
     - 25
   * - Reserve
     - 10
   * - Skew limit
     - 80

The plan places the SRAM clock pins 25 ps ahead of the bank registers on purpose.
The fakeram needs 50 ps of hold by its Liberty, 55 ps with the 10% derate, at
every corner, and the early clock covers most of it, so each SRAM input needs
about one hold buffer at FF instead of about five. Padding comes in steps of
about 20 ps, so the built tree puts the SRAM clocks 27 to 46 ps ahead of the
target at SS (263.7 to 282.7 ps on placement parasitics). On the r16 design this
took the SRAM inputs from 1,308 hold buffers to 640 and the skew from 34.8 to
55.9 ps, both on placement parasitics (``runs/r17_hold_classes.rst``). Once
routed and extracted (r18), the SRAM clocks were the earliest sinks and the
skew read 81.2 ps at SS, over the limit, so the flow now pads them for a 15 ps
lead (``flow/cts.tcl``), which no run has built yet.

Root gate latency targets
~~~~~~~~~~~~~~~~~~~~~~~~~

Natural latency is the unpadded estimate at SS from the stage delays above,
for the farthest sink of each branch, counted to the centre of its group of
sinks. Distances are from the pin under the channel centre in the
135 x 181 um core (derived). Every target is met by padding after the gate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - Branch
     - Farthest sink
     - Distance
     - Natural
     - Target
     - Padding
   * - ``u_gate_datapath``, banks 0 and 1
     - row 0 channel
     - 80 um
     - 249 ps
     - 319 ps
     - 70 ps
   * - ``u_gate_datapath``, banks 2 and 3
     - row 1 channel
     - 135 um
     - 279 ps
     - 319 ps
     - 40 ps
   * - ``u_gate_datapath``, banks 4 and 5
     - row 2 channel
     - 190 um
     - 309 ps
     - 319 ps
     - 10 ps
   * - ``u_gate_sram``, bank b in row g
     - SRAM clock pin
     - 89 + 55g um
     - 169 + 30g ps
     - 294 ps
     - 125 - 30g ps
   * - ``u_crossbar.u_gate_select``
     - channel centre
     - 98 um
     - 259 ps
     - 319 ps
     - 60 ps
   * - ``g_slot[0]`` ``u_gate_data``
     - east, band 0
     - 84 um
     - 251 ps
     - 319 ps
     - 68 ps
   * - ``g_slot[1]`` ``u_gate_data``
     - east, band 1
     - 126 um
     - 274 ps
     - 319 ps
     - 45 ps
   * - ``g_slot[2]`` ``u_gate_data``
     - east, band 2
     - 167 um
     - 296 ps
     - 319 ps
     - 23 ps
   * - ``g_slot[3]`` ``u_gate_data``
     - east, band 3
     - 209 um
     - 319 ps
     - 319 ps
     - 0
   * - ``u_regs.u_gate_regs``
     - channel, row 2 (lane counters)
     - 205 um
     - 317 ps
     - 319 ps
     - 2 ps
   * - ``u_gate_sync``
     - west band, row 2 (FIFO synchronisers)
     - 205 um
     - 317 ps
     - 319 ps
     - 2 ps
   * - ``g_bank[b].u_gate_fifo_read``, bank b in row g
     - FIFO read sides, west band
     - 95 + 55g um
     - 207 + 30g ps
     - 319 ps
     - 112 - 30g ps
   * - Ungated branch (no gate delay)
     - east, band 3 (slot valid flag)
     - 209 um
     - 253 ps
     - 319 ps
     - 66 ps

The SRAM branch has one sink, so it has no distribution level or leaf. Its
natural latency is 10 + 52 + 39 + 0.54 D + 20 ps for the final buffer. The
FIFO read-side branch has eight flops in the receive cluster of its row
(``flow/floorplan.tcl`` holds the whole lane FIFO there) and one leaf, which
gives 10 + 52 + 39 + 0.54 D + 55 ps. The ungated branch has a trunk buffer of
its own (``core_clk_free_buffer``) with a light load, taken at 25 ps. The
writer and page-table gates of each bank take the target and padding of
``u_gate_datapath`` in their row.

rx_fclk trees
~~~~~~~~~~~~~

The rx_fclk insertion delay is counted as the core_clk insertion is: the late
arrival at a sink's clock pin, at SS with the 5% derate, from the clock's edge
at the input of the ``BUFx2`` driving cell that the constraints put on every
input. The driving cell stands for the link PHY's clock driver, and its delay
depends on the load that the block puts on the pin, so it is part of the
block's insertion. The clock report (``scripts/clock_report.tcl``) lists it
beside the insertion. The limit is the specification's 150 ps.

Each group clock has its own tree inside its cluster, 1,985 sinks. The
capture register, the running CRC and the word count must see every word and
have no gate ahead of them. The alignment state and the presence flags change
only at given words, but their enables cover one to three flops each, under
the four flops that a gate needs (Clocking, core_clk tree), so they are
clocked on every edge as well, with the alive divider, the FIFO write control
and the rx-reset synchroniser: 241 flops a group. The received CRC loads on
word 1 alone and sits behind a fine gate of its own. The FIFO storage, the
frame registers and the received CRC (1,744 flops) sit behind 52 fine gates,
20 of which clock 16 flops and the rest 25 or 64. The tree builder reached the
gates through the port net and three buffer levels (174 to 177 ps at SS on
placement parasitics, r14's tree), so the trees are built by script instead
(``flow/rx_tree.tcl``). Every gate drives at most 16 flops itself, so a gate
with more is cloned, one copy for each part of 16 flops, and each group has 116
gates:

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Latest rx sink, SS, placement parasitics (r38 tree stage)
     - Cell
     - ps
   * - Driving cell, three roots on the pin
     - ``BUFx2_ASAP7_75t_R``
     - 15.6
   * - Root at the pin, driving four branches
     - ``BUFx12_ASAP7_75t_SL``
     - 30.9
   * - Branch, at most 11 gates or leaves
     - ``BUFx16f_ASAP7_75t_SL``
     - 44.0
   * - FIFO gate or clone, 16 flops
     - ``ICGx4_ASAP7_75t_SL``
     - 41.8
   * - Wire to the flop
     -
     - 3.6
   * - Insertion (group 1)
     -
     - 135.9

The roots set most of the figure. Three ``BUFx24`` roots would load the
driving cell with 7 fF and put 27.6 ps on it, and three ``BUFx12`` roots, which
drive the same four branches each, put 15.6 ps, with a sharper edge at the
roots' inputs that also makes the roots faster. A single wide gate with a leaf
for each 16 flops would add a level. Trial r37 (``runs/r37_rx_tree_trials.rst``)
measured 162.5 to 167.5 ps for such a tree and 129.3 to 135.0 ps for this one,
and run r38, routed and extracted, 127.1 to 132.8 ps at SS, of which the
driving cell takes 14.4 to 14.5 ps. The always-clocked flops hang on leaves of
up to 16 flops below the same branches. Every gate and buffer sits at the centre of its loads, and the
parts are cut across the wider spread of their pins, so each leaf serves flops
that lie together. No hold buffer goes on one bit of a lane alone, to keep the
lane within its 40 ps spread of data-minus-clock arrival.

Roots, branches and gates carry every gated sink's latency. The tree stage
builds them all in SLVT, since LVT gates put the gated flops 7 to 9 ps later on
placement parasitics (r37), too little room before routing. Once routed, the
leakage stage tries each gate at LVT, which leaks a sixth as much, and keeps it
while the group's latest sink stays under 140 ps at SS. In r41 every gate went
to LVT, and the latest sinks moved from 126.2 to 129.7 ps to 133.6 to 137.9 ps
on the stage's parasitics. The leaves of the
always-clocked flops toggle on every edge, so they are ``BUFx6f``, with under
half the internal energy of an SLVT ``BUFx12f``, and LVT, since with RVT leaves
those flops came last in two groups. A ``BUFx4f`` read up to 68 ps of slew at
SS at 16 flops, over the tree stage's mend threshold.

A single root spans the whole cluster once routed: r15's read 58 to 65 ps of
slew at TT at the branch inputs, so the ECO stage's slew mend put a repeater
ahead of part of the branches. Each group therefore has three roots at the pin,
each driving the branches of one part of the cluster. A ``BUFx8`` root was 2
ps faster than a ``BUFx12`` in r37, but its output slew read 36 to 38 ps on
placement parasitics against 21 ps for a ``BUFx24``, whose branch inputs read
41 to 44 ps once routed (r20), so a ``BUFx8`` would come near the ECO stage's
clock-slew threshold of 57 ps. The ``BUFx12`` roots of r38 read at most 48.2
ps at the branch inputs at SS once routed.

The lane FIFO is four entries deep, and a shallower one would take 704 flops
off each group. Its pushes come 8, 8 and 12 core cycles apart (words 5, 9 and
13 of each frame). An entry is seen by the core just over two to five cycles
after its push, or seven after a metastable first stage, since the
write-pointer synchroniser runs at half rate. It waits up to three cycles for
the writer and two more for a pair of SRAM reads, and its slot is seen free on
the rx side up to six core cycles after the pop, about 17 cycles in all and 19
with a metastable stage. Three entries of a frame (pushed at 0, 8 and 16) can
then be held at once, so two would not do, and the depth stays at four, the
smallest Gray depth above two.

pclk
~~~~

The pclk tree serves about 90 flops in the south strip. Its latency only
matters for the APB port budgets, which have several nanoseconds to spare.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, except
``rx_data``, which is timed against the clock at its pin. The port register is
held within 30 ps of the mean. Delays are at SS with the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Port
     - Budget, ps
     - Slack
   * - ``xing_strobe``, ``xing_number``, 450 ps in
     - 891 - 450 input delay - 27 uncertainty - 43 setup - 30 register offset
       = 341, against 26 of input path
     - 315 ps
   * - ``slotK_*``, 400 ps out
     - 891 - 400 output delay - 27 = 464, against (88 clock-to-QN + 60 output
       buffer) x 1.05 + 30 register offset = 185
     - 279 ps
   * - ``rx_data`` setup, 700 ps at the pin
     - 1782 + 109 early capture latency - 700 - 53 - 43 = 1095, against 30 of
       pin-to-flop wire
     - 1065 ps
   * - ``rx_data`` hold, 200 ps at the pin
     - data at 200 + 28, against 121 late capture latency - 10 hold + 8
       uncertainty = 119
     - 109 ps
   * - APB, 4.5 ns in and out on pclk
     - 10,000 - 4,500 - 300 - 43 - 30, against about 100
     - about 5 ns
   * - Scan, 4.5 ns in and out at 100 MHz
     - as APB
     - about 5 ns

The two ``rx_data`` rows were derived for the all-SLVT rx trees of release
1.0. The capture flops now hang on LVT leaves and their clock arrives a few ps
later (``runs/lane_skew.rst``), so the hold slack loses that much and the setup
slack gains it, and the flop's hold time is a little higher on the slower clock
edge. Both stay far from zero, and the sign-off command times
them at every corner. The read-back of the views gives the figures at the pins
(Berounka-TMUX integration notes, Views read-back).

The strobe inputs have no hold margin at FF (0 ps minimum input delay against
a register up to 30 ps after the mean) and take about 25 ps of hold delay each,
13 pins in all. The slot outputs and rx data need none. Asynchronous crossings
are bounded to one core_clk period by ``set_max_delay -ignore_clock_latency``,
so a FIFO word is stable before its pointer is seen.

SRAM timing
~~~~~~~~~~~

The ``fakeram_256x64`` Liberty has one typical view, so its arcs are derated
by 10% and every SRAM figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Arc
     - Liberty
     - Derated
     - Use
   * - clk to ``rd_out``
     - 218 ps
     - 240 ps
     - Read path
   * - Setup, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``
     - 50 ps
     - 55 ps
     - Input path
   * - Hold, same pins
     - 50 ps
     - 55 ps
     - Hold buffers
   * - Minimum clock period
     - 157 ps
     -
     -

Read path: the SRAM clock arrives 25 ps before the holding and lane registers,
``rd_out`` is valid 240 ps later and travels about 10 ps to the registers in the
channel, so the slack is 891 + 25 - 240 - 10 - 43 - 27 = 596 ps. Input path: the
input registers launch at the common latency, 88 ps clock-to-QN and 15 ps of
wire, against a capture 25 ps early with 55 ps setup, for 891 - 25 - 103 - 55 -
27 = 681 ps of slack. Hold at the SRAM inputs is 25 + 84 + 14 - 55 - 8 = 60 ps
at SS. At FF the offset shrinks to about 12 ps and clock-to-QN to 40 ps, which
leaves -9 ps, so one hold buffer per input (444 pins on six macros) is planned
there.

Note that the platform's behavioural Verilog of ``fakeram_256x64`` ORs each
write into the stored word. The bench and the netlist simulations need a model
in which a write replaces the word, or a page reused after 32 crossings returns
the bits of its old candidates as well.

Power
-----

Idle means that every link sends idle frames: valid header and CRC, three empty
candidates. The capture, CRC and alignment flops of every lane stay clocked,
each idle frame pushes one status entry, each bank commits one page per lane
and clears one page per crossing, and the slot ports send zeros with only
valid and crossing number moving. No SRAM is accessed. The standard-cell idle
power must be at most 15% of the full-load power, with leakage at SS and 100 C
in both.

Energy per event
~~~~~~~~~~~~~~~~

The ratio will be measured with OpenSTA on the routed netlist, which adds the
VDD and VSS internal-power tables of the ASAP7 Liberty. We use the same
accounting, from the SS files (0.63 V, 100 C):

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - fJ
     - Source
   * - Clock cycle of a flop whose data does not change, ``SDFHx1_ASAP7_75t_R``
       CLK pin (VDD tables 0.19 rise + 0.28 fall, VSS tables 0.28 + 0.19)
     - 1.00
     - SEQ RVT SS, report_power
   * - Its clock pin, 0.448 fF
     - 0.18
     - C V\ :sup:`2`
   * - Its share of the leaf net (2.5 um at 0.145 fF/um) and of a
       ``BUFx4_ASAP7_75t_R`` leaf (1.38 fJ per 16 flops)
     - 0.24
     - INVBUF RVT SS
   * - Clocked flop, total
     - 1.42
     -
   * - Clock cycle of a closed ``ICGx1_ASAP7_75t_R`` (internal 0.31, CLK pin
       2.06 fF 0.82)
     - 1.13
     - SEQ RVT SS
   * - Same, open, output net not counted
     - 1.64
     -
   * - Branch stage ``BUFx12f_ASAP7_75t_L`` with 65 um of clock wire (internal
       4.6, wire 3.7, next input 0.9)
     - 9.2
     - INVBUF LVT SS
   * - Register bit that toggles, with its local logic (QN 1.0, load 0.4,
       about three gate outputs at 0.6)
     - 3.0
     - SIMPLE, AO RVT SS
   * - Toggle on a long repeated wire, per um
     - 0.05
     - 0.173 fF/um

Full load is taken as the ``+test=sustained`` workload with three present
candidates of random content in every lane and crossing. At 12 lanes that is
36 candidates per crossing, and the positions that name lanes 12 to 15 leave
as zeros. A sparser workload raises the ratio.

Idle budget
~~~~~~~~~~~

The table counts clocked flop cycles and energy per crossing (25 ns) for each
unit group, for the design with the measures listed after it, at
``LANES = 12``. The lane, bank and register-file rows are the 16-lane counts
of the RTL scaled by the lane count. The crossbar and staging row also loses
the select flops of four lanes and the staging loads of the four empty
positions in each rank, and its full-load data energy falls with the number of
candidates sent. The trunk row is scaled for three rx trees, six banks and the
shorter trunk. The flop total agrees with the flop count of the 12-lane
synthesis (r01) to within 0.3%.

Three rows count the measures that take registers off the ungated branch,
with the cycle counts given with each measure below and the per-event energies
above (1.42 fJ a flop cycle, 1.13 fJ a cycle of a gate). The FIFO read-side
row takes the 96 synchronisers at half rate and the 48 read-pointer and
reset-request flops behind their read gates, open one cycle per crossing in
idle and three at full load, and pays for the six gates. The sequencer row,
which also books the rx-reset copies, loses the 12 strobe-number flops from
the always-clocked ones and clocks the rx-reset copies at half rate. The
crossbar and slot row no longer clocks the select in idle, and clocks the slot
valid flags and crossing numbers only when the slot gate opens. Together they
take 2.3 pJ off the idle clock energy and 1.3 pJ off the full-load one. The
bank-writer row takes the writer's registers as gated, since it has no
always-clocked flop. The design does not meet two of these assumptions. The
moves of the slot valid flags and crossing numbers behind the slot gate (0.3
pJ of the 2.3) and of the bank entry registers, valid flags and frame tracking
behind the writer gate were withdrawn, and these registers are back on the
ungated clock (Measures that the budget assumes).

.. list-table::
   :header-rows: 1
   :widths: 28 8 9 11 11 8 8 8 9

   * - Unit group
     - Flops
     - Always clocked
     - Flop cycles idle
     - Flop cycles full
     - Clock idle pJ
     - Clock full pJ
     - Data idle pJ
     - Data full pJ
   * - Lane capture, CRC, alignment (rx)
     - 552
     - 552
     - 7,728
     - 7,728
     - 11.6
     - 11.6
     - 5.9
     - 9.1
   * - Lane frame registers (rx)
     - 960
     - 0
     - 384
     - 2,112
     - 1.5
     - 3.9
     - 0.6
     - 3.2
   * - FIFO storage, read bus (rx)
     - 4,224
     - 0
     - 288
     - 3,168
     - 2.0
     - 5.9
     - 0.3
     - 14.3
   * - FIFO write control, synchronisers (rx)
     - 186
     - 186
     - 2,604
     - 2,604
     - 3.7
     - 3.7
     - 0.1
     - 0.2
   * - FIFO read sides, synchronisers (core)
     - 144
     - 96
     - 1,392
     - 1,488
     - 2.5
     - 2.6
     - 0.1
     - 0.2
   * - Bank writers
     - 1,710
     - 0
     - 2,028
     - 8,316
     - 3.5
     - 13.3
     - 0.4
     - 12.6
   * - Page tables
     - 1,536
     - 0
     - 144
     - 144
     - 2.5
     - 2.5
     - 0.3
     - 0.3
   * - Bank datapath, SRAM clock branches
     - 1,548
     - 0
     - 12
     - 5,796
     - 1.7
     - 14.7
     - 0.1
     - 10.8
   * - Sequencer
     - 227
     - 28
     - 902
     - 902
     - 1.6
     - 1.6
     - 0.5
     - 0.5
   * - Crossbar select, slot staging
     - 596
     - 0
     - 16
     - 3,300
     - 1.8
     - 6.6
     - 0.1
     - 17.8
   * - Register file, counters
     - 936
     - 30
     - 840
     - 840
     - 1.2
     - 1.2
     - 0.7
     - 0.7
   * - APB bridge (pclk)
     - 85
     - 85
     - 212
     - 212
     - 0.3
     - 0.3
     - 0
     - 0
   * - Trunks, root gates, rx tree tops
     -
     -
     -
     -
     - 5.2
     - 5.2
     -
     -
   * - Total
     - 12,704
     - 977
     - 16,550
     - 36,610
     - 39.1
     - 73.1
     - 9.1
     - 69.7

The budget's leakage at SS and 100 C, with RVT flops and logic and an LVT
clock tree, is about 110 uW at 12 lanes, or 2.8 pJ per crossing. The
synthesised netlist does not keep to that. Its Liberty leakage at SS,
averaged over the cell states and before scan, is about 580 uW at 16 lanes,
of which 300 uW is in 3,565 SLVT cells and 190 uW in LVT flops and logic. That
scales to about 450 uW at 12 lanes (derived from the current synthesis). The
totals are then:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Per crossing
     - Idle
     - Full load
     - Ratio
   * - Budgeted design, leakage 110 uW
     - 51 pJ (2.0 mW)
     - 146 pJ (5.8 mW)
     - 35%
   * - Budgeted design, LVT flops in the core, leakage 250 uW
     - 54 pJ
     - 149 pJ
     - 37%
   * - Design as it stands (below), leakage 110 uW
     - 56 pJ
     - 148 pJ
     - 38%
   * - Design as it stands, leakage of the synthesised netlist, 450 uW
     - 64 pJ (2.6 mW)
     - 156 pJ (6.2 mW)
     - 41%
   * - Page tables clocked every cycle, no register-file gate
     - 118 pJ
     - 210 pJ
     - 56%

The 15% limit is not reached with this architecture by our numbers, and we do
not see a way to reach it by gating. The receive side sets the floor. The
first four rows of the table (capture, CRC, alignment, frame registers, FIFO
storage gates and rx synchronisers of 12 lanes) take about 26 pJ per crossing
in idle, clock and data together, which is 17% of the full-load energy on their
own. The 16 capture and 16 CRC flops of a lane must see every word at 561 MHz
to keep alignment, and the CRC register changes state on every idle word as it
does on a real one. The core side and the clock trunks take about 22 pJ, and
all of those together leave idle at about 35%. Reaching 15% would need
full-load energy above 340 pJ per crossing, more than twice this estimate.
Going from 16 to 12 lanes does not help, because the full load shrinks with
the idle floor, and the fixed costs (sequencer, slot ports, trunks) weigh a
little more.

The estimate rests on the per-event energies above, on wire lengths taken from
the floorplan, and on an activity of one half for random candidate bits. Data
switching at full load is the least certain part, because it depends on the
routed wire and on glitches, which the sign-off power run does not count.
Even 50% more full-load data energy gives 28%. The measured ratio of
``+test=idle`` against ``+test=sustained`` on the routed netlist decides. Run
r18 measured 61.8%, before the measures added since, run r24, which built
the design of release 1.0, 53.4%, run r32, release 1.1, 47.2%, and run r38,
release 1.2, 49.0%. Note that the ratio would
come out near 15% if the
six SRAMs were counted in full load at the fakeram model's 2.69 pJ per access,
but that model is a typical-only placeholder, so the limit is read on standard
cells at both ends.

Measured against the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-table`` books the measured energy per crossing by the rows of the
budget (``runs/power_breakdown.txt``, from run r38). A register belongs to the row of its
unit, clock and gate, and its clock pin's internal power at the edge, with the
data still, is clock energy. A clock cell belongs to the row whose registers it
drives, or to the trunk row where it drives several. Logic belongs to the row
of the register that it feeds. The table gives idle energy in pJ per crossing
for release 1.0 (run r24, ``runs/power_breakdown_r24.txt``) and release 1.1
(run r32, ``runs/power_breakdown_r32.txt``), at SS on the final layout with the
bench's activity. Release 1.2 (run r38) differs from 1.1 in the rx trees alone,
whose rows rise by 0.20 mW in idle (rx_fclk trees), and the ratio reads 49.0%
against 1.1's 47.2%.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Unit group
     - Budget clock
     - Budget data
     - r24 clock
     - r24 data
     - r32 clock
     - r32 data
   * - Lane capture, CRC, alignment (rx)
     - 11.6
     - 5.9
     - 14.5
     - 24.0
     - 8.5
     - 21.6
   * - Lane frame registers (rx)
     - 1.5
     - 0.6
     - 0.8
     - 2.1
     - 0.8
     - 1.2
   * - FIFO storage, read bus (rx)
     - 2.0
     - 0.3
     - 2.7
     - 4.6
     - 1.5
     - 2.4
   * - FIFO write control, synchronisers (rx)
     - 3.7
     - 0.1
     - 2.7
     - 0.1
     - 2.5
     - 0.1
   * - FIFO read sides, synchronisers (core)
     - 2.5
     - 0.1
     - 3.2
     - 0.1
     - 3.0
     - 0.1
   * - Bank writers
     - 3.5
     - 0.4
     - 13.2
     - 3.2
     - 12.5
     - 3.2
   * - Page tables
     - 2.5
     - 0.3
     - 3.6
     - 0.1
     - 3.4
     - 0.1
   * - Bank datapath, SRAM clock branches
     - 1.7
     - 0.1
     - 0.1
     - 0.3
     - 0.1
     - 0.3
   * - Sequencer
     - 1.6
     - 0.5
     - 2.0
     - 1.5
     - 1.8
     - 1.4
   * - Crossbar select, slot staging
     - 1.8
     - 0.1
     - 1.4
     - 1.1
     - 1.1
     - 1.2
   * - Register file, counters
     - 1.2
     - 0.7
     - 2.5
     - 0.6
     - 2.4
     - 0.6
   * - APB bridge (pclk)
     - 0.3
     - 0.0
     - 0.2
     - 0.0
     - 0.2
     - 0.0
   * - Trunks, root gates, rx tree tops
     - 5.2
     - 
     - 23.7
     - 0.0
     - 21.6
     - 0.0
   * - Resets, scan, ports (no row)
     - 
     - 
     - 0.3
     - 0.0
     - 0.2
     - 0.0
   * - Leakage, all rows
     - 11.2
     -
     - 11.8
     -
     - 6.6
     -
   * - Total
     - 59.4
     -
     - 120.1
     -
     - 98.3
     -

The budget's leakage is the synthesised netlist's 450 uW. Every row more than
a quarter over its budget has a cause that the breakdown shows:

* Lane capture, CRC, alignment. Data: the bench's idle frames keep random
  payload bits in their empty candidates, which the interface allows, so the
  capture register and the CRC switch in idle as at full load, and the CRC
  update and compare logic is about 220 cells a lane where the budget took
  three gate outputs a register bit. Clock: in r24, 717 registers were clocked
  on every edge against the budget's 552, with the received CRC among them,
  on SLVT leaves. The received CRC is now gated, and the free registers hang
  on LVT ``BUFx6f`` leaves (rx_fclk trees).
* Lane frame registers and FIFO storage. In r24 the capture register drove the
  D pins of the part registers and of every FIFO storage entry on every word,
  and the rx gates and the leaves below them were SLVT and leaked 0.25 mW with
  the clock shut. The capture word is now passed on only with a present
  candidate (Lane front end). The gates have no leaves below them, for the rx
  insertion limit, and are LVT once routed (rx_fclk trees).
* FIFO read sides. The half-rate branch of ``u_gate_sync`` is padded to the
  common target with ten delay cells that toggle at half rate.
* Bank writers. The bank entry registers, entry valid flags and frame tracking
  sit on the ungated branch behind fine gates of their own (Clocking, core_clk
  tree), which the budget counts as gated. The ungated branch is a tree across
  the channel, and it is padded above those fine gates to the common target
  (0.20 mW in r24). Padding after the gates took 0.08 mW off idle in trial r27
  and cost their enables up to 61 ps of setup, so it is not used.
* Page tables. The page-table gate opens for about three cycles a crossing,
  and each time its whole branch toggles, down to the 64 fine gates of the
  bank's pages.
* Sequencer. The schedule registers are decoded from the step counter in every
  cycle, and their logic switches in idle as at full load.
* Crossbar select and slot staging. The slot valid flags and crossing numbers
  are on the ungated branch (the withdrawn move), and the crossing number
  changes every crossing.
* Register file. The alive detection keeps 18 flops on the ungated branch, and
  their tree reaches them in the channel.
* Trunks. The three rx roots and twelve branches of each group are SLVT
  ``BUFx24`` and ``BUFx12f`` cells that carry every rx sink's latency, about
  12 pJ in all where the budget booked about 1 pJ for the rx tree tops. The
  ungated core_clk tree spans the die to reach its 105 flops and 52 fine gates.

Measures that the budget assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are required of the RTL and the flow. The saving in idle energy per
crossing is given for each at 12 lanes, with whether the design has the
measure today. The RTL of run r18 lacked three of them, about 9 pJ per
crossing in idle and in full load alike. The register-file root gate and the
half-rate synchronisers have been added since. The totals above were taken
for the design of release 1.0, which lacked the front-end measure, about 2 pJ,
and the two withdrawn moves of bank and slot registers below root gates,
2.8 pJ in idle. Together they make the difference between the budgeted design
and the design as it stands in those totals. Release 1.1 adds the front-end
measure, which takes about 2 pJ off the idle totals of the design as it
stands. Those totals are the budget's estimate, not a measurement. The
withdrawn moves enter them at their idle figures only. They saved less
at full load, and that share is left out, so the ratios of the design as it
stands come out slightly high. Run r22 built the register-file gate and the
half-rate synchronisers. Trial r23 built the later measures together with the
two that were withdrawn, and run r24 built the design as it stands. The
clock cycles of the later measures come from the gate enables, counted in the
bench's ``+test=idle`` and ``+test=sustained`` runs at seed 1 over their power
windows (100 and 240 crossings), on the RTL, with a counter bound to every
``tmux_clock_gate`` in a Verilator build of the bench. Flop and gate counts are
from the synthesised netlist.

.. list-table::
   :header-rows: 1
   :widths: 62 14 24

   * - Measure
     - Idle saving
     - In the design
   * - The 4 bits of each page and lane load under one enable (commit or
       clear), so synthesis gives them one gate, and those gates sit behind the
       bank's page-table gate. Separate 1- and 3-bit enables get no gate at
       all, and then 1,536 flops run every cycle.
     - 59 pJ
     - Yes
   * - The register file and its counters sit behind a root gate that opens for
       an access, an event or a clear, so their 90 fine gates do not see
       every cycle.
     - 3 pJ
     - Yes, ``u_regs.u_gate_regs``. In the synthesis of the change, 84 fine
       gates and 20 directly clocked flops moved behind it, against the 90
       fine gates that the budget assumed
   * - The bank writer's stage valid flags, event pulses and SRAM controls sit
       behind the bank's writer gate.
     - 5 pJ
     - Yes
   * - The bank entry register loads its candidate field only for an entry
       with a candidate.
     - 1 pJ
     - Yes
   * - The bank entry registers, valid flags and frame tracking sit behind
       the writer gate, which also opens for the FIFO head of an enabled lane
       once a strobe has been accepted, and for tracking to close or expire.
     - 2.5 pJ
     - No, withdrawn. Two gate levels from the pin put these registers last
       on the core_clk tree, over the insertion and skew limits, and the
       widened writer enable missed setup (run record "r23: regrouping under
       root gates"). Back on the ungated clock behind fine gates of their
       own, they take 1,146 flop and 732 fine-gate clock cycles per idle
       crossing more than the bank-writer row of the budget, which counts
       them as gated.
   * - The FIFO read pointers and reset requests sit behind a root gate for
       each bank's two lanes, open while a read side is held empty or offers
       an entry.
     - 1.6 pJ
     - Yes, ``g_bank[b].u_gate_fifo_read``. 1,296 flop clock cycles fewer
       per idle crossing, for 168 cycles of the six new root gates. Against
       the budget row, which took these flops at half rate, 0.7 pJ.
   * - The crossbar select registers load only in crossings with a
       candidate.
     - 0.8 pJ
     - Yes, 576 flop clock cycles fewer per idle crossing, none at full
       load.
   * - The slot valid and crossing-number registers sit behind the slot's
       data gate, which also opens for the first beat and a change of valid.
     - 0.3 pJ
     - No, withdrawn. Two gate levels from the pin made slot 3's crossing
       number the latest core_clk sink, over the insertion and skew limits
       (same run record). Back on the ungated clock, they take 110 flop and
       106 fine-gate clock cycles per idle crossing more than the budget.
   * - The crossing-number pin register loads only with the strobe, behind
       a fine gate of its own.
     - 0.4 pJ
     - Yes, 324 flop clock cycles fewer per crossing, idle or full, for
       28 cycles of the gate.
   * - The core-side FIFO pointer and acknowledge synchronisers, and the
       lane-sync and alive synchronisers, are clocked every second core cycle,
       which keeps two full stages at 561 MHz. The register file then has at
       most 30 flops on an ungated clock.
     - 4 pJ
     - Yes, 132 flops behind ``u_gate_sync``, the rx-reset copies included.
       The register file keeps 20 flops on the ungated clock, 15 of them (the
       alive counts) behind 3 fine gates. The 48 FIFO read-pointer and
       reset-request flops stay off the half-rate clock, because a pop can
       come in any cycle, and sit behind the FIFO read gates, where the budget
       row now counts them.
   * - The rx-reset synchronisers of the three groups run on the half-rate
       clock as well.
     - 0.1 pJ
     - Yes, 84 flop clock cycles fewer per crossing, idle or full.
   * - The lane front end has at most 46 always-clocked flops per lane, all
       RVT, and the alive divider runs in one lane per group.
     - floor
     - Yes since release 1.1: 525 rx flops on every edge at 12 lanes, about
       44 a lane, now that the received CRC sits behind a gate of its own
       (52 in release 1.0)
   * - Leakage stays under 250 uW at SS and 100 C. Each 100 uW adds about one
       point to the ratio. SLVT is held to timing-critical cells far below the
       28% ceiling, because an SLVT cell leaks about 44 times its RVT twin
       (``SDFHx1_ASAP7_75t_SL`` 162 nW against 3.7 nW).
     - margin
     - No, about 450 uW after synthesis

The 16-lane derivative
----------------------

The derivative is the same RTL with ``TMUX_LANES`` set to 16, built as a
second level, ``berounka_tmux16``, with four rx groups on ``rx_fclk[3:0]`` and
eight banks in two columns of four rows. Its clock, mode and port names and its
targets are those of the 12-lane level, with a ceiling of 125,000 cells and a
die of at most 33,607 um2. Run r34 synthesised the current RTL at 16 lanes
(56,775 cells, 16,541 flops) and made its floorplan, and trial placements and
clock trees (``make cts LEVEL=berounka_tmux16``) give the figures below. Runs
r35 and r36 are the first full passes, with an earlier tree and with the tree
described here. Figures that these runs did not report are estimates, and
those taken from the 12-lane run r32 say so.

In r32 the 12-lane netlist of 43,966 cells became 49,889 placed instances,
13.5% more. The same growth takes r34's netlist to about 64,400 instances, and
the trial placement holds 63,212 before the clock tree, about half the ceiling
but a third over the planned 48,000. That is why the 12-lane level is the main
build.

Outline and regions
~~~~~~~~~~~~~~~~~~~

The die follows the rule of Die size, from r34's netlist:

.. list-table::
   :widths: 60 40

   * - Cell area after scan, with 15% growth and 1% taps
     - 10,010 and 11,627 um2
   * - With the eight macros (5,618 um2), and the core at 54%
     - 17,245 and 31,935 um2
   * - Die, rounded to whole rows, and its core
     - 158.76 x 211.68 um (33,606 um2) and 154.44 x 207.36 um (32,025 um2)
   * - Utilisation now and once the tree, repair and hold buffers are in
     - 48.8% and 53.8%

The free width is shared as at 12 lanes (Regions), from r34's areas:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Region
     - x, um
     - Contents
   * - West band
     - 2.16 to 55.24
     - Four receive clusters of 48.76 x 48.06 um, group g in row g, with
       1,160 um2 of front ends each (4,641 um2 in all)
   * - Left column
     - 56.86 to 73.58
     - Banks 0, 2, 4 and 6 (bank 2g in row g), mirrored (``MY``)
   * - Channel
     - 75.20 to 132.68
     - 5,020 um2: bank writers, page tables, SRAM input and lane registers,
       sequencer, crossbar, register file counters
   * - Right column
     - 134.30 to 151.02
     - Banks 1, 3, 5 and 7, unmirrored (``R0``)
   * - East band
     - 152.64 to 156.60
     - Slot staging (349 um2), slot g in row g
   * - South strip
     - y 2.16 to 17.28
     - As at 12 lanes, core_clk pin at x 103.92 um

The rows are 48.06 um apart from y 17.28 um, so their middles lie at 41.31,
89.37, 137.43 and 185.49 um. The macros of row g sit at y 19.44, 69.12, 116.64
and 164.16 um, on the 2.16 um step that suits both the rows and the M4 pin
tracks. That leaves 7.68, 5.52 and 5.52 um between the macros of a column,
about half of the 14.16 and 12.00 um at 12 lanes, so the gaps give little room
on the lower layers. Each row carries the crossings of a 12-lane row over its
own 42 um macro (Tracks over the macro columns), 376 wires over the left column
and 150 over the right. The grid draws no M6 strap across a macro, so they use
57% and 23% of its 656 M6 tracks.

The pins are placed as at 12 lanes (Pins). Each group's 64 data pins span
25.3 um of its row, which leaves 22.7 um between groups, and the 564 slot pins
lie in four bands of 48.06 um at 0.336 um pitch, each level with its macro row.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The derivative uses the 12-lane grid unchanged. A grid fed from M9 straps over
the whole core drops roughly in proportion to the local current density, so we
scale r32's drop by the power per area and the SRAMs per area, with the cell
power taken to grow with the cell area after scan (10,010 against 7,692 um2).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * -
     - 12 lanes (r32)
     - 16 lanes (estimate)
   * - Core area
     - 24,494 um2
     - 32,025 um2
   * - Standard cells, full load at SS
     - 16.3 mW
     - 21.2 mW
   * - SRAMs at 2.0 mW
     - 6, 12.0 mW
     - 8, 16.0 mW
   * - Power per area, SRAMs per 10,000 um2
     - 1.16 uW/um2, 2.45
     - 1.16 uW/um2, 2.50
   * - Static drop on VDD and VSS
     - 1.88% and 1.83% (measured)
     - x 1.02 = 1.92% and 1.87%

The limit of 2.5% per rail is the block's own share, from its M9 straps down,
as the sign-off command measures it. The chip's drop down to those straps adds
to it and must fit the chip's share (Berounka-TMUX integration notes, Power
grid).

The scaling leaves out how the SRAMs are fed. Their M4 supply bars are tapped
by M5 straps, which meet M6 only between the macros and above a column, so a
column's four SRAMs (8 mW) reach M6 through five strap pairs (two, one and one
in the gaps above rows 0 to 2, one above row 3), where at 12 lanes 6 mW went
through eight. r32's worst nodes were at the SRAMs of row 0, so with twice the
current per pair the drop there may grow by more than the table says. The grid
check of the first full passes decided against the estimate: r35 and r36 read
2.92% on VDD and 2.52% on VSS, at the SRAMs of banks 2 and 7. The grid will
therefore draw M6 strap pairs over the macros of this level too, which leaves
about 560 tracks (12 in every 84 taken) for the left column's 376 crossings.

Crossbar cycle
~~~~~~~~~~~~~~

The crossbar's longest case joins the lane registers of one end row to the slot
band at the other (row 3 to slot 0, or row 0 to slot 3), 195 um apart between
centres against 164 um at 12 lanes. Synthesis gives the select logic the same
depth at both lane counts, so the difference is wire, at 0.96 ps/um at SS with
the derate for a data wire with a ``BUFx4f_ASAP7_75t_L`` every 40 um. The
worst r32 path (bank 5's present flag into slot 0 staging) is the reference.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cycle at SS with the derate, ps
     - 12 lanes (r32)
     - 16 lanes (estimate)
   * - Clock period
     - 891
     - 891
   * - Setup uncertainty and setup of the staging flop
     - 69
     - 69
   * - Derate on the launch and capture clocks, less the common path
     - 23, with the skew below
     - 27
   * - Launch clock later than capture clock (Skew budget, first two rows)
     - in the row above
     - 30
   * - Clock to QN of the lane register
     - 94
     - 94
   * - Select logic, wire and buffers (r32 as placed, 183 um)
     - 655
     - 685
   * - Slack
     - 49
     - -14

The derate row is the 5% OCV, late on the launch clock and early on the
capture clock, less 4.3 ps for the pin and trunk buffer that both clocks pass.
With the launch at the latest sink, about 331 ps at sign-off without the derate
(347 ps with it, core_clk tree), and the capture 30 ps earlier, it comes to
0.05 x (331 + 301) - 4.3 = 27 ps. r32 measured both clock rows together.

With both clock rows at their limits the cycle misses by about 14 ps. That
takes a launch at the latest sink of one subtree and a capture at the earliest
of another, so the far cases are timed on the built tree in the first full
pass. If one misses, the tree stage will give the lane registers of that row a
lead of up to 15 ps, as it gives the SRAM clock pins, so the skew budget holds.
The read path into them gives up the same time from its 596 ps of slack (SRAM
timing). Where their branch is itself the latest, no pad can make it earlier,
and it needs a faster tree.

The taller field adds no register stage, and each SRAM read path stays beside
its macro, so read issue to first beat stays at four cycles against the bound
of six (Read schedule), as long as every cycle meets timing.

Slot ports
~~~~~~~~~~

The 400 ps output delay counts from the mean core_clk arrival at the registers
(Timing budgets), so only the staging registers' offset from the mean enters
the budget. Sign-off holds that offset within 44.6 ps (5% of the period) at
every corner, and the budget takes 30 ps as at 12 lanes. In the trial placement
slot 3's staging registers spread down to y 99 um, about 110 um from its pins
at y 161.5 to 209.5 um.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Port
     - Budget, ps
     - Slack
   * - ``slot3_*``, 400 ps out, register 110 um from its pin
     - 891 - 400 output delay - 27 uncertainty = 464, against (88
       clock-to-QN + 60 output buffer) x 1.05 + 106 wire + 30 register
       offset = 291
     - about 173 ps

Counted from the core_clk pin instead, the staging clock's 341 ps would leave
29 ps for the 60 to 106 ps from flop to pin. The flow does not yet keep each
slot's staging registers in its own row of the east band, and will confine them
there if the port budgets or port-register offsets of the first full pass miss.

core_clk tree
~~~~~~~~~~~~~

In the trial placement the farthest core_clk sinks, slot 3 staging at the top
of the east band, lie about 250 um (Manhattan) from the pin, beyond the 237 um
that a tree with its root gates at the pin can reach (Die size). A trunk takes
the clock up the channel centre line to a tap buffer in the middle of each
macro row, and each root gate hangs on the tap of its row:

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Cell
     - Master
     - Place and load
   * - ``core_clk_gate_buffer``
     - ``BUFx16f_ASAP7_75t_SL``
     - At the core_clk pin, driving ``core_clk_tap_0`` and
       ``core_clk_trunk_1``
   * - ``core_clk_trunk_1``, ``core_clk_trunk_2``
     - ``BUFx16f_ASAP7_75t_SL``
     - Channel centre line at y 63 and 124 um, driving tap 1 and trunk 2,
       and taps 2 and 3
   * - ``core_clk_tap_g``
     - ``BUFx16f_ASAP7_75t_SL``
     - Channel centre line, middle of row g, driving the root gates of the
       row (net ``core_clk_row_g``)
   * - Root gates
     - ``ICGx4_ASAP7_75t_SL``
     - Beside their tap, or in the east band at its height

The two trunk buffers divide the way from the core's bottom edge (y 2.16 um)
to the top tap (y 185 um) into three segments of 61 um, one fewer than the
rows, so that no trunk net needs a repeater for slew. Each tap hangs on the
segment that passes it. Each root gate goes to the tap of the row that holds
the centre of its registers, found through its fine gates. The four slot
staging gates, whose registers lie east of the right macro column, stand in the
east band at their tap's height, so that the tap rather than the gate drives
the run over the column. The others are packed beside their tap, 5, 18, 12 and
8 at taps 0 to 3 in the trial, the top row's datapath gates at tap 2 because
bank 6's datapath registers spread from y 67 to 198 um. Each fine gate
(``ICGx2_ASAP7_75t_L``) is moved to the centre of its registers, a gate with at
most four fine gates as loads drives them directly, and leaves take 32 flops.
The ungated branch keeps its LVT ``BUFx12f`` at the pin.

The tree stage times the built tree at SS on placement parasitics with the
func constraints, which carry the 5% derate. It makes every buffer and fine
gate whose latest sink is above the target SLVT, and then pads each branch
more than 10 ps short of the target (``clock_target``, 325 ps) with chains of
``HB4xp67_ASAP7_75t_L`` (75 ps) and ``BUFx2_ASAP7_75t_L`` (22 ps). An SRAM
clock pin counts 15 ps later than it arrives, so it ends 15 ps early. The
12-lane target of 310 ps is in the same terms. Trial r34 built this tree with a
target of 329 ps. Its latest sink read 362.8 ps as built and 334.8 ps once 177
cells were made SLVT, and after 361 pads the sinks ran from 307.1 to 338.3 ps.
The earlier trees of the same trial ended later:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Tree, trial r34
     - Latest sink after the SLVT step, ps
   * - One trunk net from the pin to four taps
     - 353.4
   * - A trunk buffer at every row
     - 372.4
   * - A trunk buffer every two rows
     - 368.1
   * - Root gates at their registers
     - 382.8
   * - Gates at the taps, direct drive, 32-flop leaves
     - 358.9
   * - As built
     - 334.8

The first two had LVT root gates, and the first left the fine gates where the
placer put them. A trunk buffer at every row took 27 to 32 ps a stage, and
segments of two rows and tap nets to gates at their registers got repeaters.

A pad chain is rounded down, since a pad that overshoots cannot be taken back,
but the wire after its last buffer is not in the chain's sum. In the trial,
bank 5's datapath branch ended 9 ps over its target, above the latest unpadded
branch, so the target is now 325 ps, 10 ps under that branch. r32's latest sink
grew 12.7 ps from the tree stage to sign-off (332.0 to 344.7 ps), and the same
growth takes the derivative's 334.8 ps to about 347 ps against the 350 ps
limit. That margin is thin. Growth 3 ps above r32's, or a branch that ends more
than 12 ps past the target, breaks the limit. Run r36 built this tree: 331.2 ps
at the tree stage and 348.0 ps at SS on the extracted layout, with 49.9 ps of
skew (52.0 ps at FF). The one further gain that our
estimates found, the trunk on M7, took 12 to 28 ps off, but the flow cannot
yet hold a net to a layer.

The OpenSTA estimate that chose the trunk (buffers at 65 and 130 um) put the
latest branches in the datapath trees of banks 6 and 7, and the most padding
(115 to 170 ps) on the SRAM and FIFO read branches of tap 0 and the select
branch. It reached slot 3's gate at 164.6 ps, so r32's six levels below it
(152.8 ps) would have ended at 317.4 ps, both with the derate.

Skew is read as the clock report reads it, as the spread of the late arrivals
(with the 5% late derate) over all core_clk sinks at one corner. The derate
between the launch and the capture clock of a path is a term of that path,
counted in its budget (Crossbar cycle), not here.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - Skew budget, all core_clk sinks
     - SS, ps
     - TT, ps
     - FF, ps
   * - Balance inside a gated subtree after the tree is built
     - 20
     - 20
     - 20
   * - Residual between root-gate subtrees after padding
     - 10
     - 10
     - 10
   * - Pads against trunk, wire and SLVT branches across corners
     - 0
     - 19
     - 31
   * - SRAM clock pins ahead of their bank registers
     - 15
     - 15
     - 15
   * - Reserve
     - 35
     - 16
     - 4
   * - Skew limit
     - 80
     - 80
     - 80

The padding is set at SS. By the estimate the pads come out at 0.70 of their
SS delay at TT and 0.54 at FF, and the latest branch at 0.78 and 0.67, so the
branches with the most pad end earliest at FF. That leaves 4 ps of reserve at
FF, against 20 ps in the 12-lane budget, under which r32 measured 58.5, 56.5
and 59.9 ps at SS, TT and FF. In the trial the sinks spread over 31.2 ps at SS
after padding, the SRAM pins counted 15 ps late, against the 30 ps of the first
two rows, and the lower target of 325 ps can widen that by 4 ps. The SRAM lead
rests on the fakeram's typical-only hold time and is an estimate like every
SRAM figure.

rx_fclk trees
~~~~~~~~~~~~~

Each group keeps the tree of the 12-lane level (rx_fclk trees), with 1,985
sinks. Its cluster holds the same 1,160 um2 of front ends, but in the wider
west band it is 48.8 x 48.1 um against 38.7 x 55.4 um at 12 lanes, and its
farthest corner lies 73 um from the pin against 66 um. The 7 um of extra reach
at the 0.54 ps/um of an SLVT branch adds about 4 ps to the 127.1 to 132.8 ps
that r38 measured at 12 lanes at SS, driving cell included (estimate). Runs r35
and r36 built this level with release 1.1's tree at commit ``31f76c5`` and
measured up to 140.4 ps without the driving cell, about 167 ps with the
26.5 ps that it took at 12 lanes added (estimate). A
group's pins span the same 25 um as at 12 lanes, so the lane spread should
stay near the 12-lane level's, far under its 40 ps limit.
