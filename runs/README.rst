Runs
====

Runs r01 to r06 are at 16 lanes and r07 onwards at 12. Each run is ``make`` on the full
design at the slow corner (SS, 0.63 V, 100 C) with the functional constraints. Slack is for
core_clk in ps, with ideal clocks and placement parasitics until the clock tree is built.
Hold before the tree is the worst of all clocks and means little, and until r07 the report
took it from the first path group of each clock only. Area is the standard-cell area, taps
and repair buffers included, with the SRAMs left out. A dash means that the stage which gives
the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - synthesis, 57,792 cells
     - --
     - --
     - --
     - --
     - --
     - 8,768
   * - r02
     - power grid, stopped
     - --
     - --
     - --
     - --
     - --
     - 10,087 after scan
   * - r03
     - detailed placement
     - +29.3
     - 0
     - -6.3
     - --
     - --
     - 10,188
   * - r04
     - detailed placement
     - +29.3
     - 0
     - -6.3
     - 0 (global route test)
     - --
     - 10,190
   * - r05
     - detailed placement
     - -2628.9
     - -11,007,313
     - +2.2
     - --
     - --
     - 10,460
   * - r06
     - detailed placement
     - -2845.9
     - -11,116,083
     - -6.2
     - --
     - --
     - 10,559
   * - r07 (12 lanes)
     - detailed placement
     - +81.0
     - 0
     - -6.0
     - 0 (global route test)
     - --
     - 7,812
   * - r08 (12 lanes)
     - clock tree, repair not finished
     - -159.3 (tree, before repair)
     - -11,618
     - -142.3
     - --
     - --
     - --
   * - r09 (12 lanes)
     - clock tree and repair
     - +1.2 (-167.2 before repair)
     - 0 (-990 before repair)
     - +8.7 at FF (-67.5 before repair)
     - --
     - --
     - --

   * - r10 (12 lanes)
     - routed, filled and streamed; sign-off run
     - +2.7 (routed, SS)
     - 0
     - -8.8 at FF (one scan input)
     - 0
     - 0 (router and DRC)
     - 9,055 (54,514 cells)
   * - r11 (12 lanes)
     - make signoff from a clean checkout
     - +18.5 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 9,195 (55,628 cells)
   * - r12 (12 lanes)
     - make signoff from a clean checkout
     - +21.2 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,878 (51,262 cells)
   * - r13 (12 lanes)
     - ECO stage, stopped
     - --
     - --
     - --
     - 0
     - --
     - --
   * - r14 (12 lanes)
     - make signoff from a clean clone
     - +8.8 (sign-off, SS)
     - 0
     - +0.4 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,748 (50,587 cells)
   * - r15 (12 lanes)
     - make signoff from a clone, flow from the clock tree
     - +8.6 (sign-off, SS)
     - 0
     - -1.8 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,801 (50,709 cells)
   * - r16 (12 lanes)
     - ECO stage with the incremental route, on the ``1c84d41`` layout
     - +10.4 (ECO, extracted, SS)
     - 0
     - +3.2 (ECO, extracted, FF)
     - 0
     - 0 (router)
     - 8,872 (50,589 cells)
   * - r17 (12 lanes)
     - clock tree and repair, SRAM clock lead, on the ``1c84d41`` stitched design
     - +11.0 (tree, SS)
     - 0
     - +8.6 at FF (-21.3 before repair)
     - --
     - --
     - --
   * - r18 (12 lanes)
     - make signoff from a clone, flow from the clock tree
     - +21.4 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,751 (50,039 cells)
   * - r19 (12 lanes)
     - leakage stage as a trial, on the ``1c84d41`` final database
     - +8.9 (stage, SS)
     - 0
     - +8.5 (stage, FF)
     - --
     - -- (no new route)
     - as its input
   * - r20 (12 lanes)
     - clock tree to extraction, three rx roots a group, on the ``1c84d41`` stitched design
     - +17.4 (routed, extracted, SS)
     - 0
     - +5.7 (routed, extracted, FF)
     - 0
     - 0 (router)
     - --
   * - r21 (12 lanes)
     - ECO, stopped with 37 router violations, make signoff in a clean clone
     - +15.6 (routed, extracted, SS)
     - 0
     - +5.0 (routed, extracted, FF)
     - 0
     - 37 (router, ECO round)
     - --
   * - r22 (12 lanes)
     - make signoff in a clean clone, from an empty build
     - +2.8 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,805 (50,709 cells)
   * - r23 (12 lanes)
     - ECO stopped with 574 router violations in make signoff in a clean clone; ECO, leakage and final stages then run again with the ECO retry in a new session
     - -32.1 (ECO, extracted, SS)
     - -68.2
     - +3.3 (ECO, extracted, FF)
     - 0
     - 0 (router, after the retry)
     - --
   * - r24 (12 lanes)
     - make signoff in a clean clone of the release 1.0 commit, from an empty build
     - +4.8 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,821 (50,787 cells)
   * - r25 (12 lanes)
     - global route, scan reorder by hold skew at FF, on r24's stitched design
     - -28.7 (global route, SS)
     - -59.8
     - +11.6 (global route, FF)
     - 0
     - --
     - --
   * - r26 (12 lanes)
     - global route, r25 with a last setup repair after mirroring
     - -29.5 (global route, SS)
     - -62.1
     - +6.8 (global route, FF)
     - 0
     - --
     - --
   * - r27 t1 (12 lanes)
     - global route, received CRC gate, rx tree voltages, mirroring before the last route, scan reorder
     - -13.9 (global route, SS)
     - -20.9
     - +6.5 (global route, FF)
     - 0
     - --
     - --
   * - r27 t4 (12 lanes)
     - global route, t1 with ``BUFx6f`` free leaves and a second hold repair
     - -41.4 (global route, SS)
     - -101.2
     - +11.4 (global route, FF)
     - 0
     - --
     - --
   * - r28 (12 lanes)
     - final, stopped before sign-off (release attempt, ``14d6361``)
     - -11.7 (after the ECO, SS)
     - -30.6
     - +3.5 (after the ECO, FF)
     - 0
     - 0
     - --
   * - r29 (12 lanes)
     - ECO round 1, stopped by a tool crash in round 2 (``27fc4f9``)
     - -9.9 (after ECO round 1, SS)
     - -22.5
     - +8.9 (after ECO round 1, SS)
     - 0
     - 0
     - --
   * - r30 (12 lanes)
     - ECO round 1, stopped by a tool error in round 2 (``5c75a22``)
     - -23.7 (after ECO round 1, SS)
     - -82.5
     - +8.9 (after ECO round 1, SS)
     - 0
     - 0
     - --
   * - r32 (12 lanes)
     - make signoff in a clean clone of the release 1.1 commit, with r28's stages up to the ECO
     - +7.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,746 (49,889 cells)
   * - r33 (12 lanes)
     - make signoff in a clean clone of the release 1.1 commit, from an empty build folder
     - +7.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,746 (49,889 cells)
   * - r34 (16 lanes)
     - synthesis (56,775 cells), placement and six trial clock trees
     - +67.7 (placement); +3.1 (tree stage, last tree)
     - 0
     - +30.2 (placement)
     - --
     - --
     - 10,279 (63,212 instances, placed)
   * - r35 (16 lanes)
     - make signoff-level, the fifth tree of r34; fails ir, electrical, record, clock report
       (insertion 362.9 ps) and power ratio (48.2%)
     - +8.4 (sign-off, SS)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 11,432 (65,026 cells)
   * - r36 (16 lanes)
     - make signoff-level, the tree of ``31f76c5``; fails ir, electrical and record
     - +6.0 (sign-off, SS)
     - 0
     - +4.7 (sign-off, SS)
     - 0
     - 0 (router and DRC)
     - 11,395 (64,487 cells)
   * - r37 (12 lanes)
     - tree stage at ``0443c3f`` and nineteen trial rx_fclk trees on its placement; rx insertion
       with the driving cell 162.5 to 167.5 ps at the tree stage, 129.3 to 135.0 ps with the
       tree of ``c78ac05``
     - -50.1 (tree stage, SS)
     - -83.9
     - +17.8 (tree stage, SS)
     - --
     - --
     - --
   * - r38 (12 lanes)
     - make signoff-berounka_tmux at ``c78ac05`` with r37's stages up to scan stitching,
       release 1.2; fails only the power ratio (49.0%)
     - +6.5 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 (router and DRC)
     - 8,660 (49,404 cells)
   * - r39 (12 lanes)
     - make signoff-berounka_tmux in a clean clone of ``989f3c4`` (release 1.2's inputs) from
       an empty build folder; final DEF and netlist equal r38's; SIGNOFF PASS with the record
       compared, power ratio 49.0%
     - +6.5 (leakage stage, SS)
     - 0
     - +4.5 (leakage stage, FF)
     - 0
     - 0 (router)
     - 8,660 (49,404 cells)
   * - r40 (12 lanes)
     - make gds views at ``ca9a164`` from an empty build folder, then make signoff-berounka_tmux
       at ``80dd9d5``; SIGNOFF PASS, fails only the power ratio (49.2%)
     - +6.8 (sign-off, SS)
     - 0
     - +4.8 (sign-off, SS)
     - 0
     - 0 (router and DRC)
     - 8,741 (49,953 cells)
   * - r41 (12 lanes)
     - r40's build folder from the leakage stage on, with rx gates to LVT (``128f225``), release
       1.3; SIGNOFF PASS, fails only the power ratio (48.2%)
     - +6.8 (sign-off, SS)
     - 0
     - +4.8 (sign-off, SS)
     - 0
     - 0 (router and DRC)
     - 8,741 (49,953 cells)

Records
-------

The power tables name a run's build folder as ``build/rNN`` (``build/r24``,
``build/r32``), the folder that ``make`` filled in that run.

- ``r01_synthesis.rst`` gives the first cell count and the lane count that it points to.
- ``r02_west_band.rst`` covers the front-end logic that the floorplan's area split missed.
- ``r03_first_placement.rst`` covers slew on the ``scan_en`` tree after legalisation.
- ``r04_placement.rst`` covers the second repair round and what limits core_clk.
- ``r05_scan_enable_chain.rst`` covers the scan enable net buffered as a chain.
- ``r06_gain_buffering.rst`` covers gain buffering, and the scan enable tree that replaced it.
- ``r07_twelve_lanes.rst`` is the first run at 12 lanes.
- ``r08_clock_tree.rst`` covers scan stitching and the first clock tree.
- ``r09_root_gates.rst`` covers the root gates moved to the core_clk pin with a fixed trunk.
- ``r10_first_full_pass.rst`` is the first routed design and its sign-off run.
- ``r11_clean_signoff.rst`` is ``make signoff`` from a clean checkout.
- ``r12_reordered_scan.rst`` covers scan reordering on the tree, LVT receive trees and the full
  ECO route, in ``make signoff`` from a clean checkout.
- ``r14_clock_slew.rst`` covers the clock slew mend in the tree and ECO stages, receive gates
  that drive their flops, and the two ECO rounds, in ``make signoff`` from a clean clone. r13
  was stopped in its ECO stage and has no record.
- ``r15_rx_trees.rst`` covers the scripted rx_fclk trees and rx insertion counted from the
  port, in ``make signoff`` from a clone.
- ``r16_incremental_eco.rst`` compares the full and the incremental ECO route on one layout.
- ``r17_hold_classes.rst`` counts the hold buffers by path class and covers the SRAM clock
  lead in the tree stage.
- ``r18_incremental_eco_signoff.rst`` takes the incremental ECO route and the SRAM clock lead
  through ``make signoff``: SIGNOFF PASS, with core_clk skew, rx insertion and the power ratio
  missing in the own checks.
- ``r19_leakage_trial.rst`` tries the leakage stage, which raises cells to RVT or LVT where
  timing allows, on the final database, with the power before and after.
- ``r20_rx_roots.rst`` tries three rx_fclk roots a group through detailed route and
  extraction.
- ``r21_eco_route.rst`` covers an ECO round whose every route ended with the same 37 router
  violations, and the ECO route's new fallback.
- ``r22_rtl_gating_signoff.rst`` takes the RTL gating measures (power attempt b) with the
  leakage stage, three rx roots and the 15 ps SRAM clock lead through ``make signoff``:
  SIGNOFF PASS, with every own check passing except the power ratio (55.7%).
- ``r23_regroup_trial.rst`` measures the regrouping under root gates (power attempt c), 50.4%
  on its final database, covers the late branches and setup misses that it makes, and the
  ECO route's retry in a new session.
- ``r24_release_signoff.rst`` is the run of release 1.0, with the bank and slot register moves of
  attempt (c) withdrawn: SIGNOFF PASS, with every own check passing except the power ratio
  (53.4%), and the hold buffers by class.
- ``r25_scan_hold_trial.rst`` traces the scan-shift hold buffers to the derate on leaf changes
  whose clock paths part near the root, and tries a reorder that weighs it: scan hold buffers
  through global route fall from 1,185 to 555, but setup after global route misses by 28.7 ps,
  so the change is not kept. Its r26 section adds a last setup repair at global route, and
  finds that the stage reads its timing on wires from before the mirroring of cells.
- ``r27_power_trials.rst`` judges the idle-power changes of release 1.1 at global route: the
  received CRC gate and the rx tree voltages take 0.71 mW off idle (57.4% to 54.6% before the
  leakage stage), the scan reorder keeps its hold-buffer saving on the corrected stage, and
  padding after the fine gates is dropped for the setup it costs their enables.
- ``r28_release_attempt.rst`` is the first release run of 1.1, stopped after its ECO stage left
  setup at -11.7 ps on clock gate enables, where the repair's estimate had read +3.4 ps, and
  the 20 ps setup margin that the ECO stage took from it.
- ``r29_eco_margin.rst`` takes that margin through the ECO stage: the repair's own timing was
  31 ps too kind, because the ECO session timed every net that it changed without wire, and the
  second round crashed in the resizer's buffer removal.
- ``r30_eco_estimate.rst`` tries a placement estimate under the extracted parasitics in the ECO
  stage, which made its first round worse (-23.7 ps) and stopped its second (RSZ-0074).
- ``r32_release_signoff.rst`` is the run of release 1.1: SIGNOFF PASS, with every own check
  passing except the power ratio (47.2%), setup mended by threshold voltage in the leakage
  stage, and how far a rerun moves the figures.
- ``r33_rebuild.rst`` builds release 1.1 again from an empty build folder: the same layout and
  figures as r32, and the hold buffers by class.
- ``r34_derivative_trials.rst`` is the first build of the 16-lane level, to placement, and the
  six core_clk trees that led to its row taps and trunk.
- ``r35_r36_derivative_passes.rst`` gives the first two full passes of the 16-lane level: the
  ECO stage's gap on lane 12's FIFO read select, the IR drop over the SRAM columns, and the
  tree of r36 at 348.0 ps.
- ``r37_rx_tree_trials.rst`` counts rx_fclk insertion with the port's driving cell, as for
  core_clk, and tries nineteen rx trees on one placement: roots that load the pin less and gates
  that drive their flops themselves take 162.5 to 167.5 ps down to 129.3 to 135.0 ps.
- ``r38_rx_reset_and_trees.rst`` is the run of release 1.2, with the bank writer mended for
  frames cut by an rx reset and the new rx trees: SIGNOFF PASS, rx insertion 127.1 to 132.8 ps,
  and every own check passing except the power ratio (49.0%).
- ``r39_rebuild.rst`` builds release 1.2 again from an empty build folder: the same final DEF,
  netlist and parasitics as r38, and a GDS that differs only in its dates.
- ``r40_r41_lost_entries.rst`` is the run of release 1.3, with the bank writer mended for frames
  joined around a lost FIFO entry: r40 passed sign-off but read the power ratio at 49.2%, and r41
  took the rx_fclk gates to LVT in the leakage stage, SIGNOFF PASS again, rx insertion 133.4
  to 137.6 ps and the power ratio at 48.2%.
