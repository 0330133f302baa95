r37: rx_fclk trees counted from the driving cell
================================================

r37 is ``make cts THREADS=8`` of the 12-lane level at commit ``0443c3f``, which mends the bank
writer for frames cut by an rx reset and makes the clock report count rx_fclk insertion as it
counts core_clk's, with the port's ``BUFx2`` driving cell included. Until that commit the report
subtracted the driving cell's delay, which three ``BUFx24`` roots on each rx_fclk pin had made
26.5 ps at SS, so r32's 136.8 to 143.8 ps were 163.3 to 170.3 ps by the measure of core_clk.

The tree stage of r37, on placement parasitics at SS with the 5% derate, reads the same::

    group      sinks      port  earliest   insertion
    group 0     1965      27.6     124.4       165.4   rx_fclk0, limit 150 ps
    group 1     1965      27.6     123.5       167.5   rx_fclk1, limit 150 ps
    group 2     1965      27.6     127.2       162.5   rx_fclk2, limit 150 ps
    FAIL  clock report: 3 misses: SS: rx_fclk0 insertion 165.4 ps over 150; ...

Trials
------

Each trial below builds the rx trees alone (``flow/rx_tree.tcl`` with one or two settings
changed) on r37's stitched database, at 2 or 3 threads, and reads every rx sink's late arrival
at SS on placement parasitics. The core_clk tree does not touch the receive clusters, so it
was left out. The first row is r37's tree as the tree stage built it. Nineteen trial trees were
built, the last of them twice with the same figures, and every one is in the table.

.. list-table:: Latest rx sink at SS, placement parasitics, driving cell included, ps
   :header-rows: 1
   :widths: 58 14 14 14

   * - Tree
     - group 0
     - group 1
     - group 2
   * - r32's tree: three BUFx24 roots, BUFx12f branches of six, ICGx8DC gates with LVT leaves
       of 16 flops, RVT free leaves
     - 165.4
     - 167.5
     - 162.5
   * - A: gates over 16 flops cloned, branches BUFx16f of up to 11 loads
     - 150.2
     - 156.2
     - 150.9
   * - A with BUFx24 branches
     - 153.2
     - 159.0
     - 154.4
   * - A with ICGx4 SLVT gates
     - 149.6
     - 148.1
     - 150.8
   * - A with BUFx12 roots
     - 137.0
     - 143.1
     - 137.6
   * - A with BUFx8 roots
     - 135.7
     - 141.0
     - 136.1
   * - A with BUFx6f roots
     - 136.1
     - 141.0
     - 136.3
   * - A with BUFx12 roots, BUFx24 branches and ICGx4 SLVT gates
     - 139.8
     - 138.0
     - 141.3
   * - the same with gates of at most 12 flops and branches of up to 13 loads
     - 139.4
     - 141.4
     - 141.6
   * - A with BUFx12 roots and ICGx4 SLVT gates
     - 136.5
     - 135.0
     - 137.6
   * - A with BUFx12 roots, gates of at most 12 flops and branches of up to 13 loads
     - 141.4
     - 142.5
     - 138.3
   * - A with BUFx12 roots of at most three branches (four roots)
     - 140.3
     - 145.0
     - 140.4
   * - A with BUFx8 roots and ICGx5 LVT gates
     - 134.7
     - 139.5
     - 135.6
   * - A with BUFx8 roots and BUFx12f branches
     - 135.3
     - 140.3
     - 135.3
   * - A with BUFx8 roots and ICGx4 SLVT gates
     - 135.2
     - 132.9
     - 136.1
   * - A with BUFx8 roots and LVT free leaves
     - 135.7
     - 141.0
     - 136.1
   * - BUFx8 roots, ICGx5 LVT gates, LVT free leaves, branches of up to nine loads
     - 135.7
     - 138.9
     - 133.5
   * - BUFx8 roots, ICGx5 LVT gates, LVT free leaves
     - 134.8
     - 139.5
     - 135.6
   * - BUFx8 roots, ICGx4 SLVT gates, LVT free leaves
     - 128.0
     - 132.9
     - 128.7
   * - BUFx12 roots, ICGx4 SLVT gates, LVT free leaves (commit ``c78ac05``)
     - 129.3
     - 135.0
     - 130.3

The roots set most of it. A ``BUFx24`` and a ``BUFx12`` drive the same four branches, but the
``BUFx12``'s input takes 1.2 fF against 2.3 fF, so the driving cell's delay fell from 27.6 to
15.6 ps, and the root itself got faster with the sharper edge at its input::

    BUFx24 roots:   rx_fclk[1] (in) 27.60   rx1_root_2/Y (BUFx24) 60.84   rx1_branch_10/Y 103.48
    BUFx12 roots:   rx_fclk[1] (in) 15.56   rx1_root_2/Y (BUFx12) 46.46   rx1_branch_10/Y  90.29

A ``BUFx8`` root was 2 ps faster still, but its output slew read 36 to 38 ps on placement
parasitics, against 29 ps for a ``BUFx12`` and 21 ps for a ``BUFx24``. r20's ``BUFx24`` roots
read 41 to 44 ps at the branch inputs once routed, so a ``BUFx8`` would come near the ECO
stage's clock-slew threshold of 57 ps, where a repeater would add a stage.

Cloning the gates over 16 flops took the leaf level off the FIFO storage, worth about 12 ps
once the larger number of gate pins at the branches is paid. Smaller parts (12 flops) gave
nothing, since the branches then carry more pins. With LVT gates the gated flops stayed 7 to 9
ps behind, and with SLVT gates the free flops came last in two groups, so their leaves went
from RVT to LVT.

The commit ``c78ac05`` tree is the last row. Each group has 116 SLVT gates (52 and 64 clones),
348 in all, in place of 156 LVT gates and 288 LVT leaves, which costs leakage that idle and
full load share. Run r38 builds it and measures
the power ratio and the routed insertion.
