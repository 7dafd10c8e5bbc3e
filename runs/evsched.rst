A-stepping sign-off run
=======================

The routed layout of commit 4d31d7b (RTL of c61ee15, MARK_LANES 12, core
254.772 x 181.98 um) was judged by the whole sign-off command::

   signoff run signoff/evsched.toml -j 4 --out build/signoff/evsched

The run had judged 25 check groups after 80 minutes, when the session
ended before the remaining groups (mutants, drc, antenna, goals, faults and
record) reported, so this run gave no verdict. The DRC
deck alone took 70 minutes on the first layout. Mutants and goals were
judged in a separate run of the function checks on the same RTL (26 of 30
and 18 of 20 caught, mark efficiency 0.998).

Results
-------

Every group that reported passed.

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

Not run or not reported
-----------------------

DRC, antennas, mutants, goals, faults and record were not reported by this
run. The own checks ran on its layout (``make checks``): skew 63.8 ps
at SS, SLVT 1.6%, idle power ratio 9.4%, hold buffers 2.09% of cell area,
utilization 50.0%, no unknown control output after reset, and every chain
shifted without a mismatch, but the core chains hold 833 flops against the
plan's limit of under 700. The ECO sizing figures on this layout are one
data net over 90 ps and 969 endpoints within 4 ps of hold, 970 instances
against the budget of 2,859 (3% of the instances).
