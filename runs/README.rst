Runs
====

Every layout run below was made with ``make finish`` at 8 threads and judged
with ``make timing`` (setup at SS, hold at SS and FF, parasitics extracted by
the flow). Sign-off runs used ``signoff run`` at ``-j 4``. Setup and hold are
the worst slack in the ``func`` mode, where every setup miss of these runs lay.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 11 10 8 9 9

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `first_layout <first_layout.rst>`_
     - working tree, 16 lanes
     - routed, layout sign-off
     - -101
     - -186
     - +18.5 (SS)
     - 92 tracks on 90 edges
     - 186
     - 145,950
     - 17,749
   * - `flow_measures <flow_measures.rst>`_
     - f10a76d
     - routed
     - +58.4
     - 0
     - +9.5 (FF)
     - 5 tracks on 5 edges
     - not run
     - 94,764
     - 12,819
   * - `evsched <evsched.rst>`_
     - c61ee15
     - full sign-off three times, SIGNOFF PASS in the third
     - +31.7
     - 0
     - +8.0 (FF)
     - 9 tracks on 8 edges
     - 0
     - 95,306
     - 12,835
   * - `evsched_b <evsched_b.rst>`_
     - c61ee15
     - B ECO on evsched, full sign-off twice, SIGNOFF OPEN on clock pins held to the data limit
     - +31.7
     - 0
     - +5.5 (FF)
     - none, incremental
     - 0
     - 95,459
     - 12,843

   * - `sram_clock <sram_clock.rst>`_
     - c61ee15
     - routed, four layouts of the SRAM clock branches, the last kept
     - +28.9
     - 0
     - +7.2 (FF)
     - 4 tracks on 4 edges
     - 0 (router)
     - 94,514
     - 12,897
   * - `release <release.rst>`_
     - c61ee15, flow of 2cea644
     - A and B rebuilt from a clean clone of 8c21e4b (release 1.0); A, B and the derivative from 4e61192 (1.1); A, B, the derivative and the grade from ef15e9a (1.2); every whole sign-off run with the release bars SIGNOFF PASS
     - +41.7 (derivative +48.1, grade +40.4 at 1.0 ns)
     - 0
     - +8.0 (FF), B +5.4, derivative +7.9, grade +5.9
     - 4 tracks on 4 edges
     - 0 (sign-off, 99 of 494 windows; derivative 82 of 408)
     - 94,514 (B 94,734, derivative 103,977, grade 100,128)
     - 12,897 (B 12,909, derivative 13,685, grade 13,429)
   * - `drc_windows <drc_windows.rst>`_
     - c61ee15, flow of 2cea644; the derivative's of 98b20ff; the grade's of ef15e9a; C's of b625a33
     - DRC of the release layouts with ten more draws on A, four on B, seven on the derivative, six on the grade and nine on C
     -
     -
     -
     -
     - 0 in 309 of 494 windows (A), 254 (B), 251 of 408 (derivative), 290 of 494 (grade), 300 of 494 (C)
     -
     -
   * - `evsched_compact <evsched_compact.rst>`_, first placement
     - c61ee15, flow of 98b20ff, density 0.74
     - global route, derivative's outline
     - +18.0
     - 0
     - +8.7 (FF)
     - 35 tracks on 33 edges
     - not routed
     - 103,831
     - 13,688
   * - `evsched_compact <evsched_compact.rst>`_, density 0.70
     - c61ee15, as above with density 0.70
     - global route; overflow rose, rejected
     - +19.5
     - 0
     - +7.8 (FF)
     - 53 tracks on 47 edges
     - not routed
     - 105,135
     - 13,781
   * - `evsched_compact <evsched_compact.rst>`_, M5 to M7 at 15%
     - c61ee15, as the first with M5 to M7 held back 15%
     - global route
     - +10.3
     - 0
     - +8.7 (FF)
     - 12 tracks on 12 edges
     - not routed
     - 103,735
     - 13,688
   * - `evsched_compact <evsched_compact.rst>`_, M4 to M7 at 15%
     - c61ee15, as above with M4 too
     - routed; skew 78.4 ps at SS, near the limit
     - +32.7
     - 0
     - +8.8 (FF)
     - 8 tracks on 8 edges
     - 0 (router)
     - 103,893
     - 13,698
   * - `evsched_compact <evsched_compact.rst>`_, lead 15 ps
     - c61ee15, as above with the SRAM clocks aimed 15 ps ahead
     - routed; skew 80.1 ps at SS, a miss
     - +28.7
     - 0
     - +9.6 (FF)
     - 9 tracks on 9 edges
     - 0 (router)
     - 104,710
     - 13,783
   * - `evsched_compact <evsched_compact.rst>`_, final
     - c61ee15, flow of 98b20ff (repeaters tapped again)
     - routed, whole sign-off with ``--record``, SIGNOFF PASS
     - +48.1 (sign-off)
     - 0
     - +7.9 (FF, sign-off, 10 ps)
     - 10 tracks on 10 edges
     - 0 (sign-off, 82 of 408 windows)
     - 103,977
     - 13,685
   * - `evsched_fast <evsched_fast.rst>`_, first placement
     - c61ee15, the grade's netlist at 1.0 ns, A's settings
     - placed, ideal clocks; fanout RAM inputs and mark queue fail
     - -245.9
     - -5.37
     - +6.4 (FF)
     -
     -
     -
     -
   * - `evsched_fast <evsched_fast.rst>`_, the same at global routing
     - c61ee15, as above
     - global route; fanout RAM inputs and one cycle-2 read fail
     - -16.9
     - -0.08
     - +6.6 (FF)
     - 42 tracks before the last passes
     -
     -
     -
   * - `evsched_fast <evsched_fast.rst>`_, first routed (aim 30 ps)
     - c61ee15, flow of ab600ae
     - routed; sign-off ``slack`` and ``electrical`` pass; skew 72.3 ps at SS
     - +18.1 (+32.0 sign-off)
     - 0
     - +5.1 (FF, sign-off, 10 ps)
     - 4 tracks on 4 edges
     - 0 (router)
     - 100,332
     - 13,418
   * - `evsched_fast <evsched_fast.rst>`_, final (aim 15 ps, repeaters tapped again)
     - c61ee15, flow of 102da16
     - routed, whole sign-off with ``--record``, SIGNOFF PASS
     - +40.4 (sign-off)
     - 0
     - +5.9 (FF, sign-off, 10 ps)
     - 6 tracks on 6 edges
     - 0 (sign-off, 99 of 494 windows)
     - 100,128
     - 13,429
   * - `evsched_c <evsched_c.rst>`_
     - c61ee15 with ``eco/c_stepping_rtl.patch``, flow of 62348b3
     - C ECO on the routed B database, whole sign-off with ``--record``, SIGNOFF PASS
     - +41.7 (sign-off)
     - 0
     - +5.4 (FF, sign-off, 10 ps)
     - none, incremental
     - 0 (sign-off, 99 of 494 windows)
     - 94,739
     - 12,910
   * - `evsched_d <evsched_d.rst>`_
     - c61ee15 with ``eco/c_stepping_rtl.patch`` and ``eco/d_stepping_rtl.patch``, flow of 5011b77
     - routed, whole sign-off with ``--record``, SIGNOFF PASS; release run d2fccba
     - +55.8 (sign-off)
     - 0
     - +7.1 (FF, sign-off, 10 ps)
     - 7 tracks on 7 edges
     - 0 (sign-off, 99 of 494 windows)
     - 105,490
     - 13,897
   * - `mended_rtl <mended_rtl.rst>`_, A
     - a2eb29e, flow of a2eb29e
     - routed, whole sign-off with ``--record``, SIGNOFF PASS
     - +43.1 (sign-off)
     - 0
     - +9.2 (FF, sign-off)
     - 23 tracks on 23 edges
     - 0 (sign-off, 99 of 494 windows)
     - 96,519
     - 13,098
   * - `mended_rtl <mended_rtl.rst>`_, B
     - a2eb29e, ECO on the A row
     - B ECO, whole sign-off with ``--record``, SIGNOFF PASS
     - +43.1 (sign-off)
     - 0
     - +6.1 (FF, sign-off, 10 ps)
     - none, incremental
     - 0 (sign-off, 99 of 494 windows)
     - 96,756
     - 13,110
   * - `mended_rtl <mended_rtl.rst>`_, C
     - a2eb29e with ``eco/c_stepping_rtl.patch``, ECO on the B row
     - C ECO, whole sign-off with ``--record``, SIGNOFF PASS
     - +43.1 (sign-off)
     - 0
     - +6.1 (FF, sign-off, 10 ps)
     - none, incremental
     - 0 (sign-off, 99 of 494 windows)
     - 96,761
     - 13,111
   * - `mended_rtl <mended_rtl.rst>`_, derivative
     - a2eb29e, flow of ba1d778
     - routed, whole sign-off with ``--record``, SIGNOFF PASS
     - +36.5 (sign-off)
     - 0
     - +7.6 (FF, sign-off, 10 ps)
     - 95 tracks on 95 edges
     - 0 (sign-off, 82 of 408 windows)
     - 105,714
     - 13,942
   * - `mended_rtl <mended_rtl.rst>`_, grade
     - a2eb29e, flow of a2eb29e
     - routed, whole sign-off with ``--record``, SIGNOFF FAIL on a killed router (routing passed alone)
     - +29.7 (sign-off, 1.0 ns)
     - 0
     - +7.0 (FF, sign-off, 10 ps)
     - 3 tracks on 3 edges
     - 0 (sign-off, 99 of 494 windows)
     - 106,037
     - 13,786

Cells are placed standard cells without taps and fill, and area is their
area. DRC counts the markers beyond those that stock blocks also break.
Overflow is that of the adjusted capacity after global routing, where every
edge still had free tracks. The sign-off timing of ``evsched`` read +48.8 ps
of setup and +7.8 ps of hold at FF, and that of ``evsched_b`` +48.7 ps and
+5.6 ps with the B stepping's 10 ps of hold uncertainty. The release row
gives the sign-off command's own figures. The grade's rows are at its
1.0 ns clock with its own constraints.

Outline
-------

The outline is derived from the synthesis of the committed RTL at 93eed40
(last RTL change c61ee15),
the first in which both the mark network and the bitmap banks close timing.
Synthesis gives 72,771 cells with 9,848 um2 of standard cells and 13,420
registers. Each of the 13,414 scan-capable flops grows by 0.0729 um2 when it
is swapped for its scan twin, so the standard cells take 10,826 um2. With
12,359 um2 of macros the core must hold 23,185 um2, and at 50% utilization it
is 46,371 um2.

A 1.4:1 rectangle of that area is 254.79 x 181.99 um. The height is rounded
to 674 rows of 0.27 um (181.98 um) and the width to 1.4 times that on the
0.054 um site grid (4,718 sites, 254.772 um), which gives a ratio of 1.400
and 50.01% utilization at the floorplan. The die adds 1.08 um on each side.
The belt of fanout macros (183.08 um) and the bitmap column (134.4 um tall,
23.8 um from the south and north edges) both fit.

Scan chains
-----------

With 13,420 registers the 16 core chains hold 832 or 833 flops each. The
bound was corrected from under 700, which at most 11,200 core flops could
meet, to at most 850 flops with the chains at most one flop apart. The
floorplan check and the scan shift check pass on both steppings.

Continuous integration
----------------------

``bash .ci/flow.sh`` was run in a fresh clone with an empty ``build/`` at
commit 261a523. It synthesized, placed, ran the flow checks and the
floorplan check (every miss pending), proved the placed netlist equal to
the RTL, and passed the early sign-off (SIGNOFF PARTIAL) in 6 minutes 53
seconds on 8 threads. The placed layout read -18.3 ps of setup in ``func``
at SS, inside the target of -56 ps for placement.

The whole of ``.ci/run`` was run in a fresh clone with an empty ``HOME`` at
commit dc9ae6c: the function step (lock, design, bench and mutants, 401
seconds), the self-test of the own checks, the views and data-transition
checks among them (13 seconds), and the flow step (616 seconds) all passed,
in 17 minutes 15 seconds.
