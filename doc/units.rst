Units
=====

The core is divided into the units below, one module per file under
``rtl/``. Each unit runs on its own gated branch of ``clk`` and exports the
enable of that branch. This chapter gives the signals between units. All
of them are in the core domain, active high, and named from the
producer's side.

Common signals
--------------

Every core unit has these inputs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - meaning
   * - ``clk``
     - the unit's gated clock
   * - ``rst``
     - synchronous reset, the core reset after its synchronizer
   * - ``link_up``
     - registered copy of ``iss_link_up`` (CONTROL.ENABLE and out of reset)

Each unit has an output ``clk_en``. It must be high in every cycle before an
edge at which any register of the unit would change, so it is formed from
the unit's own state and its incoming requests. The top ORs it with the
reset and ``test_mode`` before the clock gate.

Parameters and types stand in ``evsched_pkg``: ``MARK_LANES``,
``CONE_W`` = 11, ``BLOCK_W`` = 14, ``LEVEL_W`` = 6, ``PORTS`` = 8,
``WALK_BANKS`` = 8, ``MAP_BANKS`` = 4.

Change intake (``intake``)
--------------------------

An accepted beat is written into the port register straight from the pins.
It moves on to the working register when every lane has emitted the cones of
the beat before it, so the two registers form the two-beat buffer. Lane j
holds the 32 bits of cones with cone mod 8 = j, finds the first set bit,
clears it and registers the cone for walker bank j. ``xchg_ready`` is
computed for the next cycle from the beat accepted in this one, and is high
only when the port register will be free or sure to move on.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``xchg_valid``, ``xchg_data[255:0]``
     - in
     - from the ports
   * - ``xchg_ready``
     - out
     - registered port output
   * - ``intake_open``
     - in
     - pulse from ``level_ctrl`` at the half swap: the count of accepted
       beats returns to 0
   * - ``beats_in``
     - out
     - eight beats of the coming step have been accepted
   * - ``beats_any``
     - out
     - at least one beat of the coming step has been accepted
   * - ``intake_busy``
     - out
     - a beat or a cone is still held in the intake
   * - ``xc_valid[b]``, ``xc_cone[b]``
     - out
     - cone for walker bank b (cone mod 8 = b)
   * - ``xc_ready[b]``
     - in
     - walker bank b takes the cone

Return ports (``return_ports``)
-------------------------------

A transfer with ``ret_changed`` set is written into the FIFO of its port
from the pins, with the parity tag. A transfer with ``ret_changed`` clear
takes no entry, and its credit is returned at once. The heads of the eight
FIFOs are offered to the walker bank given by the cone's low three bits,
and each bank picks one port per cycle, round robin. Each port returns at
most one credit per cycle from a count of credits owed, which is set to
four when ``link_up`` rises. While ``link_up`` is low, the FIFOs and the
credit counts are cleared.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``ret_valid``, ``ret_cone``, ``ret_changed``, ``ret_last``
     - in
     - from the ports
   * - ``ret_credit[7:0]``
     - out
     - registered port output
   * - ``issue_parity``
     - in
     - from ``level_ctrl``: parity of the issuing level; each changed cone
       is tagged with it when its transfer is sampled
   * - ``last_seen[7:0]``
     - out
     - pulse: port p sampled a transfer with ``ret_last`` set
   * - ``rc_valid[b]``, ``rc_cone[b]``, ``rc_parity[b]``
     - out
     - changed cone for walker bank b
   * - ``rc_ready[b]``
     - in
     - walker bank b takes it
   * - ``ret_busy[1:0]``
     - out
     - a FIFO holds a cone of parity 0 or 1

Fanout walker (``walker``, ``walker_bank``)
-------------------------------------------

Bank b holds the list words of cones with cone mod 8 = b at row cone div 8.
Requests are served in the order list access, return, continuation, intake,
and the winner drives the macro's address pins in the same cycle, so a return
sampled in cycle 0 reads its word in cycle 2. A word whose continue bit is
set sends a continuation for cone c+1 to bank (b+1) mod 8, which inherits
the job's source and parity.

Each bank allocates a slot of its four-word buffer when it starts a read, and
the word lands in that slot one cycle later unless ``mark_queue`` takes it
straight from the macro. A return read needs one free slot and an exchange
read two, so one slot is always left for returns. Continuations wait in a
queue of four per bank, returns first. The continuations form a ring over
the banks, which could fill and lock. To avoid this, each bank starts at
most three walks that are still in progress (two for exchange cones), and
the count is returned to the starting bank when the walk reaches a word
without a continue bit. The 24 walks that can be in progress are fewer than
the 32 queue entries, so some bank can always take a continuation.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``xc_*``, ``rc_*``
     - in/out
     - as above
   * - ``fw_valid[b]``
     - out
     - bank b presents a fanout word, return jobs ahead of exchange jobs
   * - ``fw_word[b][127:0]``
     - out
     - the word as stored
   * - ``fw_return[b]``
     - out
     - the word belongs to a return job (else exchange)
   * - ``fw_parity[b]``
     - out
     - parity tag of a return job
   * - ``fw_take[b]``
     - in
     - from ``mark_queue``: the presented word has been taken whole
   * - ``walk_busy[2:0]``
     - out
     - bit p for return jobs of parity p, bit 2 for exchange jobs, held
       anywhere in the walker
   * - ``list_we``, ``list_re``, ``list_cone[10:0]``, ``list_wdata[127:0]``
     - in
     - from ``regport``, only while idle; one cycle each, served ahead of
       every walk request
   * - ``list_rvalid``, ``list_rdata[127:0]``
     - out
     - read data, one cycle after ``list_re``; ``list_wdata`` must be valid
       in the cycle of ``list_we``
   * - ``continue_error``
     - out
     - pulse: a continue bit was found in word 2,047

Mark network (``mark_queue``, ``mark_merge``)
---------------------------------------------

``mark_queue`` takes whole fanout words from the walker banks and packs
their entries into two lane sets of ``MARK_LANES`` lanes, one for return
words and one for exchange words. Each kind has a staging register of
ceil(``MARK_LANES``/8) words and an entry buffer of ``MARK_LANES`` + 8
entries, whose first ``MARK_LANES`` entries are the lanes. The banks that
offer a word of one kind are ranked in round-robin order, and the bank of
rank r loads the r-th free staging slot, so no load waits on the choice of
another bank. In each cycle the staged words of one kind, return words
first, are appended in slot order behind the entries that the take leaves,
as long as they fit. A word that does not fit stays in its slot until the
next take. A return word of rank 0 goes straight into the return lanes
instead when no return word is staged and the lanes will be empty, so a
return skips the staging. An entry is a
current-half mark when its word belongs to a return job and its next-step
flag is clear, and a next-half mark otherwise.

``mark_merge`` takes one lane set per cycle, in the order return replays,
return lanes, exchange replays, exchange lanes. Per bitmap bank it picks
the word of the lowest current-half lane that maps to it (else of the
lowest lane) and ORs every lane that hits that word into one 64-bit mask.
The set is registered whole as the held set. Its merged lanes are the marks
of the next cycle, and the lanes left over are replayed from the same
register. When return lanes arrive while the held set has exchange lanes
left, those lanes move to a park register and are replayed once the return
work is done. Return lanes are packed from lane 0, so ``ret_lane_valid[0]``
alone tells that a return set is waiting.

A current-half mark from a return of the open level's parity to a block
below ``scan_hi`` takes part in the pick but sets no bit, because such a
mark is a list error and its block must not issue twice.

``mk_row`` and ``mk_half`` come straight from registers. ``mk_valid``,
``mk_mask`` and ``marks_applied`` are decoded from the held set early in the
next cycle, with the bit index of each lane held as two one-hot halves of
eight bits. The decode is budgeted at 300 ps after the clock edge for
``mk_valid`` and ``mk_mask``, and at 400 ps for ``marks_applied``, which level
control only registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``ret_lane_valid[j]``, ``ret_lane_block[j]``
     - out
     - return lane j of ``mark_queue``
   * - ``ret_lane_next[j]``, ``ret_lane_parity[j]``
     - out
     - next-step flag of the entry, parity tag of its job
   * - ``ret_lane_take``
     - in
     - from ``mark_merge``: the return lanes are taken this cycle
   * - ``xchg_lane_valid[j]``, ``xchg_lane_block[j]``, ``xchg_lane_take``
     - out/in
     - the same for exchange lanes, all next-half marks
   * - ``queue_busy[2:0]``
     - out
     - as ``walk_busy``, for jobs held in ``mark_queue``
   * - ``mk_valid[k]``
     - out
     - merged mark for bitmap bank k
   * - ``mk_half[k]``
     - out
     - 1 for the current half
   * - ``mk_row[k][5:0]``
     - out
     - word index within the bank's half (word div 4)
   * - ``mk_mask[k][63:0]``
     - out
     - bits to set
   * - ``mark_busy[2:0]``
     - out
     - as ``walk_busy``, for marks held in the mark network up to, but not
       including, the ``mk_*`` registers, which the banks apply in the
       same cycle as level control reads the busy bits
   * - ``marks_applied[4:0]``
     - out
     - number of marks in ``mk_*`` in the cycle, for MARK_COUNT

Bitmap banks (``bitmap_bank``)
------------------------------

Each bank holds the SRAM wrapper, the occupancy summary of both halves
(64 bits each), the four-word window of the current half with its extracted
masks, and one scan engine. The bank takes ``mk_*`` every cycle without
back-pressure. Bank k is ``bitmap_bank #(.BANK(k))``. Level control drives
every bank alike, except ``jump_take``.

A current-half mark merges at the end of the cycle in which it is presented.
It goes into the slot that holds its row, into the word being loaded, or into
a free slot when the summary bit of its row is clear. Otherwise it becomes an
SRAM masked write that sets the summary bit. A next-half mark is always an
SRAM write. A write to a row whose summary bit is clear has every mask bit
set, so the rest of the word reads as zero.

The engine scans one slot per cycle. The slot is picked in the cycle before
among the slots with marked blocks in the open range, so a mark that merges
in cycle 4 is extracted in cycle 5. The engine finds the first and last set
bit of the word, sends them to queues 2k and 2k+1 when these have room, and
clears them into the extracted mask. The slot that is being scanned is picked
for the next cycle only when no other slot has work, because its word does
not yet show the extraction.

The range is held in the bank as the first row at or above the word of
``scan_lo``, the first row at or above the word of ``scan_hi``, and whether
either word belongs to this bank. These bounds are registered one cycle after
``scan_lo`` or ``scan_hi`` changes. Words between the two rows lie in the
range whole, and the word of ``scan_hi`` is masked below ``scan_hi``. Bits
below ``scan_lo`` in its word can only be list errors of closed levels. The
engine clears them without issuing them.

The first summary row from ``scan_lo`` on is found every cycle. While it lies
in the range it is read in the next cycle, into a free slot, and its data ORs
into the slot one cycle later together with the marks that merged meanwhile.
The summary bit of a row under load clears only at the end of the load's
first cycle, so the row is masked out of the find-first in that cycle, and
the next occupied row is found at once.
The last free slot is left to a current-half mark of the same cycle. When no
slot is free, a slot with marks outside the range and no extracted bit is
chosen, and in the next cycle without a mark the engine reads its word for a
full write-back and the scan pauses. A slot with no marked and no extracted
bit leaves the window.

``range_busy``, the jump candidates and the bounds are registered. They
describe the window as it stood at the start of the previous cycle together
with that cycle's mark, so ``range_busy`` falls one cycle after the last
block of the range is extracted. A load that starts in a cycle counts in
``range_busy``, because its row is no longer found in the summary, and a
level must not close while its word is in flight.

The candidates for the jump after an empty level are the lowest window word
at or above the word of ``scan_hi`` that holds a marked bit (index 0), and
the first summary row from ``scan_lo`` on (index 1). Once the range has
closed, that row also lies at or above ``scan_hi``. The window candidate is
exact, and its bit comes from the engine, which picks no slot for scanning
while a jump is decided. The summary candidate is a lower bound, the start of
its row or ``scan_hi`` in the word of ``scan_hi``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``cur_half``
     - in
     - SRAM half (row bit 6) that is the current half
   * - ``swap``
     - in
     - pulse in the cycle after ``cur_half`` changes: the summary of the new
       current half takes that of the old next half, the new next half
       starts empty and the window is emptied
   * - ``scan_open``
     - in
     - registered: extraction is allowed from blocks ``scan_lo`` to
       ``scan_hi`` - 1; it rises one cycle after the range is set
   * - ``scan_lo[13:0]``, ``scan_hi[14:0]``
     - in
     - range of the open level; ``scan_hi`` is 16,384 for the last level
   * - ``taken_clear``
     - in
     - registered: the extracted masks are released
   * - ``range_busy``
     - out
     - registered: the bank held a marked block inside the range at the
       start of the previous cycle, in the window, in a load starting or in
       flight, or in the summary, or that cycle's mark fell in the range
   * - ``above_valid[1:0]``, ``above_exact[1:0]``, ``above_block[1:0][13:0]``
     - out
     - candidates for the first marked block at or above ``scan_hi``: index
       0 from the window, exact, with bits 5:0 from the engine; index 1
       from the summary, a lower bound
   * - ``jump_take``, ``jump_block[13:0]``
     - in
     - in the cycle after the jump: ``jump_block`` is extracted from this
       bank's window
   * - ``rq_room[1:0]``
     - in
     - from ``ready_queues``: queue 2k (first) and 2k+1 (last) can take a
       block extracted in this cycle
   * - ``ex_valid[1:0]``, ``ex_block[1:0][13:0]``
     - out
     - registered: first (index 0) and last (index 1) block extracted

.. list-table:: Registers of one bank
   :header-rows: 1
   :widths: 30 12 58

   * - register
     - bits
     - contents
   * - ``summary_cur``, ``summary_next``
     - 64 each
     - occupancy of the current and next half, one bit per row
   * - ``slot_valid``, ``slot_row``
     - 4 × 7
     - window slots and their rows
   * - ``slot_word``, ``slot_taken``
     - 4 × 64 each
     - marked blocks and extracted blocks of each slot
   * - ``scan_pick``
     - 4
     - slot scanned in this cycle, one-hot
   * - ``evict_valid``, ``evict_pick``
     - 5
     - write-back of this cycle
   * - ``arrive_valid``, ``arrive_slot``
     - 3
     - slot whose SRAM read data arrives in this cycle
   * - ``load_valid``, ``summary_row``
     - 7
     - first summary row from ``scan_lo`` on, and whether it is to be loaded
   * - ``bounds``
     - 28
     - rows and bits of ``scan_lo`` and ``scan_hi`` in this bank
   * - ``window_valid``, ``window_slot``, ``window_row``, ``summary_valid``
     - 12
     - jump candidates
   * - ``range_busy``, ``ex_valid``, ``ex_row``, ``ex_block`` bits 5:0
     - 21
     - outputs
   * - ``active``
     - 1
     - keeps the clock for one cycle after the last change

The clock enable covers every change of the window, summary or bounds and the
cycle after it, so the registered outputs settle before the clock stops.

Level control (``level_ctrl``)
------------------------------

It holds the level table, LEVEL_COUNT, CONTROL.ENABLE, the step state
machine, the half select, the intake and level barriers, the jump to the
next occupied level, the counters and ``step_done``. It drives ``link_up``
for the other units and registers the ``step_start`` and ``step_done``
ports itself. The busy bits of the other units, ``beats_in`` and
``intake_busy`` are registered on entry, and the step begin, the level close
and the mask release are decided on these copies. Every job is held by some
stage in every cycle from its return port to the ``mk_*`` registers, so a
parity whose busy bit was clear in the previous cycle has no job left except
in that cycle's ``mk_*`` registers, which ``range_busy`` covers. ``swap``,
``taken_clear`` and ``scan_open`` are registered outputs.

.. list-table:: Scan states
   :header-rows: 1
   :widths: 14 86

   * - state
     - action
   * - ``IDLE``
     - no step
   * - ``SETTLE``
     - three cycles after the step begins, until the banks have registered
       the swapped summary and the new bounds
   * - ``JUMP``
     - picks the lowest of the eight candidates by row, the lower bank on a
       tie, and flips the parity; an exact candidate reaches its ready
       queue (``jump_valid``) and is cleared in its bank (``jump_take``) in
       the next cycle; with no candidate the step goes to ``DONE``
   * - ``SEARCH``
     - compares the jump target with table entries 1 to 63 and registers
       each result (``at_or_below``); an entry at or above LEVEL_COUNT takes
       no part, and entry 0 is 0 by the table rule and needs no compare
   * - ``SELECT``
     - the level is the highest entry at or below the target; its start and
       the next entry above it (16,384 for the last level) are picked from
       the registered results by a one-hot select, and the level opens
   * - ``OPEN``
     - the range is open from the second cycle on; the compares run on
       ``scan_hi``, so the end of the level above is known before the
       close; the level closes, from the third cycle on, when the issuing
       level has moved past the level below, no job of that level's parity
       was busy and no bank was busy in the range; at a close with blocks
       issued and the ready queues empty, the level above opens with
       ``scan_lo`` equal to the old ``scan_hi``, or the step goes to
       ``DONE`` after the last level
   * - ``DRAIN``
     - after a close with blocks still in the ready queues: waits until
       every block of the level has been issued, then opens the level above
       as at a close, or goes to ``DONE`` after the last level
   * - ``DONE``
     - waits until the ready queues are empty and the last returns and
       marks are in, then pulses ``step_done``

The lookup relies on the table rule of :doc:`interface` (entry 0 equal to
0, entries nondecreasing). Equal entries give a thermometer of compare
results whose highest set entry is the level that holds the block, so
neither a jump nor the opening of the level above lands on a level that the
table leaves empty.

The counters keep their low byte in a register of its own. Its carry reaches
the upper 24 bits one cycle later, and the low byte read through the
register port is delayed by one cycle to match, so a read always sees one
consistent count.

Towards ``regport``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``tbl_we``, ``tbl_addr[5:0]``, ``tbl_wdata[13:0]``
     - in
     - level table write, only while idle
   * - ``lcount_we``, ``lcount_wdata[6:0]``
     - in
     - LEVEL_COUNT write, only while idle and in range
   * - ``enable_set``
     - in
     - CONTROL.ENABLE written 1
   * - ``level_table[63:0][13:0]``, ``level_count[6:0]``, ``enabled``
     - out
     - for reads
   * - ``sched_idle``, ``step_active``, ``intake_pending``
     - out
     - STATUS bits 0 to 2
   * - ``start_dropped``
     - out
     - pulse for STATUS.START_DROPPED
   * - ``step_count``, ``issue_count``, ``mark_count``, ``mark_busy_cycles``
     - out
     - 32-bit counters

Towards the other units it drives ``intake_open``, ``issue_parity`` (to
``return_ports``), ``scan_parity`` and ``scan_hi`` (to ``mark_merge``), the
bank controls above, ``jump_valid`` and ``jump_block`` (registered, to
``ready_queues``) and ``issue_enable``. It takes ``beats_in``,
``beats_any``, ``intake_busy``, the busy bits of every stage,
``last_seen``, ``marks_applied``, ``range_busy`` and the ``above_*``
candidates of every bank, ``issued_count`` and ``queues_empty``.

Ready queues and issue (``ready_queues``, ``issue_xbar``)
----------------------------------------------------------

Eight ready queues of four entries take the first and last block extracted
from each bitmap bank per cycle (queue 2k and 2k+1 for bank k), and the
block of a jump into queue 2k of its bank. The queues hold blocks of the
open level only, so no level tag is kept, and ``issue_enable`` from level
control says whether the open level is the issuing level. An empty queue
presents its incoming block in the same cycle. ``issue_xbar`` offers queue
q the port q + r, where r advances every cycle, and issues the head when
that port holds a credit. A queue whose port has no credit tries the next
port in the following cycle. It drives ``iss_valid``, ``iss_block`` and
``iss_link_up`` from registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``rq_room[k][1:0]``
     - out
     - to bitmap bank k, see above
   * - ``head_valid[q]``, ``head_block[q][13:0]``
     - out
     - head of queue q, or its incoming block when the queue is empty
   * - ``head_take[q]``
     - in
     - from ``issue_xbar``: the head of queue q is issued this cycle
   * - ``queues_empty``
     - out
     - no block held in a queue or arriving from a bank or the jump
   * - ``enabled``
     - in
     - to ``issue_xbar``: CONTROL.ENABLE, the input of the ``iss_link_up``
       register
   * - ``issued_count[3:0]``
     - out
     - from ``issue_xbar``: number of ``iss_valid`` bits set this cycle

Register port (``regport``)
---------------------------

The front end runs on ``reg_clk``. It registers the request, passes the
request level into the core through ``sync2``, and returns the acknowledge
level through ``sync2``. It takes a new request only while the returned
acknowledge is low, for the reason given in :doc:`specification`, section
Resets. The address, write flag and data are captured in ``reg_clk``
registers when the request is first seen and held until the handshake
ends, and the core side samples them only after its synchronized request
rises. The core side decodes the access, stages list words, keeps the
sticky errors and returns read data in a register that stays stable until
the acknowledge has been seen.

The request synchronizer is clocked by the always-on branch, because its
output opens the clock gate of the core side. The core side takes three
resets. The core reset clears the staging, the sticky errors and the unit
requests, and holds off a new access, but leaves the handshake alone, so
that a request stalled by the reset completes exactly once afterwards. The
register port reset, synchronized into ``clk``, also returns the handshake
to idle. A LIST read interrupted by a core reset is started again.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - signal
     - dir
     - meaning
   * - ``clk_aon``
     - in
     - always-on branch of ``clk``, for the request synchronizer
   * - ``reg_rst``, ``reg_rst_core``
     - in
     - register port reset in the ``reg_clk`` and ``clk`` domains
   * - ``list_*``, ``continue_error``
     - out/in
     - towards ``walker``, see above
   * - ``tbl_*``, ``lcount_*``, ``enable_set`` and the status inputs
     - out/in
     - towards ``level_ctrl``, see above

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - contents
   * - ``clock_gate``
     - the kit's integrated clock gate with test enable
   * - ``sync2``
     - two-flop synchronizer
   * - ``reset_sync``
     - asynchronous assertion, two-stage release, ``test_mode`` bypass
   * - ``fanout_ram``
     - one ``fakeram_256x128``
   * - ``bitmap_ram``
     - one ``fakeregfile_128x64``, both clocks on the core clock

Wrapper ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - ports
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_mode``, ``gclk``
   * - ``sync2``
     - ``clk``, ``d``, ``q``
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
   * - ``fanout_ram``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]`` (read data one cycle after ``ce``)
   * - ``bitmap_ram``
     - ``clk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]`` (one cycle after
       ``ren``), ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``wmask[63:0]``
