r24: release 1.0 through make signoff
=====================================

r24 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit
``9b25eac``, from an empty build folder, and is the run of release 1.0. Against r22 it carries
the part of power attempt (c) that stays after commit ``4f01607``: a root gate for the FIFO read
sides of each bank's two lanes, the crossbar select gate shut in crossings without a
candidate, the strobe number loaded with the strobe and the rx-reset synchronisers at half
rate. The bank entry and tracking registers and the slot valid and crossing-number registers
are back on the ungated branch, where r22 had them. It also carries the ECO route's retry in a
new session (``d1c9097``), which this run did not need. The run took 2 h 45 min, from 08:57 to
11:40 on the machine's clock, beside a CI run and some short probes.

Flow
----

The tree stage made 37 root gates LVT, took 1,371 late cells to SLVT and padded core_clk to
sinks from 286.8 to 330.1 ps on placement parasitics (r22: 288.0 to 322.1 ps). The latest
branch is slot 3's data gate, whose two halves sit behind fine gates below it, as in r22, and
which lies farthest from the core_clk pin. Tree repair added 2,278 hold buffers (r22: 2,194).

Global route came out at -51.6 ps of setup at SS on 10 endpoints before repair and +0.3 ps
after it, against r22's -66.0 and -31.9 ps. The writer gate's enable is back to r22's terms,
and the fine-gate enables of the bank entry registers, r22's worst class, are clocked from
the ungated branch again. Detailed route ended with no violation, and both ECO rounds routed
clean at their first attempt::

    routed     SS  core_clk    setup WNS     -3.8 ps, TNS       -4.4 ps, failing     2; hold WNS     -0.4 ps, failing     1
    routed     FF  core_clk    setup WNS    289.7 ps, TNS        0.0 ps, failing     0; hold WNS     -1.0 ps, failing     1
    ECO: 9 cells added, resized or moved, 19 nets changed, 52 neighbour cells, 129 nets routed again
    ECO route 1: 0 violations after 692 s
    ECO: 24 cells added, resized or moved, 48 nets changed, 161 neighbour cells, 370 nets routed again
    ECO route 1: 0 violations after 811 s
    repaired 2 SS  core_clk    setup WNS      4.3 ps, TNS        0.0 ps, failing     0; hold WNS      7.0 ps, failing     0
    repaired 2 FF  core_clk    setup WNS    291.5 ps, TNS        0.0 ps, failing     0; hold WNS      3.1 ps, failing     0

The leakage stage took 9,644 of 10,165 data cells and 2,899 of 3,271 clock cells to a higher
threshold voltage::

    setup WNS at SS: 4.3 ps before, 4.8 ps after
    hold WNS at FF: 3.1 ps before, 4.1 ps after
    core_clk at SS: skew 67.6 ps before, 58.0 ps after; insertion 331.9 ps before, 340.0 ps after

Sign-off
--------

``SIGNOFF PASS berounka_tmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The worst figures::

    setup/func/SS   +4.8 ps   bank_control[62] to g_bank[3].u_bank.u_gate_writer.u_icg/ENA
    hold/func/FF    +2.7 ps   scan_in[0] to g_bank[0].u_bank.entry_candidate_q[31]/SI, the same in shift
    hold/func/TT    +5.8 ps   bank_control[56] to g_bank[1].u_bank.committed_q[26][0]/SI
    slew/func/TT    51.1 ps (at most 60) at g_slot[3].u_slot_port.nonzero_q[1]/CLK
    port skew/TT    20.0 ps (at most 44.6) for core_clk, 23.3 ps (at most 89.1) for rx_fclk1
    signal slew     292.6 ps (at most 320) at slot3_data[68]/SI, SS
    ir drop/VDD     1.88% (at most 2.5)
    power total     28.96 mW on the run test=sustained, mode func, corner SS

The mutant draw leaves one survivor, number 22, which is the mutation that earlier draws
numbered 24 and that ``formal/mutant24`` proves unable to reach an output.

Own checks
----------

Scan shift, the four-state simulation, the clock report and the area report pass, and the
views read back at SS, TT and FF. The power ratio fails::

    PASS  scan shift: 8 chains, 12680 flops, each bit out after exactly its chain length
    PASS  xprop: no output unknown after reset in 33834 checks
    PASS  clock report: core_clk, lanes and rx_fclk within their limits at SS, FF, TT
    PASS  area report: utilisation 53.7%, outline 0.750, SLVT 1.6%, 50787 cells
    FAIL  power ratio: idle is 53.4% of full load, limit 15%
    checks: 4 passed, 1 failed
    PASS  views SS
    PASS  views TT
    PASS  views FF

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - setup at SS, hold at FF (sign-off)
     - +2.8 ps, +4.0 ps
     - +4.8 ps, +2.7 ps
   * - core_clk skew and insertion at SS
     - 58.1 and 339.9 ps
     - 58.0 and 340.0 ps
   * - rx_fclk insertion at SS, from the port
     - 124.7 to 127.7 ps
     - 127.9 to 129.7 ps
   * - lane spread, worst lane at SS
     - 14.8 ps
     - 12.9 ps
   * - clock pin slew at TT
     - 42.8 ps
     - 51.1 ps
   * - SLVT share, cells
     - 1.5%, 50,709
     - 1.6%, 50,787
   * - hold buffers from tree repair, in all
     - 2,194, --
     - 2,278, 3,055
   * - idle and full-load power, standard cells at SS
     - 5.07 and 9.11 mW
     - 4.82 and 9.02 mW
   * - idle over full load
     - 55.7%
     - 53.4%

Power
-----

``make power-table`` wrote ``runs/power_ratio.txt`` from this run. Against r22, idle fell by
0.25 mW and full load by 0.10 mW. By unit, idle fell in the clock tree (2.54 to 2.45 mW), the
crossbar (0.12 to 0.05 mW, the select gate shut in crossings without a candidate), the
sequencer (0.14 to 0.10 mW, the strobe number and the half-rate rx-reset copies) and the lane
FIFOs (0.41 to 0.37 mW, the read-side gates). The ungated core_clk branch now has 105 flops,
whose clock pins take 0.11 mW in idle, and the 36 trunk buffers above the gates 0.39 mW.

The receive side still sets the floor. The rx_fclk network takes 1.40 mW of clock power in
idle and the lane front ends 1.05 mW of data power, 2.45 mW together, which is 27% of the full
load before any core_clk power is counted. r23 measured 50.4% with all of attempt (c), but with
setup, core_clk skew and insertion missed (``r23_regroup_trial.rst``).

Hold buffers
------------

``make hold-report HOLD_STAGE=eco`` on this run's ECO database counts 3,055 hold buffers in
2,483 strings, none unclassed::

    class                    clock          cts  groute     eco   total
    scan shift               core_clk       627     514       9    1150
    other input              pclk            85       1       0      86
    core to core, register   core_clk       440     182      19     641
    core to core, SRAM       core_clk      1044      15       0    1059
    all                                    2278     749      28    3055

Scan shift is the largest class, and more than half of it comes in at global route, where the
routed clock wires move the arrivals of neighbouring chain flops. The SRAM class is one string
for each SRAM input, set by the 50 ps hold of the typical-only SRAM view. A larger SRAM clock
lead would shorten those strings but push core_clk skew over its limit, as r18 showed. Neither
class was changed in this run.

Not run here: ``make formal``, which does not depend on the layout and passed at commit
``4f01607``. CI (``.ci/run``) passed on commit ``9b25eac`` in a clean clone with an empty HOME
and THREADS=4: 4 passed, 0 failed, in 11 min 26 s.
