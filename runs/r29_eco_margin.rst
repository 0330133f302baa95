r29: ECO stage with a 20 ps setup margin, stopped by a tool crash
=================================================================

r29 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit ``27fc4f9``,
which adds to r28's flow only the ECO stage's 20 ps setup margin. Its build folder was seeded
with r28's stages up to detailed route. Their inputs are unchanged, so make's content stamps
matched and it started at the ECO stage, at 19:09.

The first round's repair aimed at the margin and reached +21.2 ps on its own timing, with 14
cells resized (11 of them to a faster threshold voltage) and one buffer. Its route stopped
twice on DRT-1231 and ended clean at the third attempt. Once routed and extracted::

    routed     SS  core_clk    setup WNS    -17.1 ps, TNS      -42.8 ps, failing     5; hold WNS     15.1 ps, failing     0
    repair 1   SS  core_clk    setup WNS     21.2 ps, TNS        0.0 ps, failing     0; hold WNS     19.5 ps, failing     0
    repaired 1 SS  core_clk    setup WNS     -9.9 ps, TNS      -22.5 ps, failing     3; hold WNS      8.9 ps, failing     0

The same three clock gate enables as in r28 were left (-9.9, -7.0 and -5.6 ps). The margin
moved the result by 7.8 ps, but the repair's own figure was now 31 ps too kind. The second
round's setup repair ended the run with a segmentation fault in OpenROAD's resizer, in the slew
estimate of buffer removal (``rsz::Resizer::stitchTrees`` under ``UnbufferMove``), after
``RSZ-0075 makeBufferedNet failed`` warnings on the drivers of those enables.

Cause
-----

The ECO session reads the extracted parasitics and never estimates any, so the resizer takes
every net that it changes as a bare wire load model (``EST-0027 no estimated parasitics. Using
wire load models``, in r24's log as well). Its timing of a resized driver or a new buffer then
leaves out the wire, which on the enables' nets of 29 to 78 pins across the macro column is 15
to 31 ps. In r24 the repair touched few such nets, and its estimate was within 1 ps.

Fix
---

Run r30 tried ``estimate_parasitics -placement`` ahead of the extracted parasitics, so that
the repair would time the nets it changes with wire, and the setup repair without buffer
removal (``-skip_buffer_removal``), which crashed here. The estimate made things worse and is
taken out again (``runs/r30_eco_estimate.rst``). The repair without buffer removal stays.

Not run
-------

The second ECO round, the leakage and final stages, the views, sign-off and the project's own
checks.
