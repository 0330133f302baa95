r22: the RTL gating measures through make signoff
==================================================

r22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``5f3aecf``, from an empty build folder. Besides r21's flow (three rx roots a group, the 15 ps
SRAM clock lead and the leakage stage), it carries the RTL gating of power attempt (b): the
register file behind ``u_regs.u_gate_regs``, the core-side synchronisers at half rate behind
``u_gate_sync``, and slot and bank gates that stay shut for traffic that loads nothing. The
whole run, sign-off, own checks and views read-back included, took about 2 h 30 min beside
other runs.

Flow
----

The tree stage made 31 root gates LVT, took 1,041 late cells to SLVT and padded core_clk to
sinks from 288.0 to 322.1 ps on placement parasitics. Tree repair added 2,194 hold buffers
(r18: 1,664). Global route ended at -31.9 ps of setup at SS on eight endpoints, all fine-gate
enables of bank entry registers fed from the FIFO read logic, and detailed route with no
violation. Both ECO rounds routed clean at the first attempt::

    routed     SS  core_clk    setup WNS     -9.4 ps, TNS       -9.4 ps, failing     1; hold WNS     -6.1 ps, failing     2
    routed     FF  core_clk    setup WNS    309.6 ps, TNS        0.0 ps, failing     0; hold WNS     -2.8 ps, failing    11
    ECO clock slew: 6 repeaters, 0 drivers resized, 1 fixed drivers left as placed
    ECO: 66 cells added, resized or moved, 136 nets changed, 526 neighbour cells, 1173 nets routed again
    ECO route 1: 0 violations after 862 s
    ECO: 80 cells added, resized or moved, 160 nets changed, 527 neighbour cells, 1096 nets routed again
    ECO route 1: 0 violations after 759 s
    repaired 2 SS  core_clk    setup WNS      2.3 ps, TNS        0.0 ps, failing     0; hold WNS      8.8 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    308.3 ps, TNS        0.0 ps, failing     0; hold WNS      1.1 ps, failing     0

The leakage stage then took 10,139 of 10,658 data cells and 2,796 of 3,194 clock cells to a
higher threshold voltage::

    core_clk at SS: skew 63.6 ps before, 58.1 ps after; insertion 327.5 ps before, 339.9 ps after

Sign-off
--------

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst paths::

    setup/func/SS  +2.8 ps   g_lane[8].u_lane_fifo.read_gray_q[0] to a bank entry fine gate (_57580_/ENA)
    hold/func/FF   +4.0 ps   g_bank[1].u_bank.entry_candidate_q[1][28] to g_bank[1].u_bank.u_sram.wdata[28]
    slew/func/TT   42.8 ps (at most 60) at g_slot[3].u_slot_port.nonzero_q[1]/CLK
    ir drop/VDD    1.88% (at most 2.5)
    power total    29.08 mW on the run test=sustained, mode func, corner SS

Setup at SS is thin. Its worst path is the one that global route showed: the FIFO read
pointer into the enable of a bank entry gate, whose clock arrives about 130 ps before the
flops' own.

Own checks
----------

Scan shift, the four-state simulation, the clock report and the area report pass, and the
views read back at SS, TT and FF. The power ratio fails::

    PASS  clock report: core_clk, lanes and rx_fclk within their limits at SS, FF, TT
    PASS  area report: utilisation 53.7%, outline 0.750, SLVT 1.5%, 50709 cells
    FAIL  power ratio: idle is 55.7% of full load, limit 15%
    checks: 4 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r22
   * - setup at SS, hold at FF (sign-off)
     - +21.4 ps, +3.0 ps
     - +2.8 ps, +4.0 ps
   * - core_clk skew and insertion at SS
     - 81.2 and 333.6 ps
     - 58.1 and 339.9 ps
   * - rx_fclk insertion at SS, from the port
     - 153.9 to 157.6 ps
     - 124.7 to 127.7 ps
   * - lane spread, worst lane at SS
     - 7.9 ps
     - 14.8 ps
   * - SLVT share, cells
     - 6.8%, 50,039
     - 1.5%, 50,709
   * - idle and full-load power, standard cells at SS
     - 6.61 and 10.69 mW
     - 5.07 and 9.11 mW
   * - idle leakage
     - 1.31 mW
     - 0.46 mW
   * - idle over full load
     - 61.8%
     - 55.7%

Power
-----

``make power-table`` wrote ``runs/power_ratio.txt`` from this run. Against r18, idle fell by
1.54 mW: 0.85 mW of leakage (the leakage stage, attempt a), 0.20 mW of core_clk trunk, 0.25 mW
of padding and 0.16 mW at the clock pins of always-clocked core flops (171 against 316), and
the register file's own clock from 0.08 to 0.04 mW (the RTL gating, attempt b). Full load fell
by 1.58 mW, mostly leakage as well, so the ratio moved only from 61.8% to 55.7%.

The receive side sets the floor. The rx_fclk trees and the 903 always-clocked capture, CRC and
alignment flops take 1.40 mW of clock power in idle and in full load alike, and the lane front
ends 1.05 mW of data power, so the rx domain alone is 2.45 mW, 27% of the full load. The
core_clk tree above and below the gates takes 1.18 mW more in idle, padding included.

Not run: the formal proofs, which do not depend on the layout.
