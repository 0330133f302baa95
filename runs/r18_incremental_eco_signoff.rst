r18: incremental ECO route and SRAM clock lead through make signoff
===================================================================

r18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone of commit ``23e538e``,
which adds to r15 the incremental ECO route (``runs/r16_incremental_eco.rst``), the hold
report and a 25 ps SRAM clock lead (``runs/r17_hold_classes.rst``). As in r15, the clone took
the synthesis to scan-stitch results of the ``1c84d41`` rebuild, whose stage inputs are the
same, so the flow started at the clock tree. Before the clock tree stage ended, the clone was
brought to commit ``b286d62``, which changes no stage input (power report scripts and
documents). Flow to GDS and views took 1 h 23 min beside other runs, sign-off 42 min and the
project's own checks 16 min, and the views read-back 13 min.

Flow
----

The rx trees are r15's. Tree repair added 1,664 hold buffers (r15: 2,322) and no lane hold
chain. Global route ended at -5.2 ps of setup at SS (one endpoint) and +12.0 ps of hold at
FF, and detailed route with no violation. Each ECO round routed only what it changed::

    routed     SS  core_clk    setup WNS     21.1 ps, ...; hold WNS     13.7 ps, failing     0
    routed     FF  core_clk    setup WNS    312.2 ps, ...; hold WNS      2.1 ps, failing     0
    routed: worst clock slew 69.1 ps at SS over 16425 clock-tree pins, at rx2_branch_3/A
    ECO clock slew: 8 repeaters, 0 drivers resized, 1 fixed drivers left as placed
    ECO: 10 cells added, resized or moved, 20 nets changed, 86 neighbour cells, 270 nets routed again
    round1     FF  rx_fclk2    setup WNS    658.5 ps, ...; hold WNS     -8.7 ps, failing   119
    ECO: 88 cells added, resized or moved, 172 nets changed, 474 neighbour cells, 965 nets routed again
    repair 2   FF  core_clk    setup WNS    305.8 ps, ...; hold WNS      3.2 ps, failing     0
    repaired 2 SS  core_clk    setup WNS     21.4 ps, ...; hold WNS     11.7 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    305.8 ps, ...; hold WNS      3.0 ps, failing     0

Both rounds routed clean at the first attempt (12 and 15 min of detailed routing). Hold moved
by 0.2 ps between the second repair and its extraction, where the full reroute of r15 moved
it by 4.8 ps. The first round's clock repeaters went ahead of rx branches again, and the rx
hold misses that they caused were repaired in the second round.

Sign-off
--------

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst paths::

    setup/func/SS  +21.4 ps  u_core_reset_sync.reset_n_sync to g_bank[3].u_bank.u_gate_writer.u_icg/ENA
    hold/func/FF   +3.0 ps   g_bank[5].u_bank.u_sram.wdata[25] to g_bank[5].u_bank.u_sram.u_ram/wd_in[25]
    slew/func/TT   41.7 ps (at most 60) at a FIFO synchroniser clock pin

Own checks
----------

Scan shift, the four-state simulation and the area report pass (50,039 cells, utilisation
53.4%, SLVT 6.8%). The views read-back passes at SS, TT and FF. Two checks fail::

    FAIL  clock report: 4 misses: SS: core_clk skew 81.2 ps over 80; SS: rx_fclk0 insertion
          153.9 ps over 150; SS: rx_fclk1 insertion 157.6 ps over 150; SS: rx_fclk2 insertion
          157.2 ps over 150
    FAIL  power ratio: idle is 61.8% of full load, limit 15%

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r18
   * - setup at SS, sign-off
     - +8.6 ps
     - +21.4 ps
   * - hold at FF, sign-off
     - -1.8 ps
     - +3.0 ps
   * - hold buffers from tree repair
     - 2,322
     - 1,664
   * - core_clk skew and insertion at SS
     - 63.8 and 335.7 ps
     - 81.2 and 333.6 ps
   * - rx_fclk insertion at SS, from the port
     - 153.2 to 156.4 ps
     - 153.9 to 157.6 ps
   * - lane spread
     - at most 5.9 ps
     - at most 7.9 ps
   * - power (sign-off corner)
     - 30.7 mW
     - 30.6 mW
   * - idle over full power, SS
     - 61.6%
     - 61.8% (6.61 against 10.69 mW)

Diagnosis and what follows
--------------------------

The incremental route did what r16 showed: sign-off hold at FF is +3.0 ps, the margin that
repair left. The 25 ps SRAM clock lead took the SRAM clocks to the earliest sinks of
core_clk (252.3 ps at SS against 333.6 ps for the latest), and the skew to 81.2 ps. r17 had
read 55.9 ps on placement parasitics and expected about 59 ps once extracted. Extracted, the
earliest SRAM clock came 11 ps before its placement figure (263.7 ps) and the latest register
13 ps after the tree's 320.8 ps. The lead is now 15 ps, which should give about 72 ps.

The rx insertion still misses by the ECO repeater between the root and its branches, as in
r15. Run r20 splits the root.

The power table (``make power-table``, ``runs/power_ratio.txt``) and the per-lane report
(``scripts/lane_report.tcl`` on the checks' clock reports, ``runs/lane_skew.rst``) were run
afterwards in the same clone, whose only local changes were the figures and pictures that the
run itself wrote into ``runs/``.
