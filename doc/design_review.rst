Design review
=============

The plan of Berounka-TMUX was reviewed before any design work by working
concrete cases through it and recomputing its budgets. Every fault of the
reviews came with a failing case and was fixed in the plan before the RTL was
started. The first thirteen rows are from the review of the plan. Rows S1 to
S4 are from a second review of the completed plan, which changed the
architecture in the places they name. Rows D1 to D7 are faults found after
the reviews, during the design work. D1 to D3, D5 and D7 were fixed in the RTL
and the specification, D4 in the interface document, and D6 in the clock
report and the rx_fclk trees. Rows P1 to P8 are from a
review of the idle-power change (register-file and half-rate synchroniser root
gates, slot and bank gates kept shut for traffic that loads nothing), which was
given only the requirements and the changed specification. Its eight faults
were in the specification, and the RTL already behaved as the fixes state.
Rows C1 to C6 are from the review of the regrouping change (bank entry and
tracking registers behind the writer gate, FIFO read-side root gates, the
crossbar select and slot flags kept shut for crossings without a candidate,
the strobe number loaded with the strobe, and the rx-reset synchronisers at
half rate), which was likewise given only the requirements and the changed
specification. Its six faults were in the specification and the interface
document, and the RTL already behaved as the fixes state. Two of them gained
bench steps, each seen to fail on a bad input kept in ``tests/faults``.
Two moves of that change were later withdrawn, which put the bank entry and
tracking registers and the slot valid and crossing-number registers back on
the ungated clock. A review of the withdrawal, given only the requirements and
the changed specification, found no fault. Rows P1, C1 and C4 are brought up
to date with it. Rows L1 to L6 are from two reviews of the idle-power
recovery of release 1.1, each given the requirements, the specification and
the change: the received CRC behind a gate, the threshold voltages and leaf
sizes of the rx trees, the global-route stage's order of mirroring and repair,
the scan reorder weighed by hold skew, and later the zeroed candidate word of
the lane front end and padding after the fine gates of the ungated core_clk
branch. The padding change was dropped on L4. Rows V1 to V8 are from a review
of the plan of the 16-lane derivative, given only the requirements and that
section of the specification, and concern that level alone.

Bench runs are ``+test=NAME`` of ``tb/berounka_tmux_tb.sv``. The two Murphi
models under ``make model`` check the page-ownership protocol and the bank
pipeline. Runs rNN are the records in ``runs/``. Rows 10, 11 and S2 are
covered by the routed design of r11. The failing cases keep the figures of the 16-lane plan
in which they were found. The block is now built at 12 lanes, and none of the
fixes depends on the lane count.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one lane register per bank, the identity order needs two reads
       of bank 0 in the first beat and none of banks 4 to 7. Only about 2% of
       the 16! sector orders could be programmed.
     - serious
     - Each rank reads lane 0 and then lane 1 of every bank, lane 0 waits in
       a holding register, and two lane registers per bank load together. The
       order is a lane number per position, decoded a cycle ahead into a
       one-hot lane select. Read issue to first beat is 4 cycles.
     - ``+test=orders`` (identity, reversed, random permutation and a list
       that is not a permutation, each checked beat by beat against the
       reference model)
   * - 2
     - Lanes 0 and 1 idle for 32 crossings. The page clear at the strobe
       found the bank clock gate shut, so every page stayed committed and the
       next real frame was refused. A bank register also kept an old
       candidate and sent it again in later idle crossings.
     - serious
     - Gating moved to where the idle traffic lands: each page of a page
       table, each lane register and each staging half is clocked when it
       loads or clears. A clear present flag forces an absent candidate to
       zero.
     - ``+test=idle`` (idle crossings, then one candidate per lane, then full
       and idle crossings alternating on every lane)
   * - 3
     - Crossing arithmetic modulo 4096 broke at the orbit wrap. With L = 3
       and a 3564-crossing orbit, strobes 0 to 2 read crossings 4093 to 4095,
       and crossings 3561 and 3562 later went out labelled 9 and 10.
     - serious
     - An orbit length register (3564 after reset), all crossing arithmetic
       modulo it, and 32 pages counted from the read page P, which advances by
       one per strobe.
     - ``+test=orbit`` (two orbit wraps or more, with L = 1, 3 and 31)
   * - 4
     - With L = 31, two candidates of the frame for crossing 1001 were refused
       before the strobe for 1001 opened its page and the last entry was
       accepted after it. The commit claimed ranks that held an older
       crossing.
     - minor
     - Per-lane frame tracking of the ranks written. A frame commits only
       when every present rank was written for it.
     - ``+test=window`` (a frame moved across the window opening one rx
       cycle at a time)
   * - 5
     - An early strobe was ignored, crossing 92 was never read, its page
       stayed committed and blocked crossing 124, and the muons of 92 went out
       as 124. A lower L or a jump in the strobe number did the same.
     - serious
     - R and P advance by exactly one per accepted strobe. A strobe out of
       sequence, or a change of L or of the orbit length, resyncs, which clears
       every page table and the frame tracking.
     - ``+test=strobes`` (strobe 1 to 27 cycles early, a jump in the
       number, L changed by -1, +1 and +2 under full traffic), page-ownership
       model
   * - 6
     - A core reset released in mid-frame lost candidate 0, while the last
       entry still carried mask 111. The commit pointed at an old SRAM word.
     - serious
     - The frame tracking of row 4, cleared at each frame end, crossing
       change, FIFO reset and resync.
     - ``+test=core_reset`` (release swept across a frame), page-ownership
       model (core and lane FIFO resets), bank-pipeline model (frames cut in
       the middle)
   * - 7
     - Only one end of the APB toggle pair was reset. A write that started in
       the first pclk cycles of a core reset was answered with pslverr yet
       executed after the reset, and later reads returned the data of the
       access before.
     - serious
     - Both ends of the toggle pair are reset by either reset, and the
       bridge starts no request while its copy of the core reset is asserted.
     - ``+test=apb_reset`` (core_rst_n and presetn asserted in each pclk
       cycle of an access, and an access in the first cycle after each reset)
   * - 8
     - A lane-swap write at cycle 3 of a crossing sent lane 4 twice and
       lane 5 not at all, with no flag.
     - serious
     - Order, depth and orbit length are staged, and a write to APPLY makes
       them active at the next accepted strobe.
     - ``+test=orders`` (order written in each cycle of a crossing)
   * - 9
     - rx_fclk2 stopped, a core reset cleared the read pointer, and six stale
       entries were read from a FIFO of depth 4.
     - minor
     - The core side holds its read side empty until a synchroniser shows
       that the write side has been reset and released.
     - ``+test=rx_stop`` (each rx clock stopped, core reset, clock
       restarted)
   * - 10
     - With root clock gates alone, idle ran at 54,948 clocked flops per
       crossing against 88,180 at full load, about 60%, because the idle
       traffic opens every root gate in every crossing.
     - serious
     - Fine gating as in row 2, an idle budget in the specification, and RVT
       only in the always-clocked lane front ends.
     - Idle-to-full power ratio of ``+test=idle`` against
       ``+test=sustained`` on the routed netlist (``scripts/power_ratio.tcl``):
       57.9% in r11, a listed miss
   * - 11
     - Root-gated subtrees ranged from 176 ps (register file) to 308 ps
       (slot 3 staging) at SS against an 80 ps skew target, and the tree
       builder does not balance gated branches against each other.
     - serious
     - One latency target for every root gate, delay cells after the gates of
       short subtrees, LVT root gates and trunk. The specification lists each
       gate's target.
     - core_clk latency and skew at SS, FF and TT on the routed design
       (``scripts/clock_report.tcl``): 57.2 ps skew and 325.3 ps insertion
       at SS in r11
   * - 12
     - The die was sized from the Liberty area of the SRAMs and too few
       cells. At 7,200 um2 of cells only 0.09 um2 was left per logic cell,
       and a 9 um south strip could not hold the register file.
     - minor
     - The die is sized from the LEF area of the macros and the synthesised
       cell area with a growth allowance. The south strip is at least 15 um,
       and the counters sit in the channel.
     - r02 (die from the synthesised netlist), and the floorplan check in CI
       (``scripts/check_floorplan.tcl``)
   * - 13
     - M5 and M7 run vertically and the macros block M1 to M4. Four FIFO
       entries of 16 lanes crossing the left column would need 230% of its M6
       tracks.
     - minor
     - The FIFO read multiplexer stays in the receive cluster, so one entry
       per lane crosses. M6 is the crossing layer, with its tracks over the
       columns kept for these wires.
     - r04 (trial global route of the placed 16-lane design, no overflow,
       9% of M6 used). The routed run will check it again.
   * - S1
     - Strobes paused for a whole orbit. The page of each crossing in the
       pause had committed once and was never cleared, and the restart at
       C = 0 followed 3563 without a resync, so old candidates went out as
       current data.
     - serious
     - Any accepted strobe more than 28 cycles after the previous accepted
       one resyncs.
     - ``+test=orbit`` (pause of a whole orbit, restart at C = 0),
       page-ownership model
   * - S2
     - The planned gating left idle at about 40% of the full-load clock
       events. The 15% limit then needs the clock share of full-load power
       below 37.5% even with no idle data switching and no leakage.
     - serious
     - The energy budget in the specification (Power) covers clocks, data and
       leakage. Per-page gates behind a page-table gate, a register-file gate
       and half-rate core synchronisers bring idle to about 36% of full load
       at 12 lanes. The limit is still not reached, because the receive side
       alone takes 17%. The RTL lacks the last two measures (about 40%). The
       measured ratio decides.
     - Idle-to-full power ratio on the routed netlist: 57.9% in r11, a
       listed miss. The clock tree above the gates takes 21% of full-load
       power in idle (``scripts/power_units.tcl``, r10)
   * - S3
     - One corrupt frame cost a lane about 18 crossings, because the
       alignment slipped off a correct position after any failed frame.
     - serious
     - Slip only in hunt and presync. In sync a failed frame is dropped, four
       bad frames in a row leave sync, and three good frames are needed to
       enter it.
     - ``+test=errors``
   * - S4
     - There was no minimum reset length. A 5 ns core reset between two pclk
       edges left the pclk end of the toggle pair at 1, and the last APB write
       was repeated after release.
     - serious
     - core_rst_n and presetn must be held for at least 40 ns (four pclk
       periods), and each is synchronised into every domain that it clears.
     - ``+test=resets`` (each reset alone at its minimum length),
       ``+test=apb_reset`` (each reset in each pclk cycle of an access, all
       resets together at the minimum length), ``+test=core_reset`` and
       ``+test=rx_stop`` (release swept across a frame)
   * - D1
     - A frame for crossing 5 wrote rank 0 and stayed open, as a lane does
       when its rx clock stops in mid-frame. One orbit later a frame with the
       number 5 matched the open tracking, and its commit claimed rank 0,
       whose SRAM word held another crossing.
     - serious
     - The ranks written for an open frame are forgotten when its crossing is
       read, and the frame stays open.
     - Page-ownership and bank-pipeline models, which give this
       counterexample without the rule, and ``+test=orbit``, which stops an rx
       group in mid-frame for 34 and 45 crossings of a 64-crossing orbit.
   * - D2
     - A master that leaves reset together with ``presetn`` presented its
       first setup phase while the bridge's reset synchroniser still held the
       bridge in reset. The transfer was never answered and the bus hung.
     - serious
     - The first transfer after a reset is taken from its access phase as
       well, and is answered one or two cycles late.
     - ``+test=apb_reset`` and ``+test=resets`` (a read in the first pclk
       cycle after ``presetn`` rises)
   * - D3
     - As first specified, the core side of a lane FIFO kept its write-side
       reset request up until the acknowledge had been seen high and then
       low. The write side holds the acknowledge high while it sees the
       request, so after a core reset neither fell and every lane stayed
       empty.
     - serious
     - The request falls as soon as the acknowledge is seen high, and the
       read side stays empty until the acknowledge falls.
     - ``+test=core_reset``, ``+test=rx_stop`` and ``+test=resets`` (traffic
       checked after every core reset)
   * - D4
     - A strobe held high with a number that is never accepted keeps every
       bank writer waiting, so the lane FIFOs fill and drop entries, while
       the interface document said that a strobe held high does not make
       the writer wait.
     - minor
     - The interface document (Where requests meet) now states the wait and
       the dropped entries. The RTL is frozen and unchanged, since the
       timing distribution block never holds the strobe that long.
     - ``+test=strobes`` (a hold of 87 cycles, with the incomplete-frame
       counts of every lane at the hold's frame phase checked)
   * - D5
     - ``rx_rst_n[0]`` falls under one rx cycle after the edge that samples
       word 13 of lane 3's frame. The frame's last entry is already in the
       bank writer when the core copy of the reset arrives, 2 to 6 core
       cycles after the pin, and stage C judges it with none of the frame's
       earlier ranks: LANE_ERRORS1 reads incomplete 1 where a frame cut by the
       reset counts nothing, and a frame whose mask holds rank 2 alone is
       committed and sent.
     - serious
     - The entry registers do not load for a lane whose rx reset is seen in
       core_clk, and stage C drops an entry of such a lane with no write,
       commit or count, as for a disabled lane.
     - ``+test=rx_stop`` (the reset falling 0, 1 and 2 rx cycles after word
       13, with full frames and with rank 2 alone), seen to fail on the
       writer before the fix
   * - D6
     - The clock report counted core_clk insertion from the edge at the
       input of the port's ``BUFx2`` driving cell and rx_fclk insertion from
       the port, after that cell. Three ``BUFx24`` roots loaded each rx_fclk
       pin so that the cell took 26.5 ps at SS, and r32's 136.8 to 143.8 ps
       were 163.3 to 170.3 ps by core_clk's measure, over the 150 ps limit.
     - serious
     - Both clocks are counted from the same point. Each rx_fclk pin drives
       three ``BUFx12`` roots, each FIFO gate drives at most 16 flops (gates
       over 16 are cloned), and the gates are SLVT (rx_fclk trees).
     - Trial r37 and the clock report of run r38
   * - D7
     - A strobe held high with a number beyond the orbit keeps the writers
       waiting, and a lane FIFO drops the pushes that find it full without a
       trace. Lane 9 sends crossing 481 twice, the first copy with a bad CRC.
       The first copy's rank 2 and the second copy's rank 0 are lost, and the
       writer takes the second copy's ranks 1 and 2 as part of the frame left
       open, so the second copy commits on the first copy's rank 0, and the
       first copy is never counted.
     - serious
     - The FIFO sets ``gap`` on the first entry that it writes after a lost
       push, and the writer never joins such an entry to the open frame,
       which is abandoned and counted as incomplete (Bank writers and page
       tables).
     - ``+test=strobes`` (each crossing sent twice during six holds of
       40 to 58 cycles, every slot beat and every lane's counters checked),
       seen to fail on the writer before the fix
   * - P1
     - The slot root gate opens only for a beat that loads or clears a half,
       and the plan did not say where the valid flag and crossing number are
       clocked. Behind that gate, an idle crossing would keep the crossing
       number of the crossing four before it while valid is high.
     - serious
     - The specification (Read crossbar and slot ports) states where both are
       clocked. At first they stayed on the ungated clock, the number under a
       fine gate of its own. The regrouping moved them behind the slot data
       gate, which then also opened for the first beat and for the cycle in
       which valid falls. That move was withdrawn, so they are back on the
       ungated clock and the slot data gate opens only for a beat that loads
       or clears a half.
     - ``+test=idle`` and every other run (slot valid and crossing number
       checked at every beat)
   * - P2
     - The register-file gate's enable did not list the configuration apply,
       so an apply with an on-time strobe and no counted event would seem to
       stay pending.
     - serious
     - The specification states that the apply request is a one-cycle pulse
       inside the open window of the executing write, and that the pending
       flag and the active configuration are held in the sequencer.
     - ``+test=orders`` (an apply in every cycle of a crossing)
   * - P3
     - The idle budget booked all 144 core-side flops at half rate, while 48
       FIFO read-pointer and reset-request flops and 5 register-file flops stay
       at full rate, about 1.3 pJ per crossing more in idle and full load.
     - minor
     - The measures table says that the synchroniser measure is in part and
       saves about 2 pJ of its 4 pJ. Since the regrouping the 48 flops sit
       behind the FIFO read gates, where the budget row counts them (C1).
     - The power ratio of the routed run
   * - P4
     - The FIFO paragraph and the delivery window disagreed on when an entry
       is seen by the core after the half-rate synchroniser, and the FIFO
       lifetime read 16 cycles instead of 17 to 19.
     - minor
     - One set of figures throughout (just over two to five cycles, seven
       after a metastable first stage). Three entries of a frame can be held
       at once, and the depth stays at four.
     - ``+test=window`` and ``+test=sustained``
   * - P5
     - The register-file gate's "reset" was not defined. Opened only by the
       core reset, an APB reset alone would leave the gated last-seen toggle
       flop uncleared and a request would be seen that no one made.
     - minor
     - The root-gate table names both resets (the core reset and the core_clk
       copy of the APB reset).
     - ``+test=apb_reset`` and ``+test=resets``
   * - P6
     - The datapath gate's "present flag to set" could be read as "the flag
       changes", which would send a candidate present in two ranks twice.
     - minor
     - Reworded to a present candidate to load or a set flag to clear.
     - ``+test=sustained`` and ``+test=orders``
   * - P7
     - The fine-gate and flop counts of the register file behind its root gate
       disagreed between the clocking text and the measures table (84 plus 3
       against 90).
     - minor
     - Both give the counts of the synthesis of the change, and the 90 as
       the budget's assumption.
     - None (document only)
   * - P8
     - The alive toggle's divide ratio was not stated. At a toggle every rx
       cycle the half-rate sampler would run at its frequency and could miss
       changes for long enough to drop LANE_ALIVE falsely.
     - minor
     - The specification states that the toggle is bit 2 of the rx divider,
       which changes every four rx cycles and is sampled about four times a
       level.
     - ``+test=rx_stop`` (LANE_ALIVE read with a stopped clock and after the
       restart)
   * - C1
     - The idle budget still counted the clock cycles that the regrouping
       removes. The crossbar and slot row had 702 idle flop cycles (576 of
       the select, 112 of the slot valid flags, about 14 of crossing-number
       loads), the FIFO read-side row all 144 flops at half rate (2,016
       cycles, against 1,392 as built), and the sequencer row the 12
       strobe-number flops among its 40 always-clocked ones. The totals still
       read 41.4 pJ of idle clock and 36%.
     - minor
     - The three rows are recounted with the specification's own energies
       (1.42 fJ a flop cycle, 1.13 fJ a gate cycle), the rx-reset copies
       booked with the sequencer. Idle clock is 39.1 pJ with 977
       always-clocked flops, and the budget gives 51 pJ idle against 146 pJ
       at full load, 35%. The design as it stands gave 36%, and 39% with
       the synthesised netlist's leakage. The bank-writer row already counted
       the writer's registers as gated and is unchanged. With the bank and
       slot moves withdrawn, the design as it stands gives 38%, and 41% with
       that leakage.
     - The power ratio of the next routed run
   * - C2
     - Full traffic with lanes 3 and 7 at positions 14 and 15. The select of
       beat 23 names them, and a strobe held high is accepted 28 cycles later
       with the same number, so its crossing resyncs and must leave empty.
       The specification kept the select gate shut only for a crossing
       without a candidate, while the snapshot of a resync crossing is loaded
       before the full clear and still holds commits. Had its reads and lane
       loads gone ahead, the stale select would have sent lanes 3 and 7. The
       reset order hides this, because positions 14 and 15 name lanes that
       the block does not have.
     - serious
     - The specification (Crossing sequencer, Read crossbar and slot ports)
       states that every bank masks its snapshot with the crossing's empty
       flag, so a resync crossing issues no read, loads clear present flags
       and reports no candidate. The gate table gives the enable as
       ``select_load`` and ``crossing_present``.
     - ``+test=strobes`` (lanes 3 and 7 at positions 14 and 15, a strobe
       held 33 cycles with its number, every beat checked against the
       model). It fails on ``resync_present_unmasked.patch``, which the
       earlier bench passed.
   * - C3
     - ``rx_rst_n`` falls just after a ``sync_clk`` edge. The copy in
       core_clk samples it two core cycles later and passes it on two cycles
       after that, so the writers see the reset after 4 core cycles, or 6
       after a metastable first stage. The interface document still gave
       three cycles, and a bench that took its undecided window from it
       would mispredict entries popped 3 to 6 cycles after the pin.
     - minor
     - The interface document (Resets) gives 2 to 4 core cycles after each
       edge of the pin, 6 after a metastable first stage, and says that the
       copy runs on every second core_clk edge.
     - ``+test=resets``, ``+test=rx_stop`` and ``+test=apb_reset``, whose
       model lets the cut fall up to three rx cycles (six core cycles) after
       the pin
   * - C4
     - The gate table opened the writer gate for an entry waiting at a FIFO
       head, while the change opens it only for a valid head of an enabled
       lane once a strobe has been accepted. With that enable, a disabled
       lane whose drop went through the entry register would never open the
       gate, its FIFO would fill in four idle crossings, and after the enable
       its four stale entries would be judged late, although nothing may be
       counted for a disabled lane. Entries before the first accepted strobe
       after a core reset would meet the same.
     - minor
     - The gate table gives the enable as built. The specification (Bank
       writers and page tables) states that a drop loads nothing, because
       the pop is combinational and the read pointer sits behind the FIFO
       read gate. Since the entry registers went back on the ungated clock,
       their own fine gates load only for an enabled lane once a strobe has
       been accepted, and the writer gate no longer opens for a FIFO head.
     - ``+test=idle`` (lanes 2, 3 and 6 disabled for six idle crossings,
       then enabled and their counters checked), which fails on
       ``disabled_lane_not_popped.patch`` while the earlier idle run passed
       it, and ``+test=core_reset`` (entries before the first strobe)
   * - C5
     - With the FIFO read sides in the west band, their pointers, reset
       request and acknowledge no longer cross the left macro column, and the
       head valid flag and the pop do. The track table still gave 390 wires,
       70% of the M6 tracks.
     - minor
     - The table counts 4 lanes x (89 head entry, head valid, pop, read
       active, sync level), two read-side clocks, the alive toggle and the
       rx reset, 376 wires on 560 tracks (67%).
     - Global route of the next layout run over the macro columns
   * - C6
     - The core_clk root buffer now drives 37 root gates instead of 31, about
       12 fF more, but its 25 ps row in the insertion table was not derived
       again.
     - minor
     - Derived with OpenSTA on the SS Liberty. The ``BUFx16f_ASAP7_75t_L``
       that the flow puts there, with 37 gate pins and the cluster wire
       (84 fF), takes 52 ps, of which the new gates add 4 ps. The earlier
       25 ps had left out the gate load. The farthest sink comes to 319 ps at
       SS and 335 ps with the derate, against 350, and the padding of every
       branch is unchanged.
     - core_clk insertion at SS on the routed design
       (``scripts/clock_report.tcl``). With 31 root gates r18 measured
       333.6 ps, against 331 ps by the same sum. No run has built 37.
   * - L1
     - The RVT ``BUFx4f`` leaves first proposed for the always-clocked rx
       registers were too weak for 16 flops.
     - minor
     - On placement parasitics at SS two of the 45 leaves read 58.6 and
       67.7 ps of slew, over the tree stage's 55 ps mend threshold, so the
       mend would have swapped them back to ``BUFx12f``. The leaf is an RVT
       ``BUFx6f``, which reads 40.6 ps at worst (31.2 ps rising into 16
       ``SDFHx1`` clock pins and 20 um of wire by the SS Liberty).
     - Tree stage of trial r27, and the clock slew at TT in sign-off of run
       r32 (39.8 ps at worst)
   * - L2
     - The specification still described an all-SLVT rx tree, and its rx_data
       hold row no longer held.
     - minor
     - With the slower leaves the capture flops' clock arrives about 25 ps
       later and the flop's hold time rises from -10 to +13.6 ps with the
       slower clock edge, so lane 0's rx_data hold slack at SS falls from
       89.5 to 57.2 ps on placement parasitics. The rx_fclk trees section
       gives run r32's insertion, and Timing budgets says how the rx_data rows
       move with the slower leaves.
     - Sign-off of run r32 (no rx_data miss at any corner) and its lane
       report
   * - L3
     - The last setup repair at global route had no hold repair after it.
     - minor
     - In r26 that repair took FF hold from 11.6 to 6.8 ps, under the stage's
       12 ps margin. A hold repair after it held 11.4 ps in trial r27, but the
       stage then ended at -41 and -50 ps of setup against -11 and -14 ps
       without it. The stage leaves hold to the ECO stage, which repairs it on
       extracted wires.
     - Hold at FF before and after the ECO stage of run r28, and sign-off of
       run r32 (+3.7 ps)
   * - L4
     - Padding after each fine gate of the ungated branch moved the gates'
       clock pins earlier and took the same time off their enables' setup.
     - serious
     - In trial r27 the 52 fine gates on the ungated branch clocked 2 to
       61 ps earlier, and the enable of ``_56775_`` from lane 2's FIFO read
       pointer went from -15.4 to -35.6 ps at the tree stage and ended
       global route at -49.6 ps against -29.8 ps. The change is dropped, and
       the ungated branch keeps its padding above the fine gates
       (specification, Power).
     - Global-route timing of trial r27
   * - L5
     - The last setup repair at global route still read better on its own
       estimate than the stage's summary after the incremental route.
     - serious
     - In trial r27 the repair reported +2.8 and +3.3 ps, and the summary
       after the incremental route -49.6 and -41.4 ps, on the FIFO read gate
       enable that the repair had reported mended. Mirroring inside the
       incremental route closed the gap that r26 found, but not this one. Not
       fixed there. The ECO stage's repair left the same kind of gap (r28 to
       r30), and the leakage stage now mends setup by threshold voltage on the
       extracted wires.
     - Setup after the ECO and leakage stages of run r32 (-11.7 and +7.2 ps)
   * - L6
     - The specification's new sentence on status-only entries described the
       candidate field as it leaves the front end, not as the bank writer
       sees it.
     - minor
     - The FIFO stores the candidate field only for an entry with a
       candidate, so after a frame with three candidates and two idle frames
       the second status entry reaches the writer with an old candidate's
       words. The sentence now says that the field of a status-only entry
       is left over and means nothing.
     - Specification, Lane front end
   * - V1
     - Crossbar, row 3 lane registers to slot 0 staging. The budget took the
       launch and capture clocks as equal at SS. With the launch at the latest
       sink (bank 7's datapath, 313.5 ps) and the capture 30 ps earlier, as
       the skew budget allows (20 ps inside a subtree, 10 ps between
       subtrees), the clock terms are 30 + 0.05 x (313.5 + 283.5) - 4.3 =
       55.6 ps against the 27 ps budgeted, and the slack about -13 ps.
     - serious
     - The crossbar budget has a line for that skew, and with the tree as
       built it gives about -14 ps. Not fixed in the flow. The far cases are
       timed on the built tree, and if one misses, the tree stage gives the
       lane registers of that row a lead of up to 15 ps, taken from the read
       path's slack (specification, The 16-lane derivative, Crossbar cycle).
     - Setup in both modes at SS, TT and FF in the sign-off of runs r35 and
       r36 (no path of the crossbar among the misses; worst setup +8.4 and
       +6.1 ps, on other paths)
   * - V2
     - The latest sink at 329 ps at the tree stage and r32's 12.7 ps of
       growth leave 8 ps, so a padded branch that lands 8 ps over its target
       breaks 350 ps at sign-off.
     - serious
     - Pad chains were already rounded down, but the wire after a chain's
       last buffer can still overshoot. In trial r34 bank 5's datapath branch
       ended 9 ps over its 329 ps target, at 338.3 ps. The target is now
       325 ps, under the latest branch after the SLVT step (334.8 ps), so
       such an overshoot stays below the latest sink. The estimate at
       sign-off is about 347 ps, a thin margin. The tree stage prints the
       latest sink after padding.
     - Tree stage of trial r34 (307.1 to 338.3 ps at the 329 ps target), and
       the clock report of run r36: core_clk insertion 348.0 ps at SS, within
       the limit by 2 ps
   * - V3
     - Slot 3 output, with no output budget at 16 lanes. Slot 3's staging
       registers spread down to y 99 um while its pins lie at 161.5 to
       209.5 um. With the staging clock at about 341 ps, 94 ps clock-to-Q and
       the 400 ps output delay, 28.6 ps remain for 60 to 106 ps from flop to
       pin.
     - serious
     - The specification states the budget and its reference, the mean
       core_clk arrival at the registers, from which the constraints count
       the output delay. Only the staging registers' offset from the mean
       (30 ps in the budget, at most 44.6 ps by sign-off) enters it, and slot
       3's farthest register leaves about 173 ps. Not fixed in the flow.
       Confining each slot's staging registers to its own row of the east
       band is planned if the sign-off shows a miss.
     - Port budgets and port-register skew of the slot outputs in the
       sign-off of runs r35 and r36 (slack and clocks pass)
   * - V4
     - The IR estimate left out the M6 straps that feed the SRAMs. No M6
       strap crosses a macro, so a column's four SRAMs (8 mW) reach M6
       through five strap pairs, against 6 mW through eight at 12 lanes.
     - serious
     - The specification names the gap and the plan. Not fixed in the flow.
       If the grid check of the first full pass shows the drop over the
       limit, the grid draws M6 strap pairs over the macros, which leaves
       about 560 of the 656 M6 tracks over a macro for the left column's 376
       crossings.
     - Static IR drop in the sign-off of runs r35 and r36, which have the
       same grid: 2.92% on VDD and 2.52% on VSS, at the SRAMs of banks 2
       and 7. The finding holds, the M6 straps over the macros are to be
       drawn, and the miss stands in the pending list
   * - V5
     - The skew budget had no stated OCV basis, so whether the 5% derate
       counts in the skew, in the path checks or in both was left open.
     - minor
     - Skew is the spread of the late arrivals, with the 5% late derate, over
       all core_clk sinks at one corner, as the clock report reads it. The
       derate between a launch and a capture clock is a term of that path's
       budget (V1).
     - core_clk skew in the clock report of run r36: 49.9 ps at SS and
       52.0 ps at FF
   * - V6
     - The IR estimate was compared with the whole 2.5%, while in a hierarchy
       the levels share the limit, and VSS was not estimated.
     - minor
     - The 2.5% per rail of the level's limits is the block's own share,
       from its M9 straps down, and the chip's drop to those straps is the
       chip's (integration notes, Power grid). VSS is estimated at 1.87% from
       r32's 1.83%.
     - Static IR drop per rail in the sign-off of runs r35 and r36: VSS
       read 2.52%, over the estimate and the limit (V4)
   * - V7
     - The section said that slot 3 would end at 343.5 ps with r32's six
       levels under its gate, but 164.6 + 152.8 = 317.4 ps.
     - minor
     - Corrected to 317.4 ps.
     - None (document only)
   * - V8
     - "Less than half as wide as at 12 lanes" is wrong for the lowest gap
       between macros (7.68 um against 14.16 um).
     - minor
     - Reworded to about half as wide.
     - None (document only)
