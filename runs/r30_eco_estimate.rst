r30: ECO stage with a placement estimate under the extracted parasitics, stopped
================================================================================

r30 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit ``5c75a22``,
seeded like r29 with r28's stages up to detailed route, from 19:51. Against r29 its ECO stage
runs ``estimate_parasitics -placement`` before it reads the extracted parasitics, so that the
resizer times the nets it changes with wire, and its setup repair leaves out buffer removal.

The warning ``EST-0027`` was gone, and the first round's repair reached +20.3 ps on its own
timing with 18 cells resized and one buffer. It inserted 3 hold buffers where r29's first round
had inserted 333. Once routed and extracted the round read::

    repaired 1 SS  core_clk    setup WNS    -23.7 ps, TNS      -82.5 ps, failing     9; hold WNS      8.9 ps, failing     0

with the enables of the page-table, FIFO read and slot data root gates, all driven from the
core reset synchroniser, among the nine (-23.7 ps at bank 4's page-table gate), and lane 5's
bank entry gate at -10.5 ps. The second round stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[10\].u_lane_fifo.cell_37/Y' and net '_24370_' at grid (36765, 135375): found route to 1 pins, expected 2

The estimate made the first round worse than r29's (-9.9 ps) and broke the second, so it is
taken out again (commit ``c314f50``). The 20 ps margin and the repair without buffer removal
stay, and run r31 takes them through ``make signoff``. How the resizer should time the nets it
changes in a session that reads extracted parasitics is open.

Not run
-------

The second ECO round, the leakage and final stages, the views, sign-off and the project's own
checks.
