C-stepping ECO on the B layout
==============================

The C stepping ``evsched_c`` makes the two reset synchronizers on
``clk_aon`` (``u_rst_sync`` and ``u_reg_rst_core_sync``) assert their
output on a clock edge, and lets the caught core reset open the always-on
gate (specification, section C stepping). It was made by ``make eco-c`` at
8 threads on the routed B layout, which ``make finish`` and ``make eco``
had rebuilt from the RTL frozen at c61ee15, with C's netlist synthesized by
``make synth-c`` from the patched RTL. The same ECO at 4 threads gave a
DEF equal to the final one, so the trial sign-off groups below, run on the
4-thread layout, hold for it.

The ECO
-------

``eco/c_stepping.tcl`` edits the B database in place. On each synchronizer
the first stage stays as it was. The second stage is swapped from
``DFFASRHQNx1`` to ``DFFHQNx1`` of the same threshold voltage, keeping its
name, site and orientation, so its clear and set pins leave the reset nets.
A third stage ``DFFHQNx1``, named as in C's netlist
(``u_rst_sync.stage3$_DFF_P_``, ``u_reg_rst_core_sync.stage3$_DFF_P_``),
takes the second stage through an inverter, because the plain ASAP7 flops
have QN only, and drives the net that fed the reset tree from the second
stage. The new flops hang on ``clknet_0__014712_``, the always-on leaf net
that already clocks both synchronizers. One ``OR2x2`` between the enable
gate and ``u_cg_aon.u_icg/ENA`` adds the first stage's QN of
``u_rst_sync``, so the enable register ``aon_enable`` keeps its own input.

No constraint names a synchronizer pin, so B's flow and sign-off
constraints serve unchanged. After the edits the flow read the same worst
setup (+28.9 ps) and hold (+5.8 ps) slack with the new wires estimated, and
no transition over 90 ps, so the script's conditional repair did not run.
Only the added and swapped cells were legalized, with every other cell
locked, and the 10 nets whose pins changed were routed again with no
router violation. The new cells stand within 1.1 um of the second stage
they were first put on, and the swapped stages did not move. The ECO with
the flow's report and GDS took 49 s.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - cell
     - kind
     - cell type
     - place (um)
   * - ``u_rst_sync.stage2$_DFF_PN0_``
     - resized
     - ``DFFHQNx1_ASAP7_75t_SL``
     - 185.976, 88.560
   * - ``u_reg_rst_core_sync.stage2$_DFF_PN0_``
     - resized
     - ``DFFHQNx1_ASAP7_75t_R``
     - 185.544, 87.210
   * - ``u_rst_sync.stage3$_DFF_P_``
     - added
     - ``DFFHQNx1_ASAP7_75t_SL``
     - 185.436, 89.100
   * - ``u_reg_rst_core_sync.stage3$_DFF_P_``
     - added
     - ``DFFHQNx1_ASAP7_75t_R``
     - 185.544, 86.940
   * - ``u_rst_sync_stage3_input``
     - added
     - ``INVx1_ASAP7_75t_SL``
     - 185.814, 88.560
   * - ``u_reg_rst_core_sync_stage3_input``
     - added
     - ``INVx1_ASAP7_75t_R``
     - 185.382, 87.210
   * - ``u_cg_aon_enable_or``
     - added
     - ``OR2x2_ASAP7_75t_R``
     - 183.762, 94.230

The ECO touched 7 instances, against 2,842 allowed (3% of B's 94,734).
``runs/evsched_c.png``, drawn by ``make image-c``, shows the placed cells
10 by 11 um around the synchronizers, with both synchronizers, the
always-on gate and the added cells highlighted.

Timing
------

The assertion of ``rst`` and ``reg_rst_core`` now starts at the third
stage's clock pin and follows the same nets and arcs as its release. With
the flow's extraction (``scripts/report_timing.tcl``, B's constraints):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - B layout
     - C layout
   * - setup WNS, ``func`` SS (ps)
     - +28.9
     - +28.9
   * - setup WNS, ``shift`` SS (ps)
     - +249.9
     - +252.8
   * - hold WNS, SS and FF (ps)
     - +24.5, +5.3
     - +24.5, +5.3
   * - ``rst`` tree from the last stage, setup SS and hold FF (ps)
     - +266.7, +48.8
     - +268.3, +47.9
   * - ``reg_rst_core`` tree from the last stage, setup SS and hold FF (ps)
     - +442.4, +40.8
     - +451.3, +39.3
   * - ``u_cg_aon.u_icg/ENA``, setup SS and hold FF (ps)
     - +493.4, +82.1
     - +463.6, +91.8

The third stages meet hold by +11.1 ps (``u_rst_sync``) and +18.1 ps
(``u_reg_rst_core_sync``) at FF with the 10 ps uncertainty in.

Trial sign-off groups on the C layout, each with its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - B (recorded release run)
     - C (trial)
   * - setup WNS, ``func`` SS (ps)
     - +41.7
     - +41.7
   * - setup WNS, ``shift`` SS (ps)
     -
     - +263.0
   * - hold WNS, FF, TT and SS (ps)
     - +5.4 at FF
     - +5.4, +10.8, +24.6
   * - worst transition against the 90 ps limit, SS (ps)
     -
     - 87.2
   * - cells added, resized, moved, removed
     - 304 in all
     - 5, 2, 0, 0
   * - nets routed again, with the neighbours that the router moved
     -
     - 14
   * - cell area (um2)
     - 12,909
     - 12,910

::

   PASS  structure    6 of 6 items passed, 47 s
   PASS  crossings    8 of 8 items passed, 126 s
   PASS  frozen       6 of 6 items passed, 185 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 542 s
   PASS  slack        42 of 42 items passed, 548 s
   PASS  clocks       16 of 16 items passed, 1679 s
   PASS  constrained  19 of 19 items passed, 1679 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  routing      5 of 5 items passed, 437 s
   PASS  macros       11 of 11 items passed, 438 s

The lock, rebuilt, placement, routing and macros groups ran on the final
layout, the others on the equal 4-thread one.

Crossings
---------

The first stage of ``u_rst_sync`` now feeds the always-on gate's enable as
well as its second stage. A first run with the reset entry of A and B on
both pins failed on it::

   fail reset/rst_n: rst_n to u_rst_sync.stage1: stage 1 of 2 (u_rst_sync.stage1)
     must feed one flip-flop of its own clock and nothing else, and feeds
     u_cg_aon.u_icg.ENA, u_rst_sync.stage2

Included entries come ahead of a file's own, so C's configuration carries
the shared macro, port and scan entries itself and lists its reset pins by
synchronizer: ``rst_n`` into ``u_rst_sync`` as scheme other with its reason,
``reg_rst_n`` into ``u_reg_rst_core_sync`` as a reset with three stages, and
``reg_rst_n`` into ``u_reg_rst_sync`` as a reset with two. One entry of
three stages for both ``reg_rst_n`` synchronizers failed on the second stage
of ``u_reg_rst_sync``, which feeds the register port front end. The
crossing report then read::

   func  reg_rst_n  asynchronous  u_reg_rst_core_sync.stage1  clk      reset/reg_rst_n
   func  reg_rst_n  asynchronous  u_reg_rst_sync.stage1       reg_clk  reset/reg_rst_n#2
   func  reg_rst_n  asynchronous  u_reg_rst_sync.stage2       reg_clk  reset/reg_rst_n#2
   func  rst_n      asynchronous  u_rst_sync.stage1           clk      other/rst_n#2

Equivalence
-----------

The sign-off ``equiv`` (C's layout against C's netlist) and ``rtl`` (against
the patched RTL) proved every output and every register. The equivalence
checker of the flow, run as ``make equiv`` runs it on the routed netlist
against the patched RTL, gave no answer within its 30-minute budget, as it
had found no relation between the registers after 24 minutes. Two further
tries, one that lets registers without a reset take any value after reset
and one with the hints of A's synthesis, ended the same way after about 10
minutes each. The same job on the B layout against the released RTL passed
in 20 s. ``make equiv-c`` therefore proves the routed netlist equal to C's
netlist, and C's netlist equal to the patched RTL, both passing in 37 s
together at four threads. With the third stage of ``u_rst_sync`` fed from
the inverted second stage in a copy of the routed netlist, the first proof
ended not equivalent.

Own checks
----------

``make checks-c`` on the flow's extraction (no whole sign-off run of C yet)
passed every check but utilization, which reads A's floorplan from the
folder of A's own checks and could not run because that folder was not
built. Written from A's floorplan into the C checks folder, it read 50.0%.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - B layout
     - C layout
   * - skew SS, TT, FF (ps)
     - 64.0, 42.6, 32.5
     - 64.0, 42.6, 32.5
   * - clock-pin transition, SS (ps)
     - 63.7
     - 63.7
   * - SLVT share (%)
     - 3.8
     - 3.8
   * - idle power ratio (%)
     - 10.4
     - 10.4
   * - hold buffers (% of cell area)
     - 1.60
     - 1.60
   * - data nets over 90 ps
     - 0
     - 0

The scan check counted the four plain stages as flops outside the chains
until ``--plain-flops`` named them. All 17 chains then shifted without a
mismatch. The four-state reset check started from ``aon_enable`` at 0 and
every synchronizer stage at 1 found all 12 clock gates open in reset and no
unknown control output. C's views against B's showed no LEF difference and
pin items that differ only on ``clk``, ``rst_n``, ``reg_rst_n`` and
``xchg_link_up``. The clock-to-output of ``xchg_link_up`` rose by 2.6 ps at
SS because its register shares the always-on leaf net with the added flops,
which the comparison first left unexplained, since it followed only the data
nets of a port. It now also follows the clock nets of the port's registers.

Whole sign-off run
------------------

``signoff run signoff/evsched_c.toml -j 4 --record`` on the layout that
``make views-c`` rebuilt at 8 threads from an empty C folder (its
``6_final.odb`` SHA-1 begins 674c5a9bb63492cc), with the configuration,
patches and testbench of commit 62348b3, ended after 63 minutes with::

   PASS  crossings    8 of 8 items passed, 393 s
   PASS  frozen       6 of 6 items passed, 961 s
   PASS  slack        42 of 42 items passed, 1359 s
   PASS  coverage     3 of 3 items passed, 1688 s
   PASS  rtl          6 of 6 items passed, 1805 s
   PASS  bench        16 of 16 items passed, 2172 s
   PASS  equiv        6 of 6 items passed, 2905 s
   PASS  ir           2 of 2 items passed, 2987 s
   PASS  gatesim      24 of 24 items passed, 3074 s
   PASS  drc          3 of 3 items passed, 3766 s
   PASS  mutants      2 of 2 items passed, 3798 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evsched_c: 30 passed; not applicable: antenna, levels, faults, record

Setup slack was +41.7 ps in ``func`` and +263.0 ps in ``shift`` at SS, hold
+5.4, +10.8 and +24.6 ps at FF, TT and SS, the static drop 2.26% on the
worse rail, and the sign-off power 37.92 mW at TT, all as B's. The bench ran
C's twelve runs with the bench patch on the patched RTL, on C's netlist and
on the routed netlist, with 100% of lines and branches covered and 28 of 30
and 19 of 20 mutants caught. The goal on touched instances read 7 against
2,842. DRC judged the command's sample of 99 of the 494 windows with no
marker beyond the stock rules; the other windows of C are not checked.
``runs/signoff.csv`` holds C's recorded figures.

Open items
----------

- ``rst_n`` into ``u_rst_sync`` is listed as scheme other and not verified
  by the sign-off command, because its first stage feeds the gate enable.
  The three-stage chain of ``reg_rst_n`` is verified.
- ``signoff/evsched_c.toml`` carries its own copies of the shared macro,
  port, scan and handshake entries, because an included reset entry would
  take C's reset pins first. A change to those shared entries must be made
  in both files.
- The second stages keep B's names (``stage2$_DFF_PN0_``), which suggest a
  clear that they no longer have. Both proofs pair them by behaviour.
