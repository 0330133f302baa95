r33: release 1.1 rebuilt from an empty build folder
===================================================

r33 is ``make signoff THREADS=8`` in a clean clone of commit ``b99db1f``, the commit of release
1.1, with an empty build folder, followed by ``make hold-report``. Run r32, the release run,
had taken the stages from synthesis to the ECO stage from run r28, so release 1.1 had not yet
been built from nothing. r33 started at 22:04 and ended at 00:17 on the machine's clock
(2 h 12 min): synthesis to global route in 11 minutes, detailed route 18, the ECO stage 41,
the leakage stage 10, and the sign-off command with the project's checks and the views
read-back the rest.

Result
------

The layout repeats r32's exactly. The final DEF is the same file, and the final SPEF and the
ECO stage's extracted parasitics (routed, round 1 and repaired) differ from r32's only in their
date line. The GDS differs only in its time stamps. All 124 figures of the sign-off report are
equal to r32's but two::

    control_mutants_percent    r32 100.0   r33 95.0
    rtl_simulation_s           r32 8.94    r33 9.3

The sign-off command's verdict differs, for reasons outside the layout::

    SIGNOFF FAIL berounka_tmux (not signed off): 27 passed; failed: lock, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  lock         1 of 2 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 28.315, recorded as 28.957 (within 0.579)

- The lock now holds the 16-lane level's limits as well, which ``b99db1f`` predates, so its
  checkout misses one locked file. The project's head carries it.
- ``runs/signoff.csv`` at ``b99db1f`` predates r32, whose ``--record`` wrote the 28.31 mW that
  r33 measures too. The commit that took r32's figures in came after ``b99db1f``.
- Control mutants read 95% because mutant 105 was not decided within the sign-off command's
  time limit on the loaded machine (r33 ran beside other work) and counted as a survivor, as in
  CI on the final head of 1.1. ``formal/mutant106`` proves it unreachable.

The project's checks gave what r32 gave: scan shift through 8 chains of 12,680 flops, the
four-state check in 33,834 samples, the clock report, the area report (53.4%, 49,889 cells)
and the views read-back at SS, TT and FF pass, and the power ratio fails at 47.2%.

Repeatability
-------------

The r32 record puts the spread of the global-route stage at about 3.4 ps of pre-ECO setup,
through ``optimize_mirroring``. r33's global-route log mirrored 14,818 cells against r28's
14,817, yet its routed database, its extracted wires and everything after them came out the
same, so one more flip in that count did not reach the routed result this time. r33 is within
the stated spread, at zero.

Hold buffers by class
---------------------

``make hold-report`` on r33's ECO-stage database, which is r32's layout too (r32 did not run
it)::

    class                    clock          cts  groute     eco   total
    scan shift               core_clk       259     266       5     530
    scan shift               pclk             1       1       0       2
    scan shift               rx_fclk0         3       4       0       7
    scan shift               rx_fclk1         0       5       0       5
    scan shift               rx_fclk2         2       3       0       5
    other input              core_clk        25       1       0      26
    other input              pclk            86       4       0      90
    core to core, register   core_clk       356     105     324     785
    core to core, register   rx_fclk0         0      13       0      13
    core to core, register   rx_fclk1         0       4       0       4
    core to core, register   rx_fclk2        25      29       0      54
    core to core, SRAM       core_clk      1008      43       5    1056
    all                                    1765     478     334    2577
    2577 hold buffers in 2140 strings, 0 not classed

The SRAM inputs still take 41% of the hold buffers, nearly all from the tree stage, where the
fakeram's 50 ps hold (55 ps with the derate) at every corner meets the 15 ps SRAM clock lead.
The scan shift paths take 21%, and the ECO stage's own repair went almost all to core
registers.

What was not run
----------------

Neither CI nor ``make formal`` was run on ``b99db1f`` again for this record.
