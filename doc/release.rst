Releases
========

Release 1.5
-----------

Release 1.5 rebuilds A, B, C, the derivative and the grade from the RTL of
commit a2eb29e, in which level control finds the level of a jump target by
a compare against the whole level table in two cycles and opens the level
above at the close, each bitmap bank starts one read of an occupied word
per cycle, and the register port's front end passes a request to the core
side only once the acknowledge of the last access has fallen. These are the
changes that release 1.4 made for D alone, so every product now meets the
return-to-issue budget after a jump and reads a full bitmap pass in 63
cycles. D's patched sources are unchanged, and D is the layout of release
1.4.

Each product is laid out once more as before. A is a new run of A's flow,
B the B ECO (``eco/b_stepping.tcl``) on the new routed A database, C the C
ECO (``eco/c_stepping.tcl``) on the new routed B database, and the
derivative and the grade are new runs of their flows. The derivative's flow
now repairs hold once more on the routed layout
(``flow/post_detail_route.tcl``). The deliverables and sign-off
configurations of each product are those listed for its release below, and
``make update-views`` renews the committed views of all six.
``make signoff`` runs up to three whole sign-off runs side by side.

D's RTL patch of release 1.4 now lies in ``eco/retired``, unused by the
build. It applies to the RTL of commit ea90688, after C's patch.

The release run, made with ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit ae0033e standing beside the locked limits, and its
results are recorded in ``runs/release.rst``. All six whole runs gave
SIGNOFF PASS with the release bars, every own check passed, the rebuilt
databases equal those of the record runs (D's that of release 1.4), and
the committed views equal the rebuilt ones.

Release 1.4
-----------

Release 1.4 adds the D stepping ``evsched_d`` beside the A, B and C
steppings, the derivative and the grade, which it leaves as released. D is
a new layout of C's RTL with three faults mended: the return-to-issue
budget after a jump of the level scanner, the read rate of a full bitmap
pass, and the stale acknowledge of a register read raised after
``reg_rst_n`` with ``clk`` stopped. The RTL change is the patch
``eco/d_stepping_rtl.patch``, which the build applies to a copy in
``build/d`` after C's patch. D's netlist is synthesized from it and laid
out by the flow in A's outline and arrangement (flow variant ``d``), with
the end-of-life rule designed in, and D is signed off with
``signoff/evsched_d.toml`` against A's limits. The testbench now shows
each of the three faults, so on A, B, C, the derivative and the grade four
of its runs fail, which ``signoff/pending`` lists for each of them. Their
layouts, views and RTL are those of release 1.3.

.. list-table:: Deliverables of the D stepping
   :header-rows: 1
   :widths: 36 64

   * - view
     - D stepping
   * - GDS
     - ``build/views/D/evsched.gds``
   * - LEF abstract
     - ``views/D/evsched.lef`` (committed)
   * - Liberty models at SS, TT and FF
     - ``views/D/evsched_{SS,TT,FF}.lib`` (committed)
   * - gate netlist
     - ``build/views/D/evsched.v``
   * - SPEF
     - ``build/views/D/evsched.spef``
   * - SDC of ``func`` and ``shift``
     - ``build/views/D/evsched_{func,shift}.sdc``
   * - sign-off configuration
     - ``signoff/evsched_d.toml``

``make signoff-d`` in a clean checkout rebuilds D's layout and views, runs
its whole sign-off and its own checks (``make checks-d``). ``make signoff``
rebuilds and judges all six, D's run starting once C's has ended.

The release run, made with ``make signoff-d SIGNOFF_FLAGS="--release
--record"`` on a clean clone of commit d2fccba standing beside the
locked limits, and its results are recorded in ``runs/release.rst``. D's
whole run gave SIGNOFF PASS with the release bars (30 checks passed), its
own checks passed, the rebuilt database is that of its record run (SHA-1
73ab250a305c8153), and the committed views equal the rebuilt ones. A whole
run of A beside it gave SIGNOFF OPEN, with every failure on the pending
list.

Release 1.3
-----------

Release 1.3 adds the C stepping ``evsched_c`` beside the A and B steppings,
the derivative and the grade, which it leaves as released. C is a
functional ECO on the routed B database that removes the reset-domain
crossing of the released register port: the two reset synchronizers on the
always-on core clock catch a reset asynchronously in a first stage and
assert it to the core logic at a clock edge, two plain stages later, and
the caught core reset also opens the always-on gate. The RTL change is the
patch ``eco/c_stepping_rtl.patch``, which the build applies to a copy in
``build/c``, and C's netlist is synthesized from it. The ECO
(``eco/c_stepping.tcl``) touched 7 of B's 94,734 instances (5 added,
2 resized). C keeps B's constraints, with 10 ps of hold uncertainty and
90 ps on data nets, and is signed off with ``signoff/evsched_c.toml``.
The interface specification now states the outcome of every register
access that meets a reset, for the released steppings and for C, and the
testbench tests each on the released RTL, with a bench patch
(``eco/c_stepping_bench.patch``) for what C changes. A, B, the derivative
and the grade keep the crossing, which the integration notes describe
with the software recovery.

.. list-table:: Deliverables of the C stepping
   :header-rows: 1
   :widths: 36 64

   * - view
     - C stepping
   * - GDS
     - ``build/views/C/evsched.gds``
   * - LEF abstract
     - ``views/C/evsched.lef`` (committed)
   * - Liberty models at SS, TT and FF
     - ``views/C/evsched_{SS,TT,FF}.lib`` (committed)
   * - gate netlist
     - ``build/views/C/evsched.v``
   * - SPEF
     - ``build/views/C/evsched.spef``
   * - SDC of ``func`` and ``shift``
     - ``build/views/C/evsched_{func,shift}.sdc``
   * - sign-off configuration
     - ``signoff/evsched_c.toml``

``make signoff`` in a clean checkout now rebuilds and judges all five: the
A layout and its views, the B ECO and its views, the C ECO on B and its
views (``make views-c``), the derivative's and the grade's layouts and
views, the whole sign-off runs of A and B side by side, of the derivative
once A's has ended, of C once B's has ended and of the grade once the
derivative's has ended, the own checks of each (``make checks-c`` among
them) and the comparison of B's views with A's and of C's with B's.
``make update-views`` renews the committed views of all five.

The release run, made with ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit b625a33 standing beside the locked limits, and its
results are recorded in ``runs/release.rst``. All five whole runs gave
SIGNOFF PASS with the release bars, and every own check passed on each. The
databases of A, B, the derivative and the grade were rebuilt as released
(their SHA-1 begins 568847434ec91ab7, 207349367c06e5bc, 2479aba419f3d55c
and 2ffca3b73b61435b), C's database was the one of its record run
(674c5a9bb63492cc), and the committed views of all five equal the rebuilt
ones. C's DRC was judged on the sign-off command's sample of 99 of its 494
windows in each whole run; nine further draws on the release layout, four
of which hold the window of the seven changed cells, raised the windows
checked to 300 of 494 with no marker beyond the stock rules, and the other
194 are unchecked. A first release run, on commit f1e67ca, failed C's run,
because the sign-off target had not patched C's testbench; commit cea0e67
fixed the target. How C differs from B at the chip level, and the reset
rules it needs, are given in :doc:`integration`.

Release 1.2
-----------

Release 1.2 adds the grade ``evsched_fast`` beside the A and B steppings
and the derivative, which it leaves as released. The grade is the RTL
frozen at commit c61ee15, synthesized and laid out for the chip's faster
grade, whose core clock is 1.0 GHz, in A's outline and arrangement (die
256.932 × 184.14 um), with the end-of-life rule (10 ps of hold
uncertainty, 90 ps transition on every net) designed in, so that it has no
ECO stepping of its own. Its port budgets are 450 ps for the exchange,
400 ps for the returns and issue ports and 500 ps for step control. It is
built by the flow variant ``fast`` from its own synthesis at 1.0 ns and
signed off with ``signoff/evsched_fast.toml``. The release run, made with
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
ef15e9a standing beside the locked limits, and its results are
recorded in ``runs/release.rst``. In it the databases of A, B and the
derivative were rebuilt as released (their SHA-1 begins 568847434ec91ab7,
207349367c06e5bc and 2479aba419f3d55c), the grade's database was the one
of its record run (2ffca3b73b61435b), and the committed views of all four
equal the rebuilt ones.

.. list-table:: Deliverables of the grade
   :header-rows: 1
   :widths: 36 64

   * - view
     - grade
   * - GDS
     - ``build/views/fast/evsched.gds``
   * - LEF abstract
     - ``views/fast/evsched.lef`` (committed)
   * - Liberty models at SS, TT and FF
     - ``views/fast/evsched_{SS,TT,FF}.lib`` (committed)
   * - gate netlist
     - ``build/views/fast/evsched.v``
   * - SPEF
     - ``build/views/fast/evsched.spef``
   * - SDC of ``func`` and ``shift``
     - ``build/views/fast/evsched_{func,shift}.sdc``
   * - sign-off configuration
     - ``signoff/evsched_fast.toml``

``make signoff`` in a clean checkout now rebuilds and judges all four: the
A layout and its views, the B ECO and its views, the derivative's and the
grade's layouts and views (``make views-compact``, ``make views-fast``),
the whole sign-off runs of A and B side by side, of the derivative once A's
has ended and of the grade once B's has ended, the own checks of each
(``make checks``, ``make checks-b``, ``make checks-compact``, ``make
checks-fast``) and the comparison of B's views with A's. ``make
update-views`` renews the committed views of all four. The grade gave
SIGNOFF PASS with the release bars and every own check passed on it. Its
DRC was judged on the sign-off command's sample of 99 of its 494 windows in
each whole run; with six further draws on the release layout, 290 of the
494 windows were checked with no marker beyond the stock rules, and the
other 204 are unchecked. How the grade differs from A, B and
the derivative at the chip level is given in :doc:`integration`.

Release 1.1
-----------

Release 1.1 adds the derivative ``evsched_compact`` beside the A and B
steppings of release 1.0, which it leaves as released. The derivative is
the RTL frozen at commit c61ee15 in a die of 234.63 × 168.21 um (83% of
A's area, 60% utilization at the floorplan), with the end-of-life rule of
the B stepping (10 ps of hold uncertainty, 90 ps transition on every net)
designed in, so that it has no ECO stepping of its own. It is built by the
flow variant ``compact`` and signed off with
``signoff/evsched_compact.toml``. The release run, made with ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 4e61192, and its
results are recorded in ``runs/release.rst``. In it A's database was
rebuilt as released (its SHA-1 begins 568847434ec91ab7), and the committed
views of A and B equal the rebuilt ones.

.. list-table:: Deliverables of the derivative
   :header-rows: 1
   :widths: 36 64

   * - view
     - derivative
   * - GDS
     - ``build/views/compact/evsched.gds``
   * - LEF abstract
     - ``views/compact/evsched.lef`` (committed)
   * - Liberty models at SS, TT and FF
     - ``views/compact/evsched_{SS,TT,FF}.lib`` (committed)
   * - gate netlist
     - ``build/views/compact/evsched.v``
   * - SPEF
     - ``build/views/compact/evsched.spef``
   * - SDC of ``func`` and ``shift``
     - ``build/views/compact/evsched_{func,shift}.sdc``
   * - sign-off configuration
     - ``signoff/evsched_compact.toml``

``make signoff`` in a clean checkout now rebuilds and judges all three:
the A layout and its views, the B ECO and its views, the derivative's
layout and views (``make views-compact``), the whole sign-off runs of A and
B side by side and of the derivative once A's has ended, the own checks of
each (``make checks``, ``make checks-b``, ``make checks-compact``) and the
comparison of B's views with A's. ``make update-views`` renews the
committed views of all three. The derivative gave SIGNOFF PASS with the
release bars and every own check passed on it. Its DRC was judged on the
sign-off command's sample of 82 of its 408 windows, and seven further
draws raised that to 251 windows, with no marker beyond the stock rules;
the other 157 are unchecked. How the derivative differs from A and B at the chip level is
given in :doc:`integration`.

Release 1.0
-----------

Release 1.0 delivers ``evsched`` in two steppings. A is the block as laid
out by the flow. B is an ECO on the routed A database for the chip's
end-of-life rule, with 10 ps of hold uncertainty and a 90 ps transition
limit on data nets. Both come from the RTL frozen at commit c61ee15, and
both are built by the flow of commit 2cea644. The release run, made with
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 8c21e4b,
and its results are recorded in ``runs/release.rst``.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - view
     - A stepping
     - B stepping
   * - GDS
     - ``build/views/A/evsched.gds``
     - ``build/views/B/evsched.gds``
   * - LEF abstract
     - ``views/A/evsched.lef`` (committed)
     - ``views/B/evsched.lef`` (committed)
   * - Liberty models at SS, TT and FF
     - ``views/A/evsched_{SS,TT,FF}.lib`` (committed)
     - ``views/B/evsched_{SS,TT,FF}.lib`` (committed)
   * - gate netlist
     - ``build/views/A/evsched.v``
     - ``build/views/B/evsched.v``
   * - SPEF
     - ``build/views/A/evsched.spef``
     - ``build/views/B/evsched.spef``
   * - SDC of ``func`` and ``shift``
     - ``build/views/A/evsched_{func,shift}.sdc``
     - ``build/views/B/evsched_{func,shift}.sdc``
   * - sign-off configuration
     - ``signoff/evsched.toml``
     - ``signoff/evsched_b.toml``

The GDS, netlists and SPEF are large and are rebuilt, never committed. The
abstract and models are committed, and each whole sign-off run holds them
to the ones just built. How to use the views at the chip level is given in
:doc:`integration`.

Rebuilding
~~~~~~~~~~

``make signoff`` in a clean checkout rebuilds everything and judges it:
the A layout (``make finish``), its views (``make views``), the B ECO and
its views (``make views-b``), the sign-off runs of both steppings side by
side, the project's own checks on both (``make checks``, ``make
checks-b``) and the comparison of B's views with A's. In the release run it
took 96 minutes on 15 cores, and any failed step fails the target. The
flow gives the same databases at the same thread count (8 by default), so
the committed views equal a fresh build. ``make update-views`` renews the
committed views from ``build/views`` after a change to the layout.

What is signed off
~~~~~~~~~~~~~~~~~~

Both steppings gave SIGNOFF PASS in whole runs with the release bars, and
every own check passed on both. The results, the figures and the items that
no check covers are listed in the README and in the release record. Among
them, the sign-off DRC ran on 99 of the die's 494 windows in each whole run;
further draws with other seeds checked 309 windows of A and 254 of B in
all, with no marker beyond the stock rules, and the rest is unchecked. The
SRAMs' typical-only views make every figure that passes through them an
estimate.
