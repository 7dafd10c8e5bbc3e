Interface
=========

The evaluation scheduler ``evsched`` has six port groups: the net exchange
stream, eight return ports, eight issue ports, step control, the register
port and the test ports. Every port is registered at the boundary. All
ports except the register port belong to the core clock ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     -
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     -
     - register port reset, active low, asynchronous assertion
   * - ``xchg_valid``
     - in
     - clk
     - exchange beat valid
   * - ``xchg_data[255:0]``
     - in
     - clk
     - change bits of 256 cones
   * - ``xchg_ready``
     - out
     - clk
     - the beat is accepted when valid and ready are both high
   * - ``xchg_link_up``
     - out
     - clk
     - the exchange link is up; the sender restarts at beat 0 while it is low
   * - ``ret_valid[7:0]``
     - in
     - clk
     - return transfer on port p
   * - ``ret_cone[87:0]``
     - in
     - clk
     - cone ID of port p at bits 11p+10:11p
   * - ``ret_changed[7:0]``
     - in
     - clk
     - the transfer carries a changed cone
   * - ``ret_last[7:0]``
     - in
     - clk
     - the transfer ends the returns of one issued block
   * - ``ret_credit[7:0]``
     - out
     - clk
     - one pulse per free entry of return FIFO p
   * - ``iss_valid[7:0]``
     - out
     - clk
     - issue transfer on port p
   * - ``iss_block[111:0]``
     - out
     - clk
     - block ID of port p at bits 14p+13:14p
   * - ``iss_link_up``
     - out
     - clk
     - the issue and return links are up
   * - ``iss_credit[7:0]``
     - in
     - clk
     - one pulse per free issue slot of evaluation unit p
   * - ``step_start``
     - in
     - clk
     - one-cycle pulse, requests the next step
   * - ``step_done``
     - out
     - clk
     - one-cycle pulse, the step has ended
   * - ``reg_req``
     - in
     - reg_clk
     - register request level
   * - ``reg_write``
     - in
     - reg_clk
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - word address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - reg_clk
     - acknowledge level
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     -
     - forces every clock gate open and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_in[16:0]``
     - in
     -
     - chain inputs, 15:0 on ``clk``, 16 on ``reg_clk``
   * - ``scan_out[16:0]``
     - out
     -
     - chain outputs

``test_mode`` and ``scan_en`` must be low in functional operation.

Data formats
------------

A cone ID has 11 bits (0 to 2,047) and a block ID has 14 bits (0 to 16,383).
Blocks are numbered in level order.

Fanout list word of cone c (128 bits, written through the register port):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - 111:0
     - block IDs, entry i at bits 14i+13:14i
   * - 115:112
     - number of valid entries, 0 to 8; entries 0 to count-1 are used
   * - 116
     - continue: the list goes on in word c+1
   * - 124:117
     - next-step flag of entry i at bit 117+i
   * - 127:125
     - zero

A count above 8 is taken as 8. A list that needs k words occupies words c to
c+k-1, and no other cone's list starts inside it. A continue bit in word 2,047
is an error: the list ends there and STATUS.CONTINUE_ERROR is set.

Level table entry l (14 bits) holds the first block of level l. Level l covers
blocks from entry l up to entry l+1 minus one, and the last level
(LEVEL_COUNT-1) ends at block 16,383. The table must be nondecreasing with
entry 0 equal to 0. Blocks in a level that is empty by the table (two equal
entries) belong to the next nonempty level.

Exchange stream
---------------

A step's change bits arrive as eight beats. Beat k carries cones 256k to
256k+255, and bit i of the beat is cone 256k+i. A beat is accepted in a cycle
in which ``xchg_valid`` and ``xchg_ready`` are both high. Every set bit is a
changed cone, and each changed cone marks the blocks of its list in the next
half of the bitmap, whatever their next-step flags. ``xchg_data`` is not
read in a cycle without acceptance.

``xchg_ready`` is high while the exchange link is up, fewer than eight beats
of the coming step have been accepted, and the intake buffer has room. It
falls after the eighth beat and rises again when the coming step begins
(the half swap, below). So the exchange runs at most one step ahead.

``xchg_link_up`` is low in core reset and after it, until software sets
CONTROL.ENABLE. While it is low, ``xchg_ready`` is low and the sender must
discard a partly sent step and start again at beat 0 once it rises. The
block drops beats that it accepted for a step that had not begun when the
core reset came.

Return ports
------------

Return port p carries the results of blocks issued on issue port p. Each
block's returns are zero or more transfers with ``ret_changed`` set, each
naming one changed cone, and its last transfer has ``ret_last`` set. A
transfer may carry a changed cone and the last flag together. A block that
changed nothing returns one transfer with ``ret_changed`` clear and
``ret_last`` set. Returns of different blocks on one port may interleave,
since the block only counts last transfers.

Each port has a four-entry FIFO with credit flow control. After the links
come up, the block sends four ``ret_credit`` pulses on each port (not
necessarily in consecutive cycles), and one more each time an entry leaves
the FIFO. The evaluation side sends a transfer only with a credit in hand.
A transfer without a credit is an error of the evaluation side and its
outcome is undefined.

A changed cone of a return marks each block of its list in the current half,
or in the next half when the entry's next-step flag is set. Marks in the
current half must fall in a level above the level of the returning block.
A current-half mark to a block of the issuing level or below is a list
error. Such a block is issued at most once in the step, or not at all, and
a mark left in the bitmap is dropped when the halves swap.

Issue ports
-----------

The block issues a block ID on port p by ``iss_valid[p]`` for one cycle with
``iss_block`` field p, and uses one credit of port p. The evaluation side
gives credits by ``iss_credit`` pulses, one per free slot, and at most 15
credits per port may be outstanding. Up to eight blocks issue per cycle,
one per port.

Issue order:

- every block marked in the current half before the scan passes it is issued
  exactly once in the step, and a repeat mark of a block already taken by
  the scanner in the same step is ignored;
- a block of level L+1 is issued only after every block issued from levels
  up to L has returned its last transfer;
- within a level, the order of blocks and the choice of port are free.

Link protocol
-------------

``iss_link_up`` is low in core reset and until CONTROL.ENABLE is set. While
it is low, the block ignores ``ret_valid``, ``iss_credit`` and
``step_start``, holds ``iss_valid`` and ``ret_credit`` low, and clears its
credit counts. The evaluation side must clear its own credit counts and
drop blocks in flight while ``iss_link_up`` is low, and must do so within
eight core cycles of its fall. After it rises, both sides advertise credits
by pulses. The first ``ret_credit`` pulse comes no earlier than the cycle
after ``iss_link_up`` rises.

After a core reset, ``iss_link_up`` stays low for the reset itself and
until software has set CONTROL.ENABLE through the register port. Software
must set ENABLE no earlier than 16 core cycles after the end of the reset
(a register write takes longer than that), so that every evaluation unit
has seen the link low before it rises again.

Step control
------------

``step_start`` is a one-cycle pulse that requests the next step. The block
keeps one pending request. A step begins when a request is pending, no step
is active, all eight beats of the coming step have been accepted and every
mark that they cause has been written. At that moment the halves swap: the
next half becomes the current half and the previous current half becomes
the new next half, which starts empty. ``xchg_ready`` then rises for the
following step.

A ``step_start`` that arrives while a request is already pending is dropped
and sets STATUS.START_DROPPED. A ``step_start`` during a step is held as the
pending request and begins the next step after ``step_done``.

The step scans the current half in level order. It ends when every level has
closed, every issued block has returned its last transfer and every mark
those returns caused, in either half, has been written. ``step_done`` then
pulses for one cycle. A step with no marked block ends within a few cycles.

Marks with the next-step flag that returns of step N cause are issued in
step N+1, together with the exchange marks of step N+1.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock, which ``test_mode`` bypasses. A reset must be
held for at least four cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` alone
     - The step, the intake, the mark network, the bitmap occupancy, the
       credit counts, the level table (entries 0, LEVEL_COUNT 1), CONTROL,
       the counters and the sticky errors are reset. Both link outputs fall.
       The fanout lists keep their contents. A register request in progress
       stalls and completes after the reset; a partly staged list word is
       discarded.
   * - ``reg_rst_n`` alone
     - The register port front end and core side return to idle, an access
       in progress is abandoned without acknowledge, a partly staged list
       word is discarded and the sticky errors are cleared. The scheduler
       keeps running.
   * - both
     - both of the above

After a core reset, software reloads the level table and LEVEL_COUNT,
then sets CONTROL.ENABLE, which raises both link outputs.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The requester then drops ``reg_req``, and
the block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is
low. Every request is acknowledged, including refused writes and accesses to
unused addresses.

Register map
------------

Word addresses on ``reg_addr``:

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - address
     - name
     - access
     - contents
   * - 0x0000 to 0x1FFF
     - LIST
     - RW
     - part k (address bits 1:0) of fanout word c (address bits 12:2),
       bits 32k+31:32k
   * - 0x2000 to 0x203F
     - LEVEL[l]
     - RW
     - bits 13:0, first block of level l
   * - 0x2040
     - LEVEL_COUNT
     - RW
     - bits 6:0, number of levels, 1 to 64
   * - 0x2041
     - CONTROL
     - RW
     - bit 0 ENABLE
   * - 0x2042
     - STATUS
     - R, W1C
     - state and sticky errors, below
   * - 0x2043
     - STEP_COUNT
     - R
     - steps ended since core reset
   * - 0x2044
     - ISSUE_COUNT
     - R
     - blocks issued since core reset
   * - 0x2045
     - MARK_COUNT
     - R
     - marks applied to the bitmap since core reset
   * - 0x2046
     - MARK_BUSY_CYCLES
     - R
     - cycles in which at least one mark was applied

Other addresses read as 0 and ignore writes. Counters are 32 bits and wrap.

STATUS bits:

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - bit
     - name
     - meaning
   * - 0
     - IDLE
     - no step active or pending, no beat accepted for the coming step and
       the mark network empty
   * - 1
     - STEP_ACTIVE
     - a step is running
   * - 2
     - INTAKE_PENDING
     - beats of the coming step have been accepted
   * - 3
     - ENABLED
     - CONTROL.ENABLE is set
   * - 8
     - WRITE_REFUSED
     - sticky: a LIST, LEVEL or LEVEL_COUNT write came while not idle
   * - 9
     - STAGING_ERROR
     - sticky: a part 3 write found parts 0 to 2 of its cone incomplete
   * - 10
     - READ_REFUSED
     - sticky: a LIST read came while not idle
   * - 11
     - START_DROPPED
     - sticky: ``step_start`` came while a request was pending
   * - 12
     - CONTINUE_ERROR
     - sticky: a list continued past word 2,047
   * - 13
     - VALUE_REFUSED
     - sticky: LEVEL_COUNT was written with 0 or more than 64

Writing 1 to a sticky bit clears it. A sticky bit that is set and cleared in
the same cycle stays set.

Writes and reads of the lists
-----------------------------

A list word is staged in four 32-bit parts. Parts 0 to 2 go to a staging
register that is tagged with the cone and has a valid bit per part. A part
of another cone than the tag clears the other parts and retags. The write
of part 3 writes the whole word into the list memory only if parts 0 to 2
of the same cone are valid, and then clears the staging. Otherwise the word
is not written, the staging is cleared and STATUS.STAGING_ERROR is set.
Either reset clears the staging.

LIST, LEVEL and LEVEL_COUNT writes are taken only while STATUS.IDLE is set.
A write that comes otherwise is not applied, leaves the staging unchanged,
sets STATUS.WRITE_REFUSED and is acknowledged. A LIST read while not idle
returns 0 and sets STATUS.READ_REFUSED. A LIST read returns the memory
contents, not the staging.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - list or table write while a step runs, a request is pending or beats
       of the coming step have been accepted
     - refused, sticky WRITE_REFUSED, acknowledged
   * - list write taken in the cycle in which the first beat of a step is
       accepted
     - the write is applied, and the walks of that beat read the new word
   * - ``step_start`` while a step is active
     - held, begins after ``step_done``
   * - ``step_start`` while a request is pending
     - dropped, sticky START_DROPPED
   * - ``step_start`` before the eight beats are in
     - held until the beats are in and their marks are written
   * - ``step_start`` while the links are down
     - ignored
   * - two marks of one block in one step, before and after the scanner took it
     - issued once
   * - two marks of one block in the same cycle
     - one mark
   * - a return and an exchange cone on the same walker bank
     - the return is walked first; the order is otherwise free
   * - a sticky bit set and cleared in one cycle
     - stays set
   * - CONTROL.ENABLE written 0
     - no effect; only a core reset clears it
