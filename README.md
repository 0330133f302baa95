# Berounka-TMUX

Berounka-TMUX is the input demultiplexer of the Level-1 global muon trigger. Each receive lane
sends one 224-bit frame per 25 ns bunch crossing. The block aligns and checks the frames, stores
their muon candidates by crossing number in SRAM banks, reads each crossing back at a programmed
alignment depth, and sends it to one of four merger slots in a programmed sector order. The
trigger ASIC carries two copies as hard macros, one per detector half. It is built flat in ASAP7
at 1.122 GHz (core_clk 891 ps) as the level `berounka_tmux` at 12 lanes. The same RTL at 16
lanes is the derivative level `berounka_tmux16`, which is in progress (see The 16-lane
derivative).

![layout](runs/layout.png)

The final design of run r41, the run of release 1.3, drawn by `make picture`
(`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`): lane front ends and FIFOs in blue
at the west pins, the six SRAMs in dark grey, bank logic in orange in the channel, the sequencer
and register file in green in the south, slot staging in red at the east pins, and other cells
in grey.

The lane count is the parameter `LANES` of the top, whose default is the define `TMUX_LANES`
(12 when it is not set). The first synthesis put 16 lanes at about 62,500 placed instances
against the planned 48,000, and 12 lanes at about 48,000, so the main level is built at 12
lanes with six `fakeram_256x64` macros (see `runs/r01_synthesis.rst`). The derivative sets
`TMUX_LANES` to 16 in its own design description, `design16.json`, which the RTL, the model and
the bench all follow, and is configured in `signoff/berounka_tmux16.toml`. The merger format
does not depend on the lane count: every crossing leaves as 24 beats of 128 bits.

## Targets and results

Run r41 is `make signoff-berounka_tmux SIGNOFF_FLAGS=--record`, the 12-lane half of `make
signoff`, at 8 threads in a checkout of commit `128f225`, the commit of release 1.3. Its build
folder held the stages up to the ECO stage from run r40, built from an empty folder at commit
`ca9a164` on the same inputs, and make redid the leakage stage and everything after it
(`runs/r40_r41_lost_entries.rst`). Timing is at SS, 0.63 V, 100 C and FF with 5%
OCV on the extracted layout, as the sign-off command reads it. SRAM timing rests on its
typical-only view with a 10% derate and is an estimate.

| target | limit | measured (r41) | by |
|---|---|---|---|
| throughput | one crossing per 28 core cycles | 28 cycles | sign-off, `bench_crossing_cycles` |
| setup, both modes, SS, TT, FF | met | +6.8 ps (core_clk, func, SS) | sign-off, slack |
| hold, both modes, SS, TT, FF | met | +4.8 ps (SS), +4.9 ps (FF) | sign-off, slack |
| core_clk skew, insertion, every corner | 80 ps, 350 ps | 53.7 and 344.6 ps at SS, 52.4 and 264.8 at TT, 57.2 and 223.2 at FF | `scripts/clock_report.tcl` |
| per-lane capture spread | 40 ps | at most 10.9 ps | `scripts/clock_report.tcl`, `runs/lane_skew.rst` |
| rx_fclk insertion, port's driving cell included as for core_clk | 150 ps | 133.4 to 137.6 ps at SS, 101.5 to 104.5 at TT, 84.8 to 87.5 at FF | `scripts/clock_report.tcl`, `runs/lane_skew.rst` |
| clock pin slew at TT, port registers near the mean | 60 ps, 5% of the period | 50.0 ps, 24.2 ps (core_clk, limit 44.6) | sign-off, clocks |
| signal slew | 320 ps | none over (302.4 ps worst, at FF) | sign-off, electrical |
| placed instances | about 48,000 (ceiling 96,000) | 49,953 | `scripts/area_report.tcl` |
| utilisation | 54% within one point | 53.4% | `scripts/area_report.tcl` |
| outline | 3:4, taller than wide, at most 25,881 um2 | 139.32 x 185.76 um die, 25,880 um2 | sign-off, goals |
| SLVT share | at most 28% of cells | 0.8% | `scripts/area_report.tcl` |
| idle-to-full power, standard cells | at most 15% | 48.2% (**miss**) | `scripts/power_ratio.tcl`, `runs/power_ratio.txt` |
| static IR drop | 2.5% per rail, 2.0 mW per SRAM | 1.88% (power 28.4 mW) | sign-off, ir |
| signals on M1 to M7, power on M8 and M9 | as stated | met, no router violation | sign-off, routing |
| DRC, LVS | clean | clean | sign-off, drc and lvs |
| scan shift through every chain | every bit out after its chain length | 8 chains, 12,752 flops | `scripts/scan_shift_sim.tcl` |
| no control output unknown after reset | none | none in 33,834 checks | `scripts/xprop_sim.tcl` |
| views read back in a two-copy top | match the block | pass at SS, TT and FF | `make views-check` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| mutants | 85% of 30 and 70% of 20 | 96.7% and 100% | sign-off, mutants |

Every miss stands in `signoff/pending` with its figure.

![routed metal](runs/route.png)

M2 to M7 of the r41 GDS, drawn by `make picture` (`scripts/route_picture.py`).

## Release

Release 1.3 is commit `128f225`. Against 1.2 it changes two things. The lane FIFO sets `gap` on
the first entry that it writes after a lost push, and the bank writer never joins such an entry
to the lane's open frame, so no frame commits on ranks that another frame wrote (review row D7,
interface document, Counters). The leakage stage takes each rx_fclk gate from SLVT to LVT while
its group's latest sink stays under 140 ps at SS, and in r41 all 348 moved (specification,
rx_fclk trees).

Run r41 (`runs/r40_r41_lost_entries.rst`) is the sign-off of release 1.3. The sign-off command
passes (`SIGNOFF PASS berounka_tmux: 28 passed`), and every own check passes but one: the
idle-to-full power ratio misses, at 48.2% against 15%, 0.8 points below release 1.2's 49.0%.
The block is therefore not signed off. Run r40, the first pass of the same RTL with the rx gates
left in SLVT, also passed sign-off, but read the ratio at 49.2%, over 1.2's figure, because its
core_clk tree came out 8 ps longer and the leakage stage could raise fewer of its cells. CI
passed at `a9f51ec`, which changes only documents after `128f225` (`.ci/run` in a clean clone
with an empty HOME and `THREADS=4`, 8 passed, 0 failed, in 31 min 14 s on an idle machine, over
the 20 minutes that CI aims at). r41 was not run from an empty build folder: its stages up to the
ECO stage are r40's, built from an empty folder on the same inputs. No ECO script or metal patch
was made outside the flow for this release.

The earlier releases build from their commits as before: 1.2 is `c78ac05` (runs r38 and r39),
1.1 is `b99db1f` (runs r32 and r33), 1.0 is `9b25eac` (run r24). The 16-lane level carries the
RTL changes of 1.2 and 1.3 and the new rx trees, but has not been built with them. Its figures
below are from runs r35 and r36 at commits `ea5600f` and `31f76c5`.

Closed in 1.3: timing in both modes at SS, TT and FF, core_clk skew and insertion, rx_fclk
insertion counted with the driving cell, lane spread, clock and signal slew, port-register skew,
area, utilisation, outline, SLVT share, IR drop, routing, DRC and LVS as the sign-off command
reads them, scan shift, the four-state check, the views read-back, coverage and mutants.

| figure | r32 (1.1) | r38 (1.2) | r41 (1.3) |
|---|---|---|---|
| setup, hold | +7.2, +3.7 ps | +6.5, +4.5 ps | +6.8, +4.8 ps |
| rx_fclk insertion at SS, driving cell included | 163.3 to 170.3 ps | 127.1 to 132.8 ps | 133.4 to 137.6 ps |
| core_clk insertion and skew at SS | 344.7, 58.5 ps | 340.0, 55.8 ps | 344.6, 53.7 ps |
| idle, full load, ratio | 3.94, 8.35 mW, 47.2% | 4.19, 8.56 mW, 49.0% | 4.09, 8.48 mW, 48.2% |
| placed cells, SLVT share | 49,889, 0.7% | 49,404, 1.5% | 49,953, 0.8% |
| hold buffers | 2,577 | 2,526 | 2,398 |

Open in 1.3:

- the idle-to-full power ratio, 48.2% against 15%, after five attempts (`signoff/pending`).
  The lane front ends' capture, CRC and alignment still take most of their full-load power in
  idle, because idle frames carry random payload in their empty candidates and the CRC must run
  over every word;
- the ECO stage's repair reads the nets that it changes without wire, so its setup figures are
  too kind on high-fanout nets (records r28 to r30); the leakage stage's step covers it in r32,
  r38 and r41;
- the global-route stage does not repeat exactly from run to run, through OpenROAD's
  `optimize_mirroring` (r32 record); r33 and r39 closed the question of an empty build folder
  for releases 1.1 and 1.2.
- CI takes 31 minutes at `a9f51ec`, over its 20-minute aim (Test command).

Every figure that touches an SRAM rests on the typical-only SRAM view and is an estimate.
Between 1.1 and 1.2 the 16-lane level was added. For the 12-lane level those commits changed
the RTL and the flow only where the lane count and the level are chosen, and r33 showed the
12-lane netlist and tree stage unchanged by them.

## RTL freeze

The RTL was frozen at commit `d919696` ("Turn the Murphi counterexamples into bench tests").
The first full pass (run r10) called for no RTL change. Its misses lie in the clock tree, the
flow and the constraints, and the idle power ratio cannot be reached with the gating that the
specification plans (see Status). Coverage stands at 100% of lines and branches and runs in
CI from the freeze on. A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. The testbench may still grow.

The power breakdown of r18 gave four such reasons, and four later commits change
the clock gating for idle power: a root gate for the register file (`u_regs.u_gate_regs`),
the core-side synchronisers at half rate behind a new root gate (`u_gate_sync`), and slot
and bank gate enables that stay shut for idle traffic. The bench, coverage (100% and 100%),
mutants (96.7% and 100%) and `make formal` pass on them, and run r22 built them.

Six more commits, for the same reason, took logic off the ungated core_clk branch, which on the
r18 layout was a tree of 131 buffers across the die (attempt c, trial r23). Two of those moves
are withdrawn at commit `4f01607`: the bank entry registers and frame tracking behind the
writer gate, and the slot valid and crossing-number registers behind the slot data gate. Each
put its registers behind a fine gate below a root gate, two gate levels from the pin, where r23
ended them last on the tree and over the core_clk insertion and skew limits, and the writer
gate's widened enable missed setup (`runs/r23_regroup_trial.rst`). They are back on the ungated
branch behind their own fine gates, as r22 built them. The rest stays: the FIFO read sides sit
behind a root gate for each bank's two lanes (`g_bank[b].u_gate_fifo_read`), the crossbar select
gate stays shut in crossings without a candidate, the crossing-number pin register loads only
with the strobe, and the rx-reset synchronisers run at half rate. Synthesis of `4f01607` leaves
105 flops and 52 fine gates on the ungated branch beside 37 root gates, against 171 and 51 at
commit `5f3aecf`, and the specification gives the reason for each (Clocking, core_clk tree).
The bench, coverage (100% and 100%), mutants (96.7% and 100%) and `make formal` pass at
`4f01607`, and run r24 built it.

Release 1.1 changes the RTL once more, for the same reason. The power breakdown of r24
(`runs/power_breakdown_r24.txt`) showed the capture register's toggles, which idle frames make
as freely as full ones because empty candidates may carry any payload bits, reaching the D pins
of the candidate part registers and of every FIFO storage entry. Commit `ebbd8fd` passes the
capture word on to them only while the candidate is present. The bench and coverage (100% and
100%) pass on it, and `make formal` passes (`bank.prove` in 854 s, `frontend.prove` in 77 s,
`readout.prove` in 224 s), with `make formal-faults` failing on all six bad inputs. The mutant
draw catches 96.7% of all and 100% of control mutants in the release run and in CI at the
release commit, against bars of 85% and 70%. Mutant 105 of the control draw, the reset-value
mutant of `select_load_q` that `formal/mutant106` proves unreachable, is replaced when the
sign-off command's own proof of it ends within its time limit, and that proof sits near the
limit on this netlist: it was left undecided, and counted as a survivor (95%), in the function
check run at `ebbd8fd` and in CI at `14d6361`, both on a loaded machine.

Release 1.3 changes the RTL for a fault found by reasoning about the held strobe, which is
review row D7. A lane FIFO drops a push that finds it full, and the bank writer joined the
entries of two frames of one crossing around such a loss, so a frame could commit on ranks that
an earlier frame with a bad CRC had written. Commit `ca9a164` adds the `gap` field to the FIFO
entry (89 bits), which the FIFO sets on the first entry that it writes after a lost push, and
the writer never joins such an entry to the open frame. The bench's strobes run (`d0cd5ca`)
sends each crossing twice during six held strobes and fails on the writer before the change.
The bench passes on it at both lane counts, coverage (100% and 100%) and the mutant draw
(96.7% and 100%) at 12 lanes in run r41, and `make formal` passes (`bank.prove` in 695 s,
`frontend.prove` in 85 s, `readout.prove` in 394 s), with `make formal-faults` failing on all
six bad inputs. The formal harnesses had to follow the wider entry, and a harness port that
Yosys resizes now fails the proof.

## The 16-lane derivative

`berounka_tmux16` is the block as first planned: four rx groups on `rx_fclk[3:0]`, eight banks
in two columns of four rows, in a die of 158.76 x 211.68 um (33,606 um2, against the goal of at
most 33,607 um2). Its plan is the last section of the specification, and rows V1 to V8 of
`doc/design_review.rst` are the faults that a fresh review found in it. Its bench, model and
flow are those of the 12-lane level, selected by `LEVEL=berounka_tmux16` (make) and the define
(design description). It is not signed off, and has no release yet.

![layout of the 16-lane level](runs/layout16.png)

The final design of run r36, drawn by `make picture LEVEL=berounka_tmux16` in the colours of
the picture above: four receive clusters in the west band, the eight SRAMs in two columns, bank
logic, sequencer and register file in the channel, and slot staging at the east pins.

Two full passes of the level have run, both `make signoff-level LEVEL=berounka_tmux16` from an
empty build folder at 7 threads (`runs/r35_r36_derivative_passes.rst`): r35 with an earlier
core_clk tree at commit `ea5600f` and r36 with the tree of commit `31f76c5`. Both predate the
bank-writer mend and the rx trees of release 1.2, which the level shares, and neither is signed
off. Neither carries the lost-entry mend of release 1.3 either. They measured rx_fclk
insertion from the port, up to 140.4 ps, which with the 26.5 ps of
driving cell seen at 12 lanes is about 167 ps (estimate), so the level's rx trees are to be
judged again:

| target | limit | r35 | r36 |
|---|---|---|---|
| setup, both modes, SS, TT, FF | met | +8.4 ps (SS) | +6.0 ps (SS) |
| hold, both modes, SS, TT, FF | met | +5.4 ps (FF) | +4.7 ps (SS) |
| core_clk insertion at SS, skew | 350 ps, 80 ps | 362.9 ps (**miss**), 43.5 ps | 348.0 ps, 49.9 ps (52.0 ps at FF) |
| rx_fclk insertion at SS, port's driving cell included | 150 ps | not measured so | up to 140.4 ps from the port, about 167 ps with the driving cell (**miss**, estimate) |
| signal slew | 320 ps | 334.9 ps on lane 12's FIFO read select (**miss**) | 346.1 ps, same net (**miss**) |
| static IR drop | 2.5% per rail | 2.92% VDD, 2.52% VSS (**miss**) | 2.92% VDD, 2.52% VSS (**miss**) |
| placed instances | ceiling 125,000 | 65,026 | 64,487 |
| utilisation, outline | 54% within one point, 3:4, at most 33,607 um2 | 53.8%, 158.76 x 211.68 um | 53.7%, 158.76 x 211.68 um |
| scan shift, four-state check | pass | pass (16,541 flops, 8 chains) | pass (16,541 flops, 8 chains), views read-back pass at SS, TT and FF |
| idle-to-full power ratio | 15% | 48.2% (**miss**) | 48.5% (**miss**) |

The misses and their causes are in `signoff/pending`. Closure of the level rests on three fixes,
none of which has been run yet:

- Static IR drop. With four SRAMs in a column and gaps of 5.5 to 7.7 um between them, the
  SRAMs of a column reach M6 through five strap pairs for 8 mW, where at 12 lanes eight pairs
  carried 6 mW, as review row V4 foresaw. The plan is M6 strap pairs over the macros for this
  level, which costs about 40 of the 656 M6 tracks over a column.
- The ECO stage's repair reads the nets that it changes without wire (review row L5), and at
  16 lanes the gap is far larger than at 12: in both passes round 1 read +6.1 and +6.7 ps and
  came to -87.2 and -101.7 ps once routed, round 2 ended at -96.1 and -112.9 ps, and the
  leakage stage's threshold-voltage step then took setup back to +7.7 and +6.1 ps with seven
  faster cells (lane 12's FIFO read pointer and its Gray decode). The failing paths are one
  class: lane 12's FIFO read pointer, through the decode that selects one of four entries for
  88 multiplexer bits, across the left macro column of row 3 to bank 6's entry register. The
  ECO's slew repair put a buffer on that 93-load select net without wire, which then breaks
  the 320 ps slew limit. The plan is to mend that net before routing (a driver sized for its
  load and its own copy of the decode for each half of the entry), so that the ECO has nothing
  to buffer there, and to keep the threshold-voltage step as the last mend, as at 12 lanes.
- core_clk insertion. r35's tree missed at 362.9 ps. r36's tree, the one that the
  specification plans (a tap buffer per macro row on a trunk up the channel), reads 348.0 ps
  at SS, 2 ps inside the limit, which leaves no margin for the fixes above.

Both passes pass DRC, LVS, routing, antenna, crossings, equivalence, gate-level simulation,
coverage (100% and 100%) and mutants at 16 lanes. The `record` check fails because
`runs/signoff.csv` has no row for this level yet; its first row is to come from its release run.
The hand-off views, the per-lane skew report and the power breakdown of the derivative wait for
that run as well.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the design: units, pipeline, page scheme, floorplan, clocking, power budget |
| `doc/interface.rst` | ports, frame format, beat timing, register map, resets, and what happens when requests meet |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `runs/power_ratio.txt` | the idle-to-full power ratio report: standard-cell power at SS in idle and at full load, by unit and by kind, written by `make power-table` |
| `runs/power_breakdown.txt` | idle and full-load energy per crossing by row of the specification's idle budget, the rx_fclk networks and core_clk branches by place, the lane front ends by register group and clock-cell leakage by type, written by `make power-table` (release 1.0's in `runs/power_breakdown_r24.txt`, release 1.1's in `runs/power_breakdown_r32.txt`, release 1.2's in `runs/power_breakdown_r38.txt`) |
| `formal/murphi/README.rst` | the protocol models run by `make model` |
| `formal/mutant24/README.rst` | the proofs for the first surviving mutant, run by `make formal` |
| `formal/mutant106/README.rst` | the proof for the second surviving mutant, run by `make formal` |

## Building

The flow is the team's own Yosys and OpenROAD Tcl (`flow/`), one script and one checkpoint per
stage, driven by make. Stages are redone when the content of their inputs changes. Every target
below builds the 12-lane level in `build/flow`; with `LEVEL=berounka_tmux16` it builds the
derivative in `build/flow16`, and its reports and pictures carry the suffix 16. Each level has a
pinned thread count (8 and 7), because the tools repeat exactly only at a fixed one.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth/berounka_tmux.v` |
| `make floorplan`, `make scan`, `make pdn`, `make global`, `make place` | floorplan, scan flop replacement, power grid, global placement, detailed placement with repair |
| `make ci` | the test command: see below |
| `make groute`, `make droute`, `make eco`, `make leakage`, `make final`, `make gds` | global route with repair, detailed route, routed timing (ECO), threshold-voltage recovery by slack, fill and the final database, netlist and GDS |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, Liberty timing models at SS, TT and FF (one session a corner, inputs with an ideal drive), and copies of the GDS, DEF, netlist, extracted SPEF and both modes' SDC |
| `make views-check` | reads the views back at SS, TT and FF: the abstract, the model and the netlist placed twice in a small top, against the block's own pins and port timing on the final layout (`scripts/views_check.tcl`) |
| `make views-faults` | shows the read-back failing on a moved pin, a dropped pin and a missing port group |
| `make signoff` | both levels side by side, each with `make signoff-level` at its own thread count and its output in `build/signoff_LEVEL.log` |
| `make signoff-level` | for one level, every stage and the views, then `signoff run signoff/LEVEL.toml`, the project's own checks (`make checks`) on the final layout and the views read-back |
| `make hold-report` | hold buffers by path class, endpoint clock and stage, on the database of `HOLD_STAGE` (cts, groute or eco) |
| `make picture` | redraws `runs/layout.png` and `runs/route.png` from the final design |
| `make power-report` | idle and full-load power at SS by unit, kind, threshold voltage, root gate, hold buffers and clock padding, and the breakdown by budget row, rx_fclk network, register group and core_clk branch, from the activity of `scripts/power_ratio.tcl`; `make power-table` also writes `runs/power_ratio.txt` and `runs/power_breakdown.txt` |
| `make model` | the Murphi protocol models (not in CI) |
| `make formal`, `make formal-faults` | the proofs that two mutants which survived a draw reach no output, and their bad inputs (not in CI) |

`build/` holds every output and is never committed.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which judges the design
and is configured in `signoff/berounka_tmux.toml` and `signoff/berounka_tmux16.toml`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs the Debian package `rumur`, and `make formal` needs SymbiYosys (`sby`)
with `yosys-abc` and Z3. `.ci/run` installs the Debian packages that CI uses.

## Test command

```
make ci
```

For each level in turn it runs `signoff run signoff/LEVEL.toml --only` with
`lock,design,bench,coverage,mutants` at 12 lanes and `lock,design,bench` at 16 (the target
`ci-function`), the flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, and `scripts/check_floorplan.tcl`, which holds the placed design and the flow
settings to the floorplan and scan targets. It ends with a line `N passed, M failed`. Coverage
and mutants of the 16-lane level are left to `make signoff`, because with them CI would run past
its 20 minutes; runs r35 and r36
passed both (100% and 100%). `.ci/run` in a clean clone of commit
`a9f51ec` (release 1.3's inputs), with an empty HOME and `THREADS=4`, gave 8 passed, 0 failed
in 31 min 14 s on an otherwise idle machine, over the 20 minutes that CI aims at. Of that, the
16-lane flow through placement took about 14 minutes and the 12-lane one about 10. The same
command at `c78ac05` had taken 21 min 4 s beside run r38, and the cause of the difference has
not been found. Coverage and mutants also run the fifteen extra seeds of the
bench (see Status), which need a second bench build.

`make flow-faults` shows the stage checks failing on bad inputs (an unconstrained endpoint, an
SDC name that matches nothing, a macro off the grid, an open supply pin), and the floorplan
check was shown to fail on a wrong aspect ratio and on a pin moved to the wrong edge.

## Status

Run r41 (`runs/r40_r41_lost_entries.rst`), at the release commit `128f225`, ends with
`SIGNOFF PASS berounka_tmux: 28 passed` (not applicable: frozen, antenna, rebuilt, levels,
faults, record), with setup at +6.8 ps and hold at +4.8 ps. Scan shift, the four-state
simulation, the clock report, the area report and the views read-back pass. The block is not
signed off, because one target that the sign-off command does not judge misses in the
project's own checks, and it stands in `signoff/pending`:

- the idle-to-full power ratio, 48.2% against 15% (`runs/power_ratio.txt`, 4.09 mW idle
  against 8.48 mW at full load).

Five attempts at the power ratio have been made, each judged on its measured breakdown:

- (a) in the flow, the leakage stage (`flow/leakage.tcl`), which raises cells to a higher
  threshold voltage wherever timing and the clock limits allow. In r22 it took idle leakage
  from 1.31 mW (r18) to 0.46 mW.
- (b) in the RTL, the register file behind its own root gate, the core-side synchronisers at
  half rate and slot and bank gates that stay shut for idle traffic (commit `5f3aecf`, rows P1
  to P8 of `doc/design_review.rst`). With (a) in r22 the ratio moved from 61.8% to 55.7%.
- (c) in the clock structure, the logic on the ungated core_clk branch regrouped under root
  gates (commit `811823d`, rows C1 to C6). Trial r23 measured 50.4% but missed setup and the
  core_clk limits, so commit `4f01607` withdrew two of its moves, and release 1.0 (r24)
  measured 53.4%.
- (d) release 1.1, from r24's breakdown by budget row (`runs/power_breakdown_r24.txt`): the
  received CRC behind a gate, the rx gates and gate leaves LVT and the free leaves RVT, the
  capture word kept off the part registers and FIFO storage in idle (commit `ebbd8fd`), rows
  L1 to L6. Judged at global route in trial r27 (`runs/r27_power_trials.rst`), built by r32:
  idle 4.82 to 3.94 mW, full load 9.02 to 8.35 mW, 47.2%. Padding after the fine gates of the
  ungated branch would have taken 0.08 mW more, and was dropped for the setup it costs their
  enables.
- (e) release 1.3, the rx_fclk gates at LVT once routed (commit `f5ccaf4`). Release 1.2's rx
  trees, built to meet the rx_fclk insertion limit counted with the driving cell, had taken
  0.20 mW more in idle than those of 1.1, in 348 SLVT gates (r38, 49.0%). At LVT the gates take
  0.09 mW of clock power in idle against 0.17 mW, and leak 16 uW against 101 uW, so r41 reads
  4.09 mW in idle and 8.48 mW at full load, 48.2%, where r40 read 49.2% with SLVT gates
  (`runs/r40_r41_lost_entries.rst`).

Most of what (d) saved lies in clock networks and leakage that idle and full load share, so the
ratio moves less than idle power. What still sets the ratio is in the specification (Power,
Measured against the budget): the receive side, whose capture register, running CRC and word
count must see every word, and whose CRC logic switches in idle as at full load because idle
frames carry random payload in their empty candidates; the SLVT roots and branches of the rx
trees; and the ungated core_clk tree across the die with the bank entry registers behind it.

The release run of 1.1 took three attempts. r28 built `14d6361` and its ECO stage left setup at
-11.7 ps on clock gate enables, where its repair had read +3.4 ps: the ECO session times the
nets that the repair changes without wire. r29 repaired to a 20 ps margin and crashed in the
resizer's buffer removal, and r30 put a placement estimate under the extracted parasitics,
which made the first round worse (-23.7 ps) and stopped the second. Both changes are withdrawn.
Release 1.1 instead mends setup in the leakage stage: cells of the worst setup path go to a
faster threshold voltage, which keeps the footprint and the routed wires, so each swap is timed
exactly on the extracted parasitics. In r32 two launch flops took setup from -11.7 to +6.7 ps.

Runs do not repeat exactly at a fixed thread count. Every stage repeats byte for byte on the
same input except the mirroring of cells in the global-route stage, whose order in the
installed OpenROAD follows memory addresses; one different flip there moved pre-ECO setup by
1.1 ps. The r32 record gives the spread that the margins must cover.

The per-lane skew report (`make lane-report`, `runs/lane_skew.rst`) and the power reports
(`make power-table`, `runs/power_ratio.txt` and `runs/power_breakdown.txt`) are from the r41
layout, and the breakdowns of releases 1.1 and 1.2 are kept in `runs/power_breakdown_r32.txt`
and `runs/power_breakdown_r38.txt`.

Clock slew is mended twice (`flow/clock_slew.tcl`), in the tree stage on placement parasitics
and in the ECO stage on the extracted wires. Scan chains are reordered leaf by leaf once the
tree is built (`flow/scan_reorder.tcl`), weighing the skew that the hold check at FF sees. The
Liberty models and the abstract LEF come from `make views`, and `make views-check` reads them
back in a top of two copies (`doc/integration.rst`, Views read-back).

One mutant survives the draws of commits `4f01607`, `b99db1f`, `c78ac05` and `128f225`, number 22: bit 2 of `track_written_q` stuck
at 1 where bank 0 reads it for lane 1, the mutation that earlier draws numbered 24. The lane
front end makes every frame's last entry its rank-2 entry, with the
candidate flag equal to bit 2 of the presence mask, and the writer commits or counts a frame
only at that entry, inside the window and off the page being read, where the entry writes rank
2 itself. So the stuck bit cannot reach an output, and no test can catch it. Two proofs in
`formal/mutant24` (`make formal`, not in CI) keep this: a miter of `tmux_bank` against itself
with exactly the sign-off command's mutation shows equal outputs under that entry rule, and
`tmux_lane_rx` with `tmux_lane_fifo` shows that the rule holds at the FIFO read side. Both pass
with `abc pdr` at commit `4f01607` (735 s and 63 s), with the RTL of `0443c3f` (604 s and 71 s)
and with that of `ca9a164` (695 s and 85 s), and `make formal-faults` shows each failing on a bad
input (at all three). The step from those
units to the whole design is argued, not proved (`formal/mutant24/README.rst`). The front-end
proof holds only if core_clk runs while an rx reset passes: with core_clk stopped during a
one-cycle rx reset, the core side misses the acknowledge and keeps a stale write pointer. In
operation core_clk never stops and `rx_rst_n` lasts at least 40 ns, and the interface document
states the condition under Resets.

Mutant 106 of the draw of commit `811823d`, the reset value of `select_load_q` inverted,
survived there because the crossbar select gate follows the crossing. In the draws of
`4f01607` and later it is number 105, and the sign-off command proves it equivalent when its
proof ends within the command's time limit (see RTL freeze). The select gate can then
open during a core reset, whenever the snapshot of the crossing before the reset holds a
candidate, and load a select that the original does not. Every crossing with a candidate
reloads `select_q` at its first select, in the same edge as the lane registers that it masks,
and a crossing without one loads only clear present flags, so the stale select never reaches an
output and no test can catch it. The sign-off command left its bounded proof undecided at
`811823d`. A proof in
`formal/mutant106` (`make formal`, not in CI) keeps the argument. A miter of the sequencer,
crossbar and slot ports against the same units with exactly the sign-off command's mutation,
around the six banks at 12 lanes, shows equal slot outputs and equal sequencer outputs from any
equal start state, with every input (the core reset among them) free at each core_clk edge. It
passes with `abc pdr` (217 s at `811823d`, 230 s at `4f01607`, 249 s with the RTL of `0443c3f`,
394 s with that of `ca9a164`), and `make formal-faults` shows it failing on three bad inputs (at
`4f01607`, `0443c3f` and `ca9a164` too),
one of which gives the crossbar free present flags in place of the banks' own. The step from
that unit to the whole block is argued, not proved (`formal/mutant106/README.rst`).

The bench takes `+seed=N` (1 by default) for every random choice and prints it at the start of
a run. The twelve runs of `design.json` use seed 1 and start every flop at zero. Fifteen more
runs (`[[extra_bench]]` in `signoff/berounka_tmux.toml`) repeat the three reset runs at seeds 2
to 4, and the order, error and rx_stop runs at seeds 2 and 3, each from random flop and memory
values drawn from its seed (`+verilator+rand+reset+2`). Coverage and mutants run them, and the
bench check does not, because the design's list holds twelve runs at most. A first pass of
these six runs over seeds 2 to 6 from random starts failed only rx_stop at seeds 2 and 5,
through a fault of the bench in its rx reset sweep that commit `7cbc795` mends, and rx_stop
then passed at seeds 1 to 12. The SRAM timing rests on a typical-only view.

The rx_stop run also cuts a frame with an rx reset: `rx_rst_n` of a group falls 0, 1 and 2 rx
cycles after one of its lanes samples word 13 of a frame, for 40 ns, with full frames and with
rank 2 alone in the mask. The run then expects incomplete 0 and loss of sync 1 in that lane's
`LANE_ERRORS1` and checks the cut crossing and the ones after it against the model, which
takes an entry sampled less than two core cycles before the fall as part of the cut frame.

Weaknesses of the bench, none of them fixed yet, because each fix changes the released stimulus
at 12 lanes:

- The per-lane start stagger that the main test loop intends never happens. `start_at` and
  `edge_index` are declared in that loop without `automatic`, so their initial values are
  taken once, every lane starts at rx edge 2, and the lanes of a group share one frame phase.
  With the two made `automatic`, every run and extra seed passed at both lane counts at commit
  `aca6e08`, in a trial that was not committed.
- Of the two terms that drop the entries of a lane in rx reset in the bank writer, only the one
  in stage C (`enabled`) is tested. With the term on the entry register load removed, every
  run still passed in a trial, because every rx reset of the legal length keeps the lane's
  reset high until such an entry has passed stage C, where `enabled` drops it. A mutant of
  that term would therefore survive.
- At 16 lanes, `+test=apb_reset +seed=5` from a random start (`+verilator+rand+reset+2
  +verilator+seed+5`) fails with `STROBE_COUNTS reads 00000100, expected 00000200`, at
  `aca6e08` and before it. Seed 5 is not among the bench's runs, and the failure has not been
  diagnosed. The same seed passes at 12 lanes.
- `SECTOR_ID0` is never written, and at 12 lanes the write of `SECTOR_ID1` changes lane 10
  alone, so a fault that ignores ID writes for lanes 0 to 9 or 11 passes. At 16 lanes the
  errors run now writes lanes 12 to 15 as well.
- Lanes 4 and 9 at 12 lanes (4, 8, 9, 13 and 14 at 16) are never disabled on their own, and no
  read-back checks that writes above the last lane are ignored.
- The bench's timing bounds are in ns and fit only the 891 ps period. At `+period_ns=1.3` the
  strobes run fails, with and without its lost-entry steps.
- In the strobes run's lost-entry steps every lane of a group meets each hold at one frame
  phase, because the per-lane stagger above never happens, and the six steps move the strobes
  against the frames instead. A run with the lanes one word apart passed at 12 and 16 lanes, but
  it is not among the bench's runs, which the sign-off command limits to twelve.
- A frame that loses an entry in its middle counts twice, as incomplete when the entry after
  the loss abandons it and again at its own last entry, in the order of the counter table, and
  a frame whose last entry was lost is not counted at all when the resync that ends the hold
  comes first. The interface document states both, and the model predicts both, so the bench
  accepts them.
