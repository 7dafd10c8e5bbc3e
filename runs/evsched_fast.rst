1.0 GHz grade layouts
=====================

The grade ``evsched_fast`` was laid out in A's outline and arrangement from
its own netlist, synthesized at 1.0 ns from the RTL frozen at c61ee15.
Every layout below was built by ``make`` with ``FLOW_VARIANT`` set, at 8
threads, from the flow of commit ab600ae or later, and read with the flow's
own figures: ``make timing`` (setup at SS, hold at SS and FF, with the
grade's constraints, wires estimated before routing and extracted after
it), which also ranks the paths by family, the router's overflow at the end
of global routing, and the own checks for skew, clock-pin transition, SLVT
share, idle ratio, hold buffers and data-net transition.

Synthesis
---------

Synthesis at 1.0 ns gave 72,572 cells and 13,420 registers, against
72,771 cells at A's 1.111 ns, and reported the clock met with 2 ps to spare
by its own estimate of the layout. Its report of ideal-clock paths with
wires by fanout had all 20 worst paths in the mark network::

   worst slack -150.6628
   Endpoint u_mm.mk_row[1]$_DFFE_PP_/D, slack -150.6628
   Startpoint u_mm.held_left[4]$_SDFF_PP0_/CLK, rising edge of clk
   Endpoint u_mq.buffer_block[63]$_DFFE_PP_/D, slack -135.4245
   Startpoint u_mq.fill[3]$_SDFF_PP0_/CLK, rising edge of clk

That is 15 lane-packing endpoints of the mark merge (``mk_row`` and
``mk_half``) and 5 of the mark queue head. A's synthesis at 1.111 ns read
-141.1 ps on the same kind of report.

First placement
---------------

The first placement kept A's floorplan, density and pins. With scan flops,
clock gates, 5% OCV and the uncertainties in, and ideal clocks, ``func``
read -245.9 ps of setup (TNS -5.4 ns) and +6.4 ps of hold at FF::

   family into macro u_walker.g_bank[4].u_bank.u_ram.u_ram | 9 | 6 | -245.9 | u_walker.g_bank[4].u_bank.u_ram.u_ram/addr_in[5] | u_reg.list_re$_SDFF_PP0_/QN
   family into macro u_walker.g_bank[5].u_bank.u_ram.u_ram | 9 | 9 | -222.1 | ...
   family into macro u_walker.g_bank[3].u_bank.u_ram.u_ram | 8 | 7 | -41.3 | ...
   family mark network from the walker | 77 | 1 | -6.6 | u_mq.buffer_block[54]$_DFFE_PP_/D | u_walker.g_bank[1].u_bank.slot_full[2]$_SDFFE_PP0P_/QN
   family u_reg | 10 | 0 | 3.8 | u_reg.core_rdata[5]$_DFFE_PP_/D | u_reg.core_state[0]$_DFFE_PP_/QN
   family mark network | 11 | 0 | 12.9 | u_mm.mk_row[1]$_DFFE_PP_/D | u_mm.held_left[4]$_SDFF_PP0_/QN
   family bitmap bank | 61 | 0 | 16.5 | ...
   family level control | 8 | 0 | 29.3 | u_level.outstanding[7]$_SDFF_PP0_/D | u_issue.iss_valid[2]$_SDFF_PP0_/QN

Only two families failed. The addresses of all eight fanout RAMs missed by
41 to 246 ps on paths from the register port's list-read flag through the
address select of each walker bank and down the pin channel, where the
design repair had put four slew buffers (about 230 ps) on the channel wire.
The mark queue missed by 6.6 ps from a walker bank's slot flags. The bank
gate enables had +190.7 to +251.6 ps with ideal clocks.

The layout was taken through the tree and global routing without a change,
to see what the timing repair after the tree leaves before any fix is
chosen. At global routing ``func`` read -16.9 ps (TNS -84 ps): the inputs of five fanout
RAMs (walker banks 0, 2, 3, 4 and 7, -3.5 to -16.9 ps) and one cycle-2
read (walker bank 6, -2.6 ps). Every gate enable passed, the bank gates
with +46.8 to +50.1 ps, and level control had +0.4 ps. The overflow was
42 tracks before the router's last passes, the same as A's.

.. figure:: evsched_fast_grt.png

   The grade's placement at global routing: placement density (red is
   high) and a cross at each edge that the router's report lists as
   overflowing.

First routed layout (SRAM clocks aimed 30 ps ahead, as in A)
------------------------------------------------------------

This layout is rebuilt by ``make finish FLOW_VARIANT=fast_a30
SRAM_CLOCK_LEAD=30 SRAM_CLOCK_RETAP_REPEATERS=0`` on the final flow, which
gave the same filled database. Routed, the first layout met every target
by the flow's figures, and the
sign-off command's ``slack`` and ``electrical`` groups passed on it (42 and
13 items) with +32.0 ps of setup and +5.1 ps of hold::

   PASS  electrical   13 of 13 items passed, 568 s
   PASS  slack        42 of 42 items passed, 569 s
   figures: period_ns=1 setup_slack_ns=0.031964 hold_slack_ns=0.005126

Its skew was the nearest to its limit, 72.3 ps at SS against 80 (70.5 ps
with the sign-off parasitics). The earliest sinks were the bitmap register
files, 16 to 56 ps ahead of the mean register arrival, and the fanout RAMs
of walker banks 2 and 3, 42 to 44 ps ahead, while the registers spread over
37 ps. The bitmap register files have over +500 ps of setup out and
+46 ps or more in, so their lead served only hold, and the fanout RAMs with
a lead had +100 ps or more out.

Final layout (SRAM clocks aimed 15 ps ahead, repeaters tapped again)
--------------------------------------------------------------------

The grade takes the derivative's SRAM clock settings: an aim of 15 ps and
each repeater moved up the tree once its stage is known. This brings every
SRAM clock pin within 22 ps of the mean register arrival.

.. list-table:: First and final routed layout of the grade (flow extraction, SS unless stated)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - aim 30 ps
     - aim 15 ps, repeaters tapped again
   * - setup slack ``func``
     - +18.1 ps (level control)
     - +29.9 ps (mark network)
   * - hold slack, FF, 10 ps uncertainty
     - +5.1 ps
     - +6.0 ps
   * - skew SS / TT / FF
     - 72.3 / 52.4 / 40.6 ps
     - 42.1 / 30.9 / 26.8 ps
   * - worst clock-pin transition
     - 58.6 ps
     - 59.3 ps
   * - SRAM clock lead, bitmap register files
     - +15.8 to +55.8 ps
     - +0.3 to +21.6 ps
   * - SRAM clock lead, fanout RAMs
     - -7.0 to +43.6 ps
     - -5.3 to +14.0 ps
   * - worst fanout RAM slack in / out
     - +29.5 / +36.5 ps
     - +50.8 / +39.5 ps
   * - SLVT share
     - 5.7%
     - 7.2%
   * - idle / full load, workload at 1.0 ns
     - 11.8% (2.16 of 18.27 mW)
     - 12.4% (2.29 of 18.44 mW)
   * - hold buffers
     - 1.83% of cell area
     - 1.74%
   * - data nets over 90 ps
     - 0
     - 0

The lower aim moved slack from the bitmap register files' outputs, where it
was not needed, and closed the skew to 42 ps. The idle ratio rose by 0.6
points with 1.5 points more SLVT cells, which the timing repair after the
new tree took. The layout routed with no router violation.

.. figure:: evsched_fast.png

   The grade's routed layout: A's arrangement, with the fanout RAM belt
   along the south edge and the bitmap column near the east edge.

Whole sign-off
--------------

The first whole run with ``--record`` (40 minutes at ``-j 8``) passed every
group but ``power`` and ``ir``: the bench's workload runs at its default
clock of 1.111 ns unless told otherwise, and ``power`` refuses a workload
that does not run at the signed-off period. The configuration now passes
``+period_ns=1.0`` to the workload run, and the second whole run with
``--record`` on the same layout passed::

   PASS  slack        42 of 42 items passed, 1056 s
   PASS  electrical   13 of 13 items passed, 1053 s
   PASS  power        4 of 4 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 1809 s
   PASS  clocks       16 of 16 items passed, 2394 s
   SIGNOFF PASS evsched_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS 0.04038 ns (at least 0), u_walker.g_bank[1].u_bank.u_ram.u_ram/rd_out[116] to u_walker.g_bank[1].u_bank.chains_owned[1]$_SDFF_PP0_/D
   hold/func/FF 0.005899 ns (at least 0), reg_wdata[11] to u_reg.wdata_hold[11]$_DFFE_PP_/D
   slew/func/SS 0 pins over; worst rebuffer9905/A 0.07809 ns (at most 0.09)
   drop/VDD 1.8722 % (at most 3), 11.8 mV at g_map[2].u_bank.u_ram.u_ram (227.62, 109.008)
   drop/VSS 2.4667 % (at most 3), 15.5 mV at g_map[0].u_bank.u_ram.u_ram (227.62, 41.424)
   total 41.97 mW on the run test=workload +period_ns=1.0, mode func, corner SS

``make checks-fast`` on the same layout and the sign-off parasitics passed
every own check: skew 40.6 / 32.0 / 27.7 ps (SS / TT / FF), clock pins
60.4 ps, SLVT 7.2%, idle ratio 12.5% (2.27 of 18.25 mW at 1.0 ns), hold
buffers 1.74%, 16 chains of 832 or 833 flops, no data net over 90 ps, and
the reset and views checks. The DRC deck ran on the command's sample of 99
of the die's 494 windows; six further draws on the release layout raised
the windows checked to 290, with no marker beyond the stock rules (`DRC
windows <drc_windows.rst>`_), and the rest is unchecked.

Each SRAM macro
---------------

Lead of each SRAM clock pin over the mean register arrival, from ``make
checks-fast`` with the sign-off parasitics (a bitmap register file's
``wclk`` lies within 0.6 ps of its ``rclk``), and the worst setup slack into
and out of each macro at SS from ``make timing`` on the routed layout (flow
extraction). Of the 2,745 hold buffers, 119 lie on paths into SRAM inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 16 17

   * - macro
     - lead SS (ps)
     - lead TT (ps)
     - lead FF (ps)
     - slack in (ps)
     - slack out (ps)
   * - bitmap register file 0 (``rclk``)
     - -0.2
     - -4.1
     - -5.8
     - +83.6
     - +557.9
   * - bitmap register file 1
     - +16.0
     - +7.8
     - +3.6
     - +127.2
     - +598.2
   * - bitmap register file 2
     - +20.9
     - +11.4
     - +6.5
     - +106.1
     - +592.7
   * - bitmap register file 3
     - +1.3
     - -0.7
     - -1.6
     - +56.9
     - +519.0
   * - fanout RAM, walker bank 0
     - +10.2
     - +3.8
     - +0.7
     - +72.0
     - +50.5
   * - fanout RAM, walker bank 1
     - -5.5
     - -6.4
     - -6.8
     - +62.8
     - +39.5
   * - fanout RAM, walker bank 2
     - -7.4
     - -6.7
     - -6.1
     - +71.8
     - +111.6
   * - fanout RAM, walker bank 3
     - -9.9
     - -8.6
     - -7.8
     - +53.1
     - +71.6
   * - fanout RAM, walker bank 4
     - -6.4
     - -7.8
     - -8.5
     - +54.1
     - +101.1
   * - fanout RAM, walker bank 5
     - +3.9
     - -1.6
     - -5.1
     - +51.2
     - +99.2
   * - fanout RAM, walker bank 6
     - -1.0
     - -6.3
     - -9.3
     - +50.8
     - +101.1
   * - fanout RAM, walker bank 7
     - -2.7
     - -7.4
     - -10.1
     - +63.0
     - +126.7

The sign-off run's worst setup path is the cycle-2 read of walker bank 1's
fanout RAM (+40.4 ps with the sign-off parasitics), the RAM with the lowest
slack out, which lags the mean by 5.5 ps. A lead there would move slack
from its inputs (+62.8 ps) to its outputs.

Threshold voltage and idle ratio at each repair
-----------------------------------------------

Measured on the final flow with ``scripts/slvt_share`` and
``scripts/power_ratio`` (SS, workload at 1.0 ns, wires from placement
before routing):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - SLVT
     - idle / full load
     - ratio
   * - after the clock tree and its timing repair
     - 9,267 (9.4%)
     - 2.53 / 18.69 mW
     - 13.6%
   * - after global routing and its repair
     - 7,202 (7.2%)
     - 2.36 / 18.48 mW
     - 12.7%
   * - routed, flow extraction
     - 7,202 (7.2%)
     - 2.29 / 18.44 mW
     - 12.4%

The repair at global routing sized 10,972 cells, 7,302 of them to another
threshold voltage, and returned 2,065 SLVT cells to LVT or RVT before
detailed routing. The ratio after the clock tree, 13.6%, is the nearest to
the limit of any stage. With the sign-off parasitics the routed ratio is
12.5% (2.27 of 18.25 mW).

The first measurements of this record ran the workload at the bench's
default clock of 1.111 ns, because the power-ratio check took its period
from the design file: 14.3% after the tree, 13.4% after global routing and
13.1% routed. The check now takes the grade's 1.0 ns, and the whole
sign-off's power run failed on the same cause until its workload named the
period (``period/clk``: the workload runs clk at 1.112 ns, and the mode func
signs it off at 1 ns).

Not done
--------

No gate was lowered or cloned, the mark queue head was not moved, and no
change was made for level control or the bitmap banks, because none of
these families failed after the clock tree's timing repair. The cycle-2
read and the fanout RAM inputs were closed by the flow's own repair. The
runs between the placement and the final layout were not detail-routed
separately, and the SRAM clock aim was not tried at other values.
