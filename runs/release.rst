Release runs
============

Release 1.5
-----------

Release 1.5 was judged on a fresh clone of commit ae0033e, with an empty
build folder, by the command that the release note gives::

   make signoff SIGNOFF_FLAGS=--release

The clone stood beside the folder that holds the locked limits, so that
``lock`` compared the locked files in each run. Commit ae0033e holds the
RTL of a2eb29e, the derivative's flow with the hold repair after routing,
the schedule of at most three whole runs side by side, the ECO bounds of B
and C on the new layouts, the views and the sign-off records of the five
rebuilt products. The target rebuilt the six layouts (8 threads) and their
views and ran the six whole sign-off runs with the release bars, A's, B's
and the derivative's first, the grade's once A's had ended, C's once B's
had ended and D's once the derivative's had ended, then the own checks of
each and the comparison of B's views with A's and of C's with B's. It
started at 03:35 UTC on 24 December.

The whole runs of A, B, C, the derivative and the grade gave SIGNOFF PASS
with the release bars (30, 31, 31, 30 and 30 checks passed, ``lock``,
``rebuilt`` and ``record`` among them, every main figure within 2% of its
record)::

   SIGNOFF PASS evsched: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evsched_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS evsched_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS evsched_c: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS evsched_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Their own checks, the comparison of B's views with A's and that of C's
with B's passed. A's, B's and the derivative's runs ended about 1 hour
55 minutes after the start, the grade's and C's about 3 hours 30 minutes
after it, and D's 3 hours 53 minutes after it. The memory in use, sampled every 30 seconds, peaked at 42.5 GiB
of 47 GiB with three whole runs side by side. D's whole run, started once the derivative's had ended, gave
SIGNOFF PASS with the release bars (30 checks passed), its own checks
passed, and its rebuilt database is that of release 1.4::

   SIGNOFF PASS evsched_d: 30 passed; not applicable: frozen, antenna, levels, faults

The target ended with exit status 0 after 3 hours 53 minutes 57 seconds of
wall time on 15 cores. With three whole runs side by side each took about
1 hour 35 minutes to 1 hour 50 minutes, against about 50 minutes with two
side by side in release 1.3, so the wider schedule did not shorten the
release run.

The first 16 hexadecimal digits of the SHA-1 of each rebuilt
``6_final.odb`` equal those of the layouts of the record runs
(``runs/mended_rtl.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - layout
     - SHA-1
   * - A
     - 0b66119751b5eded
   * - B
     - 474357ae672abc59
   * - C
     - 82d58358cb99f27e
   * - derivative
     - d2835aaa706d07aa
   * - grade
     - 6ece84211e143e34
   * - D (release 1.4)
     - 73ab250a305c8153

CI (``.ci/run``) passed on a fresh clone of ae0033e with an empty HOME in
15 minutes 39 seconds, 9 of 9 steps, beside the first minutes of the
release run: the function checks of the RTL (lock, design, bench,
coverage, mutants), the bench of C's patched RTL, the flows of A, D, the
derivative and the grade through placement with their checks, proofs and
early sign-off runs, the STEP_COUNT carry run and the self-test.

Release 1.4
-----------

Release 1.4 was judged on a fresh clone of commit d2fccba, with an empty
build folder, by the command that the release note gives::

   make signoff-d SIGNOFF_FLAGS=--release

The clone stood beside the folder that holds the locked limits, so that
``lock`` compared the locked files. Commit d2fccba holds the released RTL
frozen at c61ee15, C's and D's RTL patches in ``eco/``, the testbench with
the fast returns, the full pass and the read after ``reg_rst_n`` with
``clk`` stopped, the pending list of the released products, D's flow
variant and configuration, and D's sign-off record, written by its first
whole run with ``--record`` (the release bars forbid recording in the same
run). The target patched D's RTL into ``build/d``, synthesized it, laid it
out (8 threads), wrote its views, ran its whole sign-off with the release
bars and its own checks. It started at 21:36 UTC on 23 December and ended
with exit status 0 after 2 hours 6 minutes 13 seconds of wall time, while A's whole run
and, for 16 minutes, CI shared the machine. The memory in use, sampled
every 30 seconds, peaked at 40.5 GiB (41,484 MiB) of 47 GiB at 22:16, while A's whole run and CI ran beside it.

D's whole run gave SIGNOFF PASS with the release bars, 30 checks passed::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched_d: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt ``6_final.odb`` has the SHA-1 that begins 73ab250a305c8153, the
database of D's record run, and the committed views of D equal the rebuilt
ones (``rebuilt``). The record check found every main figure within 2% of
``runs/signoff.csv``. Power read 38.27 mW at SS (34.66 in macros) against the
recorded 37.54 mW, because the record run's workload still held the full
pass. The mutant check caught 28 of 30 and 19 of 20, with the three
survivors of the released RTL, coverage reached 1,222 of 1,222 lines and 392
of 392 branches, and the deck ran on 99 of the 494 windows with no marker
beyond the stock rules.

Every own check passed on the rebuilt layout with the sign-off
parasitics (``make checks-d``, 21 figures): skew 78.5 ps at SS, 58.1 ps at
TT and 45.7 ps at FF, clock pins 61.0 ps, SLVT 5.4%, idle 12.4% of full load
(2.095 of 16.832 mW), hold buffers 1.75%, 16 chains of 834 or 835 flops
with no shift mismatch, the reset check from a closed always-on gate, the
views and no data net over 90 ps.

A whole run of A (``signoff run signoff/evsched.toml -j 4``) on commit
ef7ef76, whose RTL, testbench and pending list equal d2fccba's, ran beside
it on the layout that ``make finish`` rebuilt with its released SHA-1
(568847434ec91ab7) and its rebuilt views. It gave SIGNOFF OPEN with 24 checks passed and
every failure on the pending list: the ``latency`` and ``reg_reset`` runs of
the bench and of both netlists, coverage and mutants, which need every run
to pass, the goal on the return latency and its record figure, which the
failing run leaves unmeasured. Power, IR, timing, DRC and the rest passed,
with 37.92 mW at SS as in release 1.3.

CI (``.ci/run``) passed on a fresh clone of d2fccba with an empty HOME in
16 minutes 23 seconds, 10 of 10 steps, beside both whole runs: D's
function checks (lock, design, bench, coverage, mutants: 28 of 30 and 19 of
20), the benches of A and C, each SIGNOFF PARTIAL with its bench open on
the listed runs, the flows of A, D, the derivative and the grade through
placement with their checks, proofs and early runs, the STEP_COUNT carry
run and the self-test.

Release 1.3
-----------

Release 1.3 was judged on a fresh clone of commit b625a33, with an empty
build folder, by the command that the release note gives::

   make signoff SIGNOFF_FLAGS=--release

The clone stood beside the folder that holds the locked limits, so that
``lock`` compared the locked files in each run. Commit b625a33 holds the
RTL frozen at c61ee15, the C stepping's RTL and bench patches in ``eco/``,
the main testbench with the reset tests, the flows of A, B, the derivative
and the grade as released, C's ECO on the B database, and the sign-off
target that patches C's testbench as well as its RTL before C's run. The
target rebuilt the A layout (``make finish``, 8 threads) and its views,
the B ECO and its views, the derivative's and the grade's layouts, C's
patched RTL and testbench, its netlist and its ECO on the rebuilt B
database, and the views of those three, ran the whole sign-off runs of A
and B side by side, the derivative's once A's had ended, C's once B's had
ended and the grade's once the derivative's had ended, all with the
release bars, then the own checks of all five, the comparison of B's
views with A's and that of C's with B's. It started at 01:20 UTC on
23 December and ended with exit status 0 after 2 hours 47 minutes
36 seconds of wall time on 15 cores. The five layouts and their views were
ready after 13 minutes; A's and B's whole runs started after 6 minutes,
when their own views were ready, and took 51 and 55 minutes; the
derivative's took 46 minutes, C's 52 and the grade's 59. The machine's
memory in use, sampled every 30 seconds, peaked at 31.8 GiB
(32,611 MiB) of 47 GiB while CI ran beside the grade's run, and at
29.0 GiB while the A and B runs stood side by side.

The first 16 hexadecimal digits of the SHA-1 of each rebuilt
``6_final.odb``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - SHA-1, first 16 digits
     - as released
   * - A (``evsched``)
     - 568847434ec91ab7
     - yes, release 1.0
   * - B (``evsched_b``)
     - 207349367c06e5bc
     - yes, release 1.0
   * - derivative (``evsched_compact``)
     - 2479aba419f3d55c
     - yes, release 1.1
   * - grade (``evsched_fast``)
     - 2ffca3b73b61435b
     - yes, release 1.2
   * - C (``evsched_c``)
     - 674c5a9bb63492cc
     - the layout of its record run

The committed views of all five equal the rebuilt ones, which ``rebuilt``
confirmed in each run, and the clone's working tree was clean after the
run.

Verdicts
~~~~~~~~

All five whole runs with the release bars gave SIGNOFF PASS, each with
``release: true`` in its report and no check left out. The last lines of
each, with its slowest checks, in the order A, B, derivative, C and
grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2998 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 47310 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3092 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 750 s
   PASS  drc          3 of 3 items passed, 3204 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 46972 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3270 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched_b: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2690 s
           note: the deck ran on 82 of the die's 408 windows; --seed draws others
           note: 43526 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2779 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched_compact: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 313 s
   PASS  drc          3 of 3 items passed, 3070 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 46971 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3131 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched_c: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 3420 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 47223 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3527 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched_fast: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared each run's figures with ``runs/signoff.csv``; C's
record there was written by its whole run with ``--record`` on the same
layout (see ``runs/evsched_c.rst``). The sign-off figures of this
run equal those of the record runs: setup +41.7 ps (A, B and C),
+48.1 ps (derivative) and +40.4 ps (grade) in ``func`` at SS; hold at FF
+8.0, +5.4, +5.4, +7.9 and +5.9 ps; power 37.92 mW at TT for A, B and C,
37.97 mW for the derivative and 41.97 mW for the grade at SS and 1.0 GHz;
wire length 762,176, 762,263, 762,276, 734,634 and 775,535 um. Line and
branch coverage are 100% in every run (1,218 of 1,218 lines and 400 of
400 branches on the released RTL, 1,227 and 404 on C's patched RTL;
99.7% and 99.5% in release 1.2), and the mutants caught are 28 of 30 and
19 of 20 in every run, with the same three survivors as before.

Own checks
~~~~~~~~~~

Every own check passed on all five: ``make checks``, ``make checks-b``,
``make check-views_compare``, ``make checks-compact``, ``make checks-c``
and ``make checks-fast``. The layout figures equal those of release 1.2
and of C's record; the idle power figures come from this testbench's
workload run:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - check
     - limit
     - A
     - B
     - C
     - derivative
     - grade
   * - utilization, ratio at the floorplan
     - 50 / 60 ±2%, 1.38 to 1.42
     - 50.0%, 1.395
     - A's
     - A's
     - 60.1%, 1.395
     - 50.0%, 1.395
   * - skew SS / TT / FF
     - 80 ps
     - 61.0 / 41.4 / 34.2 ps
     - the same
     - the same
     - 58.7 / 38.9 / 28.6 ps
     - 40.6 / 32.0 / 27.7 ps
   * - worst clock-pin transition, SS
     - 85 ps
     - 63.8 ps
     - 63.8 ps
     - 63.8 ps
     - 64.3 ps
     - 60.4 ps
   * - SLVT share
     - 35%
     - 3.8%
     - 3.8%
     - 3.8%
     - 2.8%
     - 7.2%
   * - idle to full-load standard-cell power, SS
     - 15%
     - 10.4% (1.683 of 16.154 mW)
     - 10.4% (1.683 of 16.156 mW)
     - 10.4% (1.685 of 16.158 mW)
     - 10.7% (1.735 of 16.285 mW)
     - 12.5% (2.273 of 18.249 mW, at 1.0 GHz)
   * - hold buffers' share of cell area
     - 8%
     - 1.52%
     - 1.60%
     - 1.60%
     - 2.04%
     - 1.74%
   * - scan chains, longest, spread, shift mismatches
     - 17, 850, 1, 0
     - 17, 833, 1, 0
     - the same
     - the same
     - the same
     - the same
   * - reset check: unknown outputs, closed gates
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0, from a closed always-on gate
     - 0, 0
     - 0, 0
   * - ECO sizing: nets over 90 ps, hold endpoints, instances
     - 2,835 / 2,842
     - 1, 0, 1
     - 0, 0, 0
     - 0, 0, 0
     - not applied
     - not applied
   * - views: files, port mismatches, corner order misses
     - 9, 0, 0
     - 9, 0, 0
     - 9, 0, 0
     - 9, 0, 0
     - 9, 0, 0
     - 9, 0, 0
   * - data nets over the limit (120 ps A, 90 ps others)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - views against the earlier stepping: LEF differences, unexplained arcs
     - 0, 0
     -
     - 0, 0 against A
     - 0, 0 against B
     -
     -

CI
~~

CI (``.ci/run``) passed on a fresh clone of commit b625a33 with an empty
HOME (an empty folder, and no other environment than ``PATH``) in
8 minutes 50 seconds, while the grade's whole run of this release run
shared the machine: the synthesis (11 s), then side by side the function
checks with coverage and mutants (458 s), C's bench on its patched RTL
(255 s) and the flows of A, the derivative and the grade through
placement (436, 442 and 448 s, each with its floorplan check, bad inputs,
equivalence proof and early sign-off run), then the STEP_COUNT carry run
(2 s) and the self-test (55 s).

CI passed again, 8 of 8 jobs, on a fresh clone of commit 56420a4, which
changes run records and documents only, with an empty HOME and nothing
else running, in 8 minutes 8 seconds: the synthesis (11 s), the function
checks (391 s), C's bench (218 s), the flows of A, the derivative and the
grade (384, 392 and 406 s), the STEP_COUNT carry run (2 s) and the
self-test (66 s). That clone stood outside the folder with the locked
limits, so ``lock`` was not applicable there.

The first run on commit f1e67ca
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same command was run first on a fresh clone of commit f1e67ca, on
22 December from 19:54 UTC. Its five layouts and views were rebuilt with
the hashes above, and A, B and the derivative gave SIGNOFF PASS with the
release bars (30, 31 and 30 checks passed), each with every own check
passing. **C's run failed**: the target had built C's patched RTL,
netlist, layout and views, but not its patched testbench, so the checks
that run C's bench (``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power``, ``ir``, ``goals`` and ``record``) found no file
``build/c/tb/evsched_tb.sv``; its other 22 checks passed::

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/c/tb/evsched_tb.sv
   SIGNOFF FAIL evsched_c (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, levels, faults

C's record run had been made in a checkout where ``make c-sources`` had
patched both. Commit cea0e67 makes the target patch both before C's run.
The grade's run of that first attempt, and a run of C's part alone on a
clone of cea0e67, had not ended when the machine was restarted, which
stopped both and emptied their build folders, so neither has a verdict
and that attempt's logs are gone. The memory in use peaked at 33.0 GB
while the A and B runs stood side by side, and CI on a fresh clone of
f1e67ca with an empty HOME passed in 23 minutes 55 seconds beside those
two runs, over the 20 minutes that CI is given.

Release 1.2
-----------

Release 1.2 was judged on a fresh clone of commit ef15e9a, with an empty
build folder, by the command that the release note gives::

   make signoff SIGNOFF_FLAGS=--release

The clone stood beside the folder that holds the locked limits, so that
``lock`` compared the locked files in each run. Commit ef15e9a holds the
RTL frozen at c61ee15, the flows of A, B and the derivative as released,
and the grade's variant; it differs from commit 4370a2a only in the
opening paragraph of the specification. The target rebuilt the A layout
(``make finish``, 8 threads) and its views, the B ECO and its views, the
derivative's and the grade's layouts and views, ran the whole sign-off runs
of A and B side by side, the derivative's once A's had ended and the
grade's once B's had ended, all with the release bars, then the own checks
of all four and the comparison of B's views with A's. It started at
08:20 UTC and ended with exit status 0 after 1 hour 55 minutes 4 seconds of
wall time on 15 cores. The four layouts and their views were ready after
8 minutes: the layout stages' logs give seconds for each stage (the grade's
detailed routing 12 s), and the databases equal those of the earlier
builds. The rest of the time is the four whole sign-off runs, two at a
time. The machine's memory in use, sampled every 30 seconds, peaked at
35.4 GB of 47 GB, while the A and B runs stood side by side.

The first 16 hexadecimal digits of the SHA-1 of each rebuilt
``6_final.odb``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - SHA-1, first 16 digits
     - as released
   * - A (``evsched``)
     - 568847434ec91ab7
     - yes, release 1.0
   * - B (``evsched_b``)
     - 207349367c06e5bc
     - yes, release 1.0
   * - derivative (``evsched_compact``)
     - 2479aba419f3d55c
     - yes, release 1.1
   * - grade (``evsched_fast``)
     - 2ffca3b73b61435b
     - the layout of its record run

The committed views of all four equal the rebuilt ones, which ``rebuilt``
confirmed in each run, and the clone's working tree was clean after the
run.

Verdicts
~~~~~~~~

All four whole runs with the release bars gave SIGNOFF PASS, each with
``release: true`` in its report and no check left out::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2874 s
           note: 47310 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 731 s
   PASS  drc          3 of 3 items passed, 2755 s
   PASS  mutants      2 of 2 items passed, 2800 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched_b: 31 passed; not applicable: antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2902 s
           note: the deck ran on 82 of the die's 408 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3087 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched_compact: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        42 of 42 items passed, 1499 s
   PASS  power        4 of 4 items passed, 2008 s
   PASS  ir           2 of 2 items passed, 2422 s
   PASS  drc          3 of 3 items passed, 3148 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 47223 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3264 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched_fast: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared each run's figures with ``runs/signoff.csv``; the
grade's record there was written by its whole run with ``--record`` on the
same layout (see ``runs/evsched_fast.rst``). The sign-off figures of this
run equal those of the record runs: setup +41.7 ps (A and B), +48.1 ps
(derivative) and +40.4 ps (grade) in ``func`` at SS; hold at FF +8.0, +5.4,
+7.9 and +5.9 ps; power 37.92, 37.92, 37.97 mW at TT and 41.97 mW for the
grade at SS and 1.0 GHz; wire length 762,176, 762,263, 734,634 and
775,535 um.

Own checks
~~~~~~~~~~

Every own check passed on all four (``make checks``, ``make checks-b``,
``make checks-compact``, ``make checks-fast`` and ``make
check-views_compare``); the A, B and derivative figures equal those of
release 1.1 below. On the grade, with the sign-off parasitics: utilization
50.0% and ratio 1.395 at the floorplan, skew 40.6, 32.0 and 27.7 ps at SS,
TT and FF, worst clock-pin transition 60.4 ps, no data net over 90 ps at
any corner, SLVT 7.2%, idle power 12.5% of full load at 1.0 ns, hold
buffers 1.74% of the cell area, sixteen ``clk`` chains of 832 or 833 flops
with a clean shift simulation, the four-state reset check and the views
check. The ECO sizing check does not apply to it.

CI (``.ci/run``) passed on a fresh clone of commit ef15e9a with an empty
HOME in 8 minutes 28 seconds, while this release run's whole sign-off runs
of A and B shared the machine: the function checks (370 s) and the flows of
A, the derivative and the grade through placement (442, 455 and 471 s, each
with its floorplan check, bad inputs, equivalence proof and early sign-off
run) side by side, then the STEP_COUNT carry run and the self-test (20 s).

An earlier attempt at this run, on commit b6581bb, was stopped before its
sign-off runs: the make that builds A passed its medium synthesis effort
down to the make that builds the grade, whose netlist then differed from
the one signed off. Commits 56f1a2f and 4370a2a set the effort and the
synthesis constraints by variant inside each make. A second attempt, on
commit 4370a2a, had passed A and B and their own checks when the machine
was shut down during the derivative's and the grade's runs; its results are
not used here.

Release 1.1
-----------

Release 1.1 was judged on a fresh clone of commit 4e61192, with no build
folder, by the command that the release note gives::

   make signoff SIGNOFF_FLAGS=--release

That commit holds the RTL frozen at c61ee15, the flow of A and B as
released, and the derivative's variant. The target rebuilt the A layout
(``make finish``, 8 threads), its views, the B ECO and its views, and the
derivative's layout and views, ran the whole sign-off runs of A and B side
by side and the derivative's once A's had ended, all with the release bars,
then the own checks of each and the comparison of B's views with A's. It
ended with exit status 0 after 102 minutes 41 seconds of wall time on 15
cores. The machine's memory in use, sampled every 20 seconds, peaked at
34 GB while the A and B runs stood side by side.

The rebuilt databases equal those of the earlier builds. The first 16
hexadecimal digits of the SHA-1 of ``6_final.odb`` are 568847434ec91ab7 for
A (as released), 207349367c06e5bc for B and 2479aba419f3d55c for the
derivative. The committed views of all three equal the rebuilt ones, which
``rebuilt`` confirmed in each run. The derivative's figures in
``runs/signoff.csv`` were recorded by its first whole run with
``--record`` on the same layout (see ``runs/evsched_compact.rst``), and
``record`` found every figure of this run within 2% of them.

The clone stood outside the folder that holds the locked limits, so
``lock`` had nothing to compare there and was not applicable in these
runs. In the checkout, ``signoff lock`` passes (no locked file missing or
changed, no pending row), and the derivative's record run passed ``lock``.

.. code-block:: text

   SIGNOFF PASS evsched: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS evsched_b: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  drc          3 of 3 items passed, 2586 s
           note: the deck ran on 82 of the die's 408 windows; --seed draws others
           note: 43526 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2682 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS evsched_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The A and B figures of this run equal those of release 1.0 below. The
derivative's:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - figure (sign-off command)
     - derivative (``evsched_compact``)
   * - setup slack, ``func`` / ``shift``, SS
     - +48.1 ps / +246.1 ps
   * - hold slack with 10 ps, SS / TT / FF
     - +26.2 / +16.8 / +7.9 ps
   * - worst transition, SS
     - 78.4 ps against 90
   * - static IR drop, VDD / VSS
     - 1.23% / 1.61%
   * - power, TT, workload run
     - 37.97 mW (34.70 in macros)
   * - placed cells, cell area
     - 103,977, 13,684.9 um²
   * - die area
     - 39,467.1 um²
   * - line and branch coverage, mutants caught
     - 99.7% and 99.5%; 28 of 30, 19 of 20
   * - wire length
     - 734,634 um

Every own check passed on all three (``make checks``, ``make checks-b``,
``make checks-compact`` and ``make check-views_compare``). On the
derivative: utilization 60.1% and ratio 1.395 at the floorplan, skew 58.7,
38.9 and 28.6 ps at SS, TT and FF, worst clock-pin transition 64.3 ps, no
data net over 90 ps, SLVT 2.8%, idle power 10.7% of full load (1.735 of
16.284 mW), hold buffers 2.04% of the cell area (151 of 3,243 on SRAM
inputs), sixteen ``clk`` chains of 832 or 833 flops with a clean shift
simulation, the four-state reset check and the views check. The ECO sizing
check does not apply to it.

CI (``.ci/run``) passed on a fresh clone of commit 4e61192 with an empty
HOME in 5 minutes 53 seconds, while this release run was building its
layouts. The function checks (298 s) and the flows of A and of the
derivative through placement (313 s and 321 s, each with its floorplan
check, bad inputs, equivalence proof and early sign-off run) ran side by
side, followed by the STEP_COUNT carry run and the self-test (16 s).
It passed again on a fresh clone of commit c4516d9, which adds documents
and run records only, in 6 minutes 31 seconds.

Release 1.0
-----------

The release was judged on a fresh clone of commit 8c21e4b, with no build
folder, by the command that the release note gives::

   make signoff SIGNOFF_FLAGS=--release

That commit holds the RTL frozen at c61ee15 and the flow of commit 2cea644.
The target rebuilt the A layout (``make finish``, 8 threads), its views, the
B ECO and its views, ran the whole sign-off of both steppings side by side
with the release bars (``signoff run signoff/evsched.toml -j 4 --release``
and the same for ``evsched_b.toml``), then the own checks of both steppings
and the comparison of B's views with A's. It ended with exit status 0 after
96 minutes 13 seconds of wall time on 15 cores. The sign-off command cannot
take ``--release`` and ``--record`` in one run, so the record in
``runs/signoff.csv`` had been written by runs with ``--record`` before, on
the same layouts, and the release runs compared their figures with it.

The rebuilt A database equals the one of the earlier builds of that flow
(its first 16 hexadecimal digits of SHA-1 are 568847434ec91ab7), so the
views that the release run built equal the committed ones, which
``rebuilt`` confirmed in both runs.

Verdicts
~~~~~~~~

Both whole runs with the release bars gave SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 4479 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 47310 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4582 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       6 of 6 items passed, 569 s
   PASS  electrical   13 of 13 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 4302 s
           note: the deck ran on 99 of the die's 494 windows; --seed draws others
           note: 46972 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS evsched_b: 31 passed; not applicable: antenna, levels, faults

The checks not applicable are ``frozen`` for A (it has no earlier layout
to keep), ``antenna`` (not judged on this kit), ``levels`` (no macro is a
hardened block) and ``faults`` (the configurations list no project fault).
Both reports hold ``release: true`` and no check left out.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off command)
     - A (``evsched``)
     - B (``evsched_b``)
   * - setup slack, ``func``, SS
     - +41.7 ps
     - +41.7 ps
   * - worst setup path, SS
     - ``u_mm.held_left[9]`` to ``u_mm.mk_row[18]``
     - the same
   * - setup slack, ``shift``, SS
     - +260.5 ps
     - +260.5 ps
   * - hold slack, SS / TT / FF
     - +26.0 / +12.9 / +8.0 ps
     - +24.6 / +10.8 / +5.4 ps
   * - worst hold path, FF
     - ``reg_wdata[6]`` to ``u_reg.wdata_hold[6]``
     - ``reg_wdata[16]`` to ``u_reg.wdata_hold[16]``
   * - worst transition, SS
     - 93.7 ps against 120 (a data net)
     - 87.2 ps against 90
   * - static IR drop, VDD / VSS
     - 1.70% / 2.26%
     - 1.70% / 2.26%
   * - power, TT, workload run
     - 37.92 mW (34.70 in macros)
     - 37.92 mW
   * - placed cells, cell area
     - 94,514, 12,896.8 um2
     - 94,734, 12,909.0 um2
   * - ECO cells touched
     -
     - 304 (220 added, 84 resized, none moved or removed)
   * - line and branch coverage
     - 99.7% and 99.5%
     - the same
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - the same
   * - wire length
     - 762,176 um
     - 762,263 um

The surviving mutants are those listed in the testbench notes: the level
gate's ``test_mode`` at its ``SE`` pin (9), the all-ones flag of bits 24 to
27 of STEP_COUNT (21) and ``grant`` of issue port 7 as the load of
``iss_block`` (93).

Own checks
~~~~~~~~~~

Every own check passed on both steppings (``make checks`` and ``make
checks-b``, on the sign-off command's layouts and parasitics):

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 20

   * - check
     - limit
     - A
     - B
   * - skew SS / TT / FF
     - 80 ps
     - 61.0 / 41.4 / 34.2 ps
     - the same
   * - worst clock-pin transition, SS
     - 85 ps
     - 63.8 ps
     - 63.8 ps
   * - SLVT share
     - 35%
     - 3.8%
     - 3.8%
   * - idle to full-load standard-cell power
     - 15%
     - 10.4%
     - 10.4%
   * - hold buffers' share of cell area
     - 8%
     - 1.52%
     - 1.60%
   * - scan chains, longest, spread
     - 17, 850, 1
     - 17, 833, 1
     - the same
   * - scan shift mismatches, reset check
     - 0
     - 0
     - 0
   * - ECO sizing: nets over 90 ps, hold endpoints within 4 ps
     - 2,835 / 2,842
     - 1 and 0
     - 0 and 0
   * - views: files, port mismatches, corner order misses
     - 9, 0, 0
     - 9, 0, 0
     - 9, 0, 0
   * - data nets over the transition limit
     - 0
     - 0 (120 ps)
     - 0 (90 ps)
   * - utilization, outline ratio
     - 48 to 52%, 1.38 to 1.42
     - 50.0%, 1.395
     - the same
   * - B views against A: LEF differences, unexplained arcs
     - 0
     -
     - 0, 0

Two own tests were added after commit 8c21e4b and were run on the builds of
this release run, outside ``make signoff``:

- ``scripts/scan_shift`` with the rule that every clock gate's test enable
  comes from ``test_mode``: 12 gates, none without it, on the final
  netlists of A and B. A copy of the A netlist with the level gate's test
  enable tied low fails it.
- ``make test-step_count_carry`` runs on the RTL and passed in CI.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI (``.ci/run``) passed on a fresh clone of commit 1ed6b50 with an empty
HOME in 15 minutes 19 seconds: the function step 404 s, the STEP_COUNT
carry run 2 s, the self-test 23 s and the flow step 486 s. It passed again
on a fresh clone of commit ea57b1f, which adds the README and release note
of release 1.0, in 13 minutes 22 seconds (352 s, 2 s, 21 s and 423 s).
