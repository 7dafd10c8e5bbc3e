Protocol models
===============

The level barrier with its link protocol, and the bitmap bank with its
window, are checked by two Murphi models in ``model/``. ``make model``
translates each with rumur (Debian package ``rumur``), compiles the
generated verifier with ``-O2 -mcx16``, runs it on two threads and then
runs three broken variants that must fail. It runs outside CI and takes
about seven minutes. Idle fields (empty FIFO entries, free window slots,
the scan state between steps) are undefined so that they do not multiply
the states.

Message model
-------------

``model/barrier.m`` follows the issue, return and credit messages between
the scheduler and the evaluation units, with the level barrier, the mark
jobs in flight and the step control. Each event is one rule, so the model
covers every order of events. A message that a state does not expect is
an error: a return outside a step, a return into a full FIFO, a last
transfer with no block outstanding, an issue to a unit with no free slot
and a credit beyond the slot count or FIFO depth.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - size
     - note
   * - ports
     - 2
     - symmetric, one evaluation unit each
   * - issue slots per unit
     - 1
     -
   * - return FIFO depth
     - 2
     - a block's changed cone and its last transfer are in flight together
   * - blocks and levels
     - 4 in 3
     - blocks 0 and 1 in level 0, block 2 in level 1, block 3 in level 2
   * - returns per block
     - up to 2
     - at most one changed cone, which marks a block of a higher level in
       the current half or block 0 in the next half
   * - core resets
     - 0 or 1
     - chosen at the start, at any point of the run

The scheduler side keeps the open level, the issuing level, the count of
outstanding blocks, the ready blocks, the current-half marks and extracted
blocks, the next-half marks, and the mark jobs by target and parity tag
(exchange jobs have their own tag). A return is tagged with the parity of
the issuing level when it is sampled. The exchange intake adds next-half
jobs for blocks 1 and 2 until its last beat, and ``step_start`` is latched
as a pending request.

Checked properties:

* Credit safety. While the link is up on both sides, the scheduler's issue
  credits plus the unit's held block equal the slot count, and the FIFO
  entries plus the unit's return credits equal the FIFO depth.
* Order. A block issues only after every block of the levels below has
  returned its last transfer, and every return is sampled while its own
  level issues.
* Exactly once. No block issues twice in a step, no mark lands in a closed
  level, and at ``step_done`` every extracted block has been issued and has
  returned, with no marked block left.
* ``step_done`` comes only after every mark caused by returns is written,
  in either half.
* Liveness. From every state a quiet state (no step, no request, no job,
  nothing held) can be reached. Runs with a reset check this only after
  the reset, because the unarmed runs cover the earlier states and a reset
  would otherwise mask a deadlock. A state with no enabled rule is also an
  error.

Left out: the walker, lane packing and the bitmap itself (a mark job lands
on its block in one step), more than one changed cone per block, ready
queue limits, the register port, and ``step_start`` while a request is
pending. Issues, credit pulses and returns reach the other side at once.
Only the level of ``iss_link_up`` is delayed, because its order against
those messages is the hazard.

Bank model
----------

``model/bank.m`` follows one bitmap bank cycle by cycle: the occupancy
summary and SRAM of the current half, the window with its extracted masks,
loads, write-backs, merge and scan, the close and jump decisions, and the
release of the extracted masks. Each firing of the rule ``clock`` is one
cycle, and its input is the merged mark of the cycle (one row and a mask,
a next-half write, or nothing). Returns and issues fall between cycles, so
they can take any number of cycles.

The sizes are cut to the smallest at which the requests collide. The window
has two words instead of four and a word has two bits instead of 64.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - blocks
     - rows
   * - 0
     - 0
     - row 0, shared with level 1
   * - 1
     - 1 to 5
     - rows 0 to 2, wider than the window
   * - 2
     - 6
     - row 3, shared with level 3
   * - 3
     - 7
     - row 3

Each run starts at a step with an empty window and, per row, either a
marked word with its summary bit set or a clear summary bit over stale SRAM
contents (00 or 11), 625 start states in all. Returns mark blocks of higher
levels in the current half, or write the next half, which only takes the
SRAM write port. The ready queue holds two blocks.

Cycle rules, taken from the specification (Occupancy summary and window):

* A mark to a window word, loading or not, merges there, masked by the
  extracted bits. Otherwise it takes a free slot if the summary bit is clear
  (the word starts from the mark alone), or becomes an SRAM masked write
  that sets the summary bit (a full-mask write if the bit was clear).
* A load takes a free slot and clears the summary bit in the cycle it is
  decided, reads the SRAM in the next cycle (read first) and merges the
  data in the cycle after that.
* Merge and scan: the lowest-row window word with bits in the open level is
  scanned after this cycle's merge, and its first and last bits go to the
  ready queue while there is room.
* When a load is wanted and no slot is free, the highest-row word that has
  no extracted bit, no bit of the open level and no mark this cycle is
  written back in full, if the SRAM write port is free. A word with no
  marked bit and no extracted bit leaves instead.
* The extracted masks clear when the open level may issue and no job of the
  level below is in flight. The merge of that cycle still uses the old
  masks.
* Level S closes when it may issue, no job of the level below is in flight
  (the mark presented this cycle is no longer counted) and no bit of S is
  marked in a window word, a loading word, the summary or the mark of this
  cycle. If S extracted a block, S+1 opens once the ready queue is empty.
  Otherwise the scanner jumps to the first marked bit above S, taken
  directly from window words and at word granularity from loading words and
  the summary. An exact hit is extracted at once.

Checked properties: no lost mark (a mark never lands in a closed level, no
level closes with a marked block, and every marked block is issued), no
double issue (no block is extracted or issued twice), no stale reload (no
bit that was never marked is extracted, and no window word also has its
summary bit set), the barrier-bounded release (covered by the double
extraction check on repeat marks) and no deadlock (the end of the step can
be reached from every state). Five covers confirm that the run reaches a
level wider than the window with every slot holding extracted bits, a mark
merged into a load in flight, a repeat mark of an extracted block, a word
shared by the open level and the next, and a jump over an empty level into
a shared word.

Left out: the next half as storage, the swap, more than one step, the
other three banks, the ready queue order and the issue ports, the lag of
the jump candidates and of the write-back decision in the RTL, and any
window of four words. The jump is decided on the current state, which is
exact because no current-half job exists when a level that extracted
nothing closes.

Decisions
---------

These rules were chosen while writing the models. The specification and
the RTL must hold them.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - rule
     - reason
   * - D1
     - After a core reset, ``iss_link_up`` stays low until every evaluation
       unit has seen it low and has stopped sending. The interface (Link
       protocol) must give both bounds in cycles, the unit's reaction time
       and the least low time of the link, because the reload of the level
       table alone does not give them.
     - counterexample M1
   * - D2
     - The first ``ret_credit`` pulse after the link rises must not reach a
       unit before the rise itself. Both outputs are registered and the
       unit samples them with equal latency.
     - assumed by the message model, which hands a credit to a unit only
       after the unit has seen the rise
   * - D3
     - A window word with no marked bit is never written back. It leaves
       once its extracted mask is clear.
     - counterexample M2
   * - D4
     - A mark for a word under load merges into its slot in both the read
       cycle and the data cycle, and never writes the SRAM.
     - counterexample M3
   * - D5
     - The extracted masks clear when the open level may issue and no job of
       the level below is in flight, not at the close, and the merge of
       that cycle uses the masks from before the clear.
     - counterexamples M4 and M5
   * - D6
     - The close of a level counts the mark presented to the bank in the
       same cycle as a mark of that level.
     - counterexample M6
   * - D7
     - The issuing level moves on only when the count of outstanding blocks
       is zero, and a level closes only when no job of the level below,
       current or next half, is in flight.
     - counterexamples M7 and M8
   * - D8
     - ``step_done`` waits for next-half marks of returns as well.
     - counterexample M9

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - run
     - states
     - rules fired
     - time
     - result
   * - barrier
     - 2,020,820
     - 11,410,342
     - 126 s
     - pass, 4 covers hit
   * - bank
     - 999,859
     - 4,895,685
     - 127 s
     - pass, 5 covers hit
   * - barrier, link up too early
     - 7,919
     - 25,692
     - 0 s
     - fails as expected
   * - bank, no merge into loads
     - 33,914
     - 59,404
     - 1 s
     - fails as expected
   * - bank, release at close
     - 483,480
     - 1,999,882
     - 80 s
     - fails as expected

Times are wall clock with two threads, most of it spent on the liveness
check. The first version of the bank model wrote back empty words and
failed its liveness check (M2), which led to D3. No other fault was found
in the design as described.

Counterexamples
---------------

Each trace below is given in cycles or events from the start of the run.
Each becomes a testbench case, listed with it.

M1, link raised too early (``make model``, ``barrier-link``).
  Block 1 is issued on port 0. A core reset follows at once and software
  sets ENABLE before unit 0 has seen the link fall. Unit 0 still holds the
  block and returns its last transfer, which the scheduler samples with no
  step active ("return outside a step").
  Testbench case: core reset while a unit holds a block, then ENABLE
  written as early as the register port allows. The evaluation model must
  drop the block, and no return, credit or ``step_done`` of the old step
  may appear.

M2, empty word written back (first version of the bank model).
  In that version level 0 spanned rows 0 to 2. Rows 0 and 1 of level 0 are
  in the window. Their bits are extracted and
  the masks clear, so both words are empty. A load of row 2 is wanted and
  no slot is free. Row 0 is written back as zero with its summary bit set,
  then loaded again ahead of row 2, and so on. Level 0 never closes.
  Setting ``EVICT_EMPTY`` in the present model fails the same way after
  about 260 s, so that variant is left out of ``make model``.
  Testbench case: a level wider than the window, where the last word
  loaded comes after two emptied words whose masks clear in the same cycle
  as the load request.

M3, mark sent to the SRAM during a load (``bank-load``).
  Level 0 holds block 0, and rows 0 and 1 are marked. Row 1 starts to load
  (its summary bit clears), and in the read cycle the return of block 0
  marks block 2 in row 1. The mark misses the loading slot, finds the
  summary bit clear and writes the SRAM with a full mask, setting the bit
  again. Row 1 is then both in the window and in the summary, and would be
  loaded and extracted twice.
  Testbench case: a return whose mark reaches a bitmap word in the read
  cycle of its load, and another in the data cycle.

M4, masks released only at the close (``bank-release``).
  Rows 1 and 2 of level 1 are in the window with extracted bits. The
  return of block 0 (level 0) marks block 1, which shares row 0 with level
  0. The window is full, so the mark goes to the SRAM. Row 0 cannot be
  loaded because no slot can be freed, and level 1 cannot close while row
  0 holds a marked bit (deadlock).
  Testbench case: a level of more occupied words than the window, whose
  first word is marked late by the last return of the level below.

M5, masks released without waiting for the level below.
  Blocks 0 and 1 are marked at the start. Block 0 issues and its return
  marks block 1 again. Level 1 opens and block 1 is extracted. The masks
  clear while the mark is still in flight, so the mark sets the bit again
  and block 1 is extracted twice.
  Testbench case: a repeat mark of an extracted block that arrives after
  the level below has returned its last transfer.

M6, close without the mark of the same cycle.
  Block 1 (level 1) issues and its return marks block 6 (level 2). Level 2
  opens, and in the cycle in which the mark reaches the bank the last job
  of level 1 leaves the network. Level 2 closes with block 6 marked.
  Testbench case: a level whose only marked block is marked by the last
  return of the level below, with no other traffic.

M7, issuing level moved before the last return.
  Block 1 (level 0) issues, level 1 opens and the issuing level moves to 1
  while block 1 is outstanding. Its last transfer is then sampled under
  level 1 and tagged with the wrong parity.

M8, close without waiting for the jobs of the level below.
  Block 1 (level 0) returns a changed cone that marks block 2 (level 1).
  Level 1 closes while the job is in flight, and the mark lands in the
  closed level.

M9, ``step_done`` before the marks of the last level.
  The last level returns a cone with the next-step flag, and ``step_done``
  comes while its mark is in flight.
  Testbench case for M7 to M9: the random runs with returns of several
  changed cones and next-step flags, checked against the reference model.
