r14: clock slew mended twice, receive gates at the leaf, two ECO rounds
======================================================================

r14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``0d34ab8``. While detailed routing ran, the clone was brought to commit ``f99449c``, which
changes only ``flow/eco.tcl``. The stamps hash each stage's inputs, so every stage before the
ECO stage kept its ``0d34ab8`` result, which is also what ``f99449c`` gives, and the ECO stage
and everything after it ran on ``f99449c``. Flow to GDS and views took 1 h 44 min, sign-off
27 min, and the project's own checks 20 min. The changes over r12:

- ``flow/clock_slew.tcl`` mends clock slew in the tree stage (55 ps at SS on placement
  parasitics) and again in the ECO stage (57 ps at SS on the extracted wires). A load-bound
  buffer driver goes one size up, and slow loads get a repeater, one for each receive
  cluster inside its fence.
- Every receive-cluster FIFO gate is an ``ICGx4`` at the centre of its flops. It drives 16
  flops itself, or a ``BUFx12f`` leaf for each 16 flops or fewer.
- The ECO stage runs two rounds, each in its own session. The second repairs timing only.
- ``make views`` writes the abstract LEF and one Liberty model for each corner.

r13, on commit ``efd4414``, was stopped in its ECO stage and has no record. That stage had
added 51 clock repeaters and repaired timing in the same round.

Diagnosis that led to the changes
---------------------------------

- The r12 slew miss. The leaf net ``clknet_leaf_6_core_clk_free_regs`` served 8 flops in each
  of two receive clusters from a ``BUFx12f`` outside both fences. The tree stage read it at
  74.1 ps on placement parasitics, but it resized only ``BUFx4`` and ``BUFx8`` drivers. The
  net was wire-bound: 69.7 ps at SS and 67.3 ps at TT once extracted. A repeater for all 16
  flops was legalised back beside the driver, because the fences keep out cells of no group.
- Placement against extraction. On the r12 tree the clock slew on placement parasitics was
  0.7 to 1.6 times the extracted figure, hence the second mend on extracted wires.
- Root gates. A ``BUFx24`` for the root gates' trunk buffer put 34 ps on every gated branch
  through the port's ``BUFx2`` driving cell, so that buffer is left as a ``BUFx16f``. Its
  loads are clock gates at 55 ps at TT.
- r13. 48 of its 51 ECO repeaters were under receive gates that drove 24 flops as an
  ``ICGx4``, at 61 to 67 ps at SS. On the r12 layout, one such round ended at -8.4 ps of setup
  and 32 hold misses, because the new repeaters had no wires when repair ran. A trial of the
  second round on that layout then stopped on an overlap. The first round had left every cell
  locked, because a locked cell counts as fixed in the database.

Flow
----

The tree stage put the 144 receive gates at their flops, with 48 driving their flops and 288
leaf buffers under the rest. It added 25 slew repeaters and left 4 fixed drivers as placed,
made 1,010 cells SLVT and padded 294. Timing repair after the tree added 2,321 hold buffers.
Global route had no overflow, and repair added 55 buffers for slew and 570 for hold. Detailed
route ended with no violation. The ECO rounds read::

    routed: worst slew slack 9.5% of the limit, 1 setup and hold endpoints to repair
    routed: worst clock slew 72.1 ps at SS over 16452 clock-tree pins, at clkbuf_0_rx_fclk_0/A
    ECO clock slew: 5 repeaters, 0 drivers resized, 1 fixed drivers left as placed
    repaired 1 SS  core_clk    setup WNS      9.3 ps, ...; hold WNS     13.9 ps, failing     0
    repaired 1 FF  core_clk    setup WNS    311.7 ps, ...; hold WNS      0.8 ps, failing     0
    round1: worst slew slack 11.6% of the limit, 12 setup and hold endpoints to repair
    repaired 2 SS  core_clk    setup WNS      8.8 ps, ...; hold WNS     12.0 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    314.4 ps, ...; hold WNS      0.4 ps, failing     0

The worst clock slew that the ECO stage reports is on the rx_fclk port nets, driven by the
SDC's ``BUFx2``. It cannot be mended in the block and is 46 ps at TT. Each round routes the
whole design again, and that moves hold by a few ps: the second round repaired hold to 3 ps
and ended at +0.4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r14
     - limit
   * - setup, SS
     - +21.2 ps
     - +8.8 ps
     - 0
   * - hold, worst corner
     - +3.1 ps
     - +0.4 ps
     - 0
   * - clock pin slew, TT
     - 67.3 ps (8 pins over)
     - 54.1 ps
     - 60 ps
   * - core_clk skew and insertion, SS
     - 49.7 ps, 318.8 ps
     - 57.6 ps, 327.0 ps
     - 80 ps, 350 ps
   * - rx_fclk insertion, SS
     - 208 to 215 ps
     - 199.9 to 206.5 ps
     - 150 ps
   * - rx_fclk insertion, TT
     - 150 to 156 ps
     - 143.4 to 147.3 ps
     - 150 ps
   * - worst lane spread, SS
     - 9.7 ps
     - 8.5 ps
     - 40 ps
   * - port register skew, SS
     - 20.6 ps
     - 17.7 ps
     - 44.6 ps
   * - placed instances
     - 51,262
     - 50,587
     - 96,000
   * - utilisation, SLVT share
     - 54.0%, 4.7%
     - 53.4%, 5.7%
     - 54% within a point, 28%
   * - idle over full power, standard cells
     - 58.6%
     - 59.7%
     - 15%
   * - power, IR drop
     - 30.0 mW, 1.88%
     - 30.1 mW, 1.88%
     - 2.5%

In the recorded run the sign-off command said ``SIGNOFF FAIL`` with 27 checks passed. Clocks
failed only because its pending row for the r12 slew pins now matched nothing: no clock pin
is over 60 ps at TT. Every other check that applies passed, among them slack in both modes at
every corner, electrical, DRC (48,485 markers in 16 rules that stock blocks break too, not
judged), LVS, routing, equivalence, the RTL check, gate simulation, crossings, mutants (96.7%
and 100%) and coverage (100% and 100%). The row was then removed from ``signoff/pending`` and
the whole sign-off run again on the same layout (``signoff run signoff/berounka_tmux.toml
--out build/signoff_pass``). It said ``SIGNOFF PASS berounka_tmux: 29 passed`` in 26 minutes.
The figures in ``runs/signoff.csv`` are from the recorded run on the same layout. Of the own checks, scan shift,
the four-state simulation and area passed, and the clock report (rx_fclk insertion at SS)
and the power ratio failed.

Not done
--------

- rx_fclk insertion still misses at SS. The port net and three buffer levels take about 130 ps
  before a gate.
- Hold at FF is +0.4 ps, because each ECO round routes the whole design again.
- The idle power ratio is out of reach with the planned gating.
