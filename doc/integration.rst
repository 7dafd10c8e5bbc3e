Integration
===========

``evsched`` is delivered as one flat hard block per evaluation cluster, 32 per
chip. Its core is 254.772 × 181.98 um (1.4:1) and its die 256.932 ×
184.14 um, fixed at RTL freeze. The exchange input is on the north edge. The return and issue
ports are on the east edge, facing the evaluation array. The register port,
step control and resets are on the south edge, and the test ports are on
the west edge. The block routes signals up to M7 and uses M8 and M9 for its
power mesh.

The ports, their protocols and the register map are given in
:doc:`interface`. Sizes, budgets and estimates are derived in
:doc:`specification`.

Port timing budgets
-------------------

Every port of the block is registered at the boundary. The budgets below are
external delays in the ``func`` mode, measured against the mean clock arrival
at the block's port registers. The block's Liberty views carry its clock
insertion delay, so the chip times its side of each path with those views.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - interface
     - clock
     - input arrives at the pin by
     - output path outside the block may take
   * - exchange
     - ``clk``
     - 500 ps
     - 500 ps
   * - returns
     - ``clk``
     - 445 ps
     - 445 ps
   * - issue
     - ``clk``
     - 445 ps
     - 445 ps
   * - step control
     - ``clk``
     - 555 ps
     - 555 ps
   * - register port
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - test, in ``shift``
     - ``clk``, ``reg_clk``
     - 4 ns
     - 4 ns

The credit and ready signals take the budget of their interface. The minimum
external delay is 0 in both directions, and the block meets hold with it.
The block was timed with inputs driven by ``BUFx2_ASAP7_75t_R`` and outputs
loaded with 5 fF. A chip net that loads an output more than that needs a
buffer next to the pin.

Clock insertion and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the block's clock pins, so the chip balances
its clock tree to the insertion delay of the block. The Liberty models give
it at each corner as the clock tree paths of ``clk`` and ``reg_clk``,
listed below for a sharp edge at the pin. The earliest ``clk`` sinks are
the bitmap register files and two fanout RAMs, which are clocked about
30 ps ahead of the registers by design, and the latest are registers. The
chip should balance its own sinks to the middle of the two values, and
must time with the models or flat to see the spread.

.. list-table:: Clock insertion delay of the A stepping from its models (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk``
     - 301
     - 375
     - 212
     - 263
     - 161
     - 205
   * - ``reg_clk``
     - 90
     - 96
     - 65
     - 70
     - 51
     - 55

The figures are those of the models of the release 1.5 layout. The B
models give the same figures within 0.1 ps, because the ECO leaves the tree
as it is.

The block meets hold at its ports with a minimum external delay of 0 and 6
ps of hold uncertainty in A (10 ps in B). Inside the block the flow repaired
hold to a further margin of 5 ps. The sign-off hold slack of the release 1.5
layouts is +9.2 ps at FF in A and +6.1 ps in B. A chip that times the block
flat, with its own parasitics across the boundary, may find a few
picoseconds less inside the block, which that margin is meant to cover.

Link bring-up
-------------

The chip brings the block up in this order.

#. With both clocks running, ``rst_n`` and ``reg_rst_n`` are asserted for
   at least four cycles of their own clocks, so that every synchronously
   reset register sees an edge in reset. Each reset takes effect
   asynchronously and is released two or three cycles after its pin rises.
#. While ``iss_link_up`` is low, each evaluation unit holds its credit count
   at zero and drops blocks in flight. While ``xchg_link_up`` is low, the
   exchange sender holds at beat 0 of its step.
#. Software loads the fanout lists, the level table and LEVEL_COUNT through
   the register port (see `Software sequences`_).
#. Software writes CONTROL.ENABLE = 1, but only after each evaluation unit
   and the exchange sender have seen the links low. ``xchg_link_up`` and
   ``iss_link_up`` rise, and ``xchg_ready`` rises with them.
#. The block sends four ``ret_credit`` pulses on each return port. Each
   evaluation unit sends one ``iss_credit`` pulse per free issue slot, at
   most 15 in total per port.
#. The exchange sender sends the eight beats of the first step from beat 0,
   and the chip pulses ``step_start``. The step begins when its beats are in
   and their marks are written, and ends with a ``step_done`` pulse.

``step_start`` may come before the beats are complete. The block keeps one
pending request, and a second request while one is pending is dropped and
flagged in STATUS.

Register port usage
-------------------

Every access is a four-phase handshake on ``reg_clk``, and every request is
acknowledged, refused writes included. LIST, LEVEL and LEVEL_COUNT are
written only while STATUS.IDLE is set. A write at another time is refused
and sets STATUS.WRITE_REFUSED, so software checks that bit after a table or
list update. Counters and STATUS can be read at any time.

A list word is written as parts 0 to 3 of one cone, in that order. The
write of part 3 commits the word. If part 3 finds the other parts of its
cone incomplete, the word is not written and STATUS.STAGING_ERROR is set.
Software clears sticky bits by writing 1 to them.

Software sequences
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - software sequence
   * - power-up (both resets)
     - Write every fanout word, the level table and LEVEL_COUNT. Read
       STATUS and check that no sticky error is set. Write CONTROL.ENABLE.
   * - ``rst_n`` alone
     - The lists are kept. Rewrite the level table and LEVEL_COUNT, and
       rewrite from part 0 any list word whose parts were being written when
       the reset came. Write CONTROL.ENABLE. A request in progress stalls
       during the reset and completes after it. The running step is
       abandoned, and the chip decides whether to run it again.
   * - ``reg_rst_n`` alone
     - The scheduler keeps running and ENABLE stays set. An access in
       progress is abandoned without acknowledge, so the requester drops
       ``reg_req`` and repeats the access. A partly staged list word is
       discarded and must be rewritten from part 0. The sticky errors are
       cleared.

Power and IR share
------------------

.. list-table:: Power at SS, one cluster and the 32 clusters of the chip
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - idle, one
     - full load, one
     - idle, 32
     - full load, 32
   * - fanout macros, 8 × 3 mW
     - 24 mW
     - 24 mW
     - 768 mW
     - 768 mW
   * - bitmap macros, 4 × 1.5 mW
     - 6 mW
     - 6 mW
     - 192 mW
     - 192 mW
   * - standard cells
     - 1.49 mW
     - 15.77 mW
     - 47.6 mW
     - 504.5 mW

The standard-cell figures were measured on the routed A layout of release
1.5 at SS with the sign-off parasitics, over the idle and full-load
stretches of the workload run (``scripts/power_ratio``). The B stepping adds
0.1% of cell area and reads 1.48 mW and 15.77 mW. The macro figures
are the ones given for IR analysis and are not reduced for idle. They are
estimates, because the SRAMs have only typical views, with no power data
for the slow corner, and the same views serve their timing at every
corner. The sign-off power run, at the slow corner over the workload run,
gives 37.65 mW for the block, of which 34.66 mW is counted in the macros
and 2.99 mW in the standard cells. Both steppings give the same figure.

The block is fed on its M9 straps at the chip's bump sites, assumed to be 16
um pads on a 50 um pitch for each rail. Its static drop is limited to 3% of
the supply per rail at the slow corner, measured from those feed points. The
sign-off analysis of the release 1.5 layouts gives 1.68% on VDD and 2.23% on
VSS for both steppings, with the macro power above. That share covers the
block alone. The drop in the bumps, the package and any chip grid above the
feed points adds to it, so the chip must hold those within the rest of its
own drop limit. If the chip's bump pattern differs from the assumed one, the
block's drop analysis is run again with the real feed points.

Clocks and the asynchronous crossing
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - frequency
     - source
   * - ``clk``
     - 900 MHz, 100 MHz in ``shift``
     - the exchange lanes (28.8 Gb/s) deserialized 32:1
   * - ``reg_clk``
     - 100 MHz
     - any, asynchronous to ``clk``

The chip declares ``clk`` and ``reg_clk`` asynchronous to each other. The
only crossings inside the block are the register port handshake and
``reg_rst_n`` brought into the ``clk`` domain, both through two-flop
synchronizers. The handshake relies on the requester holding ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read.

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. The chip needs no
timing on them, but they must be free of glitches.

Scan ports
----------

.. list-table:: Scan chains of the A layout
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - chains
     - flops per chain
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 16
     - 834 or 835
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 1
     - 88

A core chain holds at most 850 flops, and the sixteen chains differ by at
most one flop. A full load takes 835 shift cycles, or 8.35 us at 100 MHz.
The chains of the B stepping are those of A, since the ECO adds no flop.

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. ``test_mode`` forces every clock gate of the block open and
bypasses its reset synchronizers. Every chain stage inverts, because the
kit's scan flops have only a QN output, so the pattern generator must use
the chain lengths of the delivered netlist. In functional operation the chip
holds ``test_mode`` and ``scan_en`` low.

Views delivered per stepping
----------------------------

Each stepping is handed over with its own views and its own sign-off run.
``make views`` writes the A views into ``build/views/A``, and ``make
views-b`` makes the B stepping and writes its views into ``build/views/B``.
The LEF abstract and the three Liberty models of each stepping are also
committed in ``views/A`` and ``views/B``. Their first line names the make
target that wrote them, and each whole sign-off run holds them to the views
just built. The GDS, netlist and SPEF are large and are built, not
committed.

The Liberty models describe the ``func`` mode, with ``test_mode`` and
``scan_en`` held at 0. Each corner's model is written in a session that has
only that corner's libraries loaded, because with several corners loaded
the fast model takes the slow clock-to-output delay and hides hold misses
at the chip level. The models are written without the driving cell of the
block's own constraints, so that the chip's real driver is counted once. The
model leaves out the path exceptions that name ``-to`` or ``-through``
points, which makes it tighter, never looser, than the block's own timing.
The kit has one set of extraction rules, so one SPEF serves every corner.
The SDC files are written from the block's constraints on the routed
database, with the port budgets given against the register clock pin whose
arrival is nearest the mean at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - A stepping
     - B stepping
   * - GDS
     - routed A layout
     - A layout with the ECO
   * - LEF abstract
     - outline, pins and blockages
     - equal to A, because the outline, macros and pins are frozen
   * - Liberty timing models
     - SS, TT and FF, ``func`` mode
     - SS, TT and FF, ``func`` mode, with B's cells
   * - gate netlist
     - routed A netlist
     - ECO netlist, proved equivalent to the frozen RTL
   * - SPEF
     - extracted from the A layout
     - extracted from the B layout
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift`` with 10 ps hold uncertainty and 90 ps
       transition on data paths

B stepping
----------

The B stepping differs from A only by its ECO, which added 237 cells (191
hold buffers and 46 transition buffers) and resized 169 in the A layout of
release 1.5,
with the clock tree, macros, pins and function left as they were. Its ports,
budgets, clocks, bring-up, scan chains, grid and bump sites are those of A.
Its constraints raise the hold uncertainty of both clocks to 10 ps and hold
every data net to 90 ps of transition. The chip must apply that uncertainty
and limit itself, because the models carry neither.

The abstract of B equals that of A line for line, apart from the comment at
its top that names the make target. The timing models of B differ from
those of A only at ports on whose paths the ECO worked.
``make check-views_compare`` holds the views of B to those of A, and ``make
signoff`` runs it after both sign-off runs. A model figure counts as changed
when a table entry moves by more than 0.5 ps, compared at the index points
of both tables, or when a capacitance or limit moves by more than 1%. Each
change must lie where the ECO worked, which is one of the following:

- a cell that the ECO added, resized or moved on the path from the port to
  its first registers or from the last registers to the port, side branches
  included
- a net of that path that the ECO routed again
- a wire that the ECO routed again on the same layer within 0.2 um of the
  path, because the extraction folds such small coupling into ground
  capacitance

An arc that appears, disappears or changes the shape of its table always
fails the check.

.. list-table:: Ports whose models changed in B, at SS
   :header-rows: 1
   :widths: 22 10 17 17 34

   * - ports
     - pins
     - largest change of setup or output delay
     - largest change of hold
     - cause
   * - ``reg_addr``
     - 7
     - +32.5 ps
     - -28.7 ps
     - input buffers resized to hold-buffer cells, a hold buffer added, and
       three pins beside wires that the ECO routed again
   * - ``reg_wdata``
     - 8
     - +39.2 ps
     - -33.0 ps
     - the same, with one pin beside a wire routed again
   * - ``xchg_data``
     - 51
     - +55.2 ps
     - -48.0 ps
     - hold buffers added or resized on 37 pins, and 14 pins beside wires
       routed again
   * - ``scan_in``
     - 5
     - +47.6 ps
     - -40.5 ps
     - hold buffers added or resized
   * - ``ret_cone[19]``
     - 1
     - -17.9 ps
     - +13.0 ps
     - a hold buffer resized to a plain buffer
   * - ``step_start``
     - 1
     - +2.9 ps
     - -2.6 ps
     - a wire routed again beside the path
   * - ``rst_n``
     - 1
     - +1.2 ps
     -
     - a hold buffer added on its path

The same ports change at TT and FF by less (at most 35.1 ps at TT and
24.7 ps at FF), and no output changes. The register port and the test
inputs run at 100 MHz with budgets of 5 ns and 4 ns, so these changes use
little of them. The ``clk`` inputs change as well: ``xchg_data[207]``
needs 55.2 ps more setup at SS and ``ret_cone[19]`` 17.9 ps less, inside
the block's own port budgets, which the B sign-off holds. The chip must
therefore time its side of the B stepping with the B models. The input
capacitance falls by up to 0.24 fF at register port pins whose input
buffers the ECO resized to hold-buffer cells, and rises by up to 0.09 fF
at pins beside wires routed again. The figures come from ``make
check-views_compare`` on the views of the release 1.5 layouts of A and B.

Compact derivative
------------------

``evsched_compact`` is the same block, from the same RTL, in a smaller
outline for a later chip, with the end-of-life rule of the B stepping
designed in. Its ports, protocols, register map, budgets, clocks, bring-up
and scan chains are those of A, and the chip integrates it as it does A,
with its own views (``make views-compact``, committed LEF and Liberty in
``views/compact``).

.. list-table:: The derivative against A and B
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - A
     - B
     - derivative
   * - core (um)
     - 254.772 × 181.98
     - as A
     - 232.47 × 166.05
   * - die (um)
     - 256.932 × 184.14, 47,311 um²
     - as A
     - 234.63 × 168.21, 39,467 um²
   * - utilization at the floorplan
     - 50%
     - as A
     - 60%
   * - gaps between the belt's pairs
     - 3 um
     - as A
     - 1 um
   * - hold uncertainty in its constraints
     - 6 ps
     - 10 ps
     - 10 ps
   * - transition limit
     - 120 ps
     - 90 ps on data nets
     - 90 ps on every net
   * - made by
     - the flow
     - ECO on A's routed database
     - the flow, variant ``compact``
   * - placed standard cells
     - 96,519
     - 96,756
     - 105,714

Outline and pins
~~~~~~~~~~~~~~~~

The pins keep A's edges, order and layers: the exchange and ``clk`` on the
north edge, returns and issue ports on the east edge, port p of each
together with port 0 at the north end, the register port, step control and
resets on the south edge east of the belt, and the test ports on the west
edge above the belt. Each edge's pins are spread over that edge of the
smaller die, so their positions differ from A's and are taken from the
derivative's LEF. The south edge is the densest, with 88 pins at a pitch of
0.53 um between x = 182.2 and 228.6 um.

Clock insertion and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock insertion delay of the derivative from its models (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk``
     - 330
     - 407
     - 233
     - 282
     - 178
     - 214
   * - ``reg_clk``
     - 125
     - 131
     - 89
     - 95
     - 68
     - 74

The figures are those of the models of the release 1.5 layout. The ``clk``
insertion is 29 to 32 ps longer than A's at SS and 10 to 17 ps longer at FF.
The earliest sinks are the bitmap register files, 21 to 39 ps ahead of the
mean register arrival at SS, and the fanout RAMs lie within 18 ps of it
(``make checks-compact``). The ``reg_clk`` insertion is 35 ps longer than
A's at SS, and the tree builder gave that tree three levels where A's has
two. It runs at 100 MHz with 5 ns budgets, so this costs nothing there. The
chip balances its clocks to these figures as for A.

The derivative meets hold at its ports with a minimum external delay of 0
and 10 ps of hold uncertainty, and the flow repaired hold to a further 5 ps
inside it. Its sign-off hold slack with that uncertainty is +7.6 ps at FF,
+13.2 ps at TT and +23.9 ps at SS, against +9.2 ps at FF with 6 ps for A and
+6.1 ps with 10 ps for B, all on the release 1.5 layouts. It keeps more
margin than B, whose ECO could only add to A's repair, but a chip that times
it flat may still find a few picoseconds less inside the block, which the 5
ps are meant to cover.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power of the derivative at SS, one cluster and the 32 clusters of the chip
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - idle, one
     - full load, one
     - idle, 32
     - full load, 32
   * - fanout macros, 8 × 3 mW
     - 24 mW
     - 24 mW
     - 768 mW
     - 768 mW
   * - bitmap macros, 4 × 1.5 mW
     - 6 mW
     - 6 mW
     - 192 mW
     - 192 mW
   * - standard cells
     - 2.08 mW
     - 16.95 mW
     - 66.5 mW
     - 542.4 mW
   * - block
     - 32.08 mW
     - 46.95 mW
     - 1,026.5 mW
     - 1,502.4 mW

The standard-cell figures were measured on the routed derivative at SS with
the sign-off parasitics, over the idle and full-load stretches of the
workload run (``scripts/power_ratio``, 12.3% idle to full load). Full load
is 7.5% above A's 15.77 mW and idle 40% above A's 1.49 mW, with 9.5% more
cells, 5.9% of them SLVT against A's 2.0%. The macro figures are those
given for IR analysis, not reduced for idle, and are estimates. The
sign-off power run at SS over the workload run gives 38.31 mW, of which
34.66 mW is counted in the macros.

The same 30 mW of macro power and a little more cell power lie in 83% of
A's area, so the power density is about 23% higher. The derivative keeps
A's grid, strap pitches and bump sites, 16 um pads on a 50 um pitch for each
rail, which fit the smaller die in the same 5 × 3 feed-point groups per rail
at the same coordinates. The sign-off analysis of its own layout gives a
static drop of 1.24% on VDD and 1.61% on VSS, against A's 1.68% and 2.23%.
The feed points are the same. A's worst drop lies at its bitmap column
(x = 227.6 um), east of the last column of feed points (x = 218.6 um),
while the derivative's column stands at x = 204 to 212 um, inside it, and
its worst drop lies under fanout RAM 5 in the belt. The drop in the bumps,
the package and the chip's grid adds to it, as for A.

Faster speed grade
------------------

``evsched_fast`` is the same block, from the same RTL, for the chip's
faster grade, whose core clock is 1.0 GHz. It keeps A's outline, pins,
ports, protocols, register map, bring-up and scan chains, has the
end-of-life rule of the B stepping designed in, and comes with its own
views (``make views-fast``, committed LEF and Liberty in ``views/fast``).
Its netlist is synthesized at 1.0 ns, so its cells and their placement
differ from A's, while its abstract equals A's but for the first line,
which names the make target.

.. list-table:: Port timing budgets of the grade in ``func``
   :header-rows: 1
   :widths: 22 12 33 33

   * - interface
     - clock
     - input arrives at the pin by
     - output path outside the block may take
   * - exchange
     - ``clk``
     - 450 ps
     - 450 ps
   * - returns
     - ``clk``
     - 400 ps
     - 400 ps
   * - issue
     - ``clk``
     - 400 ps
     - 400 ps
   * - step control
     - ``clk``
     - 500 ps
     - 500 ps
   * - register port
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - test, in ``shift``
     - ``clk``, ``reg_clk``
     - 4 ns
     - 4 ns

``clk`` runs at 1.0 ns and ``reg_clk`` at 10 ns, and the crossings between
them are bounded by 1.0 ns. The budgets are measured against the mean
clock arrival at the port registers, with 33 ps of setup and 10 ps of hold
uncertainty, a minimum external delay of 0, inputs driven by
``BUFx2_ASAP7_75t_R`` and outputs loaded with 5 fF, as for A.

Clock insertion and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock insertion delay of the grade from its models (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk``
     - 303
     - 376
     - 216
     - 265
     - 165
     - 202
   * - ``reg_clk``
     - 81
     - 86
     - 58
     - 62
     - 44
     - 48

The figures are those of the models of the release 1.5 layout. The ``clk``
insertion is 1 to 2 ps longer than A's at SS and within 5 ps of it at FF,
with about the same spread (72 ps against 74 ps at SS), from the bitmap
register files, 27 to 38 ps ahead of the mean register arrival, to the
fanout RAMs and registers. The ``reg_clk`` insertion is 9 to 11 ps shorter
than A's at SS. The chip balances its clocks to these figures as for A.

The grade meets hold at its ports with a minimum external delay of 0 and
10 ps of hold uncertainty, and the flow repaired hold to a further 5 ps
inside it. Its sign-off hold slack with that uncertainty is +7.0 ps at FF,
+12.6 ps at TT and +26.9 ps at SS, the least on the register port's input
``reg_wdata``, against +9.2 ps at FF with 6 ps for A and +6.1 ps with 10 ps
for B. A chip that times it flat may find a few picoseconds less inside
the block, which the 5 ps are meant to cover. These figures and the power
and IR figures below come from the grade's whole sign-off run of release
1.5, in which every check passed but ``routing``, whose rule check ended
without a result when its tool was killed (exit -9). The routing check,
run again alone on the same layout, passed with no violation.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Power of the grade at SS and 1.0 GHz, one cluster and the 32 clusters of the chip
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - idle, one
     - full load, one
     - idle, 32
     - full load, 32
   * - fanout macros, 8 × 3.333 mW
     - 26.7 mW
     - 26.7 mW
     - 853 mW
     - 853 mW
   * - bitmap macros, 4 × 1.667 mW
     - 6.7 mW
     - 6.7 mW
     - 213 mW
     - 213 mW
   * - standard cells
     - 1.95 mW
     - 18.54 mW
     - 62.2 mW
     - 593.2 mW
   * - block
     - 35.28 mW
     - 51.87 mW
     - 1,128.9 mW
     - 1,659.8 mW

The standard-cell figures were measured on the routed grade at SS with the
sign-off parasitics, over the idle and full-load stretches of the workload
run at 1.0 ns (``scripts/power_ratio``, 10.5% idle to full load). Full load
is 18% above A's 15.77 mW, against 11% for the ratio of the clocks, and idle
is 31% above A's 1.49 mW. The clock tree that runs at idle is clocked
faster, the grade places 9.9% more cells, and 3.5% of them are SLVT against
A's 2.0%. The macro figures are
those given for IR analysis at 1.0 GHz, not reduced for idle, and are
estimates. The sign-off power run at SS over the workload run at 1.0 ns
gives 41.59 mW.

The grade keeps A's grid, strap pitches and bump sites, 16 um pads on a
50 um pitch for each rail with the same 5 × 3 feed-point groups. The
sign-off analysis of its own layout with the scaled macro power gives a
static drop of 1.84% on VDD and 2.44% on VSS, against A's 1.68% and 2.23%.
As in A, the worst drop lies at the bitmap column (x = 227.6 um), east of
the last column of feed points. The drop in the bumps, the package and the
chip's grid adds to it, as for A.

.. list-table:: The grade against A, B and the derivative
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - item
     - A
     - B
     - derivative
     - grade
   * - ``clk`` period
     - 1.111 ns
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
   * - port budgets (exchange, returns and issue, step control)
     - 500, 445, 555 ps
     - as A
     - as A
     - 450, 400, 500 ps
   * - die (um)
     - 256.932 × 184.14
     - as A
     - 234.63 × 168.21
     - as A
   * - hold uncertainty in its constraints
     - 6 ps
     - 10 ps
     - 10 ps
     - 10 ps
   * - transition limit
     - 120 ps
     - 90 ps on data nets
     - 90 ps on every net
     - 90 ps on every net
   * - netlist
     - synthesized at 1.111 ns
     - A's, with the ECO
     - A's
     - synthesized at 1.0 ns
   * - made by
     - the flow
     - ECO on A's routed database
     - the flow, variant ``compact``
     - the flow, variant ``fast``
   * - placed standard cells
     - 96,519
     - 96,756
     - 105,714
     - 106,037

C stepping
----------

The C stepping ``evsched_c`` is the B stepping with the reset-domain
crossing of A's RTL removed by a functional ECO on the routed B database.
Its ports, budgets, clocks, bring-up, register map, scan chains, grid and
bump sites are those of B, and so are its constraints (10 ps of hold
uncertainty, 90 ps on data nets). Its views are built by ``make views-c``,
and its LEF and Liberty are committed in ``views/C``.

Reset latency and hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In C both reset pins are caught asynchronously and asserted to the core
logic at a ``clk`` edge. The core logic sees a core reset two ``clk``
cycles after ``rst_n`` falls, three at most with the pin's phase, and for as
many cycles as the pin was held low. The link outputs fall two to three
``clk`` cycles after ``rst_n`` falls, against one in A and B, and the core
runs again from the fourth ``clk`` edge after ``rst_n`` rises. The register
port front end on ``reg_clk`` is reset as in B. The interface
specification, section Resets in the C stepping, gives each changed
outcome.

The chip's reset sequence must give each reset pin the following:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``rst_n``
     - Free of glitches. Held low for at least four running cycles of
       ``clk``, or pulsed while ``clk`` is stopped, which resets the core
       for one cycle once ``clk`` runs. At power-up and after a scan load
       the pin is held low until ``clk`` has run four cycles, because the
       always-on gate can then be closed.
   * - ``reg_rst_n``
     - Free of glitches. Held low for at least four running cycles of
       ``reg_clk`` and of ``clk``, or pulsed while ``clk`` is stopped with
       no register access waiting for its acknowledge. Never pulsed while
       ``reg_clk`` is stopped. At power-up it is asserted together with
       ``rst_n``.

A core reset keeps a register access in progress, which is acknowledged
once after the reset. A register port reset abandons it without
acknowledge, and in C a write whose core side acts within two ``clk`` edges
after ``reg_rst_n`` falls is still applied. The ports behave in and after
each reset as the interface specification gives in its sections Resets and
Register accesses across resets.

Products that keep the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The A and B steppings, the compact derivative and the 1.0 GHz grade keep
the crossing. On them a core reset that begins inside the capture window of
the edge at which the register port's core side acts can leave the port
hung, with ``reg_ack`` never rising or never falling, and a write strobe
caught at the reset edge can write one corrupt word. These outcomes follow
from analysis and are not shown by a zero-delay simulation.

Software on those products guards every register access with a time-out of
its own choosing, well above the 10 ``reg_clk`` cycles of a normal access.
When an access times out, the requester drops ``reg_req`` and ``reg_rst_n``
is asserted for at least four running cycles of ``reg_clk`` and of ``clk``,
which returns the front end and the core side to idle without touching the
scheduler. Where the time-out comes from a stopped ``clk``, ``reg_rst_n``
stays low until ``clk`` has run four cycles. Software then repeats the
access. The reset has cleared the sticky errors, and a write that timed out
may already have been applied, so only writes that can be repeated are
retried as they are. A list word whose parts were being written is
rewritten from part 0. Where the chip can assert ``reg_rst_n`` together with
every ``rst_n``, the hang cannot arise, since the core side is then reset
with the core. A list word written across a core reset is read back and
rewritten if it differs.

D stepping
----------

The D stepping ``evsched_d`` has C's RTL in a layout of its own. It keeps
A's outline, pins, ports, port budgets, register map, bring-up, grid and
bump sites, and has C's reset synchronizers. Its netlist is its own, so its
cells and their placement differ from A's, and the end-of-life rule is
designed in: 10 ps of hold uncertainty and 90 ps on every net, clock pins
included. Its views are built by ``make views-d``, and its LEF and Liberty
are committed in ``views/D``. Its abstract equals A's but for the first
line, which names the make target.

Seen at the ports, D behaves as C, and the chip keeps C's reset rules.

.. list-table:: Sign-off figures of D (release 1.4) against A and C (release 1.5)
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - A
     - C
     - D
   * - mean ``clk`` arrival at the registers, SS, TT and FF (ps)
     - 361, 253, 192
     - as A
     - 374, 263, 199
   * - mean ``reg_clk`` arrival at the registers, SS, TT and FF (ps)
     - 134, 92, 69
     - 134, 93, 69
     - 118, 81, 60
   * - hold slack at the ports' registers, FF (ps)
     - +9.2 with 6 ps
     - +6.1 with 10 ps
     - +7.1 with 10 ps
   * - standard-cell power at SS, idle and full load (mW)
     - 1.49, 15.77
     - 1.49, 15.77
     - 2.10, 16.83
   * - static IR drop, VDD and VSS
     - 1.68%, 2.23%
     - 1.68%, 2.23%
     - 1.65%, 2.19%
   * - placed standard cells
     - 96,519
     - 96,761
     - 105,490

The chip balances its clocks to D's models as for A. D's least hold slack
lies on a register port input (``reg_addr``), as the grade's does
(``reg_wdata``). The
macro power and the IR drop rest on the macro power given for IR analysis
and are estimates.
