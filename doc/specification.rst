Specification
=============

The evaluation scheduler ``evsched`` decides which program blocks run in
each emulation step of one evaluation cluster. A chip carries 32 clusters,
each with one scheduler. Changed cones arrive from the net exchange and from
the evaluation units of the cluster. Each changed cone marks its dependent
blocks in a dirty bitmap. The bitmap is scanned in level order, and only
marked blocks are issued, lowest level first.

The block is built in ASAP7 at 900 MHz as one flat level of about 50,000
placed standard cells and twelve SRAM macros. It is delivered twice, as the
A stepping and as the B stepping, which is made from the routed A database
by ECO. The same RTL is also built as the derivative of `Compact
derivative`_, in a smaller outline, and as the 1.0 GHz grade of `Faster
speed grade`_. The C stepping of `C stepping`_ is made from the routed B
database by a functional ECO that removes a reset-domain crossing. The D
stepping of `D stepping`_ is C's RTL in a layout of its own, with the
end-of-life rule designed in.

The ports, the register map and the behaviour seen at the ports are given in
:doc:`interface`. The signals between the units are given in :doc:`units`.

Function
--------

The 2,048 cone change bits of a step arrive on the exchange stream as eight
256-bit beats. The change intake compacts each set bit to an 11-bit cone ID.
The fanout walker reads the fanout list of the cone, which holds up to eight
14-bit block IDs per word and may continue into the next word. Each block ID
becomes a mark, and the mark network writes the marks into the dirty bitmap.
Marks that fall in one bitmap word are merged into one masked write per
bitmap bank and cycle.

Blocks are numbered in level order, and a 64-entry level table gives the
first block of each level. The level scanner reads the bitmap one level at a
time. Each bitmap bank extracts up to two marked blocks per cycle (the first
and the last set bit of the word under scan) into the ready queues, and the
issue crossbar sends up to eight blocks per cycle to the eight issue ports.
Each issued block is evaluated outside the scheduler and returns its changed
cones on the return port of the same number, followed by a last transfer.
Returned cones are walked and marked like exchange cones.

A level can issue only when every block of the level below has returned its
last transfer, because its inputs are final from then on. The time from a
level's last return to the first issue of the next level is therefore paid
once per level, and the design is arranged around keeping it short (see
`Return-to-issue budget`_).

Data formats
------------

The fanout word, the level table entry and the cone and block ID widths are
given in :doc:`interface`. The internal placement of lists and bitmap words
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - location
   * - fanout word of cone c
     - walker bank c mod 8, row c div 8
   * - bitmap word of block b
     - word w = b div 64, bit b mod 64
   * - bitmap word w of half h
     - bitmap bank w mod 4, row 64h + w div 4
   * - occupancy summary bit of word w
     - bank w mod 4, bit w div 4 of that bank's summary of half h

A list of k words for cone c occupies words c to c+k-1. A continuation
therefore moves to the next walker bank. Each bitmap bank holds 64 rows of each
half, and each row holds 64 blocks.

Each walk job carries a source bit (exchange or return) and, for a return,
the parity of the issuing level at the time its transfer was sampled. The
tag travels with the job through the walker and the mark network, and is
used only by the level barrier (see `Level barrier`_).

Step and level sequence
-----------------------

A step runs as follows.

#. While step N runs, the intake accepts the eight beats of step N+1. Their
   marks go to the next half of the bitmap.
#. A ``step_start`` pulse sets a pending request. It does not start the step
   by itself.
#. The step begins when a request is pending, no step is active, all eight
   beats of the coming step have been accepted and the whole mark pipeline
   is empty. At that moment the halves swap (see `Bitmap halves`_), the
   count of accepted beats returns to 0 and ``xchg_ready`` rises for step
   N+2.
#. The scanner opens the first level that holds a marked block, and the
   levels then follow the rules below.
#. The step ends when every level has closed and its blocks have been
   issued, every issued block has returned its last transfer (the last level
   included) and every mark that those returns caused has been written, in
   either half. ``step_done`` then pulses for one cycle.

The swap waits for the marks of the coming step's beats because exchange
marks are addressed to the next half when they are written. A mark written
after the swap would land in the half that has just become the next one, and
it would be issued one step late. The intake for the following step opens at
the swap, not at ``step_start``, so that the beats of two steps never share
the next half.

Two levels are tracked. The open level S is the one the scanner extracts
from. The issuing level I is the one whose blocks the issue crossbar may
send. Level rules:

* Level S closes when all of level S-1 has returned its last transfers (I
  has moved past S-1), no job of S-1's parity is in flight, and S holds no
  marked block that has not been extracted.
* After S closes and every block of S has been issued, the next level is
  opened. If S issued any block, the next level is S+1, because the returns
  of S can still mark it.
* If S issued no block, no return is outstanding and every current-half
  mark of the step so far has been written. The scanner then opens the level of the first
  marked bit above the range of S. It takes that bit from the window words
  directly, and from the occupancy summary only for words outside the
  window. Several small levels that share one bitmap word therefore cost no
  cycle each. If no marked bit is found, every level is closed.
* The issuing level moves from S-1 to S when every block of S-1 has been
  issued and has returned its last transfer.
* A block of the open level is issued as soon as it is extracted and its
  level is the issuing level. Marks that the returns of S-1 cause in S keep
  arriving after that and are issued as they land.

Closes of empty levels are decided in the cycle in which the last mark of
the level below merges, to keep the jump inside the return-to-issue budget.
Because a level opens only after the previous one has closed and been fully
issued, the ready queues never hold blocks of two levels.

Level control finds the level of a block by comparing it with every entry
of the level table at once. After a jump the compare takes one cycle and
the choice of the level a second, so the level opens two cycles after the
jump. An exact jump issues its block at once, before the lookup. The first
level of a step is found by a jump from the summary, which opens the level
without issuing. While a level is open, the same compares run on its end,
so the end of the level above is known before the earliest close, past any
levels that the table leaves empty. A level that issued blocks, all of
which have left the ready queues at its close, opens the level above in the
next cycle. Otherwise the level above opens once the last block has left
the ready queues.

Bitmap halves
-------------

The bitmap holds two halves of 16,384 bits, current and next. A mark goes to
the current half only when it comes from a return and its fanout entry has
the next-step flag clear. Exchange marks and return marks with the flag set
go to the next half. Entries with the next-step flag carry state feedback
into the following step.

At the swap, the next half becomes the current half and the old current half
becomes the new next half. The occupancy summary of the new next half is
cleared, and the window is emptied. This drops stale marks, which are
current-half marks to blocks at or below the issuing level that the step
could not issue. No pass over the SRAM is needed, because a word whose
summary bit is clear reads as zero.

Occupancy summary and window
----------------------------

Each bitmap bank keeps an occupancy summary of 64 bits per half in flops,
one bit per row. A word whose summary bit is clear is treated as zero
whatever the SRAM holds. The first mark to such a word is written with all
64 mask bits set, and the bitmap needs no initialization after reset. The
scanner reads only occupied words, and a step with few marks takes a few
cycles.

Each bank starts one SRAM read of an occupied word of the open range per
cycle while a window slot is free. A load takes its free slot in the cycle
in which it starts, so a load in the following cycle waits for another slot
or for a write-back. A pass over 256 occupied words of one level, one block
in each, issues its last block 63 cycles after its first, within the 64
cycles of `Targets`_. It keeps that
rate while each word leaves its slot within four cycles of its load, which
holds when the level's blocks are extracted at once and no return of the
level below is outstanding. Words that must stay in the window with
extracted bits for the level barrier hold their slots and slow the pass.

Each bank also keeps a window of four words of the current half in flops. It
works as a small write-back cache in front of the SRAM, and the scanner
extracts from window words in the same cycle that marks merge into them
(merge and scan). Window rules:

* A mark whose word is in the window, or is being loaded into it, merges
  there whatever its level. A load ORs in the marks that arrive while it is
  in flight.
* A word already in the window is never loaded again.
* A mark to another word takes a free slot if there is one, starting from
  zero when the summary bit is clear. Otherwise it becomes an SRAM masked
  write and sets the summary bit.
* A word leaves the window when it holds no marked bit and its extracted
  mask is clear, or is written back to the SRAM in full when its slot is
  needed for a word of a nearer level. A word with no marked bit is never
  written back, because a zero word written back with its summary bit set
  would be loaded again ahead of the word that needs the slot, and the
  level would never close.
* The scanner rereads the summary of the open level until the level closes,
  so a mark that went to the SRAM is found and loaded.

A block is issued at most once per step. Each window word carries a 64-bit
mask of the blocks already extracted from it in this step, and a repeat mark
to an extracted block is ignored. A word that holds extracted bits stays in
the window until every mark from returns of the level below has been written
(I has moved past that level and no job of its parity is in flight). The
extracted masks then clear and the word may leave.

This release must not wait for the open level to close. A level wider than
the window could otherwise fill all four slots with extracted words, and the
words of the level still in the SRAM could never be loaded. A full window
costs latency. It never loses a mark and never stalls the mark network.

Level barrier
-------------

The barrier is kept by counting and by parity tags. Level control counts the
blocks issued from the issuing level and the last transfers sampled at the
return ports. A changed cone is tagged with the parity of the issuing level
when its transfer is sampled. All returns sampled while level I issues come
from level I blocks, because level I+1 issues only after all of level I has
returned its last transfers. One parity bit is enough to tell two adjacent
levels apart.

Each stage that holds jobs reports busy per kind of job.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - busy bit
     - held by the stage
   * - 0
     - a return job of parity 0
   * - 1
     - a return job of parity 1
   * - 2
     - an exchange job

The return ports report bits 1:0, and the walker and the mark network report
all three. The close of a level uses the bit of the level below. The swap
uses bit 2 together with the busy state of the intake. The end of the step
uses all three.

Return-to-issue budget
----------------------

The limit is 7 cycles from a level's last return transfer to the issue
transfer of its first dependent in a later level, with no contention. Cycle
0 is the cycle in which the return port samples the transfer, and the figure
is the cycle at whose end ``iss_valid`` is registered. Contention is other
traffic at a shared stage. The budget holds for any evaluation time of the
returning block, and for a block issued by a jump. It also holds while
the exchange intake for the next step runs, because current-half marks take
priority over next-half marks at every shared stage: walker arbitration, one
word-buffer slot kept per walker bank for returns, lane packing and the
per-bank word pick.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - dependent in the next level
     - empty levels between
   * - 0
     - return transfer sampled and registered at the port
     - as for the next level
   * - 1
     - routed to its walker bank, arbitrated, SRAM address registered
     - as for the next level
   * - 2
     - fanout word read (0.218 ns clock to output) into the mark queue head
     - as for the next level
   * - 3
     - lane decode and per-bank word pick, ``mk_*`` registered
     - as for the next level
   * - 4
     - merge into the window word, scan slot picked
     - merge into the window word, ``range_busy`` registered with the mark
   * - 5
     - first and last set bits found and cleared, ``ex_*`` registered
     - close of the empty level decided, jump candidates registered from the
       merged word
   * - 6
     - ready-queue bypass and port allocation, ``iss_valid`` registered
     - lowest candidate chosen, ``jump_valid`` and ``jump_block`` registered
   * - 7
     -
     - ready-queue bypass and port allocation, ``iss_valid`` registered

The close and the jump each take a cycle of their own, because both are
decided on registered inputs (busy bits, ``range_busy`` and the candidates)
that no longer reach across two units within one clock. Small levels that
share a word with the dependent cost no more than other empty levels. A
dependent that has to be loaded from the summary, or that waits for a free
window slot, is not covered by the budget. The timing of cycle 2 is derived in
`Timing budgets`_.

A block issued by an exact jump leaves before its level is looked up. Its
level opens two cycles after the jump, and the level above is looked up
before the earliest close (see `Step and level sequence`_), so the budget
holds for its return at any evaluation time, as for a block issued from an
open level.

Mark throughput
---------------

``MARK_LANES`` is the number of marks the mark network accepts per cycle. It
is 16 by default and will be set between 12 and 24 after the first
synthesis, to bring the placed instance count nearest 50,000. The RTL must
work for any value in that range, and packing may split a fanout word
across cycles.

The network must apply ``MARK_LANES`` marks per cycle with an efficiency
(marks applied per cycle over ``MARK_LANES``) of at least 0.95 in a
measuring window where each cycle's marks come from fanout words of at least
two walker banks and fall in at most one word of each bitmap bank.

Units and pipeline
------------------

The core is divided into the units below, one module per file. The cell
counts are estimates at 16 lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 46 14

   * - unit
     - module
     - contents
     - cells
   * - change intake
     - ``intake``
     - two-beat buffer, eight compaction lanes, one cone per lane and cycle
       by find-first-set
     - 2,500
   * - fanout walker
     - ``walker``, 8 × ``walker_bank``
     - per bank: arbitration (return, continuation, intake), SRAM address,
       tagged word buffer of four words with one slot kept for returns
     - 7,000
   * - return ports
     - ``return_ports``
     - eight credit-based FIFOs of four entries, parity tagging, last
       transfer count
     - 1,500
   * - mark network
     - ``mark_queue``, ``mark_merge``
     - lane packing, per-bank word pick and merge, replay, routing to the
       window or an SRAM masked write
     - 20,000
   * - bitmap and scanner
     - 4 × ``bitmap_bank``
     - SRAM wrapper, summary, window with extracted masks, merge and scan
     - 5,000
   * - level control
     - ``level_ctrl``
     - level table, step state, half select, barriers, counters
     - 2,000
   * - ready queues and issue
     - ``ready_queues``, ``issue_xbar``
     - eight ready queues of four entries, 8 × 8 round-robin allocation to
       ports holding credits
     - 3,500
   * - register port
     - ``registers``
     - front end on ``reg_clk``, handshake synchronizers, decode, list
       staging, status
     - 2,000
   * - wrappers
     - ``clock_gate``, ``sync2``, ``reset_sync``, ``fanout_ram``,
       ``bitmap_ram``
     - integrated clock gate with test enable, synchronizers, the two macro
       types
     -

Unit detail
~~~~~~~~~~~

The micro-architecture of each unit and the signals between units are
specified in :doc:`units`. This chapter describes the block as a whole.

Every path between the bitmap banks and level control starts at a flop. Each
bank registers its range bounds, its busy flag and its jump candidates, and
level control registers the busy bits that it takes from the other units.
This costs one cycle for the close of an empty level and one for the jump,
which `Return-to-issue budget`_ carries. A bank scans one window word
per cycle, picked a cycle ahead, with a single engine that also serves the
write-back and the jump. Level control compares a jump target or the end of
the open level with the 63 upper entries of the level table in one cycle,
registers the results and selects the level from them in the next cycle.
The jump candidate selection feeds the compares only through a register and
is level control's deepest path.

Trial synthesis at the slow corner with the RVT and LVT libraries and 12
lanes gives the figures below. The slack is that of a synthesis at a clock
of 1.051 ns, 60 ps inside the period, which is the margin kept for
placement.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - unit
     - cells
     - registers
     - register slack
   * - ``bitmap_bank``, each of four
     - 5,164
     - 749
     - +66 ps
   * - ``level_ctrl``
     - 5,244
     - 1,230
     - -2 ps
   * - ``ready_queues`` and ``issue_xbar``
     - 3,254
     - 676
     - +55 ps

The level table is 896 flops, and with the output inverter of each flop and
its write multiplexer it takes about 2,700 cells, half of level control.

Cell and area estimate
~~~~~~~~~~~~~~~~~~~~~~

The extracted masks of the window add 4 banks × 4 words × 64 bits = 1,024
flops to the 8,600 estimated for the rest of the block, with about one gate
per bit to clear and test them. Clock tree, scan, hold and repair buffers
add about 7,000 cells.

.. list-table:: Instance and area estimate at 16 lanes
   :header-rows: 1
   :widths: 50 16 16 18

   * - item
     - cells
     - um² per cell
     - um²
   * - units, as listed above
     - 43,500
     -
     -
   * - extracted masks and their logic
     - 2,100
     -
     -
   * - clock, scan, hold and repair buffers
     - 7,000
     -
     -
   * - placed instances
     - 52,600
     -
     -
   * - of which scan flops (``SDFHx1``)
     - 9,600
     - 0.3645
     - 3,500
   * - of which other cells
     - 43,000
     - 0.09
     - 3,870
   * - standard-cell area
     -
     -
     - 7,370
   * - macros: 8 × 16.72 × 84.0 and 4 × 8.36 × 33.6
     -
     -
     - 12,360

These figures are estimates. They are replaced by the measured figures after
the first synthesis, which also sets ``MARK_LANES``. A width below 16 lanes
would bring the count back toward 50,000.

Measured size and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL at 16 lanes gave 107,621 cells and
13,856 registers, about twice the estimate. The walker alone takes about
20,000 cells, because each of its 4,096 buffer flops needs a load
multiplexer and an output inverter in this library. ``MARK_LANES`` is
therefore set to 12, the narrowest accepted width, which comes nearest to
50,000 placed instances. The bitmap banks and level control were then
reduced from about 10,700 to 5,100 and from 7,400 to 5,300 cells each.

.. list-table:: Measured size at 12 lanes
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells after synthesis
     - 72,771
   * - registers
     - 13,420
   * - placed standard cells, without taps and fill
     - 97,194
   * - standard-cell area after synthesis, with scan flops
     - 10,826 um²
   * - core, width × height
     - 254.772 × 181.98 um (1.400:1)
   * - die, width × height
     - 256.932 × 184.14 um
   * - die area
     - 47,311 um²
   * - utilization at the floorplan
     - 50.0%

The figures come from the layout run ``evsched`` of the runs table, on the
RTL of commit 93eed40. The outline above was fixed at RTL freeze (commit
c61ee15). The RTL has since gained the level lookup of `Step and level
sequence`_, the load rate of `Occupancy summary and window`_ and the
register port's wait for a fallen acknowledge (see `Resets`_), and it keeps
that outline. A later RTL change needs a reason from a report, a review or
a failing test.

Cells by origin
~~~~~~~~~~~~~~~

The planned size is the measured one. The table counts the placed
standard cells of the A layout by the step of the flow that made them, and
gives their area. A resized cell stays with the step that made it. Taps,
decap and fill cells and the SRAM macros are not counted.

.. list-table:: Placed standard cells of the A layout by origin
   :header-rows: 1
   :widths: 40 20 20 20

   * - origin
     - cells
     - area (um²)
     - share of area (%)
   * - synthesized logic
     - 59,179
     - 6,020.2
     - 45.96
   * - scan flops
     - 13,439
     - 4,911.0
     - 37.49
   * - clock gates
     - 12
     - 3.3
     - 0.03
   * - clock-tree buffers
     - 459
     - 104.1
     - 0.79
   * - SRAM clock buffers and repeaters
     - 22
     - 6.1
     - 0.05
   * - design repair (transition and capacitance)
     - 1,287
     - 136.3
     - 1.04
   * - timing repair
     - 19,013
     - 1,654.2
     - 12.63
   * - hold buffers
     - 2,599
     - 220.7
     - 1.68
   * - port buffers
     - 503
     - 41.8
     - 0.32
   * - tie cells
     - 6
     - 0.3
     - 0.00
   * - placed standard cells
     - 96,519
     - 13,097.9
     - 100.00

The counts come from ``make check-cell_origins`` on the A layout of
release 1.5 (RTL of commit a2eb29e), as its whole sign-off run read it. The
same layout holds 4,148 tap and end cells, 66,481 decap cells, 48,228 fill
cells and the twelve SRAM macros. Synthesis and scan make 75% of the cells
and 83% of the area, and timing repair adds 19.7% of the cells and 12.6% of
the area. The B stepping adds 191 hold buffers and 46 design-repair buffers
and resizes 169 cells, for 96,756 placed cells (``make check-cell_origins``
on B's layout against A's).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 16 36

   * - use
     - count
     - macro
     - size (um)
     - pins
   * - fanout lists
     - 8
     - ``fakeram_256x128``
     - 16.72 × 84.0
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in[127:0]``,
       ``rd_out[127:0]``
   * - dirty bitmap
     - 4
     - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``,
       ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``,
       ``wmask_in[63:0]``

The fanout macro has one read/write port and no write mask. A write
replaces the whole word. Its read data is registered and appears 0.218 ns
after ``clk``. The bitmap needs a scan read and a masked mark write in the
same cycle, which the single-port 128×64 RAM of the kit cannot give, so the
two-port register file of the same organization is used with both clocks on
the core clock. All pins of both macros lie on one long edge on M4, and the
macros obstruct M1 to M4.

Both macros need 50 ps of hold at their inputs. Both have typical-only
Liberty views. Timing through them carries a 10% derate, and figures that
rest on them are estimates. The project writes a behavioural model of each
macro behind its wrapper, because the shipped register-file model does not
match its LEF. The models read first on an address collision.

The register port writes lists and the level table only while the scheduler
is idle. The rules for refused writes and list staging are in
:doc:`interface`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - everything but the register port front end
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port front end

Setup uncertainty is 33 ps in both modes. Hold uncertainty is 6 ps for the A
stepping and 10 ps for the B stepping. Timing is signed off at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. The clock-domain
crossings are the register port handshake and the register port reset
brought into the core. The request and acknowledge levels pass through
two-flop synchronizers, and the address, write flag and data are held stable
under them.

Clock gating
~~~~~~~~~~~~

Every core-domain register sits under one root-level clock gate. There are
twelve gates: intake, walker, return ports, mark network, each of the four
bitmap banks, level control, issue, register port core side, and one
always-on gate. The enable of a gate is the OR of the ``clk_en`` of its
unit, the reset of the domain and ``test_mode``, so that gated registers see
the reset and scan reaches them. The enable of the always-on gate is a kept
register that reset sets. A gate with its enable tied high passes no rising
edge in the timer, which would leave the always-on registers untimed.

An idle scheduler (clocks running, no exchange beats, returns or steps, and
the register port quiet) clocks only the always-on branch and the gate
enables.

Resets
~~~~~~

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``),
asserted asynchronously and released through a two-stage synchronizer in its
domain, which ``test_mode`` bypasses. ``reg_rst_n`` is also synchronized
into the ``clk`` domain, where it resets the core side of the register port.
Functional registers reset synchronously from the synchronized reset,
because no ASAP7 scan flop has an asynchronous reset. Only the reset
synchronizers use asynchronous flops.

After a core reset, ``xchg_link_up``, ``iss_link_up`` and ``xchg_ready``
stay low until software has reloaded the level table and set CONTROL.ENABLE,
unless an ENABLE write was in progress when the reset began (see
:doc:`interface`, section Register accesses across resets).
ENABLE is a set-only bit that only a core reset clears. The level table is
reset with the core, and a step run before the reload would follow a wrong
level order. The fanout lists survive a core reset. The outcome of each
reset alone is given in :doc:`interface`.

The core side of the register port takes ``reg_rst_n`` only at a ``clk``
edge, so after a register port reset it can still hold the acknowledge and
data of the access that the reset abandoned. The front end therefore passes
a request to the core side only while the synchronized acknowledge of the
last access is low. The two ``reg_clk`` flops of that synchronizer have no
reset. Because ``reg_clk`` runs through the reset for at least four cycles,
they show the core side's real acknowledge when the front end leaves its
reset. Outside a reset the acknowledge is low whenever the front end is
idle, so the rule adds no cycle to an access.

Ports
-----

Every port is registered at the boundary. An input goes into a flop at once,
and an output comes straight from a flop. Budgets are external delays
measured against the mean clock arrival at the port registers. The ports and
their function are listed in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 24 24

   * - interface
     - edge
     - pins
     - clock
     - input budget
     - output budget
   * - exchange
     - north
     - 259
     - ``clk``
     - 500 ps
     - 500 ps
   * - returns
     - east
     - 120
     - ``clk``
     - 445 ps
     - 445 ps
   * - issue
     - east
     - 129
     - ``clk``
     - 445 ps
     - 445 ps
   * - step control
     - south
     - 2
     - ``clk``
     - 555 ps
     - 555 ps
   * - register port
     - south
     - 83
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - clocks and resets
     - north (``clk``), south
     - 4
     -
     - asynchronous
     -
   * - test
     - west
     - 36
     - both
     - 4 ns in ``shift``
     - 4 ns in ``shift``

The reverse-direction signals of an interface (``xchg_ready``,
``xchg_link_up``, ``ret_credit``, ``iss_credit``) take that interface's
budget. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.

Timing budgets
--------------

Port paths
~~~~~~~~~~

The internal share of a port path is the period less the external delay and
the setup uncertainty. At the slow corner the clock to output of a scan flop is
about 70 ps and its setup about 42 ps, and a ``BUFx2`` with a short wire
takes about 25 to 50 ps (SS Liberty of the kit, no wire load). An input path
therefore uses about 90 ps and an output path about 140 ps, with 5% OCV.

.. list-table:: Port path margins at SS (estimate)
   :header-rows: 1
   :widths: 28 24 24 24

   * - interface
     - internal share
     - used, in / out
     - spare, in / out
   * - exchange
     - 1,111 - 500 - 33 = 578 ps
     - 90 / 140 ps
     - 488 / 438 ps
   * - returns, issue
     - 1,111 - 445 - 33 = 633 ps
     - 90 / 140 ps
     - 543 / 493 ps
   * - step control
     - 1,111 - 555 - 33 = 523 ps
     - 90 / 140 ps
     - 433 / 383 ps
   * - register port
     - 10,000 - 5,000 - 33 = 4,967 ps
     - 90 / 140 ps
     - over 4.8 ns
   * - test, in ``shift``
     - 10,000 - 4,000 - 33 = 5,967 ps
     - 90 / 140 ps
     - over 5.7 ns

The margins are large because the ports are registered. They hold only if
the port registers stand within a few micrometres of their pins and see the
mean clock arrival of their interface. The minimum external delay is 0, so
the hold side of an input path is a pin buffer and its wire against the
hold time of the register and the hold uncertainty.

Fanout read in cycle 2
~~~~~~~~~~~~~~~~~~~~~~

Cycle 2 starts at the clock of the fanout macro and ends at the mark queue
head. It is the longest planned path that starts at a macro. The worst case
is the walker bank farthest from the head.

.. list-table:: Cycle 2 budget at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - -33
   * - macro clock to ``rd_out``, 218 ps with the 10% derate
     - -240
   * - setup of the head register
     - -42
   * - 5% OCV on the remaining data path
     - -40
   * - left for wires and logic
     - 756
   * - ``rd_out`` pins to the walker slice, up to 40 um, two buffers
     - -100
   * - source select in the walker bank (word buffer slot or bypass)
     - -150
   * - wire along the band to the mark queue, up to 90 um, three repeaters
     - -180
   * - head select, current half first
     - -220
   * - spare
     - about 100

The macro clock, planned about 30 ps ahead of the flops (see `Clock
tree`_), adds to this spare and is not counted. The path is the first to
check after synthesis. A shortfall is met by placing the mark queue head at
the middle of the belt.

Logic between registers is budgeted at 12 to 14 cell levels, which is the
period less clock to output, setup and uncertainty, at about 70 ps per level
with local wire. Scan flops add about 20 ps to a path.

Floorplan
---------

The outline is a rectangle of 1.4:1, wider than tall, sized for 50%
utilization (standard-cell plus macro area over core area) at the
floorplan, and fixed at RTL freeze.

.. list-table:: Outline (estimate)
   :header-rows: 1
   :widths: 60 40

   * - step
     - result
   * - core area = (7,370 + 12,360) / 0.5
     - 39,460 um²
   * - height = √(39,460 / 1.4)
     - 168 um
   * - width = 1.4 × 168
     - 235 um

A core of 233 × 167 um, derived before the extracted masks were counted,
gives 50.7% with this estimate, which is within its accuracy. The outline is
derived again from the first synthesis before freeze.

Placement
~~~~~~~~~

The fanout macros form a belt along the south edge, from the west edge to
about x = 183 um. They stand upright in four facing pairs, with the pins of
each pair turned into a shared channel. Each macro is flipped so that its
``rd_out`` pins, which take the lower 37 um of the pin edge in R0, lie at the
north end. The west macro of a pair is placed R180 and the east macro MX. The
belt is 84 um tall, which leaves a band of 168 - 84 = 84 um above it.

The band north of the belt holds the change intake under the exchange pins,
the walker slices just north of the channel mouths, the mark queue along the
belt, and level control. The bitmap banks stand in a column near the east
edge, pins facing west toward the mark merge, the windows and the scanner.
The ready queues, issue crossbar and return FIFOs sit between that column and
the east edge, beside their pins. The register port and step control take
the south edge east of the belt. The test pins take the west edge above the
belt.

Macros stand flush with the core edge or at least 14 um from it, because
rows narrower than that get no tap cells. The bitmap column is 4 × 33.6 =
134.4 um tall, which leaves (168 - 134.4) / 2 = 16.8 um above and below it.
The band east of the column holds about 5,000 cells (return ports, ready
queues, issue crossbar), about 700 um² at 0.14 um² per cell. At 50% local
density over the column height that needs about 10.4 um. The column stands
20 to 24 um from the east edge, which leaves room for the port registers and
pin buffers.

Placement density is limited at the channel mouths, where the macro wires
turn north.

Channels
~~~~~~~~

A pair is 2 × 16.72 + 10 = 43.4 um wide, and four pairs take 173.8 um. The
remaining 9 um up to x = 183 um lies between the backs of neighbouring pairs.
These gaps and the pin channels are hard placement blockages, used only for
pin access, apart from a clock pocket at the south end of each pin channel.
The pocket is seven rows tall, starting at the fifth row of the core, which
places it between the lowest macro pins (``clk``, ``ce_in``, ``we_in``) and
the address pins. It is 2 um clear of either macro and 6 um wide. It stays
blocked through placement and the clock tree, and is then opened with a tap
at each end of every row. It holds the clock buffers of the two macros
beside it, and hold buffers of their inputs where the repair puts them
there.

Each fanout macro has 267 signal pins on its 84 um edge (``rd_out`` at
0.286 um pitch), and a pair brings 534 pins into its channel. Each pin takes
an M4 stub into its half of the channel and a via to M5. A 10 um channel
gives each macro 5 um, or 104 M5 tracks, for its stubs and vias. The wires
then leave north over the macros on M5 and M7, which the macros do not
obstruct. Across the width of a pair there are 905 M5 and 678 M7 tracks,
about 1,400 after power straps. The 534 nets of a pair use under 40% of
them.

The bitmap macros have 210 signal pins each on a 33.6 um edge. Their wires
leave west on M4 and M6, which give about 1,200 tracks per macro height.
Under 20% of them are used.

Pins per edge
~~~~~~~~~~~~~

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 36 10 16 12 12

   * - edge
     - contents
     - pins
     - usable length
     - pitch
     - M4/M5 tracks per pin
   * - north
     - exchange, ``clk``
     - 260
     - 235 um
     - 0.90 um
     - 18
   * - east
     - eight return and issue port pairs, ``iss_link_up``
     - 249
     - 168 um
     - 0.67 um
     - 14
   * - south
     - register port, step control, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - 88
     - 52 um east of the belt
     - 0.59 um
     - 12
   * - west
     - test
     - 36
     - 84 um above the belt
     - 2.3 um
     - 48

Pins on the north and south edges are on M5 and those on the east and west
edges are on M4, both at a 48 nm track pitch. ``clk`` enters at the middle of
the north edge. The exchange data pins are ordered by intake lane. The pins
of return port p and issue port p stand together (31 pins in about 21 um),
port 0 at the north end.

Clock tree
----------

``clk`` is buffered from the middle of the north edge to a root at the
middle of the north band. The twelve root-level gates of `Clock gating`_
hang under that root. Sinks that must always run hang under the always-on
gate. All branches then have the same structure, and the gated branches
balance with the rest. Skew in the core domain, SRAM clock pins included,
must stay at or under 80 ps.

The SRAM clock pins are taken off the macro tree and hung on the register
tree, with their arrival aimed up to about 30 ps ahead of the flops that
drive their inputs. The hold check at a macro input then asks for a data
path of 50 - 30 + 6 = 26 ps (A) or 30 ps (B) at the fast corner instead of
56 or 60 ps, which the clock to output of a flop and a short wire nearly
meet. This matters because there are 8 × 138 + 4 × 144 = 1,680 macro
inputs. The lead is a means to fewer hold buffers, not a target. Where the
repeater that keeps a far branch's transition in limit costs it, the
macro's inputs take hold buffers instead. The lead of each macro and the
hold buffers on SRAM inputs are given below.

Every clock pin, SRAM clock pins included, must see at most 85 ps of
transition at the slow corner in the A layout. The B stepping keeps the tree
as it is and holds every net to 90 ps, and the remaining 5 ps cover the
ECO's incremental routing. Each SRAM clock pin loads 25 fF. The two clock
pins of a bitmap macro are driven by a BUFx24 placed a few um away. A fanout
macro's clock pin lies at the south end of its pin channel, about 85 um from
the mouth. One buffer at the mouth gives about 100 ps at the pin whatever
its size, because the wire dominates, and a wider wire is not available
since the router narrows wide rules back to the least width in this kit.
The branch is therefore a BUFx8 at the channel mouth that drives the channel
wire into a BUFx12f in the channel's clock pocket, next to the pin (see
`Channels`_).

Each branch has one or two stages more than a leaf buffer, so a branch fed
from a leaf's input would reach its pins about 50 ps after the registers.
Each branch is therefore moved up the tree, a buffer at a time, to the tap
that brings its pins nearest the aimed lead ahead of the mean register
arrival (30 ps in A), but never onto a net that a clock gate drives. The
walker's tree descends from the north-west of the logic, while the belt
spans the die, so the walker branches reach the gate's top net. Branches
more than 60 um from their tap's driver are fed through a BUFx24 repeater,
one for each side of the driver, halfway to the branches. The repeater
costs one stage, so six of the eight fanout RAMs of A are clocked at about
the mean register arrival, and their inputs take the hold buffers that the
lead would have saved. The bitmap register files and the two fanout RAMs
nearest the walker's tree keep a lead. The derivative of `Compact
derivative`_ also moves each repeater up the tree once its stage is known.
After the branches are added, each tree buffer whose loads see more than
65 ps, with wires estimated from placement, is sized up one step, for up to
four rounds.

.. list-table:: Clock arrival at SS in the A layout (sign-off parasitics)
   :header-rows: 1
   :widths: 50 25 25

   * - sinks
     - earliest (ps)
     - latest (ps)
   * - registers
     - 342
     - 385
   * - bitmap register files
     - 322
     - 346
   * - fanout RAMs of walker banks 2 and 3
     - 325
     - 329
   * - other fanout RAMs
     - 363
     - 383

The figures come from ``make check-skew`` on the A layout of release 1.5
with the parasitics of its whole sign-off run, rounded to the ps. The
check prints the earliest and latest register and macro clock pins and the
lead of each macro clock pin over the mean register arrival, which is
about 369.5 ps at SS, and a macro's arrival is that mean less its lead. The
skew is 62.9 ps at SS, 49.0 ps at TT and 42.2 ps at FF, and the worst
transition at any clock pin, the tree's own buffer inputs included, is
71.4 ps at SS.

.. list-table:: Lead of the SRAM clock pins over the mean register arrival in the A layout (sign-off parasitics, ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - macros
     - SS
     - TT
     - FF
   * - bitmap register files (``rclk`` and ``wclk``)
     - +24.0 to +47.5
     - +13.0 to +33.4
     - +6.1 to +25.6
   * - fanout RAMs of walker banks 2 and 3
     - +40.6 to +44.1
     - +27.0 to +30.4
     - +19.3 to +22.7
   * - fanout RAMs of walker banks 0 and 1
     - +2.5 to +6.1
     - -0.6 to +1.4
     - -1.9 to -0.5
   * - fanout RAMs of walker banks 4 to 7
     - -13.2 to -4.9
     - -15.6 to -7.4
     - -16.3 to -8.8

Of the 2,599 hold buffers of the A layout, 78 lie on paths into SRAM
inputs, directly or behind another hold buffer (``scripts/hold_buffer_share``).

``reg_clk`` has its own small tree at the south edge.

Power grid
----------

M1 and M2 carry the cell rails. M5 and M6 carry straps over logic and macros,
and the macros' M4 supply pins are reached from M5. M7 is left to signals
apart from via landings. M8 and M9 carry a mesh that feeds everything below.
Signals route on M2 to M7.

The block is fed on its M9 straps at the chip's bump sites, assumed to be
16 um pads on a 50 um pitch for each rail, and sign-off is given those feed
points. For IR analysis each fanout macro draws 3 mW and each bitmap macro
1.5 mW. Static drop must stay within 3% of the supply on each rail at the
slow corner, which is 0.03 × 0.63 V = 18.9 mV.

Static IR estimate
~~~~~~~~~~~~~~~~~~

The macros draw 8 × 3 + 4 × 1.5 = 30 mW, and the standard cells about
16 mW at full load (see `Idle power estimate`_). Each rail carries about
46 mW / 0.63 V = 73 mA. The core holds 39,460 / 2,500 ≈ 16 bump sites per
rail, about 4.6 mA each on average. The belt is the densest area, with
24 mW over 183 × 84 um, or 2.5 uA/um² and 6.2 mA per bump site.

The RC table of the platform gives no resistance for M8 and M9. They are
taken at the figure of M7, 12.5 Ω/um at its 0.032 um width, or 0.40 Ω/sq.
The estimate assumes that each rail takes a quarter of M8 and of M9, that
the M8 to M5 via stacks (V7, V6, V5) have 2 × 2 cuts per level at each
strap crossing, and that the M5 straps repeat every 5.4 um and are fed from
M8 every 10 um.

.. list-table:: Static drop per rail on the worst path (estimate)
   :header-rows: 1
   :widths: 64 18 18

   * - part of the path
     - drop
     - basis
   * - M9 and M8 mesh from the feed point, 1.6 Ω/sq effective, disc of
       28 um radius around an 8 um feed
     - 1.3 mV
     - 6.2 mA per site
   * - via stack M8 to M5, 7.1 Ω, 0.13 mA per stack
     - 0.9 mV
     - 54 um² per stack
   * - M5 strap over a fanout macro, 3.9 Ω/um, 10 um between feeds
     - 0.9 mV
     - 1.5 mA per strap
   * - M2 and M1 rails over logic, 5.4 um between straps
     - 0.1 mV
     -
   * - total
     - 3.2 mV
     - 0.5% of 0.63 V

The via stacks are the sensitive part. With single cuts they alone would
take about 3.8 mV. The estimate leaves about 15 mV of the limit for the
parts it ignores and for current crowding at the macro pins. The sign-off
drop analysis replaces it.

Idle power estimate
~~~~~~~~~~~~~~~~~~~

The idle standard-cell power must be at most 15% of full load, both at the
slow corner. Idle power is mostly leakage. At SS an SLVT cell leaks about 40
times as much as its RVT form (``INVx1`` 15 nW against 0.35 nW, ``SDFHx1``
81 nW against 1.9 nW).

.. list-table:: Standard-cell power at SS (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - idle
     - full load
   * - leakage, 35% SLVT cells at about 40 nW, the rest RVT
     - 0.7 mW
     - 0.7 mW
   * - clock to 9,600 flops, about 1.5 fJ per flop and cycle
     -
     - 13 mW
   * - data switching, 52,600 cells, 5% activity, about 1 fJ per toggle
     -
     - 2.4 mW
   * - clock root to the twelve gates, always-on branch, enables
     - 0.2 mW
     - included
   * - total
     - 0.9 mW
     - 16 mW

The ratio is about 0.9 / 16 = 6%. It reaches the limit only if idle power
rises to about 2.4 mW or full-load power falls to about 6 mW. The SLVT share
is the main risk, because each 1% of cells moved to SLVT adds about 20 uW of
leakage.

Scan and test
-------------

Every flop is a scan flop except the reset synchronizers. The ``clk`` domain
has sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``) and the
``reg_clk`` domain one (``scan_in[16]``, ``scan_out[16]``). The chains are
stitched by placement after global placement.

A ``clk`` chain must hold at most 850 flops, and the sixteen ``clk`` chains
must differ in length by at most one flop. The limit is set by the measured
size. The block holds 13,445 registers. Six are reset synchronizers, which
are not scanned, and 88 belong to the ``reg_clk`` chain. The remaining
13,351 flops need at least 835 per chain, and the limit leaves room for 249
more (1.9%). A full load takes at most 850 shift cycles, or 8.5 us at 100 MHz.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 50 25 25

   * - domain
     - flops
     - per chain
   * - ``clk``, 16 chains
     - 13,351
     - 834 or 835
   * - ``reg_clk``, 1 chain
     - 88
     - 88

The lengths are those that ``scripts/scan_shift`` reads from the final
netlist of the A layout of release 1.5, and B has the same chains.

ASAP7 scan flops have only a QN output. A chain inverts at each stage, and
the value at ``scan_out`` is inverted when the chain length is odd.
``test_mode`` forces all clock gates on and bypasses the reset
synchronizers. No chain ends on the first stage of a synchronizer. The scan
ports stand in the RTL, with outputs tied low until stitching.

The flow's SDC leaves ``test_mode`` and ``scan_en`` free, so that shift paths
get hold repair and no register goes untimed, and the flow fails on any
unclocked register. The sign-off modes hold them by case analysis (0 and 0 in
``func``, 1 and 1 in ``shift``).

Targets
-------

The limits of the specification are below. They are checked by sign-off with
``signoff/evsched.toml`` (A) and ``signoff/evsched_b.toml`` (B), and the
limits file ``signoff/evsched.limits.toml`` is locked. The project
scripts measure the rows marked "script".

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - target
     - A
     - B
     - measured by
   * - setup WNS in both modes, SS with OCV
     - 0 or better
     - 0 or better
     - sign-off
   * - hold, SS and FF
     - 0 or better with 6 ps
     - 0 or better with 10 ps
     - sign-off
   * - data-net max transition
     - 120 ps
     - 90 ps
     - sign-off
   * - skew within the core domain
     - 80 ps
     - 80 ps
     - script
   * - SLVT share of cells
     - 35%
     - 35%
     - script
   * - idle standard-cell power over full load, SS
     - 15%
     - 15%
     - script
   * - hold buffers, share of cell area
     - under 8%
     - under 8%
     - script
   * - static IR drop per rail
     - 3%
     - 3%
     - sign-off
   * - utilization at the floorplan
     - 50%
     - frozen
     - script
   * - instances touched by the ECO
     -
     - 3%
     - sign-off
   * - mark efficiency
     - 0.95 or more
     - 0.95 or more
     - testbench
   * - ``MARK_LANES``
     - 12 to 24
     - frozen
     - testbench
   * - return latency, any evaluation time, after a jump too
     - 7 cycles, 6 to the next level
     - 7 cycles, 6 to the next level
     - testbench
   * - full bitmap pass, 256 occupied words
     - 64 cycles
     - 64 cycles
     - testbench

Verification
------------

The self-checking testbench is written from this specification and
:doc:`interface` by an author other than the RTL's, against a reference
model of the step. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - sustained marking with an idle stretch and a full-load stretch for
       power, printing ``FIGURE mark_rate`` and ``FIGURE mark_lanes``
   * - ``latency``
     - directed return-to-issue cases with slow returns and with returns
       sampled 0 to 6 cycles after their block's issue, blocks issued by a
       jump included, printing ``FIGURE return_latency``, then a full pass
       over 256 occupied bitmap words, printing ``FIGURE full_pass_cycles``
   * - ``random`` (seeds 1 to 3)
     - random steps over level tables with levels wider than the window,
       words shared by several levels, repeat marks of extracted blocks and
       loads in flight; seed 3 with small levels whose changes are jumps
       between banks; each run ends with steps over a table whose level
       starts take every value modulo 8
   * - ``backpressure``
     - credit flow on all return and issue ports, link bring-up, and
       ``step_start`` early, repeated and during a step
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and while idle, then an access in the
       first cycle after it ends
   * - ``reg_reset``
     - ``reg_rst_n`` alone between list parts and in mid-access, and a read
       raised after ``reg_rst_n`` with ``clk`` stopped
   * - ``registers``
     - register map, list staging, refused writes and reads
   * - ``step_edges``
     - late ``step_start``, beats after ``step_start``, a block marked twice
       across extraction, idle steps, and the end of step with returns
       still in flight
   * - ``core_reset`` and ``reg_reset`` with ``+test_mode``
     - both reset runs again with every clock gate forced open and the reset
       synchronizers bypassed

``FIGURE mark_rate`` is the number of marks applied per cycle over the
measuring window of `Mark throughput`_. ``FIGURE return_latency`` is the
largest number of cycles from a level's last return transfer to its first
dependent's issue transfer, over cases with the dependent in the next level
and with empty levels between (small levels sharing a word included). It is
measured while the exchange intake for the next step runs and no other
return is in flight. ``FIGURE full_pass_cycles`` counts the cycles from the
first block's issue to the 256th's. No other run prints these figures.

The level barrier and the bitmap bank are model-checked by ``make model``,
outside CI. ``model/barrier.m`` covers the issue, return, last-transfer and
credit messages with the level barrier, where a message that a state does not
expect is an error. ``model/bank.m`` follows one bitmap bank's summary,
window and SRAM cycle by cycle, with the mark pipeline writing while the
scanner reads. It is run at the smallest size where requests collide: a
level wider than the window, a word shared by two levels, and a load in
flight when a mark for its word arrives. Each counterexample becomes a
testbench case.

Scripts of the project cover what sign-off does not: utilization, core skew,
the SLVT share, the idle power ratio, the hold-buffer share, a scan shift
simulation through each chain, the four-state reset check and the instance
count of the ECO. The four-state reset check must find no unknown value on
``xchg_ready``, ``xchg_link_up``, ``ret_credit``, ``iss_valid``,
``iss_link_up``, ``step_done`` or ``reg_ack`` after reset.

B stepping
----------

The B stepping adopts the chip's end-of-life reliability rule. It is an ECO
on the routed A database that raises the hold uncertainty from 6 to 10 ps
and lowers the data-net transition limit from 120 to 90 ps, with the other
targets held. The clock tree, macros, pins and netlist function are frozen.
Cells may be added, resized or moved within a few rows. The ECO is proved
equivalent to the frozen RTL and signed off again.

ECO budget
~~~~~~~~~~

The ECO may touch at most 3% of the A instances, counted as added, removed,
resized or moved standard cells against A's placed instance count without
tap, fill or decap cells. At the 96,519 placed cells of the A layout of
release 1.5, as its whole sign-off run counts them, that is 2,895. The
plan's figure, about 1,580, rested on the estimate of 52,600 instances.

To keep the ECO well inside that count, the A flow repairs with B's margins
(a hold margin of at least 4 ps, and transition repaired toward 90 ps) while
A's SDC keeps A's limits, and it keeps placement headroom spread through the
logic. A hold fix adds a buffer and may displace about one neighbour, and a
transition fix resizes a driver or adds a buffer. The ECO is therefore
counted at up to two instances per fix. The first full A pass measures the
nets above 90 ps and the endpoints whose hold slack is within 4 ps of zero.
If the two counts together exceed half the budget, the A repair margins are
raised before closure. The A layout of release 1.5 gave no net and no
endpoint, none against 1,447 (``scripts/eco_sizing`` with the sign-off
parasitics).

The ECO runs as a script on the A database. Any RTL or test change is a
patch in ``eco/`` that the build applies to a copy. The A database can
then still be rebuilt. B has its own sign-off configuration with the same
limits, a frozen table and its own targets.

ECO
~~~

The B constraints are the A constraints with the hold uncertainty of both
clocks raised to 10 ps and a transition limit of 90 ps on the data paths of
both clocks. The clock nets keep the 120 ps limit of A, because the tree is
frozen and its nets are no data nets. The ECO runs in this order on the
routed A database, with the A layout's parasitics:

#. Every clock net and every cell that drives one is marked as not to be
   touched, and the fill is removed.
#. Transition is repaired toward 90 ps less 5%, by resizing drivers and
   adding buffers.
#. Hold is repaired to a margin of 3 ps at both corners, with no cell moved
   and the clock tree left as it is, then setup is repaired if it was lost.
#. Every cell of A that was not resized is locked, and only new and
   resized cells are legalized, within 10 um across and 1 um up or down
   (about three rows).
#. The wires of every net on a touched cell are removed, and those nets
   are routed again, globally and in detail, around the A wiring.
#. The fill is placed again, and the supplies are connected.

The flow's own final steps then extract the parasitics and write the
netlist, DEF and GDS of B. The sign-off configuration of B names the A
layout as its start and keeps its ports, pins, outline, logic and clock
tree, and a goal holds the touched cells (added, removed, resized and
moved) to 2,895.

Compact derivative
------------------

The derivative ``evsched_compact`` is A's RTL, built once more for a later
chip in a smaller outline and with the chip's end-of-life reliability rule
designed in, so that it needs no ECO stepping. It keeps the macros, clocks,
modes, ports, pin sides, scan structure and floorplan arrangement of A. Its
flow is the variant ``compact`` (``flow/compact.mk``), which includes A's
settings and changes only those named in this section, and it is signed
off with ``signoff/evsched_compact.toml``. A's flow settings are not
changed, and each setting that the derivative adds has no effect where it
is not set.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived from the synthesis of `Measured size and RTL
freeze`_, at 60% utilization at the floorplan and 1.4:1, on the 0.27 um
rows and 0.054 um sites, and it is fixed from the derivative's first
floorplan on.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 60 40

   * - step
     - result
   * - standard cells after the scan swap and macros at the floorplan
     - 10,826 + 12,359 = 23,185 um²
   * - core area = 23,185 / 0.6
     - 38,642 um²
   * - height = √(38,642 / 1.4), on the row grid
     - 615 rows, 166.05 um
   * - width = 38,642 / 166.05, on the site grid
     - 4,305 sites, 232.47 um
   * - utilization at the floorplan
     - 23,185 / 38,602.6 = 60.06%
   * - die, with 1.08 um on each side
     - 234.63 × 168.21 um, 39,467 um² (83.4% of A's)

The utilization check (``scripts/utilization``) holds the floorplan to 60%
within 2 points and to 1.4:1 within 0.02, reading both targets from the
variant's settings. An outline of 600 rows by 4,200 sites, 63% full at the
same ratio, fails it.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is A's, so is the arrangement, and every macro position,
channel, pocket, pin spread and keep-out is derived from the core by the
same queries. Only the belt's pair gap and the column's distance from the
east edge change. Rows stop 5.04 um short of a macro, and rows shorter than
14.04 um are dropped, since they would get no tap. The east band beside
the belt must therefore hold the 8.36 um column with at least 14.04 um of
rows on each side, which is 5.04 + 14.04 + 5.04 + 8.36 + 5.04 + 14.04 =
51.56 um.

.. list-table:: East band of the derivative (um)
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - A's belt
     - derivative
   * - belt, 4 × 43.52 plus three gaps between pairs
     - 183.08 (gaps of 3)
     - 177.08 (gaps of 1)
   * - east band, 232.47 less the belt
     - 49.39
     - 55.39
   * - column's distance from the east core edge
     - 24.03
     - 21.0
   * - row strip east of the column, distance less 5.04
     - 18.99
     - 15.96
   * - row strip between belt and column, band less distance, 8.36 and 10.08
     - 6.92, dropped
     - 15.95

With A's belt the rows in front of bitmap banks 0 and 1, whose pins face
west, would be lost, and their clock drivers and the mark merge beside them
would have no rows. The column stands between 19.08 and 22.91 um from the
east edge with both strips kept, and 21.0 um lies in the middle. As placed,
on the 48 nm track grid, it stands 21.05 um from the edge, and its strips
are 15.88 and 15.98 um wide. The column is centred between the south and
north edges, 15.8 um from each.

The floorplan check (``scripts/check_floorplan.tcl``) reads the pair gap,
the east distance and the utilization target from the variant's settings
and holds the placed layout to them, with a row strip of at least
14.04 um on both sides of every bitmap bank in every row beside it. The
derivative's placed layout with A's belt and east distance fails it on
banks 0 and 1.

.. list-table:: Rows and expected fill
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - A
     - derivative
   * - row area outside macros, channels, gaps and tap halos
     - 27,789 um²
     - 20,533 um²
   * - fill with the 10,826 um² of the floorplan
     - 39.0%
     - 52.7%
   * - fill with the 12,897 um² of routed cells of A's release 1.3 layout
     - 46.4%
     - 62.8%

The outline was derived from these figures and stays fixed.

The pins keep A's edges and order. The south edge holds the 88 pins of the
register port and step control between x = 182.2 and 228.6 um, at a pitch
of 0.53 um. The placement density target is 0.74, set from the congestion
map of the first placement, and the channel mouths keep their limit of 35%
(see ``runs/evsched_compact.rst``).

Constraints and repair of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints (``constraints/func_compact.sdc``,
``shift_compact.sdc`` and the flow's ``flow_compact.sdc``) are A's, with the
hold uncertainty of both clocks raised to 10 ps and a transition limit of
90 ps on every net, clock nets included. A's flow repaired toward 90 ps and
still left a data net at 93.7 ps, so the derivative repairs with margins
under its limits: transition toward 79 ps (a slew margin of 12%), hold to
5 ps over the 10 ps uncertainty at both corners, and the design repair
after the post-route timing repair is kept. Every clock pin, SRAM clock
pins included, must see at most 85 ps at SS, and the core skew must stay
within 80 ps at SS, TT and FF.

Global routing holds back 15% of the tracks on M4 to M7 instead of A's 25%.
Cell pins are reached on M1 to M3, and the macro pins on M4 lie in the
channels, which hold no cells, while the overflow of the first layout lay
on M6 over the macros and along the walker band. M2 and M3 keep 25%.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in A. The SRAM clock pins are aimed 15 ps ahead of
the mean register arrival, and each repeater of far branches is moved up
the tree once its stage is known, by the same rule as the branches. In the
first layout of the derivative, on the RTL frozen at commit c61ee15, with
A's 30 ps aim, the walker branches were tapped on the gate's top net, the
one fanout RAM near the driver came 53 ps ahead of the mean and the skew at
SS was 78.4 ps. With the 15 ps aim alone the branches stayed a level lower
and the repeater put four fanout RAMs 40 ps behind the mean (skew
80.1 ps). With the repeater moved up as well, the release 1.5 layout has
the fanout RAMs from 17.8 ps behind to 1.6 ps ahead of the mean at SS, and
the skew is 69.3 ps at SS, 43.2 ps at TT and 34.0 ps at FF (``make
checks-compact`` with the sign-off parasitics).

.. list-table:: Lead of the SRAM clock pins over the mean register arrival in the derivative (release 1.5 layout, sign-off parasitics, ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - macros
     - SS
     - TT
     - FF
   * - bitmap register files (``rclk`` and ``wclk``)
     - +20.6 to +39.2
     - +9.6 to +24.7
     - +3.8 to +17.1
   * - fanout RAMs of walker banks 0 to 3
     - -16.1 to -9.7
     - -11.9 to -7.2
     - -9.1 to -4.6
   * - fanout RAMs of walker banks 4 to 7, behind the repeater
     - -17.8 to +1.6
     - -17.5 to -5.2
     - -16.9 to -8.1

Of the derivative's 3,641 hold buffers, 193 lie on paths into SRAM inputs.

Cells of the derivative by origin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Placed standard cells by origin, A and the derivative
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - origin
     - A cells
     - A area (um²)
     - derivative cells
     - derivative area (um²)
   * - synthesized logic
     - 59,179
     - 6,020.2
     - 59,411
     - 6,053.8
   * - scan flops
     - 13,439
     - 4,911.0
     - 13,439
     - 4,932.5
   * - clock gates
     - 12
     - 3.3
     - 12
     - 3.3
   * - clock-tree buffers
     - 459
     - 104.1
     - 585
     - 132.9
   * - SRAM clock buffers and repeaters
     - 22
     - 6.1
     - 22
     - 6.1
   * - design repair (transition and capacitance)
     - 1,287
     - 136.3
     - 1,608
     - 187.0
   * - timing repair
     - 19,013
     - 1,654.2
     - 26,473
     - 2,284.7
   * - hold buffers
     - 2,599
     - 220.7
     - 3,641
     - 298.5
   * - port buffers
     - 503
     - 41.8
     - 517
     - 42.9
   * - tie cells
     - 6
     - 0.3
     - 6
     - 0.3
   * - placed standard cells
     - 96,519
     - 13,097.9
     - 105,714
     - 13,942.0

Both counts come from ``make check-cell_origins`` on the release 1.5
layouts as their whole sign-off runs read them. The derivative places 9.5%
more cells and 6.4% more area than A. Timing repair makes most of the
difference, 7,460 cells more, because transition is repaired toward 79 ps
instead of 90 ps and the logic lies closer, so that repair buffers long
nets sooner, and hold repair adds 1,042 buffers for the 10 ps uncertainty.
The derivative's layout also holds 3,469 tap and end cells, 35,686 decap
cells and 43,455 fill cells.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of `Targets`_ holds, with the B stepping's values for hold
uncertainty (10 ps) and transition (90 ps on every net), and the die area
is held to 39,457 to 39,477 um² by the locked limits
(``signoff/evsched_compact.limits.toml``). The power grid, its layers,
strap pitches and the bump sites are A's, with the same 5 × 3 feed-point
groups per rail, and the static drop is computed from the derivative's own
layout against 3% per rail.

Faster speed grade
------------------

The grade ``evsched_fast`` is A's RTL, built for the chip's faster grade,
whose exchange lanes run at 32 Gb/s, so that the core clock is 1.0 GHz. It
keeps A's macros, modes, ports, pin sides, scan structure, outline (die
256.932 × 184.14 um) and arrangement, and has the end-of-life rule designed
in as the derivative has. Its flow is the variant
``fast`` (``flow/fast.mk``), which includes A's settings and changes only
those named in this section, and it is signed off with
``signoff/evsched_fast.toml``. The flow settings of A and the derivative
are not changed.

The grade has its own netlist, synthesized at the 1.0 ns clock from the
same RTL (``build/flow/synth_fast``). Synthesis of the RTL of release 1.5
gave 74,217 cells and 22,107.9 um² against A's 74,950 cells and
22,194.5 um² at 1.111 ns, and reported the clock missed by 1 ps by its
estimate of the layout.

Constraints of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints (``constraints/func_fast.sdc``,
``shift_fast.sdc`` and the flow's ``flow_fast.sdc``) set the period and
port budgets before they read A's, and then raise the hold uncertainty of
both clocks to 10 ps and set 90 ps of transition on every net. ``clk`` has a
period of 1.000 ns in ``func``. ``reg_clk`` stays at 10 ns, and both run at
10 ns in ``shift``. The setup uncertainty stays 33 ps, because the jitter of
the lane clock does not shrink with its rate. The port budgets keep their
share of the period, and the crossings between ``reg_clk`` and ``clk`` are
bounded by one core period, 1.0 ns, in both modes. Every exception keeps
A's written reason.

.. list-table:: Port path margins of the grade at SS (estimate)
   :header-rows: 1
   :widths: 28 24 24 24

   * - interface
     - internal share
     - used, in / out
     - spare, in / out
   * - exchange
     - 1,000 - 450 - 33 = 517 ps
     - 90 / 140 ps
     - 427 / 377 ps
   * - returns, issue
     - 1,000 - 400 - 33 = 567 ps
     - 90 / 140 ps
     - 477 / 427 ps
   * - step control
     - 1,000 - 500 - 33 = 467 ps
     - 90 / 140 ps
     - 377 / 327 ps
   * - register port
     - 10,000 - 5,000 - 33 = 4,967 ps
     - 90 / 140 ps
     - over 4.8 ns
   * - test, in ``shift``
     - 10,000 - 4,000 - 33 = 5,967 ps
     - 90 / 140 ps
     - over 5.7 ns

Four root-level gate enables start at ports: ``u_cg_intake`` at
``xchg_valid``, ``u_cg_ret`` at ``ret_valid``, ``u_cg_issue`` at
``iss_credit`` and ``u_cg_level`` at ``step_start``. Their budgets are
counted from the mean register arrival, as for every port, while the gate
checks its enable against its own clock pin, which stands near the root.
At SS the gates' clock pins see the edge about 200 to 250 ps before the mean
register arrival (163 to 212 ps against 416 ps in the grade's release 1.3
layout, from which the leads and setups below were taken), and the gate's
setup is 52 to 64 ps. An enable from a port therefore has the internal
share less about 300 ps.

.. list-table:: Gate enables that start at ports, at SS
   :header-rows: 1
   :widths: 22 16 22 20 20

   * - gate, port
     - internal share
     - less the gate's lead and setup
     - left for the pin buffer and logic
     - routed slack, release 1.5 (flow extraction)
   * - ``u_cg_intake``, ``xchg_valid``
     - 517 ps
     - 226 + 52 ps
     - 239 ps
     - +91.4 ps
   * - ``u_cg_ret``, ``ret_valid``
     - 567 ps
     - 237 + 63 ps
     - 267 ps
     - +61.4 ps
   * - ``u_cg_issue``, ``iss_credit``
     - 567 ps
     - 212 + 54 ps
     - 301 ps
     - +51.5 ps
   * - ``u_cg_level``, ``step_start``
     - 467 ps
     - 253 + 61 ps
     - 153 ps
     - +49.9 ps

The step control budget leaves the least, because its external delay is
the largest. A gate lowered in the tree would see a later edge and gain up
to its lead, at the cost of an always-on tree above it. No gate enable
fails on the routed layout, so no gate was lowered or cloned. With wires
estimated from placement, two enables read short at global routing on the
release 1.5 layout (``u_cg_reg`` -11.1 ps, the gate of bitmap bank 0
-5.8 ps), and the routed layout keeps +25.1 ps or more on every enable.

Timing families of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths were ranked by family from the synthesis report and from the
first placement of the grade, with scan flops, clock gates, 5% OCV and the
uncertainties in (``make timing``, which lists the worst endpoint of each
family, each macro's worst slack in and out and each gate's enable slack).
The synthesis report times ideal clocks with wires by fanout alone, before
any repair. At placement the clocks are still ideal, and only the design
repair has run. Before routing the wires are estimated from placement. The
figures below are those of the release 1.5 layout, with the families listed
to +60 ps (``FAMILY_SLACK_PS=60``).

.. list-table:: Worst setup slack by family at SS, grade at 1.0 ns (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - family
     - synthesis
     - placement
     - global route
     - routed
   * - mark network (lane packing, queue head, merge)
     - -200.2
     - -57.2
     - +15.7
     - +26.1
   * - into the fanout RAMs (address select and channel wire)
     - not in the 20 worst
     - -312.0
     - -17.7
     - +28.6
   * - out of the fanout RAMs (cycle 2)
     - not in the 20 worst
     - +41.1
     - -11.1
     - +30.0
   * - bitmap banks (merge and scan)
     - -173.2
     - -142.2
     - +9.6
     - +23.1
   * - level control
     - not in the 20 worst
     - -14.7
     - +5.8
     - +41.5
   * - walker, intake, returns and register port
     - not in the 20 worst
     - -113.5
     - +28.2
     - +45.9
   * - ready queues and issue crossbar
     - not in the 20 worst
     - over +60
     - over +60
     - over +60
   * - bitmap register files, in / out
     - not in the 20 worst
     - +34.4 / +554.5
     - +23.4 / +585.5
     - +49.1 / +588.1
   * - root-level gate enables
     - not in the 20 worst
     - +89.5
     - -11.1
     - +25.1
   * - port paths
     - not in the 20 worst
     - +31.1
     - +24.9
     - +58.6

At placement the fanout RAM inputs were the worst family by far, -105.6 to
-312.0 ps on all eight. Their address is chosen among the walker, the return
ports and the register port's list access, and seven of the eight worst
paths ran from the register port's list write flag (``u_reg.list_we``)
through a walker bank's address select and down the channel wire to the pin
at the south end of the channel. The same flag limited the walker's own
registers (-113.5 ps). The flow's timing repair closed these paths, and the
routed layout keeps at least +28.6 ps on every fanout RAM input. The fanout
read of cycle 2 keeps at least +30.0 ps, on the fanout RAM of walker bank 0,
with the SRAM clock leads of `Clock tree of the grade`_, so the mark queue
head was left where A has it. The root-level gates of the bitmap banks keep
+25.1 to +44.5 ps after routing. The plan's estimate of -79 to -47 ps came
from A's netlist, which was synthesized for 1.111 ns, while the grade's
enables come from a netlist synthesized for 1.0 ns.

Repair and threshold voltage of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair works with margins under the grade's limits: transition toward
79 ps (a slew margin of 12%) and hold to 5 ps over the 10 ps uncertainty
at both corners, as in the derivative. Synthesis maps to RVT and LVT only,
and the timing repair after the clock tree may take SLVT where a path still
fails. The timing repair at global routing then sizes every cell for slack
and area together, which returns cells with slack to a higher threshold
before detailed routing.

Idle power is mostly the always-on part of the clock tree above the gates,
and an SLVT cell leaks about 40 times as much as its RVT form at SS, so
each 1% of the grade's 106,037 cells moved to SLVT adds about 40 uW. The
idle ratio is therefore measured after the clock tree and after each
repair, with ``scripts/power_ratio`` and ``scripts/slvt_share``.

.. list-table:: Threshold-voltage mix and idle ratio of the grade at each repair (SS, workload at 1.0 ns, release 1.3 layout unless named)
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - stage
     - RVT
     - LVT
     - SLVT
     - idle / full load
     - ratio
   * - clock tree and its timing repair (wires from placement)
     - 75,486
     - 14,171
     - 9,267 (9.4%)
     - 2.53 / 18.69 mW
     - 13.6%
   * - global route and its repair (wires from placement)
     - 77,895
     - 15,031
     - 7,202 (7.2%)
     - 2.36 / 18.48 mW
     - 12.7%
   * - routed (flow extraction)
     - 77,895
     - 15,031
     - 7,202 (7.2%)
     - 2.29 / 18.44 mW
     - 12.4%
   * - routed, release 1.5 layout (sign-off parasitics)
     - 88,834
     - 13,514
     - 3,689 (3.5%)
     - 1.95 / 18.54 mW
     - 10.5%

The stages before routing were not measured again on the release 1.5
layout. The ratio binds before the SLVT limit of 35%: with 1.95 mW idle and
18.54 mW full load on the release 1.5 layout (``make checks-fast``), it
reaches 15% at about 24% SLVT.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in A, with the derivative's SRAM clock settings: the
SRAM clock pins are aimed 15 ps ahead of the mean register arrival, and
each repeater of far branches is moved up the tree once its stage is
known. With A's 30 ps aim, the grade's first routed layout, on the RTL
frozen at commit c61ee15, had the bitmap register files 16 to 56 ps ahead
of the mean at SS and a skew of 72.3 ps. With the 15 ps aim the release 1.3
layout had every SRAM clock pin within 22 ps of the mean and a skew of
42.1 ps at SS (flow extraction). On the release 1.5 layout the bitmap
register files lie 27 to 38 ps ahead of the mean and the fanout RAMs 9 to
24 ps behind it, and the skew is 61.6 ps at SS, 43.3 ps at TT and 35.8 ps
at FF (``make checks-fast`` with the sign-off parasitics).

.. list-table:: Lead of the SRAM clock pins over the mean register arrival in the grade (release 1.5 layout, sign-off parasitics, ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - macros
     - SS
     - TT
     - FF
   * - bitmap register files (``rclk`` and ``wclk``)
     - +26.6 to +37.9
     - +15.0 to +24.0
     - +8.9 to +16.3
   * - fanout RAMs of walker banks 0 to 3
     - -23.6 to -19.0
     - -18.4 to -15.5
     - -15.7 to -13.4
   * - fanout RAMs of walker banks 4 to 7, behind the repeater
     - -17.2 to -9.2
     - -19.3 to -11.3
     - -19.5 to -11.8

Each macro's cycle in and out is budgeted together with its lead. The
bitmap register files have over +500 ps out and +49.1 ps or more in, so
their lead serves only hold. The fanout RAMs keep +28.6 ps or more in and
+30.0 ps or more out (``make timing`` on the routed layout), so a larger
lead on any of them would only move slack from one side to the other.

Cells of the grade by origin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Placed standard cells by origin, A and the grade
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - origin
     - A cells
     - A area (um²)
     - grade cells
     - grade area (um²)
   * - synthesized logic
     - 59,179
     - 6,020.2
     - 57,828
     - 5,869.5
   * - scan flops
     - 13,439
     - 4,911.0
     - 13,439
     - 4,901.8
   * - clock gates
     - 12
     - 3.3
     - 12
     - 3.3
   * - clock-tree buffers
     - 459
     - 104.1
     - 839
     - 151.7
   * - SRAM clock buffers and repeaters
     - 22
     - 6.1
     - 21
     - 5.7
   * - design repair (transition and capacitance)
     - 1,287
     - 136.3
     - 1,109
     - 136.7
   * - timing repair
     - 19,013
     - 1,654.2
     - 29,438
     - 2,437.1
   * - hold buffers
     - 2,599
     - 220.7
     - 2,852
     - 238.4
   * - port buffers
     - 503
     - 41.8
     - 493
     - 42.0
   * - tie cells
     - 6
     - 0.3
     - 6
     - 0.3
   * - placed standard cells
     - 96,519
     - 13,097.9
     - 106,037
     - 13,786.4

Both counts come from ``make check-cell_origins`` on the release 1.5
layouts as their whole sign-off runs read them. The grade places 9.9% more
cells and 5.3% more area than A. Timing repair makes most of the
difference, 10,425 cells more, and hold repair adds 253 buffers for the
10 ps uncertainty. The synthesized logic is 1,351 cells smaller, since
synthesis at 1.0 ns chose larger and fewer cells. The grade's layout also
holds 4,148 tap and end cells, 65,089 decap cells and 50,296 fill cells.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

Every target of `Targets`_ holds at 1.0 GHz, with the B stepping's values
for hold uncertainty (10 ps) and transition (90 ps on every net). The die
area is held to A's band, 47,300 to 47,320 um², by the locked limits
(``signoff/evsched_fast.limits.toml``). The power grid, strap pitches and
bump sites are A's, and the static drop is computed from the grade's own
layout with the macro power scaled to the clock, 3.333 mW per fanout macro
and 1.667 mW per bitmap macro, against 3% per rail. The mark efficiency and
the return-to-issue latency are stated in cycles, so they hold as in A.

C stepping
----------

The C stepping ``evsched_c`` removes a reset-domain crossing of A's RTL.
It is a functional ECO on the routed B database, with B's constraints
and targets. A, B, the derivative and the grade keep the crossing.

Reset crossing of A's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The two reset synchronizers on ``clk_aon`` (``u_rst_sync`` for ``rst_n``
and ``u_reg_rst_core_sync`` for ``reg_rst_n``) clear both stages
asynchronously. ``rst`` and ``reg_rst_core`` therefore rise at any moment of
the core cycle, while every register that they reach is reset
synchronously and takes them as data. Three kinds of logic take that edge:

- The core side of the register port (``core_state``, ``core_ack``,
  ``core_rdata``) is reset only by ``reg_rst_core`` and takes ``rst`` as
  data in its idle, sample and list-read states. A core reset in the capture
  window of the edge at which the core side acts can leave it idle with
  ``core_ack`` set, so that ``reg_ack`` rises and never falls, or done with
  ``core_ack`` clear, so that ``reg_ack`` never rises. Either way the
  register port hangs until ``reg_rst_n``.
- The root gate enables OR in ``rst``, and ``u_cg_reg`` also
  ``reg_rst_core``. An enable that changes inside the gate latch's window
  can pass a shortened pulse to its branch. The fanout list macros, whose
  contents must survive either reset, take such a pulse with their chip
  enable low, which their model does not cover.
- The register write strobes (``list_we``, ``tbl_we`` and the others) are
  reset by ``rst | reg_rst_core``. A strobe caught at the edge can write one
  corrupt word, while the fanout lists must keep their contents across a
  core reset.

A zero-delay simulation resolves a reset in the capture window cleanly, so
none of these outcomes shows in the testbench. They are stated in
:doc:`interface` as found by analysis.

Synchronous assertion
~~~~~~~~~~~~~~~~~~~~~

In C the two synchronizers on ``clk_aon`` assert their output
synchronously. Each is the module ``reset_catch_sync`` with three flops:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - flop
     - function
   * - ``stage1``
     - Keeps its asynchronous clear, so that a reset pulse is caught even
       while ``clk_aon`` is stopped (the lane clock can start late at
       power-up). Its output, low while a reset is caught, leaves the
       module as ``caught_n``.
   * - ``stage2``
     - Plain flop, without a clear.
   * - ``stage3``
     - Plain flop, without a clear. Drives the synchronized reset, which
       therefore rises and falls only after a clock edge.

Each choice has its reason:

- Asserting on a clock edge puts the assertion of ``rst`` and
  ``reg_rst_core`` on the same nets and arcs as their release, which the B
  layout already times, and so removes all three effects above.
- The first stage keeps its clear. A flop chain without any clear would
  miss a ``reg_rst_n`` pulse given while ``clk`` is stopped, and the core
  side of the register port would then keep its power-up values, which can
  hang the port or commit a stale staged part.
- The caught core reset also opens the always-on gate (``u_cg_aon``
  enable is ``aon_enable | rst | ~caught_n`` of ``u_rst_sync``). After
  power-up or a scan load, the kept enable register can hold 0, and the
  synchronizer's own clock would then never tick. This enable change is
  asynchronous. It is harmless, because in operation the gate is already
  open.
- The synchronizer of ``reg_rst_n`` on ``reg_clk`` (``u_reg_rst_sync``)
  stays as in B. Every ``reg_clk`` register that takes its edge is reset by
  it or holds request data that nobody reads before the next request. A
  synchronous one would let the front end run for two or three ``reg_clk``
  cycles after ``reg_rst_n`` falls and raise ``reg_ack`` while its reset pin
  is low.
- ``test_mode`` still routes both reset pins around the synchronizers in
  ``shift``. The added flops are not scan flops and stay out of the chains,
  as the other synchronizer flops do.

A reset held for four running cycles of ``clk`` is seen by the core logic
for four cycles, two cycles later than in B, or three at most with the
pin's phase. The link outputs fall two to three core cycles after ``rst_n``
falls instead of one. A pulse caught while the clock is stopped resets the
logic once the clock runs. The interface specification gives the outcomes
that change in C.

ECO of the C stepping
~~~~~~~~~~~~~~~~~~~~~

B's base layers hold no spare cells, so the change is placed as new cells.
``eco/c_stepping.tcl`` runs on the routed B database with B's constraints:

#. On each of the two synchronizers the second stage is swapped to a plain
   flop (``DFFHQNx1``) of its threshold voltage, in its place and under its
   name. A third stage is added beside it, named as in C's netlist, and
   takes the second stage through an inverter, because the plain flops have
   only an inverted output. The third stage drives the net that the second
   stage drove, so the reset tree is unchanged. Both added flops hang on the
   leaf net of the always-on branch that clocks their synchronizer.
#. One ``OR2x2`` is placed between the existing enable logic and the enable
   pin of ``u_cg_aon``, with the first stage of ``u_rst_sync`` on its other
   input.
#. Setup, hold and transition are repaired with B's margins only where the
   edits leave a miss. Every other cell is locked while the new and swapped
   cells are legalized within 10 um across and 1 um up or down.
#. The wires of every net on a touched cell are removed and routed again,
   and the fill is placed again.

The flow's own final steps then extract the parasitics and write the
netlist, DEF and GDS of C. The ECO may touch at most 3% of the 96,756
placed instances of B's release 1.5 layout, 2,902, and the plan expected
about ten. The clock tree's
buffers, the macros, the pins and the outline are frozen. The two added
flops are new sinks of the always-on branch, which C's sign-off
configuration names as exceptions of its frozen table. The final netlist is
proved equal to the patched RTL, and C is signed off with B's constraints
and targets.

D stepping
----------

The D stepping ``evsched_d`` has C's RTL, which is the RTL with C's patch
applied, so C and D differ only in their layout. C is made by ECO on the
routed B database with B's constraints. D is laid out by a run of its own
in A's outline, arrangement, pins and power grid, with the end-of-life rule
of B designed in (10 ps of hold uncertainty and 90 ps on every net), and is
held to A's targets. Its ports, register map and testbench are those of C.

Cells of the D stepping
~~~~~~~~~~~~~~~~~~~~~~~

D's netlist is C's, since their sources are the same: synthesis gives
74,644 cells and 13,447 registers for each (``build/flow/synth_c`` and
``build/flow/synth_d``).
