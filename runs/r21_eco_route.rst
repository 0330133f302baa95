r21: the ECO route that would not end clean
============================================

r21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``bb6402d``, from an empty build folder. It was the first full run with three rx roots a
group, the 15 ps SRAM clock lead and the leakage stage. Synthesis to scan stitching took 12
minutes, and the tree, global route and detailed route 40 more.

The tree stage built three roots and twelve branches for each group, and padded core_clk to
sinks from 286.3 to 320.8 ps on placement parasitics. Tree repair added 1,883 hold buffers
(r18, with a 25 ps lead: 1,664). Global route ended at -2.5 ps of setup at SS on one
endpoint, and detailed route with no violation. Extracted, before the ECO::

    routed     SS  core_clk    setup WNS     15.6 ps, TNS        0.0 ps, failing     0; hold WNS     13.7 ps, failing     0
    routed     FF  core_clk    setup WNS    314.1 ps, TNS        0.0 ps, failing     0; hold WNS      5.0 ps, failing     0
    ECO clock slew: 2 repeaters, 0 drivers resized, 1 fixed drivers left as placed

The slew mend left the rx trees alone, as r20 expected.

The ECO round then failed to route. It changed 2 cells and 4 nets and took up 45 nets, yet the
first attempt stopped on a pin 66 um from any changed cell, and every later route ended with
the same 37 violations (20 shorts, 15 end-of-line keep-outs, 2 spacing), in two spots south
of the channel (x 75 to 89 um, y 24 to 43 um) and along one M5 track at the east edge::

    ECO route 1: stopped after 429 s, pin g_lane\[2\].u_lane_fifo.status_q\[1\]\[22\]$_DFF_P_/SE without access point, 65.99 um from a new or moved cell; 5 nets of its cell taken up
    ECO route 2: 37 violations after 686 s
    ECO route 3: 37 violations after 631 s
    ECO route 4: 37 violations after 680 s
    ECO route: the incremental route did not end clean, so the whole design is routed again
    ECO route: full reroute after the incremental route failed after 6 detailed routes, 3907 s since repair began
    Error: eco.tcl, 393 ECO left 37 router violations

The placement of the stopped cell and its neighbours is the same in the routed and the ECO
databases, and the whole design routed on the incremental guides gives the same 37
violations, so the cause lies in the ECO session's guides or pin access rather than in the
changed nets. One difference from the global route stage was found: the ECO session did not
set that stage's 25% capacity reduction before its incremental global route. Commit
``b3a00af`` sets it, stops retrying once the violation count does not fall, and makes the
last resort a new global route of the whole design followed by a full detailed route, as in
the global and detailed route stages.

With that commit picked onto the clone, the ECO stage was run again on the same routed database. Its first attempt
stopped on the same pin, so the capacity setting is not the cause of the pin-access stop.
The run was stopped there, to give its cores to r23, and the new fallback has not yet been
exercised. r22, cloned before the fix, routed both of its ECO rounds clean at the first
attempt on a different layout.

r23 then used that fallback and ended with the same violations as its incremental attempts,
574 (``runs/r23_regroup_trial.rst``). The cause is that a second ``detailed_route`` in one
session keeps the state of the first. Commit ``d1c9097`` runs every attempt after the first in
a new session, and on r23's database the second attempt then routed clean.

Not reached: the ECO's second round, the leakage stage, sign-off and the project's own
checks. r21 gives no figure for the power ratio or the clock report.
