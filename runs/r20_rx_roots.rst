r20: three rx_fclk roots a group
================================

r20 runs ``flow/cts.tcl``, ``flow/cts_repair.tcl``, ``flow/groute.tcl``,
``flow/droute.tcl`` and ``flow/extract.tcl`` by hand at 4 threads, on the stitched design
of the ``1c84d41`` rebuild, with commit ``b286d62`` and ``flow/rx_tree.tcl`` changed so that
each group's branches are split among roots of at most four (three a group). The change is
now commit ``4dc0bf5``.

In r15 and r18 one ``BUFx24`` root at the pin drove all twelve branches of a group across its
38 by 55 um cluster. Routed, that net read 62 to 68 ps of slew at SS at the branch inputs, and
the ECO stage's slew mend (57 ps at SS) put an LVT ``BUFx12f`` ahead of seven branches, which
took the insertion from about 130 ps to 154 to 158 ps at SS.

The tree stage built ``12 branches, 3 roots`` for each group. Tree repair added 1,671 hold
buffers, global route had no overflow, and detailed route ended with no violation. On the
extracted routed design at SS (clock report with the routed SPEF, before any ECO):

.. list-table::
   :header-rows: 1

   * - routed, before the ECO, SS
     - r18, one root
     - r20, three roots
   * - worst slew at a branch input
     - 62 to 68 ps (r15)
     - 41.1 to 44.2 ps
   * - rx_fclk insertion from the port
     - 129.9 to 130.7 ps
     - 123.8 to 128.6 ps
   * - driving cell at the port
     - 9.7 to 9.8 ps
     - 26.5 to 26.6 ps
   * - core_clk skew
     - 69.3 ps
     - 66.8 ps

The roots now stay under the ECO stage's slew threshold, so the mend has no reason to put a
repeater on them. The port now drives three root inputs, and the driving cell's delay, which
the insertion leaves out, grew to 26.5 ps. Setup was +17.4 ps at SS and hold +5.7 ps at FF on
the routed design.

Not run: the ECO rounds, the final stage and sign-off. Whether the ECO stage's slew mend
leaves the rx trees alone on this layout, and the final insertion, wait for the next full run.
