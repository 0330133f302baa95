r10: first full pass to GDS
===========================

r10 takes the r09 tree (rebuilt from the stitched database this time) through global route,
detailed route, an ECO round, fill and streaming, and then runs the whole sign-off
configuration and the project's own checks on the result. It was built stage by stage in the
team build area, so it is a record of what broke, not a clean-checkout run. Each fault found
here was fixed in the flow and the fix is exercised by r11.

Flow
----

Global route had no overflow (18.7% of the routing resource, M3 the busiest at 35%). After
repair at both corners the core_clk setup slack was +0.2 ps at SS with global-route
parasitics. Detailed route took 25 minutes on 8 threads and ended with no violation.

The first ECO attempt extracted parasitics in the repair session. That extraction annotated
one of the two corners, so setup read +233 ps at SS, and it dropped the router's patches, so
the following detailed route saw broken connectivity on hundreds of nets, rebuilt them all and
crashed. The ECO stage now reads a SPEF written in a session of its own, once for each corner.
It then found 19 hold misses at FF (worst -13.5 ps), added 8 hold buffers, resized 39 cells and
routed 94 nets again with no violation::

    routed     FF  core_clk    setup WNS    285.7 ps, TNS        0.0 ps, failing     0; hold WNS    -13.5 ps, failing    19
    repaired   FF  core_clk    setup WNS    285.7 ps, TNS        0.0 ps, failing     0; hold WNS      2.3 ps, failing     0

Fill stopped at first (DPL-0050), because the placer needs fillers of each threshold voltage
beside LVT and SLVT cells.

Sign-off
--------

``signoff run signoff/berounka_tmux.toml --record``, 20 checks passed, 8 failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - structure
     - paddr[0] and paddr[1] unread
     - by design, every register is a whole word; now listed under ``[[allow]]``
   * - parasitics
     - 117 nets unannotated
     - the tree builder named the rx_fclk tree after the port bit (``clknet_leaf_4_rx_fclk[0]``), and the SPEF reader took the brackets for a bus index
   * - power, ir
     - did not run
     - the same names
   * - slack
     - hold -8.8 ps at FF, one endpoint (scan_in[2] to u_regs.wdata_q[15])
     - the port's reference register arrives 27 ps before the capture register
   * - clocks
     - port skew 75.6 ps (limit 44.6), clock pin slew 71.3 ps at TT (limit 60)
     - the unbalanced tree of r09
   * - electrical
     - 196 pins over the 320 ps slew limit, 18 ports with no buffer
     - 90-pin select nets in the lane FIFOs driven from outside the cluster, and no port buffering in the flow
   * - sdc
     - scan ports in functional mode
     - a zero-width port budget, which the reference register can't meet exactly

DRC, LVS, routing, equivalence with the synthesised netlist, the RTL check (30 minutes),
gate simulation, crossings, bench, coverage and mutants passed. With the names made plain
(a stand-in database written from the same routed design), power was 29.3 mW, of which 19.9
mW is the assumed SRAM power, and the static drop 1.87% against 2.5%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - PASS, 8 chains, 12,679 flops
   * - four-state simulation
     - PASS, no output unknown in 33,834 checks
   * - clock report
     - FAIL, 36 misses: core_clk skew 189.9 ps and insertion 372.9 ps at SS, rx_fclk insertion 293 to 329 ps at SS, lane spread up to 162 ps
   * - area report
     - PASS, utilisation 54.7%, outline 0.750, SLVT 3.4%, 54,514 cells
   * - power ratio
     - did not run at first (the script expected eight SRAMs, not six)

Fixes carried into r11
----------------------

- The tree is balanced to one latency target and the lanes get equal hold chains
  (``flow/cts.tcl``, ``flow/cts_repair.tcl``).
- Every data port gets a buffer at its pin, and repair keeps a 20% slew margin
  (``flow/place.tcl``, ``flow/groute.tcl``).
- Hold is repaired to 12 ps at global route and 10 ps in the ECO.
- The final stage makes tree names plain and renames nets that share a name with an
  instance (``flow/final.tcl``).
- The scan ports in functional mode get a 10 ps window.
