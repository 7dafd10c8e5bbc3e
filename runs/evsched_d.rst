D stepping layout
=================

The D stepping ``evsched_d`` was laid out by a new run of A's arrangement
(flow variant ``d``, ``flow/d.mk``) on its own netlist, synthesized from the
released RTL with ``eco/c_stepping_rtl.patch`` and
``eco/d_stepping_rtl.patch`` applied. The layout was built by ``make
layout-d`` at 8 threads from commit 56b1819 (the patch) with the flow of
5011b77, and later commits rebuild it unchanged. It was read with the flow's
own figures (``make timing FLOW_VARIANT=d TIMING_STAGE=6_final``), the own
checks (``make checks-d``) and whole sign-off runs.

Synthesis
---------

D's netlist has 74,644 cells and 13,447 registers, against 72,522 cells and
13,422 registers for C's (``make synth-c``) and 72,771 for the released RTL.
Synthesis estimated the clock met with 4 ps to spare, against 0 ps for C's.
The latest path it reported runs from the mark network's hit register to a
bank's clock gate enable, not through level control.

A first run of the same flow on C's RTL alone (``D_PATCHES`` set to C's
patch) gave +19.4 ps of setup in ``func`` and +9.5 ps of hold at FF, which
showed that the variant's settings close A's arrangement with the
end-of-life rule designed in before the changes of D were added.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (flow extraction, D's constraints)
     - C's RTL on variant ``d``
     - D
   * - setup WNS, ``func`` SS (ps)
     - +19.4
     - +45.9
   * - setup WNS, ``shift`` SS (ps)
     - +185.6
     - +179.8
   * - hold WNS, SS and FF, 10 ps uncertainty (ps)
     - +26.8, +9.5
     - +25.1, +6.8
   * - overflow after global routing
     - not read
     - 7 tracks on 7 edges
   * - router violations
     - 0
     - 0
   * - placed standard cells
     - not read
     - 105,490 (14,018 um2 with taps)
   * - run time, synthesis to GDS
     - 5 min 23 s (4 threads)
     - 4 min 47 s (8 threads)

Sign-off's worst setup path runs from walker bank 2's slot order to the
mark queue (+55.8 ps), and level control is not among the limiting paths.
Every macro's slack in and out is positive with the flow's extraction, the
lowest +70.5 ps into walker bank 3's RAM.

The SRAM clocks were aimed 15 ps ahead of the mean register arrival with the
far-branch repeaters tapped again, as in the grade. At the tree the flow
expected the bitmap register files 16 to 26 ps ahead of the target and the
fanout RAMs 8 to 26 ps ahead. After routing, with sign-off parasitics, the
bitmap register files come 34 to 51 ps ahead of the mean register arrival,
walker banks 2 and 3 about 24 ps ahead and the other six fanout RAMs 14 to
27 ps behind, which sets the skew at SS::

   SS: g_map[3].u_bank.u_ram.u_ram/rclk +51.2 ps ahead of the mean register arrival
   SS: u_walker.g_bank[7].u_bank.u_ram.u_ram/clk -27.3 ps ahead of the mean register arrival
   CHECK skew_SS_ps 78.5 limit 80 PASS

The skew meets the 80 ps limit with 1.5 ps to spare. No further layout was
made, since every target is met, and the small margin is listed as open in
the README. The hook moves a branch's tap only up the tree, so a smaller aim
would not delay the bitmap register files, and no other aim was tried.

The picture (``make image-d``) shows the same arrangement as A.

.. image:: evsched_d.png

Sign-off
--------

The first whole run (``signoff run signoff/evsched_d.toml -j 8 --record``,
47 minutes 43 seconds) on this layout gave SIGNOFF PASS with 29 checks
passed and wrote D's figures to ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS evsched_d: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (sign-off)
     - C (release 1.3)
     - D
   * - setup WNS, ``func`` and ``shift``, SS (ps)
     - +41.7, +263.0
     - +55.8, +189.2
   * - hold WNS, FF, TT and SS, 10 ps uncertainty (ps)
     - +5.4, +10.8, +24.6
     - +7.1, +12.0, +25.5
   * - worst transition, limit 90 ps (ps)
     - 87.2
     - 78.9
   * - static IR drop, VDD and VSS
     - 1.70%, 2.26%
     - 1.65%, 2.19%
   * - return latency, full pass (cycles)
     - 13, 126
     - 7, 63
   * - placed standard cells
     - 94,739
     - 105,490

That run's testbench still held the full pass in the ``workload`` run, and
its mutant check left a fourth survivor in the new level lookup (a low bit
of the compared block inverted), because every level table of the bench
started its levels on multiples of eight. The full pass then moved to the
``latency`` run, which keeps the power workload as it was for the released
products, and the random runs gained steps over level starts at every value
modulo 8, which catch that mutant. CI's mutant check on D then caught 28 of
30 and 19 of 20, the three survivors being those of the released RTL. The
release run of version 1.4 (``runs/release.rst``) judged D again with the
present testbench.
