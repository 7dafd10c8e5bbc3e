DRC windows
===========

The sign-off command runs the kit's DRC deck on 99 of the die's 494
windows, drawn by its seed, and judges only markers beyond the rules that
stock blocks break too. Each whole run therefore leaves about four fifths
of the die unchecked. To see more of it, the release run's layouts (clean
clone of commit 8c21e4b, the same databases as the release) were judged
again with other draws::

   signoff run signoff/evsched.toml -j 4 --only drc --seed N --out build/signoff/drc_seedN
   signoff run signoff/evsched_b.toml -j 4 --only drc --seed N --out build/signoff/drc_b_seedN

These are partial runs (SIGNOFF PARTIAL), not sign-offs, and each drew 99
windows. ``scripts/drc_windows`` counts the distinct windows that several
runs of one layout checked together, naming each window by the extent of
its vias; it judges nothing and fails on a folder without windows or a
window without a via.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - runs
     - DRC
     - time each
     - stock markers not judged
   * - A, the release run's draw and seeds 2 to 11
     - 0 in each
     - 1,234 to 1,381 s (seeds 2 to 11)
     - 46,247 to 49,105 in 11 to 14 rules
   * - B, the release run's draw and seeds 2 to 5
     - 0 in each
     - 1,253 to 1,329 s (seeds 2 to 5)
     - 46,665 to 47,008 in 11 to 14 rules

Together the eleven draws on A checked 309 of the 494 windows (63%), and
the five draws on B, with the seeds of A's first five, checked 254 (51%),
with no marker beyond the stock rules in any. The remaining windows of each layout are unchecked.
The draws are not uniform over the die: the first three drew 193 distinct
windows, where independent draws would give about 240.

Derivative
----------

The derivative's die has 408 windows, of which each whole run checks 82.
Its release run's layout (the same database as the one built in the
checkout, SHA-1 beginning 2479aba419f3d55c) was judged again with seven
other draws, seeds 2 to 4 at ``-j 4`` and seeds 5 to 8 at ``-j 3``, three or
four side by side::

   signoff run signoff/evsched_compact.toml -j 4 --only drc --seed N --out build/signoff/drc_compact_seedN

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - runs
     - DRC
     - time each
     - stock markers not judged
   * - derivative, the release run's draw and seeds 2 to 8
     - 0 in each
     - 868 to 1,104 s (seeds 2 to 8)
     - 40,216 to 43,526 in 12 to 15 rules

Together the eight draws checked 251 of the derivative's 408 windows
(62%), with no marker beyond the stock rules in any. The remaining 157
windows are unchecked.


Grade
-----

The grade's die is A's and has 494 windows, of which each whole run checks
99. Its release 1.2 run's layout (clean clone of commit ef15e9a, SHA-1
beginning 2ffca3b73b61435b, the database of its record run) was judged
again with six other draws, seeds 2 to 7 at ``-j 4``, three side by side::

   signoff run signoff/evsched_fast.toml -j 4 --only drc --seed N --out build/signoff/drc_fast_seedN

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - runs
     - DRC
     - time each
     - stock markers not judged
   * - grade, the release run's draw and seeds 2 to 7
     - 0 in each
     - 858 to 962 s (seeds 2 to 7)
     - 46,180 to 47,807 in 13 to 16 rules

Together the seven draws checked 290 of the grade's 494 windows (59%),
with no marker beyond the stock rules in any (``scripts/drc_windows`` on
the release run's folder and the six others). The remaining 204 windows
are unchecked.


C stepping
----------

C's die is B's and has 494 windows, of which each whole run checks 99. The
command's own draw, in C's record run and in its release 1.3 run, holds
none of the windows where the ECO changed cells. C's release 1.3 layout
(SHA-1 beginning 674c5a9bb63492cc, the database of its record run) was
first judged again with seed 5 at ``-j 3``, beside the first release run
on commit f1e67ca::

   signoff run signoff/evsched_c.toml -j 3 --only drc --seed 5 --out build/signoff/drc_c_seed5

Seed 5 was taken because its draw holds the changed area: draws of seeds
2, 3 and 4 were started and stopped once their windows were written, since
none held all seven cells, so they checked nothing and are not counted.
``scripts/drc_windows --area 183.5 86.9 187.5 94.6`` names the windows of
seed 5 whose vias overlap the seven cells that the ECO added or resized:
window 78, with vias from (177.264, 86.616) to (188.370, 97.524) um, which
holds all seven, and window 91 below it. That run found no marker beyond
the stock rules in 2,203 s (46,662 stock markers in 14 rules).

The same layout was then rebuilt in a clean clone of commit b625a33 with
an empty build folder (``make finish``, ``make eco-c``, 8 threads; the
SHA-1 of A's, B's and C's ``6_final.odb`` began 568847434ec91ab7,
207349367c06e5bc and 674c5a9bb63492cc, as released) and judged with the
command's own draw (no seed), seed 5 again and seeds 6 to 13, five runs at
a time at ``-j 3`` on the 15 cores::

   signoff run signoff/evsched_c.toml -j 3 --only drc --out build/signoff/evsched_c
   signoff run signoff/evsched_c.toml -j 3 --only drc --seed N --out build/signoff/drc_c_seedN

The run without a seed drew the windows of the release run's C run, and
its 46,971 stock markers in 12 rules equal that run's.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - runs
     - DRC
     - time each
     - stock markers not judged
   * - C, the release run's draw
     - 0
     - 1,220 s
     - 46,971 in 12 rules
   * - C, seed 5
     - 0
     - 1,232 s
     - 46,662 in 14 rules
   * - C, seeds 6 to 13
     - 0 in each
     - 1,222 to 1,331 s
     - 46,247 to 49,793 in 12 to 14 rules

``scripts/drc_windows --area 183.5 86.9 187.5 94.6`` on the ten folders
names the window that holds all seven changed cells, vias from
(177.264, 86.616) to (188.370, 97.524) um, in the draws of seeds 5, 6, 7
and 13, and windows beside it in the release run's draw and those of
seeds 5, 10 and 13. Together the ten draws checked 300 of C's 494 windows
(61%), with no marker beyond the stock rules in any. The other 194 windows
are unchecked in C's layout. B's draws on its own layout (above) do not
stand for C's, since the router may move wires beside the nets that it
routed again.
