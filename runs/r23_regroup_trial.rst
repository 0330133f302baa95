r23: regrouping under root gates
================================

r23 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``811823d``, from an empty build folder, run at a lower priority beside r22. It carries power
attempt (c): the logic that r22 left on the ungated core_clk branch regrouped by idle activity
under root gates at the pin (the bank entry and tracking registers behind the writer gate, a
FIFO read gate for each bank's two lanes, the crossbar select and slot flags shut in crossings
without a candidate, and the strobe number register and rx-reset synchronisers off the
ungated clock). It also carries the ECO change of ``b3a00af``.

Tree
----

The tree stage made 37 root gates LVT. Two classes of branch now end late::

    core_clk sinks from 152.3 to 378.8 ps as built
    cells made SLVT: 1322, core_clk sinks from 152.3 to 346.3 ps
    padding: 275 cells, core_clk sinks from 287.9 to 344.8 ps after legalisation

The latest sinks are the slot crossing-number registers of slot 3 (up to 343.6 ps) and the
entry registers behind the writer gates of banks 4 and 5 (up to 335.8 ps). Both now sit
behind a fine gate below a root gate, two gate levels from the pin, where r22 had them behind
one fine gate on the ungated branch. r22's latest sink was 322.1 ps on the same measure, and
it came to 339.9 ps of insertion against the 350 ps limit once routed, derated and through the
leakage stage. The 22 ps more of r23 would not fit, so the regrouping needs these registers on
a branch of one gate level (for example the crossing number loaded whenever the slot gate is
open, or the entry registers behind a root gate of their own) before it can sign off.

The root-gate enables that now start at the FIFO read sides cost setup: global route ended at
-50.8 ps at SS on five endpoints after repair (r22: -31.9 ps), and the routed design before the
ECO at -32.9 ps. The ECO's first repair reached +0.1 ps on its estimate.

Power before the ECO
--------------------

The power ratio check was run on the routed and extracted design before the ECO and the
leakage stage (``CHECK_DB=build/flow/eco/named.odb CHECK_SPEF=build/flow/eco/routed.spef
tclsh scripts/power_ratio.tcl``, then ``make power-report`` with the same settings), and the
same on r22's database at the same point, so that both lack the leakage stage::

    r22: idle 6.084 mW, full load 10.359 mW, ratio 58.7%
    r23: idle 5.563 mW, full load 10.225 mW, ratio 54.4%

.. list-table:: Idle clock power by place, before the ECO, mW
   :header-rows: 1

   * - place
     - r22
     - r23
   * - core_clk buffers above gates
     - 0.550 (49 cells)
     - 0.171 (14 cells)
   * - core_clk buffers below gates
     - 0.460
     - 0.525
   * - core_clk padding
     - 0.210
     - 0.099
   * - core_clk register pins, always clocked
     - 0.186 (171 flops)
     - 0.046 (41 flops)
   * - rx_fclk buffers above gates
     - 0.812
     - 0.811

The regrouping takes 0.52 mW off idle and 0.13 mW off full load, 4.3 points of the ratio. With
the leakage stage, which took 0.91 mW off r22's idle power, the ratio of this design was
expected near 50%, and the final stage below measured 50.4%.

The ECO's first round
---------------------

The first round's repair reached +0.1 ps of setup at SS on its estimate. Its route stopped on
a pin without access point (DRT-1231) 17 um from a changed cell, and the next two attempts
ended with 574 violations each. Under ``b3a00af`` the stage then stopped retrying and routed
the whole design again from a new global route, the first use of that path, and that route
too ended with exactly 574 violations::

    ECO route 1: stopped after 373 s, pin g_bank\[2\].u_bank.holding_q\[19\]$_DFF_P_/SE without access point, 17.28 um from a new or moved cell; 5 nets of its cell taken up
    ECO route 2: 574 violations after 580 s
    ECO route 3: 574 violations after 587 s
    ECO: wires of 51266 nets taken up
    ECO route: full reroute after the incremental route failed after 4 detailed routes, 2792 s since repair began
    Error: ECO left 574 router violations

The same count after a route of every net from new guides shows that a second
``detailed_route`` in one session does not start afresh: it keeps the router's state of the
first, which had stopped on the pin. r21 showed the same, with 37. The stage was therefore
changed so that a failed route writes the design with the failing nets taken up and make runs
the round again in a new session, which only routes (``ECO_ATTEMPT``), with the full route as
the last attempt.

The ECO stage was then run again on r23's routed database with that change (commit
``d1c9097``, copied into the clone), followed by the leakage and final stages. The first
round's route stopped on the same pin, and its second attempt, in a new session, routed clean::

    ECO route 1: design written for attempt 2 in a new session
    ECO round 1, attempt 2: routing only, from resume1.odb
    ECO route 2: 0 violations after 563 s
    ECO route: incremental route at attempt 1, 620 s since repair began      (second round)
    repaired 2 SS  core_clk    setup WNS    -32.1 ps, TNS      -68.2 ps, failing     4; hold WNS     11.4 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    276.2 ps, TNS        0.0 ps, failing     0; hold WNS      3.3 ps, failing     0
    core_clk at SS: skew 111.7 ps before, 90.0 ps after; insertion 377.5 ps before, 376.7 ps after

The last line is the leakage stage's own measure. Setup misses by 32.1 ps at SS on the enables
of the bank writer gates, whose widened terms now start at the core reset synchroniser and
the FIFO read sides and end at root gates clocked about 60 ps after the edge. core_clk skew
(90.0 ps) and insertion (376.7 ps) miss their limits through the two-level branches above.
Sign-off was not run.

Power after the leakage stage
-----------------------------

On the final database and its extraction (``CHECK_SPEF=build/flow/final/berounka_tmux.spef
tclsh scripts/power_ratio.tcl``)::

    standard cells at SS with build/flow/final/berounka_tmux.spef, SRAMs left out: idle 4.439 mW, full load 8.815 mW, ratio 50.4%, limit 15%

That is the best measured ratio so far, against r22's 55.7%, on a design that does not yet meet
its timing and clock limits.
