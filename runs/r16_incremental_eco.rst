r16: the ECO stage routes only what it changed
===============================================

r16 compares two ECO stages on one routed design. The design is commit ``1c84d41`` built
with ``make final THREADS=8`` through detailed route, where the router ended with no
violation. Its ECO stage, which takes up every signal wire in each round and routes the whole
design again, ran there with ``THREADS=8``. The same routed database was then copied, and the
ECO stage of this commit ran on it by hand (``flow/extract.tcl``, then ``flow/eco.tcl`` with
``ECO_ROUND`` 1 and 2, ``THREADS=4``), with the incremental route. Both started from the same
extraction and the same repair, so they differ only in how the repaired design is routed.
The machine was shared with other runs, so the times are wall-clock times under load.

Cause
-----

In r14 each ECO round repaired hold at FF to 3 ps on the extracted wires, took up all 51,209
signal wires and routed again on the guides. The new wires moved timing everywhere, so the
second round ended at +0.4 ps of hold. Routing only the touched nets had been tried in r11 and
on the reordered design. It stopped on pins with no access point (DRT-1231), then ended with
52 and 11 shorts, so the whole design had been routed again since.

Fix
---

``flow/eco.tcl`` now records every cell's master, place and orientation and every routed net's
pins before repair. After legalisation a net loses its wires when its pins changed or one of
its cells was added, resized or moved, and so does every net of a cell within 0.3 um of such a
cell (the abutting cells in its row and the cells above and below). The router then routes
these nets on the incremental global route and keeps all other wires. Where it stops on
DRT-1231, the nets of that pin's cell are taken up as well, and where it ends with
violations, the nets that the violation report names. It then routes again, four times at
most, and only after that routes the whole design again. The log says which way was taken::

    ECO: 9 cells added, resized or moved, 18 nets changed, 61 neighbour cells, 187 nets routed again
    ECO route 1: 0 violations after 1206 s
    ECO route: incremental route after 1 detailed routes, 1251 s since repair began

    ECO: 16 cells added, resized or moved, 32 nets changed, 132 neighbour cells, 372 nets routed again
    ECO route 1: 0 violations after 1138 s
    ECO route: incremental route after 1 detailed routes, 1184 s since repair began

Neither round met DRT-1231. The router's first pass left 537 and 1,543 violations around the
new wires, which its later passes cleared, against 19,539 and 19,443 when every wire was
routed again. A third trial ran round 1 once more without the neighbour cells (the margin set
below zero in a copy of the script). It routed the 18 changed nets clean at the first
attempt as well, with 14 violations after the first pass, in 1,022 s, and ended at the same
slack (+10.3 ps setup, -0.5 ps hold). So on this design the neighbour nets are not needed for
pin access. They are kept, at about 3 minutes a round, because r11 stopped on DRT-1231 beside
new hold buffers, with 199 cells changed in its round against 9 and 16 here. Every round also reports the repair's own timing (``repair 1`` and ``repair 2``
in ``build/flow/eco/timing.rpt``), so that the move from repair to the extracted route can
be read off.

Results
-------

Slack is for core_clk, setup at SS and hold at FF, in ps. Repair times new nets with wire load
models, and every other figure is on the wires extracted after the route. The ``1c84d41``
script prints no repair figure, so for the full reroute it comes from the same repair run
again on its round-1 database with this commit's script, stopped before its route (12 cells
and 24 nets, as in the ``1c84d41`` round). Router time is the detailed router's own, without
its pin access step (7 to 9 minutes in every route).

.. list-table::
   :header-rows: 1

   * - figure
     - full reroute (``1c84d41``, 8 threads)
     - incremental route (4 threads)
   * - routed, before the ECO
     - setup +10.3, hold -0.4 (1 endpoint)
     - same database
   * - round 1, repair's own figure
     - same repair
     - setup +10.3, hold +3.1
   * - round 1, extracted
     - setup +3.8, hold +0.8
     - setup +10.4, hold -0.5 (1 endpoint)
   * - round 2, repair's own figure
     - setup +3.8, hold +3.1
     - setup +10.4, hold +3.1
   * - round 2, extracted
     - setup +8.5, hold +1.9
     - setup +10.4, hold +3.2
   * - nets routed again, round 1 and 2
     - 51,209 and 51,215
     - 187 and 372
   * - router violations at the end
     - 0 and 0
     - 0 and 0
   * - detailed router, round 1 and 2
     - 24:21 and 19:12 min:s
     - 11:09 and 11:32 min:s
   * - whole round 1 and 2
     - about 35 and 28 min
     - 23.3 and 22.3 min

The incremental route keeps setup where repair leaves it (+10.4 ps). The full reroute lost 6.5
ps of setup in the first round and ended the second at +8.5 ps of setup and +1.9 ps of hold,
against +10.4 ps and +3.2 ps here. In its second round the full reroute moved hold from +3.1
ps at repair to +1.9 ps, and the incremental route to +3.2 ps. The hold miss after the first
incremental round is a scan path into ``g_bank[4].u_bank.lane_data[93]``, whose clock gained
one of the round's four clock repeaters. The repeater had no extracted wire when repair ran,
which is what the second round is for, so both rounds stay. In the second round hold moved
from +3.1 ps at repair to +3.2 ps once routed and extracted. With the incremental route the
hold margin of 3 ps therefore carries through to the routed design, and it is kept.

Not done
--------

- Neither result went on to fill, GDS and the sign-off command, so the sign-off slack of the
  incremental route is not known. The stage's own extraction came within 0.4 ps of
  sign-off's in r11.
- No round met DRT-1231, with or without the neighbour cells, so the margin of 0.3 um is not
  derived from a message, and the retry and fallback paths did not run on this design.
- The two routes ran at different thread counts on a loaded machine. The incremental route
  still took under half the router time of the full one.
