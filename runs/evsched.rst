A-stepping sign-off run
=======================

The routed layout of commit 4d31d7b (RTL of c61ee15, MARK_LANES 12, core
254.772 x 181.98 um) was judged by the whole sign-off command::

   signoff run signoff/evsched.toml -j 4 --out build/signoff/evsched

The run took 93 minutes at ``-j 4``. Every check that judges the design
passed. The verdict was SIGNOFF FAIL only because the ``record`` check found
no row for the design in ``runs/signoff.csv``, which a run with
``--record`` writes.

A second run on the same layout with ``--record`` (``--out
build/signoff/evsched_record``, 81 minutes) passed every check again and
wrote the 21 main figures to ``runs/signoff.csv``. Its own ``record`` check
failed only on the pending row that had listed the missing record, which was
still in place when the run started::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row evsched:record: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evsched (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

With the figures committed and the row removed, a third run (``make
signoff``'s command, ``--out build/signoff/evsched``, 93 minutes) was made on
the layout rebuilt by the flow of commit 6606470. That rebuild gave the same
DEF and SPEF, byte for byte, as the layout of 4d31d7b, and a GDS that differs
only in its time stamps. Every check passed, the record check found all 23
figures within 2% of ``runs/signoff.csv``, and the design is signed off::

   PASS  drc          3 of 3 items passed, 5429 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 48918 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5554 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The only remaining miss is the scan chain length, which is the project's own
check.

Results
-------

In the first two runs every group passed but ``record``, which passed in the
third.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - verdict
     - detail
   * - lock, size, design
     - pass
     - locked limits unchanged, 72,771 cells after synthesis
   * - structure, equiv, rtl
     - pass
     - final netlist equal to the synthesized one and to the RTL, with
       ``scan_en`` at 0
   * - crossings
     - pass
     - register-port handshake and resets as listed
   * - lvs, grid, macros, placement
     - pass
     - every cell placed, both supplies connected, macros legal
   * - routing
     - pass
     - no router marker, open or short
   * - parasitics, corners
     - pass
     - every loaded net annotated at SS, TT and FF
   * - slack
     - pass
     - 42 of 42 items, every mode at every corner
   * - electrical
     - pass
     - 13 of 13 items, transition within 120 ps
   * - bench, coverage
     - pass
     - 16 of 16 runs, 90% of lines and branches reached
   * - power
     - pass
     - 4 of 4 items, activity of the workload run on the final netlist
   * - ir
     - pass
     - static drop 1.69% on VDD and 2.25% on VSS at the 45 feed points of
       each rail (an estimate: macro power is the specification's figure)
   * - gatesim
     - pass
     - 24 of 24 items, the bench on the synthesized and final netlists
   * - clocks, sdc, constrained, exceptions
     - pass
     - built tree, port registers near the mean arrival, limits and
       budgets as specified, nothing unconstrained, every exception with
       its reason
   * - drc
     - pass
     - no marker beyond the stock rules on 99 of the 494 windows
       (48,918 markers in 13 stock rules)
   * - mutants, goals
     - pass
     - 26 of 30 mutants caught, mark efficiency 0.998, return latency 7
   * - record
     - error, then pass
     - no row in ``runs/signoff.csv`` in the first run, 23 of 23 figures
       within 2% in the third

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - first layout
     - this run
   * - setup WNS ``func`` SS, sign-off (ps)
     - -90.2
     - +48.8
   * - hold WNS FF, sign-off (ps)
     - +4.4
     - +7.8
   * - DRC markers beyond the stock rules
     - 186
     - 0
   * - ports without a buffer
     - 2
     - 0
   * - placed cells
     - 145,950
     - 95,306
   * - utilization (%)
     - 57.2
     - 54.6
   * - IR drop, worst rail (%)
     - not run
     - 2.25

Clock gate enables
------------------

Each root-level gate stands at the centroid of the registers it clocks, so
the enables that start at input ports or across the block are checked
against a later edge than at the clock root. Setup slack at the gates, from
the flow's extraction at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - gate
     - first layout (ps)
     - this run (ps)
     - worst start
   * - ``u_cg_issue``
     - -22.5
     - +58.3
     - ``iss_credit[7]``
   * - ``u_cg_level``
     - -8.1
     - +65.6
     - ``step_start``
   * - ``g_bank[0..3].u_cg``
     - -49.5 to -23.2
     - +31.7 to +63.9
     - ``bounds`` of the bank
   * - ``u_cg_intake``
     - met
     - +100.6
     - ``xchg_valid``
   * - ``u_cg_ret``
     - met
     - +89.5
     - ``ret_valid[3]``

Worst slack from the run's timing reports (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +48.8
     - +206.9
     - +285.2
     - +25.0
     - +12.3
     - +7.8
   * - ``shift``
     - +230.6
     - +503.0
     - +651.2
     - +25.0
     - +12.3
     - +7.8

Lines from the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  crossings    6 of 6 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  grid         7 of 7 items passed, 1093 s
   PASS  parasitics   3 of 3 items passed, 1824 s
   PASS  electrical   13 of 13 items passed, 1824 s
   PASS  slack        42 of 42 items passed, 1828 s
   PASS  corners      11 of 11 items passed, 1828 s
   PASS  placement    4 of 4 items passed, 1907 s
   PASS  rtl          6 of 6 items passed, 2025 s
   PASS  routing      5 of 5 items passed, 2760 s
   PASS  coverage     3 of 3 items passed, 2796 s
   PASS  macros       11 of 11 items passed, 3314 s
   PASS  bench        16 of 16 items passed, 3363 s
   PASS  power        4 of 4 items passed, 4190 s
   PASS  constrained  19 of 19 items passed, 4622 s
   PASS  exceptions   3 of 3 items passed, 4622 s
   PASS  clocks       16 of 16 items passed, 4622 s
   PASS  sdc          23 of 23 items passed, 4623 s
   PASS  ir           2 of 2 items passed, 4672 s
   PASS  gatesim      24 of 24 items passed, 4800 s
   PASS  drc          3 of 3 items passed, 5378 s
   PASS  mutants      2 of 2 items passed, 5585 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for evsched: run once with --record, and commit it
   SIGNOFF FAIL evsched (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and open items
-------------------------

The own checks ran on this layout (``make checks``): skew 63.8 ps at SS,
SLVT 1.6%, idle power ratio 9.4%, hold buffers 2.09% of cell area,
utilization 50.0%, no unknown control output after reset, and every chain
shifted without a mismatch. The core chains hold 833 flops against the
plan's limit of under 700, which stands in ``signoff/pending``.

The ECO sizing check first gave one data net over 90 ps and 969 endpoints
within 4 ps of hold, against a hold WNS of +7.8 ps in the sign-off run. The
969 endpoints were all port registers (``u_ret.last_seen``,
``u_intake.port_data``, ``u_ret.fifo_cone``) with misses near -170 ps at FF,
as large as the tree's insertion delay. The check's layout loader read the
constraints without marking the tree as built, so the port budgets counted
from the ideal clock edge instead of the mean arrival at the port
registers. With the flag set before the constraints are read, the same
layout and parasitics give one data net and no endpoint within 4 ps, one
instance against the budget of 2,859 (3% of the instances). The skew and
power checks share the loader, and neither depends on the port budgets.

Antennas are not judged on this kit. DRC was run on a fifth of the die's
windows, as the command draws them, so the other windows are unchecked.
