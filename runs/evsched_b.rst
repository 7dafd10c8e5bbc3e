B-stepping ECO and sign-off run
===============================

The B stepping raises the hold uncertainty of both clocks from 6 to 10 ps
and lowers the transition limit on data paths from 120 to 90 ps. It was made
by ``make eco`` on the routed A layout of commit 4d31d7b (RTL of c61ee15),
at commit 31c075c, and judged by::

   signoff run signoff/evsched_b.toml -j 4 --record --out build/signoff/evsched_b

The sign-off verdict is SIGNOFF FAIL on one group, ``electrical``, whose
items are clock pins that the timer holds to the data-path limit. With that
item listed as a fault of the tool, a second whole run on the same layout
(``--out build/signoff/evsched_b2``, 115 minutes) gave SIGNOFF OPEN, and its
record check found all 24 figures within 2% of the first run's. B is not
signed off.

Sizing and cause
----------------

Read under the B constraints with the flow's extraction, the A layout kept
its setup slack (+31.7 ps in ``func`` at SS) and met hold with +4.0 ps at FF
and +20.9 ps at SS, because A had been repaired with a hold margin of 5 ps.
26 data pins on 24 nets lay between 90 and 93.7 ps of transition. The four
clock buffers beside the bitmap register files (up to 109.6 ps) and the
fanout RAM clock pins (up to 104.0 ps) also exceed 90 ps, but the tree is
frozen and its nets are no data nets, so the B constraints set the 90 ps
limit on the data paths of both clocks and leave the clock nets at the
120 ps of A. A first ECO run with the limit on the whole design had listed
those clock pins as violations.

The A pass sized the ECO at one data net over 90 ps and no endpoint with
less than 4 ps of hold slack, on the sign-off extraction. The ECO's hold
repair started from a worst slack of +3.7 ps, above its margin of 3 ps, and
still padded 241 endpoints that the router's repair judges too narrow for
coupling and variation, which raised the worst slack to +5.2 ps.

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - repair
     - buffers added
     - cells resized
     - nets routed again
   * - transition toward 85.5 ps
     - 24
     - 2
     - 24
   * - hold, narrow endpoints
     - 129
     - 87
     - 128

The 242 touched cells are 0.25% of the 95,306 placed A cells, against 3%
(2,859). Every untouched cell stayed in place, since only new and resized
cells were legalized. The wires of 162 nets were removed and routed again
around the A wiring, which left no router violation. The ECO, the flow's
final report and the GDS took about a minute at eight threads. The routed B
netlist was proved equal to the RTL with ``make equiv`` in 36 seconds.

Figures from the flow's extraction, ``func`` mode (``make timing`` with the
B constraints):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - A layout, B constraints
     - B layout
   * - setup WNS at SS (ps)
     - +31.7
     - +31.7
   * - hold WNS at SS (ps)
     - +20.9
     - +23.6
   * - hold WNS at FF (ps)
     - +4.0
     - +5.5
   * - worst data-path transition at SS (ps)
     - 93.7
     - 86.0
   * - placed cells
     - 95,306
     - 95,459

Sign-off
--------

The run took 102 minutes at ``-j 4``, 30 of them beside a second whole run
of A that was started by mistake and stopped. Every group passed but
``electrical``, and ``record`` wrote the 22 main figures to
``runs/signoff.csv``::

   FAIL  electrical   7 of 13 items passed, 2065 s
           fail slew/func/SS: 16 pins over; worst u_walker.g_bank[3].u_bank.u_ram.u_ram/clk 0.114 ns (at most 0.09), ...
           fail slew/func/TT: 3 pins over; worst u_walker.g_bank[3].u_bank.u_ram.u_ram/clk 0.09791 ns (at most 0.09), ...
           fail slew/func/FF: 1 pins over; worst u_walker.g_bank[3].u_bank.u_ram.u_ram/clk 0.09045 ns (at most 0.09)
   PASS  frozen       6 of 6 items passed, 1732 s
   PASS  slack        42 of 42 items passed, 2079 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evsched_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The 16 pins over 90 ps at SS are the twelve SRAM clock pins and four of the
buffers that drive them, all on the SRAM clock branches that the tree step
hangs on the register tree. They are the same in A (up to 114 ps, within
A's 120 ps) and are frozen in B. The B constraints set the 90 ps limit with
``-data_path`` on both clocks, which the router's timer keeps off the clock
network. The sign-off timer applies it to the propagated tree as well: read
in the same timer on the B layout, a 15 ps ``-data_path`` limit flagged
13,429 register clock pins and 902 tree buffer pins, and a further
``-clock_path`` limit of 120 ps left the 16 pins at 90 ps. The command
therefore cannot judge the data-net limit apart from the clock tree, and
the item stands in ``signoff/pending`` as a fault of the tool. The own check
``scripts/data_transition``, which leaves out every net with a pin in a
clock network, stands in for it: on the sign-off layout and parasitics of
this run it found no data net of B over 90 ps at SS, TT or FF, among 96,845.

The slow branches were read off the A database. Each fanout RAM's clock
buffer stands at the mouth of its pin channel, 1 um above the belt
(y = 86.4 um), and the RAM's clock pin lies at the south end of the pin edge
(y = 1.5 um), so the branch runs about 85 um down the channel, which holds
no cell. Each bitmap register file's buffer stands 6 um west of its two
clock pins, and its output already reaches 109 ps. Bringing the branches
under 90 ps in the A flow (a wider or higher route for the channel wires,
and a stronger buffer for the register files) would remove the item with
the tree still frozen in B. That needs a new A layout and both whole runs
again, and has not been done.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A (sign-off)
     - B (sign-off)
   * - setup WNS, ``func`` SS (ps)
     - +48.8
     - +48.7
   * - setup WNS, ``shift`` SS (ps)
     - +230.6
     - +230.6
   * - hold WNS, FF (ps)
     - +7.8, with 6 ps uncertainty
     - +5.6, with 10 ps uncertainty
   * - hold WNS, SS (ps)
     - +25.0
     - +24.1
   * - cells added, resized, moved, removed
     -
     - 153, 89, 0, 0
   * - nets whose wiring changed, with the neighbours that the router moved
     -
     - 404
   * - placed cells
     - 95,306
     - 95,459
   * - cell area (um2)
     - 12,835
     - 12,843
   * - static IR drop, VDD and VSS (%)
     - 1.69, 2.25
     - 1.69, 2.25
   * - power on the workload, SS (mW)
     - 37.65
     - 37.65

The second run, with the row in ``signoff/pending``::

   OPEN  electrical   7 of 13 items passed, 2589 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN evsched_b (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

The own checks on B (``make checks-b``, on this run's layout and
parasitics): skew 63.7 ps at SS, 51.3 ps at TT and 47.4 ps at FF, SLVT
1.6%, idle power ratio 9.4%, hold buffers 2.15% of cell area, utilization
50.0%, no unknown control output after reset, every chain shifted without a
mismatch, views consistent, and no data net over 90 ps. The core chains
hold 833 flops against under 700, as in A.
