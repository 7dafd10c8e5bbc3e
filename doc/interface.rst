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
c+k-1, and no other cone's list starts inside it. The IDs c+1 to c+k-1 name
no cone and must not be sent as changed, on the exchange or on a return
port. A continue bit in word 2,047 is an error: the list ends there and
STATUS.CONTINUE_ERROR is set.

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
until software has set CONTROL.ENABLE through the register port. The links
must not rise before the 16th rising edge of ``clk`` after ``rst_n`` rises,
so that every evaluation unit has seen the link low before it rises again.
An ENABLE write raised after ``rst_n`` has risen keeps this, because it sets
ENABLE no earlier than the 15th edge and the links follow one edge later.
An ENABLE write stalled by the core reset raises them much earlier
(`Register accesses across resets`_), and `Resets`_ excludes it.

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
and sets STATUS.START_DROPPED. A ``step_start`` taken at the ``clk`` edge
before the one at which ``xchg_ready`` rises for the following step is held
as the next request. A ``step_start`` during a step is held as the pending
request and begins the next step after ``step_done``.

The step scans the current half in level order. It ends when every level has
closed, every issued block has returned its last transfer and every mark
those returns caused, in either half, has been written. ``step_done`` then
pulses for one cycle. A step with no marked block ends with ``step_done`` at
most five cycles after ``xchg_ready`` rises.

Marks with the next-step flag that returns of step N cause are issued in
step N+1, together with the exchange marks of step N+1.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock, which ``test_mode`` bypasses. ``reg_rst_n``
is also brought into the core through a synchronizer of ``clk``, where it
resets the core side of the register port. A reset pin must be held low for
at least four running cycles of its own clock, and ``reg_rst_n`` also for
four running cycles of ``clk``. A pulse given while a clock is stopped is
allowed only where the table below says so. The outcome of an allowed
``rst_n`` pulse is given in `Resets in the C stepping`_.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - pulse
     - A, B, derivative, grade
     - C and D
   * - ``rst_n`` with ``clk`` stopped
     - allowed
     - allowed, except at power-up and after a scan load, when the
       always-on gate can be closed and the caught reset may never reach
       the core logic
   * - ``rst_n`` with ``reg_clk`` stopped
     - allowed, since ``rst_n`` does not reach the ``reg_clk`` domain
     - allowed
   * - ``reg_rst_n`` with ``clk`` stopped
     - allowed, with the outcome given below
     - allowed, with the outcome given below, if no register access is
       waiting for its acknowledge when ``clk`` stops
   * - ``reg_rst_n`` with ``reg_clk`` stopped
     - not allowed, because the front end is reset only once ``reg_clk``
       runs, and the core side then runs the access that the front end
       holds a second time
     - not allowed, as in A

After a ``reg_rst_n`` pulse with ``clk`` stopped, the front end passes no
request to the core side while the core side still holds the acknowledge of
the access that the reset abandoned. A request raised after the pulse is
then acknowledged at the sixth rising edge of ``reg_clk`` after the first
rising edge of ``clk``, and never before the seventh edge after
``reg_rst_n`` rises, with the data of an access made after the restart. In
C and D the core side clears that acknowledge at the third ``clk`` edge
instead of the first, so the acknowledge comes at the seventh edge when
``clk`` starts within two ``clk`` periods before a ``reg_clk`` edge. Where
the core side held no acknowledge, the request is passed as with ``clk``
running and acknowledged at the third or fourth ``reg_clk`` edge after
``clk`` runs. With ``rst_n`` also low at the restart, the request waits for
the end of the core reset and returns the values after it, as a request
stalled by a core reset does.

In A, B, the derivative and the grade the register port reset reaches the
core side while ``clk`` is stopped, and an access that was in progress at
the core side is dropped at the first ``clk`` edge without acting, a write
included. In C and D the caught reset reaches the core side only at the
third ``clk`` edge, so an access whose request had reached the core side
but had not acted when ``clk`` stopped acts in the first two cycles, and a
write is then applied without an acknowledge. A request that had reached
the core side but had not yet been sampled takes the direction, address and
data that the front end holds at the first edge, which are those of a newly
raised request, or those of the pins while ``reg_req`` is low. The front
end can take the acknowledge of that act for a new request at the fifth
``reg_clk`` edge after ``reg_rst_n`` rises, and the new request then runs a
second time. With ``rst_n`` also low at the restart, the second run waits
for the core reset, and a read can be acknowledged with 0, the reset value
of the core side's read data. The table above excludes these cases.

Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1,
the core reset ends at edge 2 and the core runs from edge 3. When ``rst_n``
rises inside the capture window of edge 1, these edges and every edge
counted from them come one cycle later. Both link outputs fall at the first
rising edge of ``clk`` after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` alone
     - The step, the intake, the mark network, the bitmap occupancy, the
       credit counts, the level table (entries 0, LEVEL_COUNT 1), CONTROL,
       the counters and the sticky errors are reset. Both link outputs fall.
       The fanout lists keep their contents, and a partly staged list word
       is discarded. A register access in progress is not abandoned and is
       acknowledged once.
   * - ``reg_rst_n`` alone
     - The register port front end and core side return to idle, a partly
       staged list word is discarded and the sticky errors are cleared. The
       sticky errors stay clear until the register port reset has ended in
       the core, so an event during the reset is not recorded. An access in
       progress is abandoned without acknowledge, and a write whose core
       side has already acted stays applied. The scheduler keeps running.
   * - both
     - both of the above. The access in progress is abandoned, a LIST part 3
       whose core side has acted stays written, and LEVEL, LEVEL_COUNT and
       CONTROL take their reset values.

The outcome of an access that meets a reset is given in `Register accesses
across resets`_. After a core reset, software waits for the acknowledge of
the access that was in progress, reloads the level table and LEVEL_COUNT,
and then sets CONTROL.ENABLE, which raises both link outputs. No
CONTROL.ENABLE write may be in progress when a core reset begins. Where the
system cannot ensure this, it asserts ``reg_rst_n`` together with ``rst_n``.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The requester then drops ``reg_req``, and
the block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is
low. Every request is acknowledged, including refused writes and accesses to
unused addresses.

With ``reg_clk`` at 100 MHz and ``clk`` at 900 MHz an access runs as below,
counting the first rising edge of ``reg_clk`` at which ``reg_req`` is high
as edge 1, for a requester that drops ``reg_req`` before edge 6. Each
synchronizer can take one edge more in silicon.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``reg_clk`` edge
     - handshake
   * - 1
     - the front end takes the request
   * - 2
     - the request is passed to the core side
   * - 2 to 3
     - the core side synchronizes the request at the first two ``clk``
       edges after edge 2, enters CORE_SAMPLE at the third and acts at the
       fourth: it enters CORE_DONE with its acknowledge set and
       raises the write strobe, and the write takes effect at the fifth. A
       LIST read enters CORE_LIST_READ at the fourth edge and acts at the
       sixth, when the list word is read.
   * - 3 and 4
     - the acknowledge is synchronized
   * - 5
     - ``reg_ack`` rises with ``reg_rdata``
   * - 6
     - the front end takes the drop of ``reg_req``
   * - 7
     - the drop is passed to the core side, which clears its acknowledge
       and returns to CORE_IDLE at the third ``clk`` edge after it
   * - 8 and 9
     - the cleared acknowledge is synchronized
   * - 10
     - ``reg_ack`` falls

The requester drops ``reg_req`` while ``reg_rst_n`` is low. ``reg_ack`` is
low from the first rising edge of ``reg_clk`` after ``reg_rst_n`` falls
until a new access is acknowledged. A request that is still high at the
third rising edge of ``reg_clk`` after ``reg_rst_n`` rises is taken as a
new access, so that edge is its edge 1. It runs in full, and ``reg_ack``
rises at the seventh edge after ``reg_rst_n`` rises.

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
     - marks written to the bitmap since core reset, a repeat and a second
       mark of one block in one cycle included. Whether a list-error mark
       counts is free.
   * - 0x2046
     - MARK_BUSY_CYCLES
     - R
     - cycles in which at least one mark was applied

Other addresses read as 0 and ignore writes. Bits outside a listed field
read as 0 and ignore writes. A LIST part has no such bits, and a LIST read
returns the stored word as written, bits 127:125 included. A LEVEL_COUNT
write compares the whole word, so a write of 0 or more than 64 is not
applied and sets VALUE_REFUSED. While the block is not idle, a LEVEL_COUNT
write sets WRITE_REFUSED alone. Counters are 32 bits and wrap.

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

A read returns STATUS and the counters as the core side holds them in the
``clk`` cycle before it acts. The table gives the first act edge that sees
an event at the ports, counting the ``clk`` edge that accepts the beat,
takes ``step_start`` or registers the output as edge 0.

.. list-table::
   :header-rows: 1
   :widths: 40 46 14

   * - event
     - seen as
     - act edge
   * - first beat of the coming step accepted
     - IDLE clear, INTAKE_PENDING set
     - 2
   * - ``step_start`` taken
     - IDLE clear
     - 3
   * - ``xchg_ready`` rises as a step begins
     - STEP_ACTIVE set, INTAKE_PENDING clear
     - 2
   * - ``step_done``
     - STEP_ACTIVE clear, and IDLE set when no request is pending and no
       beat of the coming step has been accepted
     - 2
   * - ``step_done``
     - STEP_COUNT incremented, and every mark of the step counted in
       MARK_COUNT and MARK_BUSY_CYCLES
     - 3
   * - ``iss_valid``
     - ISSUE_COUNT incremented
     - 4

ENABLED changes only by a CONTROL write or a core reset, and the next
access sees it.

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

The core side judges STATUS.IDLE as it stands after the ``clk`` edge at
which it enters CORE_SAMPLE, for writes and LIST reads alike. IDLE clears at
the first ``clk`` edge after the edge that accepts the first beat of a step,
and at the second after the edge that takes a ``step_start``.

Register accesses across resets
-------------------------------

A core reset alone does not abandon a register access. The handshake state
of the core side is kept through the reset, so the access is acknowledged
once, either with what it did before the reset or by running after it. A
register port reset abandons the access, but a write whose core side has
already acted stays applied. The tables give the outcome by the state of the
core side or the handshake edge at which the reset begins, as a zero-delay
simulation of A's RTL shows it. `Outcomes found by analysis`_ adds
those that the asynchronous reset edge can give in silicon.

Core reset (``rst_n`` alone):

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - core side when ``rst_n`` falls
     - register read or LIST read
     - write
   * - CORE_IDLE with the request raised, either still in the front end and
       synchronizer or synchronized but not yet sampled
     - Stalls and runs after the reset. It returns the value after the
       reset, a register at its reset value and a LIST read the word in the
       list memory.
     - Stalls and is applied after the reset, to the registers as the reset
       left them. A LEVEL entry or LEVEL_COUNT takes the written value,
       CONTROL.ENABLE is set, a LIST part 0 to 2 is staged, and a LIST part
       3 finds the staging cleared, is not written and sets STAGING_ERROR.
   * - CORE_SAMPLE
     - as in CORE_IDLE, since the sample is not taken
     - as in CORE_IDLE
   * - CORE_LIST_READ
     - The LIST read runs again after the reset and returns the word in the
       list memory.
     - does not occur
   * - CORE_DONE, until the core side has seen ``reg_req`` drop
     - Completes with the value read before the reset.
     - Was applied before the reset. LEVEL, LEVEL_COUNT and CONTROL then
       take their reset values, a LIST word written by part 3 is kept, and
       a staged part is discarded.

In every case the next access completes. An access stalled with its request
already at the core side (synchronized in CORE_IDLE, or in CORE_SAMPLE or
CORE_LIST_READ) runs as below, with ``clk`` edges counted from the rise of
``rst_n`` as in `Resets`_. A request that is still in the front end
when the reset ends follows the handshake of `Register port`_ and reaches
the core side later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``clk`` edge
     - event
   * - 3
     - the core side enters CORE_SAMPLE
   * - 4
     - the core side acts, with its acknowledge set and the write strobe
       raised (a LIST read acts at edge 6)
   * - 5
     - LEVEL, LEVEL_COUNT or CONTROL.ENABLE is written
   * - 6
     - after an ENABLE write, ``xchg_link_up`` and ``iss_link_up`` rise
   * - 7
     - after an ENABLE write, ``xchg_ready`` rises

``reg_ack`` rises at the third rising edge of ``reg_clk`` after the core
side acts.

A CONTROL.ENABLE write stalled by a core reset therefore sets ENABLE at
edge 5 and raises both links at edge 6, or later when its request is still
in the front end as the reset ends, while the level table holds zeros and
LEVEL_COUNT is 1. ``iss_link_up`` is then low for the
length of the reset plus five cycles, nine at the shortest reset, so the
evaluation side still sees it low, but the exchange sender can send beats
at once. From the first accepted beat STATUS.IDLE is clear and
INTAKE_PENDING is set, and every LEVEL and LEVEL_COUNT write of the reload
is refused with WRITE_REFUSED. Only a core reset clears ENABLE, so the
block is recovered by a further core reset with no ENABLE write in
progress.

A LEVEL or LEVEL_COUNT write stalled by a core reset is applied at edge 5 to the cleared table, and acknowledged. The reload that
follows its acknowledge writes the table and LEVEL_COUNT again, so the order
of `Resets`_ gives the intended table.

Register port reset (``reg_rst_n`` alone), with the edges of the handshake
in `Register port`_ and a requester that drops ``reg_req`` in the reset:

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - ``reg_rst_n`` falls
     - register read or LIST read
     - write
   * - before edge 1, with ``reg_req`` raised and not yet taken
     - no effect, no acknowledge
     - no effect, no acknowledge
   * - from edge 1 until the core side acts
     - abandoned, no acknowledge
     - not applied, no acknowledge
   * - from the act of the core side until edge 5, while the acknowledge is
       synchronized
     - The data is discarded, and no acknowledge is given.
     - Applied without acknowledge. LEVEL, LEVEL_COUNT, CONTROL.ENABLE and a
       LIST part 3 word take effect, and a LIST part 0 to 2 is discarded
       with the staging.
   * - from edge 5 until ``reg_req`` drops, with ``reg_ack`` high
     - Complete. ``reg_ack`` and ``reg_rdata`` fall at the first rising
       edge of ``reg_clk`` after ``reg_rst_n`` falls, so a requester that
       has not sampled ``reg_ack`` before that edge sees no acknowledge.
     - Applied, with the acknowledge as for a read.
   * - after ``reg_req`` has dropped, until edge 10
     - Complete. ``reg_ack`` falls at the first rising edge of ``reg_clk``
       after ``reg_rst_n`` falls instead of at edge 10.
     - complete, as for a read
   * - ``reg_req`` held high through the reset
     - Runs again after the reset and is acknowledged as `Register port`_
       gives.
     - Runs again after the reset. A write whose core side had acted is
       applied a second time, except a LIST part 3, which then finds the
       staging cleared, is not written again and sets STAGING_ERROR. A
       LIST part 0 to 2 is staged.

In every row the sticky errors and the staging are cleared, the scheduler
keeps running and the next access completes.

Outcomes found by analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizers that bring ``rst_n`` and ``reg_rst_n`` into the core clear
both their stages asynchronously. The release of each reset is synchronous
to ``clk``, but its assertion reaches the core logic at any moment of the
cycle, and the logic takes it at the next clock edge. A reset that begins
inside the capture window of an edge can be seen at that edge by some
registers and only at the next edge by others. A zero-delay simulation
always resolves such an edge cleanly, into the outcomes above, so the
outcomes below are found by analysis and are not shown by the testbench.
They hold for the A and B steppings, the derivative and the 1.0 GHz grade.
The C and D steppings remove the crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset beginning inside the capture window of
     - possible outcome
   * - the ``clk`` edge at which the core side acts, from CORE_SAMPLE or
       from CORE_LIST_READ, under a core reset
     - The core side can return to CORE_IDLE with its acknowledge set.
       ``reg_ack`` then rises, with ``reg_rdata`` holding the data of an
       earlier access or a mix with the current one, and never falls. The
       core side can also stop in CORE_DONE with its acknowledge clear, and
       then ``reg_ack`` never rises. In both cases the register port hangs
       until ``reg_rst_n``. Other splits give a read acknowledged with some
       bits of an earlier read, and a LIST part 3 that is acknowledged but
       not written, or written and then run again after the reset, which
       sets STAGING_ERROR. A split into CORE_LIST_READ for an access that is
       not a LIST read is cleared at the next edge, because the reset is
       then still asserted.
   * - the ``clk`` edge at which a write strobe is raised, under either
       reset
     - The strobe can settle late and write one corrupt word. This can be a
       fanout list word under either reset, or a level table entry or
       LEVEL_COUNT under a register port reset alone, since a core reset
       clears those again at its next edge.
   * - the latch window of a root clock gate whose enable is low, under
       either reset
     - The gate can pass a shortened clock pulse to its branch. Registers
       that the reset clears are cleared at the following edges, and the
       others have unchanged inputs while their gate is closed. The fanout
       list macros take such a pulse with chip enable low, which their
       model does not cover.

A register port reset returns a hung register port to idle. It resets the
front end and the core side, ``reg_ack`` falls and the next access
completes, and the scheduler is not touched.

Resets in the C stepping
~~~~~~~~~~~~~~~~~~~~~~~~

In the C stepping, and in D, which has C's RTL, the synchronizers that
bring ``rst_n`` and ``reg_rst_n`` into the core catch the reset
asynchronously in a first stage and assert it to the core logic only at a
clock edge, two stages later. The outcomes found by analysis above
therefore do not occur in either. Their ports differ from those of A, B,
the derivative and the grade as follows, with edges counted as in
`Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - event
     - A, B, derivative, grade
     - C
   * - both link outputs fall after ``rst_n`` falls
     - at the first ``clk`` edge
     - at the third ``clk`` edge
   * - core reset ends after ``rst_n`` rises
     - at edge 2, the core runs from edge 3
     - at edge 3, the core runs from edge 4
   * - stalled CONTROL.ENABLE write (excluded by `Resets`_)
     - ENABLE set at edge 5, links rise at edge 6
     - ENABLE set at edge 6, links rise at edge 7
   * - a register write whose core side acts after ``reg_rst_n`` falls
     - not applied
     - applied when the core side acts at the first or second ``clk``
       edge after ``reg_rst_n`` falls, still without acknowledge
   * - ``rst_n`` pulsed while ``clk`` is stopped, where `Resets`_ allows
       it
     - the reset is asserted at once and seen for two ``clk`` cycles once
       ``clk`` runs again
     - the pulse is caught, and the reset is seen for one ``clk`` cycle
       once ``clk`` runs again
   * - always-on gate closed at power-up
     - opened by the core reset
     - opened by the caught core reset

Every other outcome of `Register accesses across resets`_ holds in C, one
``clk`` edge later where it is counted from a reset. In ``shift``
``test_mode`` bypasses the synchronizers as in A.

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
   * - list write whose core side enters CORE_SAMPLE no later than the
       ``clk`` edge that accepts the first beat of a step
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
     - stays set. A W1C write to STATUS clears at the edge at which the core
       side acts, and START_DROPPED is set at the second ``clk`` edge after
       the edge that takes the dropped ``step_start``
   * - register access in progress at a core reset
     - acknowledged once, with the outcome of `Register accesses across
       resets`_
   * - CONTROL.ENABLE write in progress at a core reset
     - ENABLE set soon after the reset with the level table cleared, and
       excluded by `Resets`_
   * - register write whose core side has acted, at a register port reset
     - applied without acknowledge
   * - ``reg_req`` held high through a register port reset
     - run again after the reset and acknowledged
   * - CONTROL.ENABLE written 0
     - no effect; only a core reset clears it
