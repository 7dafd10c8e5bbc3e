Compact derivative layouts
==========================

The derivative ``evsched_compact`` was laid out in the fixed 60% outline
(core 232.47 × 166.05 um) from the netlist of the released synthesis. Every
layout below was built by ``make`` with ``FLOW_VARIANT`` set, at 8 threads,
from the flow of commit 98b20ff or its working tree, and read with the
flow's own figures: ``make timing`` (setup at SS, hold at SS and FF, with
the derivative's constraints of 10 ps hold uncertainty, wires estimated
before routing and extracted after it), the router's overflow at the end of
global routing, and ``make checks`` for skew, clock-pin transition and
hold buffers. Only the last was detail-routed and signed off as the
derivative, and the layouts that lead to it are kept here with their
causes.

.. figure:: evsched_compact_first_grt.png

   First placement at global routing: placement density (red is high) and
   a cross at each overflowing edge of the router's report.

First placement
---------------

The first floorplan placed 100,049 cells at 65.9% of the core (floorplan
check, utilization band 55% to 68%), with the bitmap column's row strips at
15.88 and 15.98 um. At placement the ``func`` setup slack was -46.5 ps with
estimated wires and +18.0 ps after the tree, and the hold slack at FF
+8.7 ps with 10 ps of uncertainty. Global routing ended with 35 tracks of
overflow on 33 edges, 34 of them on M6::

   [INFO GRT-9038] Overflow: 35 tracks on 33 gcell edges, 0 edges short of tracks.
   M6              606019        213084           35.16%             2 /  0 / 34

The congestion map shows three groups. Over fanout RAM 7 at the south
(x = 163 to 174 um, y = 4 to 31 um) the edges carry the register port's list
write data, driven by repair buffers at x = 184 um into the ``wd_in`` pins
of walker banks 6 and 7. Over the bitmap column (x = 206 and 211 um) they
carry write data of bitmap bank 0 from repair buffers in the east strip to
the west-facing pins. Over a macro only M6 runs east to west, since the
macros block M1 to M4, and M6 also carries the straps and the landings of
the M8 mesh, so those edges have 2 or 3 tracks. The third group lies along
the walker band just north of the channel mouths (y = 89 to 101 um,
x = 28 to 93 um), where the mark queue's AO332 cells and their long
horizontal nets are densest.

Attempts
--------

#. A lower placement density (0.70 in place of 0.74), to spread the walker
   band. The overflow rose to 53 tracks on 47 edges (M6 43, M2 5): the
   cells spread into the east band and the south-east corner, and the nets
   between the belt, the column and the walker band grew longer. The
   density stays at 0.74.
#. Global routing holding back 15% of M5 to M7 in place of 25%
   (``PRE_GLOBAL_ROUTE_TCL``). These layers carry no cell pin access, only
   straps and the wires that cross the macros. The overflow fell to 12
   tracks on 12 edges (M6 11, M4 1), setup +10.3 ps.
#. The same on M4 as well, whose only pin access is at the macro pins in
   the channels, which hold no cells. The overflow fell to 8 tracks on 8
   edges, all on M6 over the walker band and the column, and setup was
   +21.1 ps at global routing. The detailed router finished with no
   violation. The routed layout met setup (+32.7 ps) and hold (+8.8 ps at
   FF), but its skew at SS was 78.4 ps against 80: the walker branches were
   tapped on their gate's top net for the 30 ps lead, the fanout RAM of
   walker bank 2, next to the driver, needed no repeater and came 53.3 ps
   ahead of the mean register arrival, and the latest register came at
   406.4 ps.
#. The SRAM clock pins aimed 15 ps ahead of the mean. The walker branches
   then stayed a level lower, and the repeater that feeds the four far
   fanout RAMs put them 37 to 44 ps behind the mean, so the skew at SS was
   80.1 ps, a miss.
#. The repeater moved up the tree once its stage is known, by the rule of
   the branches (``SRAM_CLOCK_RETAP_REPEATERS``). The repeater of walker
   banks 4 to 7 moved to the gate's top net, and every fanout RAM lies
   within 15 ps of the mean. The skew at SS fell to 60.5 ps. This is the
   derivative's layout.

.. list-table:: Layouts of the derivative (flow figures)
   :header-rows: 1
   :widths: 22 14 10 10 12 12 10 10

   * - layout
     - overflow at global routing
     - setup (ps)
     - hold FF (ps)
     - skew SS / TT / FF (ps)
     - clock pin SS (ps)
     - hold buffers
     - cells
   * - first placement (density 0.74)
     - 35 on 33 edges
     - +18.0 (global route)
     - +8.7
     - not routed
     -
     -
     - 103,831
   * - density 0.70
     - 53 on 47 edges
     - +19.5 (global route)
     - +7.8
     - not routed
     -
     -
     - 105,135
   * - M5 to M7 at 15%
     - 12 on 12 edges
     - +10.3 (global route)
     - +8.7
     - not routed
     -
     -
     - 103,735
   * - M4 to M7 at 15%
     - 8 on 8 edges
     - +32.7
     - +8.8
     - 78.4 / 53.9 / 40.8
     - 64.9
     - 2.09%
     - 103,893
   * - lead 15 ps
     - 9 on 9 edges
     - +28.7
     - +9.6
     - 80.1 / 57.8 / 45.3
     - 65.8
     - 2.27%
     - 104,710
   * - lead 15 ps, repeater moved up (final)
     - 10 on 10 edges
     - +32.0
     - +8.5
     - 60.5 / 40.1 / 29.5
     - 65.6
     - 2.04%
     - 103,977

The remaining overflow of the final layout (10 tracks on 10 edges, 5 after
the last incremental repair) lies on M6 over the bitmap column and the
walker band, and the detailed router left no violation::

   [INFO DRT-0199]   Number of violations = 0.

.. figure:: evsched_compact_grt.png

   The final layout at global routing, with the last incremental repair's
   overflowing edges.

Final layout
------------

.. figure:: evsched_compact.png

   The routed derivative: the belt with 1 um between its pairs, the bitmap
   column 21 um from the east edge with rows on both sides, and the logic
   north of the belt.

The committed flow rebuilt this layout from an empty build folder with the
same database (the first 16 hexadecimal digits of the SHA-1 of
``6_final.odb`` are 2479aba419f3d55c), and A's rebuilt database still
begins 568847434ec91ab7.

Sign-off
--------

The first whole run on this layout, ``signoff run
signoff/evsched_compact.toml -j 4 --record`` at commit d88de5c (about 50
minutes), gave SIGNOFF PASS and wrote
the derivative's figures into ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 1482 s
   PASS  slack        42 of 42 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 2831 s
           note: the deck ran on 82 of the die's 408 windows; --seed draws others
           note: 43526 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS evsched_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures of the derivative
   :header-rows: 1
   :widths: 50 50

   * - figure
     - derivative
   * - setup slack, ``func``, SS
     - +48.1 ps, ``g_map[2].u_bank.slot_row[23]`` to
       ``g_map[2].u_bank.ex_valid[1]``
   * - setup slack, ``shift``, SS
     - +246.1 ps
   * - hold slack with 10 ps, SS / TT / FF
     - +26.2 / +16.8 / +7.9 ps; worst at FF ``u_mm.held_hit[19]`` to
       ``u_mm.held_hit[21]`` (scan input)
   * - worst transition, SS
     - 78.4 ps against 90, at a repair buffer's input
   * - static IR drop, VDD / VSS
     - 1.23% / 1.61%
   * - power, TT, workload run
     - 37.97 mW (34.70 in macros)
   * - placed cells, cell area
     - 103,977, 13,684.9 um²
   * - wire length
     - 734,634 um (A: 762,176 um)
   * - die and core
     - 234.63 × 168.21 um (39,467 um²), 232.47 × 166.05 um

The own checks on the sign-off command's layout and parasitics (``make
checks-compact``) all passed:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - check
     - limit
     - derivative
   * - utilization at the floorplan, outline ratio
     - 60% ± 2, 1.4 ± 0.02
     - 60.1%, 1.395
   * - skew SS / TT / FF
     - 80 ps
     - 58.7 / 38.9 / 28.6 ps
   * - worst clock pin transition, SS
     - 85 ps
     - 64.3 ps
   * - data nets over 90 ps, every corner
     - 0
     - 0
   * - SLVT share
     - 35%
     - 2.8%
   * - idle to full-load standard-cell power, SS
     - 15%
     - 10.7% (1.735 of 16.284 mW)
   * - hold buffers' share of cell area
     - under 8%
     - 2.04% (3,243, of which 151 on SRAM inputs)
   * - scan chains
     - 16 of at most 850, one apart
     - 832 or 833, and 88 on ``reg_clk``; shift simulation clean
   * - four-state reset check
     - no unknown output, no closed gate
     - passed
   * - views
     - ports agree, FF < TT < SS
     - passed

The ECO sizing check is not run on the derivative, which has no ECO
stepping. At SS with the sign-off parasitics the bitmap register files'
clock pins come 30.1 to 38.1 ps ahead of the mean register arrival and the
fanout RAMs' between 8.9 ps behind and 8.8 ps ahead of it. The sign-off
run's DRC covered 82 of 408 windows, and seven further draws raised that
to 251 (``runs/drc_windows.rst``); the other 157 are not checked.
