# Berounka-TMUX

Berounka-TMUX is the input demultiplexer of the Level-1 global muon trigger. Each receive lane
sends one 224-bit frame per 25 ns bunch crossing. The block aligns and checks the frames, stores
their muon candidates by crossing number in SRAM banks, reads each crossing back at a programmed
alignment depth, and sends it to one of four merger slots in a programmed sector order. The
trigger ASIC carries two copies as hard macros, one per detector half. It is built flat in ASAP7
at 1.122 GHz (core_clk 891 ps) as the level `berounka_tmux`.

![layout](runs/layout.png)

The final design of run r14, drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`): lane front ends and FIFOs in blue at the west pins, the six SRAMs
in dark grey, bank logic in orange in the channel, the sequencer and register file in green in
the south, slot staging in red at the east pins, and other cells in grey.

The lane count is the parameter `LANES` (12 or 16). The first synthesis put 16 lanes at about
62,500 placed instances against the planned 48,000, and 12 lanes at about 48,000, so the block is
built at 12 lanes with six `fakeram_256x64` macros (see `runs/r01_synthesis.rst`). The merger
format does not depend on it: every crossing leaves as 24 beats of 128 bits.

## Targets and results

Run r14 is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone, started at commit
`0d34ab8` and taken to commit `f99449c` before its ECO stage began, so that every stage from
the ECO on ran on `f99449c`; the two commits differ only in `flow/eco.tcl`, and the stages
before it have the same inputs in both (`runs/r14_clock_slew.rst`). Timing is at SS, 0.63 V,
100 C and FF with 5% OCV on the extracted layout, as the sign-off command reads it. SRAM timing
rests on its typical-only view with a 10% derate and is an estimate.

| target | limit | measured (r14) | by |
|---|---|---|---|
| throughput | one crossing per 28 core cycles | 28 cycles | sign-off, `bench_crossing_cycles` |
| setup, both modes, SS, TT, FF | met | +8.8 ps (core_clk, func, SS) | sign-off, slack |
| hold, both modes, SS, TT, FF | met | +0.4 ps (FF) | sign-off, slack |
| core_clk skew, insertion, every corner | 80 ps, 350 ps | 57.6 ps and 327.0 ps at SS, 57.6 and 209.6 at FF, 54.0 and 247.5 at TT | `scripts/clock_report.tcl` |
| per-lane capture spread | 40 ps | at most 8.5 ps | `scripts/clock_report.tcl` |
| rx_fclk insertion | 150 ps | 199.9 to 206.5 ps at SS (**miss**), 143.4 to 147.3 at TT, 112.2 to 114.4 at FF | `scripts/clock_report.tcl` |
| clock pin slew at TT, port registers near the mean | 60 ps, 5% of the period | 54.1 ps, 17.7 ps | sign-off, clocks |
| signal slew | 320 ps | none over | sign-off, electrical |
| placed instances | about 48,000 (ceiling 96,000) | 50,587 | sign-off, placement |
| utilisation | 54% within one point | 53.4% | `scripts/area_report.tcl` |
| outline | 3:4, taller than wide | 139.32 x 185.76 um die | `scripts/area_report.tcl` |
| SLVT share | at most 28% of cells | 5.7% | `scripts/area_report.tcl` |
| idle-to-full power, standard cells | at most 15% | 59.7% (**miss**) | `scripts/power_ratio.tcl` |
| static IR drop | 2.5% per rail, 2.0 mW per SRAM | 1.88% (power 30.1 mW) | sign-off, ir |
| signals on M1 to M7, power on M8 and M9 | as stated | met, no router violation | sign-off, routing |
| DRC, LVS | clean | clean | sign-off, drc and lvs |
| scan shift through every chain | every bit out after its chain length | 8 chains, 12,679 flops | `scripts/scan_shift_sim.tcl` |
| no control output unknown after reset | none | none in 33,834 checks | `scripts/xprop_sim.tcl` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| mutants | 85% of 30 and 70% of 20 | 96.7% and 100% | sign-off, mutants |

Every miss stands in `signoff/pending` with its figure.

![routed metal](runs/route.png)

M2 to M7 of the r14 GDS, drawn by `make picture` (`scripts/route_picture.py`).

## RTL freeze

The RTL is frozen at commit `d919696` ("Turn the Murphi counterexamples into bench tests"),
the last commit that changed `rtl/` or `design.json`. The first full pass (run r10) called
for no RTL change. Its misses lie in the clock tree, the flow and the constraints, and the
idle power ratio cannot be reached with the gating that the specification plans (see
Status). Coverage stands at 100% of lines and branches and runs in CI from the freeze on. A
later RTL change needs a reason from a report, a review finding or a failing test, named in
its commit message. The testbench may still grow.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the design: units, pipeline, page scheme, floorplan, clocking, power budget |
| `doc/interface.rst` | ports, frame format, beat timing, register map, resets, and what happens when requests meet |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `runs/power_ratio.txt` | the idle-to-full power ratio report: standard-cell power at SS in idle and at full load, by unit and by kind, written by `make power-table` |
| `formal/murphi/README.rst` | the protocol models run by `make model` |
| `formal/mutant24/README.rst` | the proofs run by `make formal` |

## Building

The flow is the team's own Yosys and OpenROAD Tcl (`flow/`), one script and one checkpoint per
stage, driven by make. Stages are redone when the content of their inputs changes.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth/berounka_tmux.v` |
| `make floorplan`, `make scan`, `make pdn`, `make global`, `make place` | floorplan, scan flop replacement, power grid, global placement, detailed placement with repair |
| `make ci` | the test command: see below |
| `make groute`, `make droute`, `make eco`, `make leakage`, `make final`, `make gds` | global route with repair, detailed route, routed timing (ECO), threshold-voltage recovery by slack, fill and the final database, netlist and GDS |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, Liberty timing models at SS, TT and FF (one session a corner, inputs with an ideal drive), and copies of the GDS, DEF, netlist, extracted SPEF and both modes' SDC |
| `make views-check` | reads the views back at SS, TT and FF: the abstract, the model and the netlist placed twice in a small top, against the block's own pins and port timing on the final layout (`scripts/views_check.tcl`) |
| `make views-faults` | shows the read-back failing on a moved pin, a dropped pin and a missing port group |
| `make signoff` | every stage and the views, then `signoff run signoff/berounka_tmux.toml`, the project's own checks (`make checks`) on the final layout and the views read-back |
| `make hold-report` | hold buffers by path class, endpoint clock and stage, on the database of `HOLD_STAGE` (cts, groute or eco) |
| `make picture` | redraws `runs/layout.png` and `runs/route.png` from the final design |
| `make power-report` | idle and full-load power at SS by unit, kind, threshold voltage, root gate, hold buffers and clock padding, from the activity of `scripts/power_ratio.tcl`; `make power-table` also writes `runs/power_ratio.txt` |
| `make model` | the Murphi protocol models (not in CI) |
| `make formal`, `make formal-faults` | the proofs that mutant 24 reaches no output, and their bad inputs (not in CI) |

`build/` holds every output and is never committed.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which judges the design
and is configured in `signoff/berounka_tmux.toml`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs the Debian package `rumur`, and `make formal` needs SymbiYosys (`sby`)
with `yosys-abc` and Z3. `.ci/run` installs the Debian packages that CI uses.

## Test command

```
make ci
```

It runs `signoff run signoff/berounka_tmux.toml --only lock,design,bench,coverage,mutants` (the
target `ci-function`), the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and `scripts/check_floorplan.tcl`, which holds the placed
design and the flow settings to the floorplan and scan targets. It ends with a line `N passed, M
failed`. A clean clone of commit `5f6e0a6` ran it in 14 minutes, with an empty HOME and a
sign-off run beside it, with 4 passed, 0 failed. Coverage and mutants also run the fifteen extra
seeds of the bench (see Status), which need a second bench build. With `-j 4` beside a layout
run, the function step took 4 min 33 s at commit `fc9ec24` and 6 min 25 s with the extra seeds.
`make flow-faults` shows the stage checks failing on bad inputs (an unconstrained endpoint, an
SDC name that matches nothing, a macro off the grid, an open supply pin), and the floorplan
check was shown to fail on a wrong aspect ratio and on a pin moved to the wrong edge.

## Status

`make signoff` ran end to end from a clean clone (r14, `runs/r14_clock_slew.rst`). In that
run the sign-off command said `SIGNOFF FAIL` with 27 checks passed, and only because the clock
slew pending row for r12 now matched nothing: no clock pin is over 60 ps at TT (54.1 ps). With
that row removed, the whole sign-off was run again on the same layout
(`signoff run signoff/berounka_tmux.toml --out build/signoff_pass`), and said
`SIGNOFF PASS berounka_tmux: 29 passed` (not applicable: frozen, antenna, rebuilt, levels,
faults). The targets that the sign-off command does not judge are not all met, as below.

Of the project's own checks, scan shift, the four-state simulation and the area report pass,
and two miss: rx_fclk insertion at SS (199.9 to 206.5 ps against 150; TT and FF pass) and the
idle power ratio (59.7% against 15%). Both stand in `signoff/pending`. The power figure is
out of reach with the gating that the specification plans, because the clock tree above the
gates alone takes 21% of full-load power in idle (r10). The rx_fclk port net with its `BUFx2`
driving cell and three buffer levels take about 130 ps at SS before a FIFO gate, so the limit
needs the gates within two levels of the pin. Hold at FF was +0.4 ps in r14, because each ECO
round routed the whole design again and that moved hold by a few ps after its 3 ps repair.
The ECO stage now routes only the nets that a round changed and the nets of the cells beside
them, and on the layout of commit `1c84d41` it kept hold at +3.2 ps and setup at +10.4 ps
(`runs/r16_incremental_eco.rst`). The tree stage now pads the SRAM clocks to 25 ps before the
common target, which took its hold buffers from 2,321 to 1,663 (`runs/r17_hold_classes.rst`).
Neither change has been through `make signoff` yet.

A leakage stage (`flow/leakage.tcl`) raises LVT and SLVT cells, clock-tree cells included, to
RVT or LVT wherever the timing, the slew limits and the core_clk skew and insertion limits
allow, on the routed design, with no new route. Tried by hand on the final database of the
`1c84d41` rebuild (`runs/r19_leakage_trial.rst`), it swapped 12,595 cells, cut idle leakage
at SS from 1.095 to 0.223 mW and moved the power ratio from 59.7% to 56.6%, with setup at
+8.9 ps and hold at +8.5 ps. It is not in the make flow yet.

Clock slew is mended twice (`flow/clock_slew.tcl`), in the tree stage on placement parasitics
and in the ECO stage on the extracted wires, and the ECO stage runs a second round that repairs
the timing the new clock repeaters move. Scan chains are reordered leaf by leaf once the tree
is built (`flow/scan_reorder.tcl`). The Liberty models and the abstract LEF come from
`make views`, and `make views-check` reads them back in a top of two copies. Its first run
showed that the r14 models counted the constraints' `BUFx2` driving cell into every arc from
an input, up to 25 ps at TT. The models are now written without it, and on a rebuild of
commit `1c84d41` they match the block within 0.4 ps at SS, TT and FF, except the earliest
clock-to-output, which a Liberty model cannot carry (`doc/integration.rst`, Views read-back).

One mutant survives: bit 2 of `track_written_q` stuck at 1 where bank 0 reads it for lane 1.
The lane front end makes every frame's last entry its rank-2 entry, with the candidate flag
equal to bit 2 of the presence mask, and the writer commits or counts a frame only at that
entry, inside the window and off the page being read, where the entry writes rank 2 itself.
So the stuck bit cannot reach an output, and no test can catch it. Two proofs in
`formal/mutant24` (`make formal`, not in CI) keep this: a miter of `tmux_bank` against itself
with exactly the sign-off command's mutation shows equal outputs under that entry rule, and
`tmux_lane_rx` with `tmux_lane_fifo` shows that the rule holds at the FIFO read side. Both
pass with `abc pdr`, and `make formal-faults` shows each failing on a bad input. The step
from those units to the whole design is argued, not proved (`formal/mutant24/README.rst`).
The front-end proof holds only if core_clk runs while an rx reset passes: with core_clk
stopped during a one-cycle rx reset, the core side misses the acknowledge and keeps a stale
write pointer. In operation core_clk never stops and `rx_rst_n` lasts at least 40 ns, and the
interface document states the condition under Resets.

The bench takes `+seed=N` (1 by default) for every random choice and prints it at the start of
a run. The twelve runs of `design.json` use seed 1 and start every flop at zero. Fifteen more
runs (`[[extra_bench]]` in `signoff/berounka_tmux.toml`) repeat the three reset runs at seeds 2
to 4, and the order, error and rx_stop runs at seeds 2 and 3, each from random flop and memory
values drawn from its seed (`+verilator+rand+reset+2`). Coverage and mutants run them, and the
bench check does not, because the design's list holds twelve runs at most. A first pass of
these six runs over seeds 2 to 6 from random starts failed only rx_stop at seeds 2 and 5,
through a fault of the bench in its rx reset sweep that commit `7cbc795` mends, and rx_stop
then passed at seeds 1 to 12. The SRAM timing rests on a typical-only view.
