Layouts of release 1.5
======================

A, B, C, the derivative and the grade were laid out once more from the RTL
of commit a2eb29e, which takes D's changes to level control, the bitmap
banks and the register port into every product. On the earlier RTL the
testbench's ``latency`` run measured a return-to-issue latency of 13 cycles
after a jump and a full pass of 126 cycles, and both ``reg_reset`` runs
failed on the stale acknowledge. On this RTL every run of the bench passes
(``return_latency`` 7, ``full_pass_cycles`` 63), as on D's.

A was laid out by ``make finish`` (8 threads), B by ``make eco`` on the new
routed A database and C by ``make eco-c`` on the new routed B database. The
grade and the derivative were new runs of their flows. Each was read with
the flow's own figures (``make timing TIMING_STAGE=6_final``), a whole
sign-off run with ``--record`` (``-j 4``) and the own checks. D's patched
sources are unchanged, and ``make layout-d`` rebuilt D's database with the
SHA-1 of release 1.4 (73ab250a305c8153).

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist
     - cells
     - registers
     - earlier RTL
   * - A, B, the derivative (``build/flow/synth``)
     - 74,950
     - 13,445
     - 72,771 and 13,420
   * - C and D (``build/flow/synth_c``, ``synth_d``)
     - 74,644
     - 13,447
     - 72,522 and 13,422 (C)
   * - the grade at 1.0 ns (``build/flow/synth_fast``)
     - 74,217
     - 13,445
     - 72,572

C's and D's netlists are the same, since their sources are.

Layouts
-------

Flow figures with the flow's extraction, hold with the product's own
uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - A
     - B
     - derivative
     - grade
   * - setup WNS, ``func`` and ``shift``, SS (ps)
     - +29.2, +236.2
     - +29.2 (ECO log)
     - +24.3, +130.1
     - +23.1, +219.5
   * - hold WNS, SS and FF (ps)
     - +24.8, +8.9
     - +6.1 (ECO log)
     - +24.1, +5.1
     - +21.4, +5.5
   * - overflow after global routing
     - 23 tracks on 23 edges
     - incremental
     - 95 tracks on 95 edges
     - 3 tracks on 3 edges
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - run time
     - 4 min 41 s
     - 1 min 1 s (ECO)
     - 3 min 50 s
     - 4 min 12 s

The B ECO touched 406 of A's cells (237 added, 169 resized, none moved),
against 304 on the earlier A layout, and routed 657 nets again. The C ECO
touched 7 cells, as before: the two second stages swapped to plain flops,
the two third stages with an inverter each and one OR gate.

Derivative hold after routing
-----------------------------

The first runs of the derivative's flow on this RTL (4 threads) left one
hold miss at FF after routing, on the first flop of scan chain 12, where
repair at global route had aimed at 5 ps::

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_walker.g_bank[0].u_bank.slot_word[139]$_DFFE_PP_
     179.6  clock network delay (propagated)
      12.1  port_buffer33307/Y (BUFx2_ASAP7_75t_R)
      16.3  hold44933/Y (BUFx4_ASAP7_75t_R)
      16.5  hold44934/Y (BUFx4_ASAP7_75t_R)
     209.2  clock network delay (propagated), capture
      10.0  clock uncertainty
      -2.4  slack (VIOLATED)

The run with the repair margin raised from 5 to 10 ps (shown above) missed
by more on the same path, so the margin was set back and the flow repairs
hold once more after detailed routing (``flow/post_detail_route.tcl``): the
layout is extracted, hold is repaired toward 5 ps with the clock tree held,
only new and resized cells move, and only their nets are routed again. In
the layout that was kept (8 threads) the step read +5.5 ps of hold before
its repair and +7.7 ps after it with the flow's constraints, touched 469
cells and routed 487 nets again. Why it touched cells while the
extracted layout already met the margin was not traced, and whether the
8-thread layout alone would have missed at FF was not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - derivative, hold at FF (flow extraction)
     - margin 5 ps (4 threads)
     - margin 10 ps (4 threads)
     - margin 5 ps, repaired after routing (8 threads)
   * - worst hold slack (ps)
     - -0.6
     - -2.4
     - +5.1
   * - setup WNS, ``func`` (ps)
     - +24.3
     - +11.5
     - +24.3

Sign-off
--------

Each layout's first whole run (``signoff run signoff/NAME.toml -j 4
--record``) wrote its figures to ``runs/signoff.csv``. Four runs shared
the machine at first, and at 47 GB the kernel killed two processes: C's
run, which was started again once B's had ended, and the router of the
grade's ``routing`` check, which then failed with::

   ERROR routing      4 of 5 items passed, 2628 s
           error rules: openroad exited with -9

Every other check of the grade's run passed, and ``signoff run
signoff/evsched_fast.toml --only routing --record`` passed alone (5 of 5
items). ``make signoff`` now starts at most three whole runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - figure (sign-off)
     - A
     - B
     - C
     - derivative
     - grade
   * - verdict
     - PASS, 29 passed
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 29 passed
     - FAIL (routing), 28 passed
   * - setup WNS, ``func`` and ``shift``, SS (ps)
     - +43.1, +252.3
     - +43.1, +250.6
     - +43.1, +253.2
     - +36.5, +143.0
     - +29.7, +227.4
   * - hold WNS, FF, TT and SS (ps)
     - +9.2, +14.1, +24.6
     - +6.1, +11.4, +24.1
     - +6.1, +11.4, +24.1
     - +7.6, +13.2, +23.9
     - +7.0, +12.6, +26.9
   * - worst data transition at SS (ps)
     - 88.6 (limit 120)
     - 88.5 (limit 90)
     - 88.5 (limit 90)
     - 76.7 (limit 90)
     - 77.3 (limit 90)
   * - IR drop, VDD and VSS
     - 1.68%, 2.23%
     - 1.68%, 2.23%
     - 1.68%, 2.23%
     - 1.24%, 1.61%
     - 1.84%, 2.44%
   * - power at SS (mW)
     - 37.65
     - 37.65
     - 37.65
     - 38.31
     - 41.59 (1.0 GHz)
   * - placed standard cells
     - 96,519
     - 96,756
     - 96,761
     - 105,714
     - 106,037
   * - ECO
     - 
     - 406 touched: 237 added, 169 resized
     - 7 touched: 5 added, 2 resized
     - 
     - 
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 1,213 and 388 of as many
     - 1,213 and 388
     - 1,222 and 392
     - 1,213 and 388
     - 1,213 and 388
   * - DRC windows checked
     - 99 of 494
     - 99 of 494
     - 99 of 494
     - 82 of 408
     - 99 of 494
   * - run time
     - 1 h 31 min
     - 1 h 25 min
     - 1 h 27 min
     - 1 h 29 min
     - 1 h 25 min

The same three mutants survive as on the earlier RTL: the level gate's
``test_mode`` stuck at 0, the STEP_COUNT all-ones flag inverted and
``grant`` of issue port 7 as the load of ``iss_block``. No DRC marker
beyond the stock rules was found in the windows checked, and the rest of
each die was not checked.

Own checks
----------

Every own check passed on each layout with the sign-off parasitics
(``make checks``, ``checks-b``, ``checks-c``, ``checks-compact``,
``checks-fast``). B's utilization line first failed from a race with A's
checks over the floorplan DEF that both read, and passed when run again.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - own check
     - A
     - B and C
     - derivative
     - grade
   * - skew, SS, TT and FF (ps)
     - 62.9, 49.0, 42.2
     - as A
     - 69.3, 43.2, 34.0
     - 61.6, 43.3, 35.8
   * - worst clock pin transition, SS (ps)
     - 71.4
     - 71.4
     - 73.7
     - 60.0
   * - SLVT share
     - 2.0%
     - 2.0%
     - 5.9%
     - 3.5%
   * - idle to full-load power, SS
     - 9.4%
     - 9.4%
     - 12.3%
     - 10.5% (1.0 GHz)
   * - hold buffers' share of cell area
     - 1.68%
     - 1.76%
     - 2.14%
     - 1.73%
   * - utilization at the floorplan
     - 50.6%
     - 50.6%
     - 61.0%
     - 50.3%
   * - longest scan chain
     - 835
     - 835
     - 835
     - 835

The pictures show the derivative's and the grade's new layouts (``make image
FLOW_VARIANT=compact`` and ``fast``) in the arrangements of their first
records.

.. image:: mended_rtl_compact.png

.. image:: mended_rtl_fast.png
