r15: scripted rx_fclk trees, and rx insertion counted from the port
====================================================================

r15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone of commit ``647060b``.
The clone took the synthesis to scan-stitch results of a rebuild of ``1c84d41`` from
``build/``, whose stage inputs are the same, so the flow started at the clock tree. Before
sign-off the clone was brought to commit ``c56d598``, which changes no stage input before the
views (the locked limits with the die-area goal, the bench seeds, the views read-back and the
fixed ``flow/views.tcl``). Flow to GDS and views took 1 h 50 min beside other runs, sign-off
39 min, and the project's own checks 14 min. The changes over r14:

- ``flow/rx_tree.tcl`` builds each rx_fclk tree by script in place of the tree builder: an
  SLVT ``BUFx24`` root at the pin, twelve ``BUFx12f`` branches of at most six loads, the 48
  FIFO gates at the centre of their flops (``ICGx4`` for 16 flops, ``ICGx8DC`` with one
  ``BUFx12f`` leaf for each 16 flops for 24 or 64), and 19 leaves for the 301 free flops.
- ``scripts/clock_report.tcl`` counts rx_fclk insertion from the clock's arrival at its port
  and lists the driving cell's delay in its own column.

Tree stage
----------

On placement parasitics at SS, r14's tree measured 174.0 to 177.3 ps from the port (34 ps of
driving cell ahead of it). Trials of the scripted tree on the same stitched design gave:

.. list-table::
   :header-rows: 1

   * - tree at SS, placement parasitics
     - insertion (ps)
   * - r14, tree builder (port 34 ps)
     - 174.0 to 177.3
   * - LVT, ``BUFx16f`` root, ``ICGx4`` gates, branches of 12
     - 164.5 to 172.8
   * - SLVT, same shape
     - 136.6 to 144.2
   * - SLVT, ``BUFx24`` root, ``ICGx8DC`` gates with leaves, branches of 8
     - 135.0 to 137.7
   * - SLVT, ``BUFx24`` root, ``ICGx8DC`` gates with leaves, branches of 6 (built)
     - 130.7 to 132.4
   * - the same with ``BUFx16f`` branches
     - 132.4 to 133.5

The latest sink of the built tree sat behind a 64-flop gate: port 10.6, root 30.7, branch
48.0, gate 27.4 and leaf 24.6 ps. No lane needed a hold chain (``lane hold cells: 0``), and
tree repair added 2,322 hold buffers.

Routing and ECO
---------------

Global route ended at -7.1 ps of setup at SS (2 endpoints) and +3.1 ps of hold at FF, and
detailed route with no violation. The ECO stage read::

    routed     SS  core_clk    setup WNS     11.7 ps, ...; hold WNS      9.3 ps, failing     0
    routed     FF  core_clk    setup WNS    311.9 ps, ...; hold WNS     -1.2 ps, failing     3
    routed: worst clock slew 74.2 ps at SS over 16428 clock-tree pins, at wire3689/A
    ECO clock slew: 12 repeaters, 0 drivers resized, 1 fixed drivers left as placed
    repaired 1 FF  core_clk    setup WNS    312.3 ps, ...; hold WNS     -3.3 ps, failing    18
    repaired 2 SS  core_clk    setup WNS      8.6 ps, ...; hold WNS     10.6 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    304.8 ps, ...; hold WNS     -1.8 ps, failing     4

Each round took up every signal wire and routed the whole design again, so hold moved after
its 3 ps repair, as in r14.

Sign-off and own checks
-----------------------

``SIGNOFF FAIL berounka_tmux (not signed off): 27 passed; failed: slack``::

    fail hold/func/FF: -0.001803 ns (at least 0), g_bank[4].u_bank.entry_candidate_q[1][19]$_DFF_P_/QN
      to g_bank[4].u_bank.u_sram.wdata[19]$_DFF_P_/D; 4 of 26386 endpoints miss

The same four endpoints miss in shift mode. Every other check passed, the new die-area goal
among them (25,880.1 um2 against 25,881). Clock pin slew was 42.5 ps at TT, and rx_fclk port
register skew at most 46.9 ps against 89.1.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup at SS, sign-off
     - +8.8 ps
     - +8.6 ps
   * - hold at FF, sign-off
     - +0.4 ps
     - -1.8 ps
   * - rx_fclk insertion at SS, from the port
     - 199.9 to 206.5 ps (from the edge, port included)
     - 153.2 to 156.4 ps (port 9.7 to 9.8 ps)
   * - rx_fclk insertion at TT and FF
     - 143.4 to 147.3, 112.2 to 114.4 ps (from the edge)
     - 117.3 to 120.3, 98.5 to 101.4 ps
   * - core_clk skew and insertion at SS
     - 57.6 and 327.0 ps
     - 63.8 and 335.7 ps
   * - lane spread
     - at most 8.5 ps
     - at most 5.9 ps
   * - cells, utilisation, SLVT
     - 50,587, 53.4%, 5.7%
     - 50,709, 53.6%, 6.7%
   * - power (sign-off corner)
     - 30.1 mW
     - 30.7 mW
   * - idle over full power, SS
     - 59.7% (6.07 against 10.17 mW)
     - 61.6% (6.62 against 10.75 mW)
   * - leakage in both, SS
     - 1.10 mW
     - 1.31 mW

Diagnosis
---------

The rx insertion missed by 3 to 6 ps at SS, 22 to 25 ps over the tree stage's estimate. The
latest sink of rx_fclk2 on the extracted layout::

    rx_fclk[2] (in)                                  9.8
    rx2_root/Y (BUFx24_ASAP7_75t_SL)                28.2   37.9
    clkslew_117002/Y (BUFx12f_ASAP7_75t_L)          40.3   78.2
    rx2_branch_8/Y (BUFx12f_ASAP7_75t_SL)           33.9  112.1
    g_lane[11].u_lane_fifo.cell_660/GCLK (ICGx8DC)  26.4  138.5
    rx2_gate_leaf_67/Y (BUFx12f_ASAP7_75t_SL)       23.9  162.4

The ECO stage's slew mend put an LVT repeater between the root and seven of the twelve
branches. The root net spans the whole cluster, about 38 by 55 um: at the branch inputs it
read 24 to 29 ps of slew on placement parasitics, but 62 to 68 ps at SS and 58 to 65 ps at TT
on the routed extraction before the ECO. The fix is to give each group several roots at the
pin, each driving the branches of one part of the cluster (run r20).

The power ratio grew by 1.9 points. Leakage at SS rose by 0.2 mW in both runs, and the
scripted rx trees add 528 SLVT cells, which we expect to be most of it. The power breakdown
(``make power-report``) was not run on this layout.

The hold miss comes from the full reroute in the ECO rounds. Runs r16 and r17 (on the
``1c84d41`` layout) give the ECO stage an incremental route and the SRAM clocks a 25 ps lead,
and r18 takes both through ``make signoff``.

Own checks: scan shift, four-state simulation and area pass; the clock report fails on the
rx insertion at SS, and the power ratio on 61.6%. The views read-back was added to ``make
signoff`` after the run began, so it was run by hand on the same layout (``make
views-check``) and passed at SS, TT and FF. The per-lane report target was not run.
