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

.. list-table:: Power at SS
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - idle
     - full load
   * - fanout macros, 8 × 3 mW
     - 24 mW
     - 24 mW
   * - bitmap macros, 4 × 1.5 mW
     - 6 mW
     - 6 mW
   * - standard cells
     - 1.5 mW
     - 15.5 mW

The macro figures are the ones given for IR analysis and are not reduced for
idle, so they are estimates. The standard-cell figures were measured on the
routed A layout at SS with extracted parasitics, over the idle and full-load
stretches of the workload run (the project's idle-power check).

The block is fed on its M9 straps at the chip's bump sites, assumed to be
16 um pads on a 50 um pitch for each rail. Its static drop is limited to 3%
of the supply per rail at the slow corner, measured from those feed points.
The sign-off analysis of the A layout gives 1.69% on VDD and 2.25% on VSS,
with the macro power above. That share covers the block alone. The drop
in the bumps, the package and any chip grid above the feed points adds to
it, so the chip must hold those within the rest of its own drop limit. If
the chip's bump pattern differs from the assumed one, the block's drop
analysis is run again with the real feed points.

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
     - 832 or 833
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 1
     - 88

The core chains are longer than the limit of under 700 flops in
:doc:`specification`, because the block holds 13,420 registers where the
plan estimated 8,600. A full load of a core chain takes 833 shift cycles,
or 8.3 us at 100 MHz.

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. ``test_mode`` forces every clock gate of the block open and
bypasses its reset synchronizers. Every chain stage inverts, because the
kit's scan flops have only a QN output, so the pattern generator must use
the chain lengths of the delivered netlist. In functional operation the chip
holds ``test_mode`` and ``scan_en`` low.

Views delivered per stepping
----------------------------

Each stepping is handed over with its own views and its own sign-off run.
Until a stepping passes sign-off, its views come from the best routed
database, and the project's README says that it is not signed off.
``make views`` writes the A views into ``build/views/A``, and ``make
views-b`` makes the B stepping and writes its views into ``build/views/B``.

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
     - SS, TT and FF, with B's hold uncertainty and transition limit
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
