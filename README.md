# Berounka-TMUX

Berounka-TMUX is the input demultiplexer of the Level-1 global muon trigger. Each receive lane
sends one 224-bit frame per 25 ns bunch crossing. The block aligns and checks the frames, stores
their muon candidates by crossing number in SRAM banks, reads each crossing back at a programmed
alignment depth, and sends it to one of four merger slots in a programmed sector order. The
trigger ASIC carries two copies as hard macros, one per detector half. It is built flat in ASAP7
at 1.122 GHz (core_clk 891 ps) as the level `berounka_tmux`.

![layout](runs/layout.png)

The placed design of run r07, drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`): lane front ends and FIFOs in blue at the west pins, the six SRAMs
in dark grey, bank logic in orange in the channel, the sequencer and register file in green in
the south, slot staging in red at the east pins, and other cells in grey.

The lane count is the parameter `LANES` (12 or 16). The first synthesis put 16 lanes at about
62,500 placed instances against the planned 48,000, and 12 lanes at about 48,000, so the block is
built at 12 lanes with six `fakeram_256x64` macros (see `runs/r01_synthesis.rst`). The merger
format does not depend on it: every crossing leaves as 24 beats of 128 bits.

## Targets and results

No routed layout exists yet, so most targets are still open. Each figure names the run that
made it (`runs/`), and figures from placement are with ideal clocks and placement parasitics at
SS, 0.63 V, 100 C, 5% OCV. SRAM timing rests on its typical-only view with a 10% derate and is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput | one crossing per 28 core cycles | 28 cycles (`bench_crossing_cycles`) | bench, `+test=sustained` |
| core_clk setup at placement | WNS within 5% (-45 ps) | +81 ps, TNS 0 | r07 |
| rx_fclk, pclk setup at placement | met | +366 ps (rx_fclk1), +679 ps (pclk) | r07 |
| placed instances | about 48,000 (ceiling 96,000) | 47,982 | r07 |
| utilisation | 54% | 49.1% placed, 53.9% with the 15% growth allowance | r07 |
| outline | 3:4, taller than wide | 139.32 x 185.76 um die | r07 |
| SLVT share | at most 28% of cells | 3.8% | r07 |
| global route overflow | none | 0, M6 4.8% used | r07 |
| setup and hold after the tree, both modes, SS and FF | met, uncertainty 27/53/300 ps setup, 8 ps hold | func, placement parasitics, after repair: core_clk setup +1.2 ps and hold +19.5 ps at SS, +267.0 ps and +8.7 ps at FF; shift not run | r09 |
| core_clk skew, insertion | 80 ps, 350 ps | 181 ps and 371 ps at SS, 113 ps and 221 ps at FF, with placement parasitics, after repair | r09 |
| per-lane capture spread, rx_fclk insertion | 40 ps, 150 ps | 11.6 ps and 322 ps at SS (r08), 322 ps at SS in r09 | r08, r09 |
| idle-to-full power, standard cells | at most 15% | not measured; about 36% by the specification's energy budget (derived) | |
| static IR drop | 2.5% per rail, 2.0 mW per SRAM | not run | |
| signals on M1 to M7, power on M8 and M9 | as stated | grid built to M9, signals not routed yet | r07 |
| DRC, LVS, antennas | clean | not run | |
| coverage | 90% of lines and branches | 100% and 100% | bench, 12 lanes |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | bench, 12 lanes |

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
| `formal/murphi/README.rst` | the protocol models run by `make model` |

## Building

The flow is the team's own Yosys and OpenROAD Tcl (`flow/`), one script and one checkpoint per
stage, driven by make. Stages are redone when the content of their inputs changes.

| target | what it does |
|---|---|
| `make synth` | Yosys synthesis to `build/flow/synth/berounka_tmux.v` |
| `make floorplan`, `make scan`, `make pdn`, `make global`, `make place` | floorplan, scan flop replacement, power grid, global placement, detailed placement with repair |
| `make ci` | the test command: see below |
| `make picture` | redraws `runs/layout.png` from the placed database |
| `make model` | the Murphi protocol models (not in CI) |

`build/` holds every output and is never committed.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command, which judges the design
and is configured in `signoff/berounka_tmux.toml`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs the Debian package `rumur`. `.ci/run` installs the Debian packages that
CI uses.

## Test command

```
make ci
```

It runs `signoff run signoff/berounka_tmux.toml --only lock,design,bench,mutants`, the flow through
placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`, which holds the placed design and the flow settings to the
floorplan and scan targets. It ends with a line `N passed, M failed`. A clean clone ran it in 9 minutes
on this machine with 4 passed, 0 failed. `make flow-faults` shows the stage checks failing on bad
inputs (an unconstrained endpoint, an SDC name that matches nothing, a macro off the grid, an open
supply pin), and the floorplan check was shown to fail on a wrong aspect ratio and on a pin moved
to the wrong edge.

## Status

The design is not signed off. The RTL, the reference model and the testbench are complete at
12 lanes, and the design is placed on its floorplan with every clock meeting setup at SS. The clock
tree with the root gates moved to the core_clk pin (r09) still misses its insertion and skew
targets (371 ps and 181 ps at SS), because the branches below the gates are not balanced, and
the rx_fclk trees are twice their 150 ps budget. Routing, GDS and the full `make signoff` run have
not been done yet, so every layout, power and timing-after-the-tree target above is open. By the energy budget in the
specification, the 15% idle power limit is out of reach with the planned gating (about 36%),
and `signoff/pending` lists it. The Murphi models of the page protocol and the bank pipeline
pass (`make model`), and every counterexample they give with a rule turned off is repeated by a
bench run. The lane-disable one is caught only through the lane's counters.
