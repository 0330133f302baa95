r17: hold buffers by path class, and the SRAM clock lead
========================================================

``scripts/hold_report.tcl`` (``make hold-report HOLD_STAGE=eco``) counts the hold buffers of a
stage's database by the class of the worst hold path through them, with the endpoint's clock
and the stage that added each buffer. A string of hold buffers is timed once, through its
last buffer. A buffer whose worst hold path fits no class, or that has no hold path at all,
fails the report, and ``make hold-faults`` shows that on a buffer put on the ``scan_en`` net,
which has no hold check. The classes are:

.. list-table::
   :header-rows: 1

   * - class
     - worst hold path through the buffer
   * - scan shift
     - into a scan input (SI) or a ``scan_out`` port, or from a ``scan_in`` port
   * - lane input
     - from an ``rx_data`` port
   * - other input
     - from any other input port (``xing_number``, APB)
   * - crossing
     - launched and captured on different clocks
   * - output
     - to an output port
   * - core to core
     - within one clock, to a register or to an SRAM input

On the design of r16 (commit ``1c84d41`` through detailed route, then the incremental ECO
stage), with the parasitics extracted after the ECO:

.. list-table::
   :header-rows: 1

   * - class
     - clock
     - tree
     - global route
     - ECO
     - total
   * - scan shift
     - core_clk
     - 669
     - 453
     - 7
     - 1,129
   * - scan shift
     - rx_fclk0, 1, 2
     - 9
     - 11
     - 0
     - 20
   * - scan shift
     - pclk
     - 2
     - 0
     - 0
     - 2
   * - other input
     - core_clk
     - 28
     - 4
     - 0
     - 32
   * - other input
     - pclk
     - 86
     - 2
     - 0
     - 88
   * - core to core, register
     - core_clk
     - 227
     - 91
     - 2
     - 320
   * - core to core, SRAM
     - core_clk
     - 1,300
     - 9
     - 12
     - 1,321
   * - all
     -
     - 2,321
     - 570
     - 21
     - 2,912

No lane hold chain was needed in this build, and no buffer serves a lane input, a crossing
(every crossing has its hold check cut in the constraints) or an output.

SRAM inputs, the largest class
------------------------------

Each of the six SRAMs took about 218 buffers, about three a pin and up to five, on its
``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` pins. The fakeram has one typical view, so its 50 ps hold applies at
FF as well, where a flop's clock to QN is about 30 ps. The worst string, on the tree stage's
database::

    g_bank[4].u_bank.u_sram.wdata[2]$_DFF_P_/CLK   151.6 ps   launch clock at FF, early
    ... hold5898, hold4040, hold5899, _49246_, hold5900, hold4041
    g_bank[4].u_bank.u_sram.u_ram/wd_in[2]          255.8 ps   data arrival
    g_bank[4].u_bank.u_sram.u_ram/clk               191.1 ps   capture clock at FF, late
    clock uncertainty 8.0, pessimism -7.6, library hold time 50.0, slack 14.3 ps

Before repair, each SRAM clock came 26 to 45 ps after its input registers in the hold check
at FF, and 46 to 66 ps at SS, with hold slack down to -36.7 ps at FF
(``g_bank[4]``, ``wd_in[40]``). The tree stage padded every SRAM branch to the common 310 ps
target, like the latest registers, while the registers that feed the SRAM ended near 291 ps
at SS. The SRAM branch is a long wire with LVT padding from the root gate at the south pin,
and at FF it keeps more of its SS delay than the register branches do: 191 against 152 ps in
the hold check at FF, where the late arrivals at SS are 306 and 291 ps. The specification had planned the SRAM clock pins 25 ps
ahead of their registers for this reason, which the tree did not build.

Fix
---

``flow/cts.tcl`` now pads each SRAM branch to 25 ps before the target: an SRAM clock pin counts
as 25 ps later than it arrives when the branches are padded (``sram_lead``). The change is the
variable and three lines in ``sink_ranges``. The tree and repair stages ran on the stitched
database of ``1c84d41`` with ``THREADS=4``, and the hold report on each result. The tree as
built, before padding, came out as in the ``1c84d41`` run with ``THREADS=8`` (sinks from 194.0
to 351.1 ps, 1,010 cells made SLVT), so the columns differ only from the padding on.

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - ``1c84d41``
     - lead 25 ps
     - lead 30 ps
     - lead 40 ps
   * - hold buffers added by repair
     - 2,321
     - 1,663
     - 1,535
     - 1,314
   * - of them on SRAM inputs
     - 1,308
     - 640
     - not counted
     - 289
   * - hold endpoints before repair, worst at FF
     - 1,235, -38.5 ps
     - 1,141, -21.3 ps
     - 1,098, -21.3 ps
     - 1,012, -21.3 ps
   * - after repair: hold at FF, setup at SS
     - +8.6, +11.1 ps
     - +8.6, +11.0 ps
     - +8.6, +11.0 ps
     - +8.6, +11.0 ps
   * - SRAM clocks at SS
     - 297.3 to 310.6 ps
     - 263.7 to 282.7 ps
     - 256.4 to 279.5 ps
     - 250.2 to 265.4 ps
   * - core_clk skew at SS, placement parasitics
     - 34.8 ps
     - 55.9 ps
     - 63.2 ps
     - 69.4 ps

Padding comes in steps of about 20 ps, and an SRAM branch whose natural latency is within
one step of its aim gets no pad, so the 25 ps lead came out at 27 to 46 ps. The skew limit
bounds the lead. On the r16 layout the registers' clocks spread from 269.9 to 318.8 ps at SS
once extracted, and the SRAM clocks read 3 to 16 ps earlier extracted than on placement
parasitics. With the placement shifts of the 25 ps lead, the SRAM clocks would read 260 to
274 ps extracted, for about 59 ps of skew against 49 ps now and the 80 ps limit. The shifts
of a 40 ps lead give about 77 ps, too close to the limit, so the specification's 25 ps
stands.

Not done
--------

- The lead was not taken through routing, so the extracted skew, the sign-off hold and the
  buffer count after global route and ECO rest on the tree stage alone.
- The scan shift class (1,151 buffers in all, 453 of them added at global route) is the
  next largest and is left as it is.
