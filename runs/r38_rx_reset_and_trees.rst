r38: release 1.2, the rx reset mend and the new rx_fclk trees
=============================================================

r38 is ``make signoff-berounka_tmux THREADS=8 SIGNOFF_FLAGS=--record``, the 12-lane half of
``make signoff``, in a checkout of commit ``c78ac05``. Its build folder held the stages of r37
(``runs/r37_rx_tree_trials.rst``) from synthesis to scan stitching, built at commit ``0443c3f``.
No input of those stages changed between the two commits, so make's content stamps matched and
it redid the tree stage and everything after, from 12:04 to 14:16 on the machine's clock, with
CI running beside it for 21 minutes. ``make picture``, ``make power-table`` and ``make
lane-report`` followed on the same build folder.

Against release 1.1 (r32) it carries two changes:

- the bank writer neither loads nor judges an entry of a lane whose rx reset is seen in
  core_clk, so a frame cut by the reset commits and counts nothing (``0443c3f``);
- rx_fclk insertion counted from the clock's edge ahead of the port's ``BUFx2`` driving cell,
  as core_clk's is, and rx trees with ``BUFx12`` roots and SLVT gates that each drive at most
  16 flops, gates over 16 flops cloned (``0443c3f``, ``c78ac05``).

Flow
----

The tree stage built 116 gates a group (52 and 64 clones), 15 leaves of free flops, 12
branches and 3 roots::

    rx_fclk[1]: 52 gates and 64 clones, 237 free flops on 15 leaves, 12 branches, 3 roots
    repaired     SS  core_clk  setup WNS    -50.1 ps, TNS       -83.9 ps, failing     3, hold WNS     17.8 ps

The latest rx sink at the tree stage, on placement parasitics at SS, is a FIFO storage flop of
lane 7 at 135.9 ps (the specification's table, rx_fclk trees). Setup then went as in r28 and
r32, through the same class of paths (FIFO read pointers across the left macro column, and the
core reset synchroniser to the FIFO read gates)::

    routed     SS  core_clk    setup WNS    -70.1 ps, TNS    -1776.7 ps, failing    64   (global route)
    repaired   SS  core_clk    setup WNS    -50.4 ps, TNS     -262.2 ps, failing    13
    routed     SS  core_clk    setup WNS    -17.5 ps, TNS      -28.8 ps, failing     4   (detailed route)
    round1     SS  core_clk    setup WNS    -16.1 ps, TNS      -31.0 ps, failing     4
    repaired 2 SS  core_clk    setup WNS     -7.5 ps, TNS      -14.8 ps, failing     3
    setup by threshold voltage: 3 cells made faster, worst setup 5.8 ps at SS (-7.5 ps before)
      u_core_reset_sync.reset_n_sync$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
      g_lane\[8\].u_lane_fifo.read_gray_q\[0\]$_SDFFCE_PP0P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
      g_lane\[9\].u_lane_fifo.read_gray_q\[0\]$_SDFFCE_PP0P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
    setup WNS at SS: 5.8 ps before, 6.5 ps after
    core_clk at SS: skew 69.4 ps before, 55.8 ps after; insertion 336.4 ps before, 340.0 ps after

Detailed routing ended with no violation. As in r32, the ECO stage's estimate (+1.8 ps after
its second repair) was too kind by 9 ps once routed, and the leakage stage's step mended it.

Hold buffers, by ``make hold-report`` on the ECO stage's database: 1,896 from the tree stage,
451 from global route and 179 from the ECO stage, 2,526 in all against r32's 2,577. By class,
1,205 are on SRAM inputs, 648 between core registers, 550 on scan shift paths and 123 on other
inputs.

Sign-off
--------

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst figures::

    setup/func/SS   +6.5 ps   u_sequencer.gap_q[2] to g_bank[5].u_bank.u_gate_datapath.u_icg/ENA
    hold/func/FF    +4.5 ps   g_group[2].u_sync_rx_reset.q to g_bank[4].u_bank.u_sram.wdata[0]/SI, the same in shift
    slew/func/TT    41.6 ps (at most 60) at g_lane[0].u_lane_fifo.u_sync_write_pointer.stage_q[0][0]/CLK
    port skew/TT    19.4 ps (at most 44.6) for core_clk
    signal slew     293.8 ps (at most 320) at g_lane[8].u_lane_fifo.cell_383/A1, SS
    ir drop/VDD     1.88% (at most 2.5)
    power total     28.50 mW on the run test=sustained, mode func, corner SS

The mutant draw catches 96.7% of all mutants and 100% of control mutants, and its one survivor
is number 22 again, which ``formal/mutant24`` proves unable to reach an output (the proofs pass
with the RTL of ``0443c3f``). The rtl check took 2,093 s of the run.

Own checks
----------

::

    PASS  scan shift: 8 chains, 12680 flops, each bit out after exactly its chain length
    PASS  xprop: no output unknown after reset in 33834 checks
    PASS  clock report: core_clk, lanes and rx_fclk within their limits at SS, FF, TT
    PASS  area report: utilisation 53.1%, outline 0.750, SLVT 1.5%, 49404 cells
    FAIL  power ratio: idle is 49.0% of full load, limit 15%
    checks: 4 passed, 1 failed
    PASS  views SS
    PASS  views TT
    PASS  views FF

The clock report at SS, driving cell included for every clock::

    clock       6705     284.2     340.0      55.8       340.0   core_clk, limits 80 and 350 ps
    group 0     1965      14.4     109.9       127.1   rx_fclk0, limit 150 ps
    group 1     1965      14.5     110.4       132.8   rx_fclk1, limit 150 ps
    group 2     1965      14.5     109.8       128.9   rx_fclk2, limit 150 ps

The routed figures are below the tree stage's estimate (135.9 ps for group 1), and the lane
spread is at most 7.7 ps, against 22.0 ps in r32. Read on the final layout with the SS
parasitics, the slew at the rx tree's buffer and gate inputs stays under the ECO stage's
clock-slew threshold of 57 ps, so that stage left the rx trees alone::

    rx*_branch_*/A: 36 pins, worst 48.2 ps at rx2_branch_4/A
    rx*_root_*/A: 9 pins, worst 33.7 ps at rx1_root_2/A
    rx*_gate_clone_*/CLK: 192 pins, worst 32.1 ps at rx1_gate_clone_12/CLK

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r32 (release 1.1)
     - r38 (release 1.2)
   * - rx_fclk insertion at SS, driving cell included
     - 163.3 to 170.3 ps (over 150)
     - 127.1 to 132.8 ps
   * - driving cell's part at SS
     - 26.5 to 26.6 ps
     - 14.4 to 14.5 ps
   * - lane spread at SS, worst lane
     - 22.0 ps
     - 7.7 ps
   * - setup, hold
     - +7.2 ps, +3.7 ps
     - +6.5 ps, +4.5 ps
   * - placed cells, utilisation, SLVT
     - 49,889, 53.4%, 0.7%
     - 49,404, 53.1%, 1.5%
   * - idle, full load, ratio
     - 3.94 mW, 8.35 mW, 47.2%
     - 4.19 mW, 8.56 mW, 49.0%

The rx trees cost the ratio 1.8 points. Summed over the three groups in the power breakdowns
(``runs/power_breakdown.txt`` against ``runs/power_breakdown_r32.txt``), the rx tree cells take
0.807 mW of clock power in idle against 0.679 mW, and leak 0.117 mW against 0.048 mW. The 348
SLVT gates leak 0.10 mW, and their clock pins load the branches in idle, which the 288 gate
leaves that are gone and the lighter roots do not make up for. The power ratio stays in
``signoff/pending`` with the new figure.

What was not run
----------------

The 16-lane level was not built at ``c78ac05``. r38 is not a run from an empty build folder: the
stages up to scan stitching were run once, by r37, at ``0443c3f`` on the same inputs. Run r39
(``runs/r39_rebuild.rst``) then built the same inputs from an empty build folder and came to
r38's final DEF.
