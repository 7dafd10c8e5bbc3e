Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. Findings R1 to
R13 come from that review. Cases C1 to C5 come from a second review of the
plan after the first fixes. The plan was fixed for each finding, and no
requirement was eased. The fixes are described in :doc:`specification` and
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The last return of level L names a cone whose list continues into a
       second word, or whose marks fall in three words of one bitmap bank.
       If level L+1 could issue only after all those marks were written, its
       first dependent, merged in cycle 4, would wait for the last one and
       reach its port in cycle 8 or later.
     - L+1 issues once every block of L has returned its last transfer. The
       empty mark pipeline is a condition for closing L+1, not for issuing
       from it.
     - ``latency``, ``make model`` (``model/barrier.m``)
   * - R2
     - high
     - A level of 40 words fills every window slot and ready queue before
       the returns of the level below are in. A return then marks a word
       outside the window. With marks for the open level kept out of the
       SRAM, that mark replays for ever, the barrier waits for it and issue
       waits for the barrier.
     - The window is a write-back cache per bank. A mark to a word outside
       it takes a free slot or becomes an SRAM masked write that sets the
       summary bit, and the scanner rereads the summary until the level
       closes.
     - ``random`` (seeds 1 to 3), ``make model`` (``model/bank.m``)
   * - R3
     - high
     - Word 16 holds the end of level L and the start of L+1. Block 1030
       (bit 6) is extracted from the window copy, then a return marks block
       1050 (bit 26), which belongs to the other level and is written to the
       SRAM. Keeping the window copy loses block 1050, and reloading the word
       from the SRAM brings back block 1030 for a second issue.
     - A mark whose word is in the window, or being loaded, merges there
       whatever its level. A resident word is never reloaded and leaves only
       at zero or by a full write-back.
     - ``random`` (seeds 1 to 3), ``make model`` (``model/bank.m``, shared
       word and load in flight)
   * - R4
     - high
     - The last return of L has one dependent in L+2 and L+1 is empty. Going
       through the SRAM and stepping through the empty level puts the
       dependent on its port in cycle 9, and each further empty level adds a
       cycle. An idle step walks all 64 levels.
     - A window slot takes any current-half mark. After a close the scanner
       jumps to the next occupied level in one cycle, and closes of empty
       levels are decided in the merge cycle.
     - ``latency``, ``workload`` (idle stretch and idle power ratio)
   * - R5
     - medium
     - The intake for step N+1 runs during step N. With age order at the
       shared stages, a return's marks wait behind up to 32 exchange words,
       and the round trip takes 20 to 70 cycles in ordinary operation.
     - Current-half marks take priority at every shared stage, and each
       walker bank keeps one word-buffer slot for returns. The latency
       figure is measured with the intake running.
     - ``latency``
   * - R6
     - medium
     - The throughput condition that marks share bitmap words is also met
       by two words of one bank, or by words from one walker bank, which
       caps the rate at 8. The measured rate then depends on who wrote the
       workload.
     - The measuring window is defined: each cycle's marks come from fanout
       words of at least two walker banks and fall in at most one word of
       each bitmap bank.
     - ``workload`` (``mark_rate``)
   * - R7
     - high
     - At power-up the issue branch's gate enable is low from the second
       edge, so its synchronously reset flops never see an edge in reset and
       ``iss_valid`` stays unknown. A core reset while a unit is idle leaves
       that unit's state, the level table included.
     - Each gate's enable includes the domain's reset and ``test_mode``.
     - four-state reset check (``scripts/reset_check``), ``core_reset``
   * - R8
     - high
     - ``rst_n`` pulses alone. The block clears its credit counts and
       advertises four return credits again, so each evaluation unit holds
       eight for a four-entry FIFO. Nobody advertises issue credits again,
       so nothing issues and ``step_done`` never comes, and blocks in flight
       return into the next step's count.
     - Output ``iss_link_up`` is low in reset. While it is low the
       evaluation side clears its credits and drops blocks in flight, and the
       block ignores returns and credits. Both sides advertise credits after
       it rises.
     - ``core_reset``, ``backpressure``
   * - R9
     - medium
     - Parts 0 to 2 of cone 40 are written, a core reset clears the
       staging, and the stalled part 3 writes word 40 with bits 95:0 zero.
       A ``reg_rst_n`` pulse between parts is not seen by the core, so a
       later part 3 of cone 9 writes cone 5's parts. A list write between
       ``step_done`` and ``step_start`` meets an intake read of the same bank
       with no stated outcome.
     - Staging is tagged with the cone and a valid bit per part and is
       cleared by either reset, and ``reg_rst_n`` is synchronized into the
       core. Part 3 writes only after parts 0 to 2 of the same cone. List
       and table writes are taken only while idle, and otherwise refused
       with a sticky error.
     - ``registers``, ``reg_reset``, ``core_reset``
   * - R10
     - high
     - Two walker slices in a 10 um channel need 1,024 scan flops (373 um²)
       plus selects and hold buffers, which is 95 to 110% of the 504 um² of
       rows left by the macro halos, and rows that short get no taps.
     - The channels are hard placement blockages for pin access only. The
       walker slices sit north of the channel mouths, and each macro is
       flipped so that its ``rd_out`` pins lie at the north end.
     - floorplan check script (``scripts/check_floorplan``)
   * - R11
     - medium
     - Hold repair to 6 ps leaves endpoints spread over 0 to 15 ps of slack.
       About 2,400 scan-stitch hold buffers and 1,680 SRAM inputs sit near
       zero, so over 1,000 endpoints fall inside B's extra 4 ps, close to
       the ECO limit of about 1,500 instances.
     - A repairs with B's margins (hold margin of at least 4 ps, transition
       toward 90 ps) while A's SDC keeps A's limits. The hold-buffer share is
       measured with those margins in.
     - first full pass ECO sizing figures, ECO instance count
   * - R12
     - medium
     - About 8,600 flops take 3,150 um², so the standard cells come to about
       7,100 um², not 6,000. The planned 227 × 162 um core is then 53%
       utilized, and the bitmap column cannot clear both edges by 14 um.
     - The outline is derived from the larger area and derived again from
       the first synthesis before freeze.
     - utilization script
   * - R13
     - medium
     - An always-on clock gate with its enable tied high passes no rising
       edge in the timer, so the flow leaves the always-running registers
       untimed and unrepaired. A flow SDC that holds ``test_mode`` at 1 hides
       every register in shift.
     - The always-on gate's enable is a kept register that reset sets. The
       flow's SDC leaves ``test_mode`` and ``scan_en`` free, and the flow
       fails on any unclocked register.
     - the flow's unclocked-register check in CI, sign-off timing in both
       modes
   * - C1
     - high
     - ``step_start`` comes while the marks of the coming step's last beat
       are still in the mark pipeline. Swapping at once sends those marks
       to the half that has just become the next one, so their blocks issue
       a step late. Reopening the intake at ``step_start`` lets the beats of
       the step after share the next half with them, and the old current
       half carries marks that could not be issued into a later step.
     - ``step_start`` sets a pending request. The halves swap only when a
       request is pending, no step is active, all eight beats are in and the
       mark pipeline is empty. The intake reopens at the swap, and the old
       current half's summary is cleared there.
     - ``step_edges``, ``random`` (seeds 1 to 3)
   * - C2
     - high
     - The last level closes while its blocks are still being evaluated.
       ``step_done`` then comes before their returns. Their next-step marks
       land after the following swap, in the wrong half, and their last
       transfers count toward the next step's barrier.
     - ``step_done`` pulses only after every level has closed, every issued
       block has returned its last transfer and every mark of those returns
       has been written, in either half.
     - ``step_edges``, ``make model`` (``model/barrier.m``)
   * - C3
     - high
     - Two cones returned by level L both list block 1050 of level L+1. The
       first mark is extracted and the block issues. The second mark lands
       in the window word again, and the scanner extracts and issues the
       block a second time.
     - Each window word keeps a mask of the blocks extracted in the step,
       and repeat marks to them are ignored. The word stays in the window
       until every mark from returns of the level below is written. That
       release does not wait for the level to close, because a level wider
       than the window would otherwise deadlock.
     - ``random`` (seeds 1 to 3), ``make model`` (``model/bank.m``)
   * - C4
     - high
     - A core reset comes after beats 0 to 4 of a step have been sent. The
       sender goes on with beat 5, which the block counts as beat 0, so
       cones 1,280 to 1,535 are taken as cones 0 to 255. The links also come
       up with the level table reset to one level, so the first step issues
       every block without a barrier.
     - New output ``xchg_link_up``. After a core reset both link outputs and
       ``xchg_ready`` stay low until software reloads the level table and
       sets CONTROL.ENABLE. While ``xchg_link_up`` is low the sender restarts
       at beat 0, and the reset drops beats of a step that had not begun.
     - ``core_reset``, ``registers``, four-state reset check
       (``scripts/reset_check``)
   * - C5
     - medium
     - Levels 5 to 8 each hold a few blocks of one bitmap word, and after the
       last return of level 4 only level 8 is marked. The summary has one bit
       per word, so a find-first over it finds the same word after each
       close, each small level costs a cycle, and the dependent issues after
       cycle 7.
     - After a level that issued no block closes, the next level is taken
       from the first marked bit above its range, read from the window words
       directly and from the summary only for words outside the window.
     - ``latency``

The first review also checked the following and found them within budget:
idle power, static IR drop, the port budgets, the pin counts per edge and the
fanout read in cycle 2. Their estimates are derived in :doc:`specification`,
sections Idle power estimate, Static IR estimate, Timing budgets and Pins
per edge.

Closure items
-------------

The items below were found after the first sign-off of both steppings, in
its reports, the own checks and the mutant check. Each has a fix in the
flow or the testbench and a check that passes on the A and B layouts of
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - fix
     - covered by
   * - K1
     - B holds every net of the frozen tree to 90 ps, and the fanout RAM
       clock pins of A reached 114 ps at SS. Each lies about 85 um down its
       pin channel from a BUFx8 at the mouth, and a stronger driver or a
       wider wire did not help.
     - A clock pocket at the channel's south end holds a BUFx12f beside the
       pin, fed from the mouth buffer. Tree buffers over 65 ps are sized
       up. The worst SRAM clock pin of the release 1.5 A layout is
       41.9 ps at SS.
     - ``scripts/skew`` (``clock_pin_slew_SS_ps``), sign-off
       ``electrical`` of A and B
   * - K2
     - The skew check judged arrival alone, so a slow clock edge passed it.
     - The skew check reports the worst transition at register, gate and
       SRAM clock pins at each corner and fails one over 85 ps at SS.
     - ``make selftest`` (case ``slow_clock_pin``)
   * - K2a
     - The two-stage branches, tapped at a leaf's input, reached the fanout
       RAMs 50 ps after the registers. Moved up the tree for the planned
       lead, the eight walker branches landed on the walker gate's top net
       across the belt, and their buffers' inputs saw 121 ps at SS in
       sign-off, which the skew check did not look at.
     - No branch is tapped on a net that a clock gate drives, and branches
       more than 60 um from their tap's driver are fed through a BUFx24
       repeater. The skew check also holds the inputs of the tree's own
       buffers to 85 ps. On the release 1.5 A layout six fanout RAMs are
       clocked within 14 ps of the mean register arrival instead of 30 ps
       ahead, and the skew is 62.9 ps at SS (``make check-skew``).
     - ``scripts/skew``, which fails the layout with the overloaded net at
       121.1 ps; sign-off ``electrical``
   * - K3
     - The timing repair after global routing sized a driver down for area
       and left one data net at 123 ps against 120 at SS.
     - The design repair runs once more after that timing repair, and the
       nets it changes are routed again.
     - ``scripts/data_transition``, sign-off ``electrical``
   * - K4
     - The scan chains held 833 flops against a bound of under 700, which
       the measured 13,420 registers cannot meet in sixteen chains.
     - The bound is at most 850 flops a chain, the sixteen chains at most
       one flop apart, set once in the flow settings and read by the
       stitcher and both checks.
     - floorplan check, ``scripts/scan_shift``, ``make selftest`` (cases
       ``long_chain`` and ``uneven_chains``)
   * - K5
     - Four mutants survived: an intake lane's count node, a walker bank 1
       slot, a clock gate's ``test_mode`` and a counter's all-ones flag.
     - The testbench checks intake acceptance cycle by cycle and compares
       the beat timing of every walker bank. In the draw of release 1.5 a
       mutant at the compare of the level lookup is caught by the
       ``random`` runs over unaligned level starts. The scan shift check
       holds every clock gate's test enable to the ``test_mode`` port. An
       own run presets STEP_COUNT to 2^24 - 8 and reads it back past the
       carry into bit 24.
     - sign-off ``mutants`` (28 of 30, 19 of 20 in control logic, in the
       whole runs of A, B and the grade of release 1.5);
       ``scripts/scan_shift`` (case ``gate_without_test_mode``, and a copy
       of the final netlist with the level gate's test enable tied low);
       ``make test-step_count_carry``, which fails on the flag mutant
       (``tests/cases/step_count_flag.patch``). The sign-off mutant check
       runs only the sign-off testbench and still counts both as
       survivors.
   * - K6
     - The planned size still rested on the early estimate.
     - The placed cells of the A layout are counted by origin, and the table
       stands in :doc:`specification`.
     - ``make check-cell_origins``

Compact derivative
------------------

The plan's section on the derivative ``evsched_compact`` was reviewed by a
reviewer with no part in it, given the requirements, that section and the
figures of the A and B layouts. The plan was fixed for each finding below,
and no requirement was eased. The outline arithmetic (60.06% at 615 rows by
4,305 sites), the column's clearance from the south and north edges
(15.8 um), the pin spacing on every edge, the belt, pockets and SRAM clock
branches, the feed points, the scan chains and the sign-off configuration
were found within budget.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - A's belt (183.08 um) in the 232.47 um core leaves 49.39 um east of
       it, and a bitmap column with a row strip on each side needs 51.56 um,
       since rows stop 5.04 um short of a macro and rows under 14.04 um get
       no tap and are dropped. With A's 24.03 um east gap the strip between
       belt and column is 6.92 um and is lost in front of bitmap banks 0
       and 1, whose pins face west.
     - The gaps between the backs of the belt's pairs narrow from 3 um to
       1 um (belt 177.08 um, east band 55.39 um), and the column stands
       21 um from the east core edge, with a strip of about 15.9 um on each
       side.
     - floorplan check (``pair_gap``, ``bitmap_row_strip``,
       ``bitmap_east_gap``), which fails the derivative's placed layout with
       A's belt and east gap in its core (``make selftest-compact``, case
       ``compact_with_a_belt.tcl``); the congestion map of the first
       placement (``runs/evsched_compact.rst``)
   * - D2
     - medium
     - A's flow repaired transition toward 90 ps and still left a data net
       at 93.7 ps on the release layout. Repaired to the derivative's 90 ps
       limit directly, sign-off ``electrical`` fails by a few ps.
     - Transition is repaired toward 79 ps (a margin of 12% under 90 ps),
       hold to 5 ps over the 10 ps uncertainty, and the design repair after
       the post-route timing repair is kept.
     - sign-off ``electrical`` and ``slack`` of ``evsched_compact``;
       ``scripts/data_transition`` at 90 ps
   * - D3
     - medium
     - A locked die area of at most 39,500 um² passes another outline, such
       as 600 rows by 4,200 sites (37,586 um², 63% utilization), while the
       outline must be fixed for the chip's floorplan.
     - The locked goal is a band around the planned die, 39,457 to
       39,477 um², as for A.
     - sign-off ``goals`` (``die_area_um2``); ``scripts/utilization`` at
       60%, which fails the derivative's floorplan cut down to 600 rows by
       4,200 sites (``make selftest-compact``, ``tests/cases/shrink_outline.py``)

Faster speed grade
------------------

The plan's section on the 1.0 GHz grade ``evsched_fast`` was reviewed by a
reviewer with no part in it, given the requirements, that section and the
figures of the A and B layouts. The plan was fixed for each finding below,
and no requirement was eased. The port budgets scaled with the period, the
1.0 ns bound on the crossings, scan shift at 10 ns, the static drop with the
scaled macro power, the hold-buffer share, the 90 ps transition and 80 ps
skew, and the mark efficiency and latency, which are stated in cycles, were
found within budget.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - A's bitmap bank gates had +31.7 to +63.9 ps of enable slack at
       1.111 ns from registers of their own bank, so about -79 to -47 ps at
       1.0 ns, and ``u_cg_issue`` from ``iss_credit`` about -8 ps with the
       400 ps budget. Driving an enable from nearer its gate buys nothing,
       since a gate stands at its registers' centroid, and a clone gains
       time only lower in the tree, which leaves the tree above it always
       on.
     - A gate is lowered or cloned only where it then sees a later edge,
       judged by the idle ratio after the clock tree. The enables that
       start at ports are derived with the port budgets in the
       specification. With the grade's own netlist no enable failed after
       the tree on the release 1.3 layout (bank gates +43.0 to +64.2 ps at
       global routing, +55.6 to +74.9 ps routed; ``u_cg_issue`` +82.3 ps),
       so no gate was lowered or cloned. On the release 1.5 layout every
       enable keeps +25.1 ps or more after routing.
     - enable slack per gate at placement, global routing and routed
       (``make timing``, ``runs/evsched_fast.rst``); sign-off ``slack``;
       ``scripts/power_ratio`` after the tree and after each repair
   * - F2
     - high
     - The cycle-2 fanout read has about -11 ps at 1.0 ns by the budget. In
       A only the fanout RAMs of walker banks 2 and 3 lead the registers
       (+40 ps), and the other six lie within 6 ps of the mean behind their
       repeater, so six of the eight paths miss by about 8 to 17 ps. A lead
       also takes the same time from the cycle into the macro.
     - Each macro's cycle in and out is budgeted together with the lead
       that the tree gives it. The grade aims every SRAM clock 15 ps ahead
       and taps the far-branch repeaters again. On the release 1.5 layout
       the SRAM clocks lie from 24 ps behind to 38 ps ahead of the mean
       register arrival at SS, and the routed fanout RAMs keep +28.6 ps or
       more in and +30.0 ps or more out, so the mark queue head stays where
       A has it.
     - per-macro worst setup in and out at placement, global routing and
       routed (``make timing``, ``runs/evsched_fast.rst``); sign-off
       ``slack``; ``scripts/skew`` with each macro's lead
   * - F3
     - high
     - The plan took 20 uW per 1% of cells moved to SLVT, from the
       52,600-cell estimate; with about 95,000 cells it is about 38 uW. With
       idle about 1.9 mW and full load about 18.1 mW, the 15% ratio fails
       at about 27% SLVT, below the 35% that the plan offered repair. A
       ratio measured before the tree reads low.
     - About 40 uW per point is used for the grade's 100,128 cells of the
       release 1.3 layout, and the ratio binds before the SLVT limit. The
       ratio is measured after the clock tree and after each repair, and
       the repair at global routing returns cells with slack to a higher
       threshold before detailed routing (9.4% SLVT and 13.6% after the
       tree, 7.2% and 12.7% after global routing, on that layout). The
       routed release 1.5 layout reads 3.5% SLVT and 10.5%.
     - ``scripts/power_ratio`` and ``scripts/slvt_share`` after the tree,
       after global routing and routed (``runs/evsched_fast.rst``); own
       checks of ``make checks-fast``; whole sign-off
   * - F4
     - medium
     - The plan named four families at the top and left out level control,
       the unit with the least slack in trial synthesis (-2 ps at 1.051 ns,
       so about -53 ps at 1.0 ns from logic alone), and the ready queues and
       issue crossbar (+55 ps there, about +4 ps at 1.0 ns).
     - The families are ranked from the synthesis at 1.0 ns and from the
       first placement, level control and the ready queues and issue
       crossbar among them. In the grade's synthesis for the release 1.3
       layout the 20 worst paths all lay in the mark network; at placement
       only the fanout RAM inputs and the mark queue failed, the ready
       queues and issue crossbar kept more than +60 ps, and level control
       limited the first routed layout at +18.1 ps. On the release 1.5
       layout the ready queues and issue crossbar keep more than +60 ps at
       every stage.
     - worst paths by family at synthesis, placement, global routing and
       routed (``make timing``, the specification's Timing families of the
       grade, ``runs/evsched_fast.rst``)

C stepping
----------

The register port was read against the resets in the interface
specification, the testbench and the RTL of the A and B steppings, with
short zero-delay simulations of its cases, which gave S1 to S4. The plan's
section on the C stepping was then reviewed by a reviewer with no part in
it, given the requirements and that section, which gave S5 to S8. The plan
was fixed for each finding, and no requirement was eased. The 3% bound on
touched instances (2,842 of B's 94,734), the two to three cycles of latency
at the links, a four-cycle reset giving at least three cycles of ``rst``,
both resets asserting a cycle apart, a reset during scan shift, and the
timing, ECO budget and IR drop of the plan were found within budget.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - ``u_rst_sync`` clears both stages asynchronously, so ``rst`` rises at
       any moment of the core cycle, while ``core_state``, ``core_ack`` and
       ``core_rdata`` are reset only by ``reg_rst_core`` and take ``rst`` as
       data. A core reset in the capture window of the edge at which the
       core side acts can leave it idle with ``core_ack`` set or done with
       it clear, and the register port hangs until ``reg_rst_n``. The root
       gate enables take the same edge, and the write strobes are reset by
       it. The testbench's core reset landed only in the idle state, which
       left four lines of the register port uncovered.
     - The C stepping asserts both synchronizers on ``clk_aon`` at a clock
       edge (a catch flop with its clear, then two plain stages), by ECO on
       the routed B database. For A, B, the derivative and the grade the
       interface specification states the possible hang as found by
       analysis, with the recovery by ``reg_rst_n``.
     - ``core_reset`` (core reset sweep over a read, a LIST read and a
       write, every core state reached); C's crossing entries judged by
       ``crossings`` in C's whole sign-off run (``runs/evsched_c.rst``)
   * - S2
     - high
     - A CONTROL.ENABLE write stalled across a core reset completes a few
       core cycles after the reset with LEVEL_COUNT still 1. Both links
       rise, against the stated 16-cycle rule and the reload-then-enable
       order, and once a beat arrives the reload is refused while the
       intake is pending.
     - The interface specification states the outcome for A's RTL and C
       (links at ``clk`` edge 6 after ``rst_n`` rises, 7 in C), counts
       the 16-cycle rule from the rise of ``rst_n``, and excludes an ENABLE
       write in progress at a core reset. C keeps the outcome, since the
       rule lets software avoid it.
     - ``core_reset`` (stalled writes), on A's RTL and, shifted by one
       edge, on C's RTL with the bench patch
   * - S3
     - medium
     - A register port reset between the core side's act and the rise of
       ``reg_ack`` abandons a LEVEL write without acknowledge, yet the
       write is applied. The interface specification said only that the
       access is abandoned.
     - The outcome is stated: a write whose core side has acted stays
       applied without acknowledge.
     - ``reg_reset`` (register port reset sweep in every ``reg_clk`` cycle
       of a read and a write)
   * - S4
     - medium
     - With ``reg_req`` held high through a register port reset, the front
       end runs the access again after the reset and acknowledges it. The
       interface specification was silent on the requester's part.
     - The requester drops ``reg_req`` in a register port reset. A request
       held through it is run again and acknowledged at the seventh
       ``reg_clk`` edge after the reset, and a write is then applied twice.
     - ``reg_reset`` (held request)
   * - S5
     - high
     - With fully synchronous synchronizers, the kept enable of the
       always-on gate can hold 0 after power-up or a scan load. ``rst``
       then needs two ``clk_aon`` edges that never come, and the block never
       leaves its power-up state.
     - The caught core reset also opens the always-on gate.
     - C's four-state reset check from a closed always-on gate
       (``scripts/reset_check --start-closed-gate``), which fails on C
       without that term (``make selftest-reset_check_c``); gatesim of C
       from random starts
   * - S6
     - high
     - With fully synchronous synchronizers, a ``reg_rst_n`` pulse given
       while ``clk`` is stopped never reaches ``reg_rst_core``, so the core
       side keeps its power-up values and can hang or commit a stale
       staged part.
     - The first stage keeps its asynchronous clear and catches the pulse,
       and the output asserts once the clock runs.
     - C's bench patch (reset pulses with the core clock held, in
       ``core_reset`` and ``reg_reset``), which fails on a first stage
       without its clear
   * - S7
     - medium
     - With the ``reg_clk`` synchronizer made synchronous too, the front end
       runs for two or three ``reg_clk`` cycles after ``reg_rst_n`` falls
       and can raise ``reg_ack`` while ``core_rdata`` is being cleared.
     - The ``reg_clk`` synchronizer stays as in B.
     - ``reg_reset`` (no ``reg_ack`` while ``reg_rst_n`` is low, on A's
       RTL and on C's)
   * - S8
     - medium
     - A zero-delay simulation resolves a reset in the capture window
       cleanly, so a test of A's RTL passes, and a specification written
       from it would promise a clean outcome that A's layout cannot keep.
     - The interface specification states the outcomes of A, B, the
       derivative and the grade as found by analysis, with the failing
       case, and the README lists the crossing as open for them.
     - the interface specification's Outcomes found by analysis; README
       open items

D stepping
----------

The plan's section on the D stepping, which gave the level lookup, the
bitmap load rate and the register port's wait for a fallen acknowledge, was
reviewed by a reviewer with no part in it, given the requirements, that
section, the plan's sections on the step and level sequence, the bitmap
window, the level barrier and the return-to-issue budget, and the interface
specification. The reviewer worked the cases by hand, which gave V1 to V8.
Each was then read against D's RTL. None found a fault in it, and the text
was rewritten where it allowed the failing reading. That text now stands,
for every product, in the specification (Step and level sequence,
Occupancy summary and window, Return-to-issue budget and Resets) and in
:doc:`units`. The lookup with equal entries,
leading empty levels, LEVEL_COUNT 1 and 64, stale entries above
LEVEL_COUNT, a target beyond the last entry, the barrier and parity with the
level above opened a cycle after the close, marks to the row under load and
the register port outside a reset were worked and found without fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - If the two ``reg_clk`` flops that synchronize the acknowledge were
       cleared by ``reg_rst_n``, a request held through a reset taken with
       ``clk`` stopped and ``core_ack`` set would pass to the core side on
       their reset value, and the held acknowledge would then answer it
       with the earlier read's data.
     - None needed in the RTL: the synchronizer has no reset and holds the
       core side's real acknowledge through the reset, since ``reg_clk``
       runs for at least four cycles. The specification (Resets) now says
       so.
     - ``reg_reset`` (read after ``reg_rst_n`` with ``clk`` stopped, the
       request raised after the pulse)
   * - V2
     - medium
     - The section sent the last level straight to the done state with no
       condition on its queued blocks. A last level of 200 marked blocks
       against 120 credits could then end the step with 80 blocks queued.
     - None needed in the RTL: the step ends in the done state only with the
       ready queues empty and every issued block returned. The
       specification (Step and level sequence) and the scan states of
       :doc:`units` now say so.
     - ``backpressure`` (credits withheld), ``random`` runs
   * - V3
     - medium
     - With one load per cycle, a row picked while the last free slot is
       still receiving the previous word could find no slot and be lost, or
       evict a word with extracted bits.
     - None needed in the RTL: a load starts only into a free slot and takes
       it in the same cycle, so the next load waits for another slot or an
       eviction. The specification (Occupancy summary and window) now says
       so.
     - ``random`` runs with small levels (full window), ``workload`` (full
       pass)
   * - V4
     - medium
     - The D stepping was said to keep C's testbench, which cannot hold a
       ``reg_rst_n`` pulse with ``clk`` stopped, since C forbids it.
     - The main testbench holds that read, in its ``reg_reset`` runs, with
       the fast returns of the latency run and the full pass, and D's bench
       is that testbench with C's patch.
     - ``reg_reset``, ``latency``, ``workload``
   * - V5
     - low
     - Read literally, the close rule opened the level above also after a
       level that issued no block, which would step through empty levels
       one at a time, about 19 cycles in the case with levels 60 to 62
       between.
     - The specification (Step and level sequence) says that a level that
       issued no block ends in a jump. The RTL did so, and the simulated
       7 cycles show it.
     - ``latency`` (levels 60 to 62 between)
   * - V6
     - low
     - The claimed four cycles' gain of the first jump of a step cannot come
       from the lookup if an exact jump issues its block at once.
     - The gain comes from the step's first level, which is found by a jump
       from the summary that issues nothing. The specification (Step and
       level sequence) now gives that jump and claims no gain for the
       lookup.
     - ``workload`` (full pass, first issue 12 cycles after
       ``xchg_ready``)
   * - V7
     - low
     - The 63-cycle pass needs each word to leave its slot within four
       cycles of its load. Words kept for the level barrier hold their
       slots and slow the pass.
     - The conditions are now stated with the figure, in the specification
       (Occupancy summary and window).
     - ``workload`` (full pass)
   * - V8
     - low
     - The added cells were counted against the RTL without C's patch,
       leaving nothing for C's synchronizer stages and the register port.
     - The count is now against C's netlist.
     - ``make synth-c``, ``make synth-d``
