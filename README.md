# evsched: activity-gated evaluation scheduler

Version 1.4

`evsched` is the evaluation scheduler of one evaluation cluster of an
emulator chip. In each emulation step it takes the changed cones from the net
exchange and from the cluster's evaluation units, marks the program blocks
that depend on them in a dirty bitmap, and issues only the marked blocks, in
level order, to eight evaluation ports. It is built in ASAP7 at 900 MHz as
one flat level with twelve SRAM macros (eight fanout list RAMs and four
bitmap register files) and about 95,000 placed standard cells. Release 1.0
delivered the A stepping and the B stepping, an ECO on the routed A
database for the end-of-life hold and transition rule. Release 1.1 adds the
derivative `evsched_compact`, the same RTL in an outline of 83% of A's die
area (60% utilization), with the end-of-life rule designed in. Release 1.2
adds the faster grade `evsched_fast`, the same RTL synthesized and laid out
for a 1.0 GHz core clock in A's outline and arrangement, also with the
end-of-life rule designed in. Release 1.3 adds the C stepping
`evsched_c`, a functional ECO on the routed B database that removes a
reset-domain crossing of the register port: its two core-clock reset
synchronizers catch a reset asynchronously and assert it at a clock edge.
A, B, the derivative and the grade are unchanged and keep the crossing.
Release 1.4 adds the D stepping `evsched_d`, a new layout of C's RTL in A's
outline with three faults mended: after a jump of the level scanner, the
first dependent of a fast return issued up to 13 cycles after the return
against 7, a full pass over the occupied bitmap words took 126 cycles
against 64, and a register read raised after `reg_rst_n` with the core clock
stopped was acknowledged with the data of the earlier read. A, B, C, the
derivative and the grade keep those faults, which the testbench now shows
and which are listed below. The deliverables of each product and how each
is rebuilt are listed in the release note,
[doc/release.rst](doc/release.rst).

![routed layout](doc/layout.png)

The picture shows the routed A-stepping layout: the fanout RAM belt along
the south edge, with a clock pocket at the south end of each pin channel,
the bitmap register files in a column near the east edge, and the logic
between them. The B layout differs from it by 220 added and 84 resized
cells, and the C layout from B's by 5 added and 2 resized cells beside the
reset synchronizers, pictured in [runs/evsched_c.rst](runs/evsched_c.rst).
D's layout, in the same arrangement from its own netlist, is pictured in
[runs/evsched_d.rst](runs/evsched_d.rst). The derivative's layout, with its belt closed up and its column
nearer the east edge, is pictured in its run record,
[runs/evsched_compact.rst](runs/evsched_compact.rst), and the grade's, in
A's arrangement, in [runs/evsched_fast.rst](runs/evsched_fast.rst).

## Targets and results

The figures of D come from its release run of version 1.4
([runs/release.rst](runs/release.rst)): `make signoff-d
SIGNOFF_FLAGS="--release --record"` in a clean clone of commit d2fccba,
with an empty build folder, standing beside the locked limits, which
rebuilt D's layout and views, ran its whole sign-off with the release bars
and ran its own checks (`make checks-d`). The other figures come from the
release run of version 1.3, `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit b625a33, which rebuilt the layouts of A, B, C, the
derivative and the grade with their views, ran the whole sign-off of each
with the release bars and ran their own checks. Their layouts, views and
RTL are unchanged since. Their rows for the return-to-issue latency and the
full bitmap pass come from the present testbench on their RTL (the
sign-off command's bench check at commit d2fccba), because the
testbench of release 1.3 measured neither a return soon after a jump nor a
full pass. The testbench figures come from the sign-off command's bench
check.

| target | limit A / B / C / D / derivative / grade | A | B | C | D | derivative | grade (1.0 GHz) | judged by |
|---|---|---|---|---|---|---|---|---|
| setup slack, `func` and `shift`, SS 0.63 V 100 C with 5% OCV | 0 or better, at 1.111 ns (grade 1.0 ns) | +41.7 ps `func`, +260.5 ps `shift` | +41.7 ps `func`, +260.5 ps `shift` | +41.7 ps `func`, +263.0 ps `shift` | +55.8 ps `func`, +189.2 ps `shift` | +48.1 ps `func`, +246.1 ps `shift` | +40.4 ps `func`, +169.0 ps `shift` | sign-off `slack` |
| hold slack, SS, TT and FF | 0 or better, with 6 / 10 / 10 / 10 / 10 / 10 ps uncertainty | +8.0 ps FF, +12.9 ps TT, +26.0 ps SS | +5.4 ps FF, +10.8 ps TT, +24.6 ps SS | +5.4 ps FF, +10.8 ps TT, +24.6 ps SS | +7.1 ps FF, +12.0 ps TT, +25.5 ps SS | +7.9 ps FF, +16.8 ps TT, +26.2 ps SS | +5.9 ps FF, +11.6 ps TT, +25.4 ps SS | sign-off `slack` |
| transition | 120 / 90 / 90 / 90 / 90 / 90 ps (A, B and C on data nets, D, the derivative and the grade on every net), 85 ps at clock pins at SS | met, worst 93.7 ps; clock pins 63.8 ps | met, worst 87.2 ps; clock pins 63.8 ps | met, worst 87.2 ps; clock pins 63.8 ps | met, worst 78.9 ps; clock pins 61.0 ps | met, worst 78.4 ps; clock pins 64.3 ps | met, worst 78.1 ps; clock pins 60.4 ps | sign-off `electrical`, `scripts/data_transition`, `scripts/skew` |
| core-domain skew, SRAM clock pins included | 80 ps | 61.0 ps SS, 41.4 ps TT, 34.2 ps FF | 61.0 ps SS, 41.4 ps TT, 34.2 ps FF | 61.0 ps SS, 41.4 ps TT, 34.2 ps FF | 78.5 ps SS, 58.1 ps TT, 45.7 ps FF | 58.7 ps SS, 38.9 ps TT, 28.6 ps FF | 40.6 ps SS, 32.0 ps TT, 27.7 ps FF | `scripts/skew` |
| SLVT share of cells | 35% | 3.8% | 3.8% | 3.8% | 5.4% | 2.8% | 7.2% | `scripts/slvt_share` |
| idle to full-load standard-cell power, SS | 15% | 10.4% (1.683 of 16.154 mW) | 10.4% (1.683 of 16.156 mW) | 10.4% (1.685 of 16.158 mW) | 12.4% (2.095 of 16.832 mW) | 10.7% (1.735 of 16.285 mW) | 12.5% (2.273 of 18.249 mW, at 1.0 GHz) | `scripts/power_ratio` |
| hold buffers' share of cell area | under 8% | 1.52% | 1.60% | 1.60% | 1.75% (221 of 2,927 on SRAM inputs) | 2.04% | 1.74% (119 of 2,745 on SRAM inputs) | `scripts/hold_buffer_share` |
| static IR drop per rail | 3% | 1.70% VDD, 2.26% VSS | 1.70% VDD, 2.26% VSS | 1.70% VDD, 2.26% VSS | 1.65% VDD, 2.19% VSS | 1.23% VDD, 1.61% VSS | 1.87% VDD, 2.47% VSS (macros 3.333 and 1.667 mW) | sign-off `ir` (estimate: macro power as specified) |
| instances touched by the ECO | 3% of the start (B 2,835 of A, C 2,842 of B) | | 304 (0.32%): 220 added, 84 resized, none moved | 7 (0.007%): 5 added, 2 resized, none moved | no ECO | no ECO | no ECO | sign-off `frozen` and `goals` |
| mark efficiency (`mark_rate` / `MARK_LANES`) | 0.95 | 0.998 (11.977 of 12) | 0.998 | 0.998 | 0.998 (11.977 of 12) | 0.998 | 0.998 | sign-off `goals`, bench `workload` |
| `MARK_LANES` | 12 to 24 | 12 | 12 | 12 | 12 | 12 | 12 | bench |
| return-to-issue latency | 7 cycles (6 to the next level), for any evaluation time | 13: missed after a jump (listed) | 13: missed after a jump (listed) | 13: missed after a jump (listed) | 7 | 13: missed after a jump (listed) | 13: missed after a jump (listed) | bench `latency` (`FIGURE return_latency`), sign-off `goals` |
| full bitmap pass, 256 occupied words, first to last issue | 64 cycles | 126: missed (listed) | 126: missed (listed) | 126: missed (listed) | 63 | 126: missed (listed) | 126: missed (listed) | bench `latency` (`FIGURE full_pass_cycles`), D's sign-off `goals` |
| die area | 47,300 to 47,320 / frozen / frozen / 47,300 to 47,320 / 39,457 to 39,477 / 47,300 to 47,320 um2 | 47,311.5 um2 (die 256.932 x 184.14 um, core 254.772 x 181.98 um, outline 1.395:1) | frozen | frozen | 47,311.5 um2, A's outline | 39,467.1 um2 (die 234.63 x 168.21 um, core 232.47 x 166.05 um, outline 1.395:1) | 47,311.5 um2, A's outline | sign-off `goals`, `scripts/utilization` |
| utilization at the floorplan | 50% / frozen / frozen / 50% / 60% / 50%, within 2 points | 50.0% | frozen | frozen | 50.5% | 60.1% | 50.0% | `scripts/utilization` |
| scan chains in `clk` | 16, at most 850 flops, at most one apart | 16 of 832 or 833 flops | same | same | 16 of 834 or 835 flops | same | same | `scripts/scan_shift`, floorplan check |
| placed instances | about 95,000 | 94,514 standard cells | 94,734 | 94,739 | 105,490 | 103,977 | 100,128 | sign-off `placement`, `make check-cell_origins` |
| mutants caught | 85% of all, 70% in control logic | 28 of 30 (93.3%), 19 of 20 (95%) in release 1.3; not judged with the present testbench, whose runs fail (listed) | the same | the same | 28 of 30 (93.3%), 19 of 20 (95%) | the same | the same | sign-off `mutants` |
| line and branch coverage | 90% | 100% lines, 100% branches (1,218 of 1,218 and 400 of 400) in release 1.3; not judged with the present testbench (listed) | the same | 100%, 100% (1,227 of 1,227 and 404 of 404, patched RTL) in release 1.3; not judged now (listed) | 100% lines, 100% branches (1,222 of 1,222 and 392 of 392, patched RTL) | the same as A | the same as A | sign-off `coverage` |
| sign-off power, workload run | recorded | 37.92 mW at SS (34.70 in macros) | 37.92 mW | 37.92 mW | 38.27 mW at SS (34.66 in macros) | 37.97 mW (34.70 in macros) | 41.97 mW at SS and 1.0 GHz | sign-off `power` |

## Status

The RTL of A, B, the derivative and the grade is frozen at commit c61ee15.
C's and D's RTL are copies of it with the patches of `eco/` applied. A's
outline is fixed from the 50% utilization floorplan, and the derivative's
from its first, 60% floorplan. The grade and D use A's outline.

D is **signed off**. Its release run gave **SIGNOFF PASS** with the release
bars (30 checks passed), every own check passed, and the committed
views equal the rebuilt ones. Its database SHA-1 begins 73ab250a305c8153.

A, B, C, the derivative and the grade were **signed off in release 1.3**,
whose whole sign-off runs gave SIGNOFF PASS with the release bars, and
their layouts, views and RTL are unchanged (their database SHA-1 begins
568847434ec91ab7, 207349367c06e5bc, 674c5a9bb63492cc, 2479aba419f3d55c and
2ffca3b73b61435b). The present testbench shows three faults of their RTL
in its `latency` and `reg_reset` runs, so their sign-off is **open** again:
`signoff/pending` lists for each of them the failing runs of the bench and
of the netlists, the coverage and mutant checks, which run only when every
run passes, and the goals and record items that read the bench's figures.
A whole run of A on commit ef7ef76 gave SIGNOFF OPEN, with every failure
on that list and every other check passed (24 passed).

The D stepping (`evsched_d`, flow variant `d`, `flow/d.mk`) is C's RTL with
`eco/d_stepping_rtl.patch` applied: level control finds a jump target's
level by a registered compare against the whole level table in two cycles
instead of a six-cycle search, looks up the level above while a level is
open and opens it at the close; each bitmap bank starts one read per cycle;
and the register port's front end passes a request to the core side only
once the acknowledge of the last access has fallen. It is laid out by a new
run of A's arrangement on its own netlist (74,644 cells at synthesis
against C's 72,522), with the end-of-life rule designed in (10 ps of hold
uncertainty, 90 ps on every net) and the grade's SRAM clock aim of 15 ps.
Its skew meets 80 ps with 1.5 ps to spare at SS, set by the bitmap register
files, which come up to 51 ps ahead of the mean register arrival. The
plan's section on D was reviewed with the requirements alone
([doc/design_review.rst](doc/design_review.rst), V1 to V8), and its record
is [runs/evsched_d.rst](runs/evsched_d.rst).

The C stepping (`evsched_c`, flow variant `c`) is the B layout with the
reset-domain crossing of the register port removed. Its RTL is the frozen
RTL with `eco/c_stepping_rtl.patch` applied to a copy: the two reset
synchronizers on the always-on core clock catch a reset in a first stage
that keeps its asynchronous clear and assert it through two plain stages,
and the caught core reset also opens the always-on gate. The ECO
(`eco/c_stepping.tcl`) swapped the two second stages to plain flops, added
the two third stages with an inverter each and one OR gate, 7 instances of
B's 94,734, and routed 10 nets again, with timing as B's. The interface
specification states the outcome of every register access that meets a
reset, and the main testbench tests each on the released RTL (coverage now
100% of lines and branches); `eco/c_stepping_bench.patch` adds the tests of
what C changes, which run on C's RTL and netlists. Its record is
[runs/evsched_c.rst](runs/evsched_c.rst), and the reset rules that the chip
must keep are in [doc/integration.rst](doc/integration.rst), C stepping.

The grade (`evsched_fast`, flow variant `fast`, `flow/fast.mk`) has its
own netlist, synthesized at 1.0 ns, in A's outline, arrangement, grid and
feed points, with port budgets of 450 ps (exchange), 400 ps (returns and
issue) and 500 ps (step control), 10 ps of hold uncertainty and 90 ps on
every net. It repairs toward 79 ps and 5 ps over the 10 ps hold
uncertainty, and aims the SRAM clocks 15 ps ahead of the registers with the
far-branch repeaters tapped again, which keeps every SRAM clock pin within
22 ps of the mean register arrival at SS. Its sign-off setup slack is
limited by the fanout read of cycle 2 from walker bank 1's RAM (+40.4 ps).
No root-level clock gate was lowered or cloned, since no gate enable failed
after the clock tree; the gate enables that start at ports are derived in
the specification. The ranking of the paths by family from synthesis to
routing, the first routed layout (skew 72.3 ps with A's 30 ps aim) and the
threshold-voltage mix and idle ratio at each repair are in
[runs/evsched_fast.rst](runs/evsched_fast.rst).

In A and B the SRAM clocks were aimed 30 ps ahead of the registers; the
bitmap register files and the fanout RAMs of walker banks 2 and 3 come 35 to
47 ps ahead of the mean register arrival at SS (flow extraction), the other
six fanout RAMs within 6 ps of it behind a repeater, and 207 of A's 2,340
hold buffers lie on SRAM inputs. The derivative aims them 15 ps ahead; its
bitmap register files come 30 to 38 ps ahead and its fanout RAMs within
9 ps of the mean, and 151 hold buffers lie on SRAM inputs
([runs/evsched_compact.rst](runs/evsched_compact.rst)). The lead is a means
to fewer hold buffers, not a target
([doc/specification.rst](doc/specification.rst), Clock tree). The LEF
abstract and the Liberty models at SS, TT and FF of each are committed in
`views/A`, `views/B`, `views/C`, `views/D`, `views/compact` and `views/fast`, and each whole run
holds them to the ones it rebuilt (`[[rebuilt]]`). CI (`.ci/run`, which
installs its packages and calls `make ci`) passed on a fresh clone of
commit d2fccba with an empty HOME in 16 minutes 23 seconds, beside two whole sign-off runs: D's function checks
(lock, design, bench, coverage and mutants), the benches of A and of C
with their listed misses, the flows of A, D, the derivative and the grade
through placement with their checks, equivalence proofs and early sign-off
runs, the STEP_COUNT carry run and the self-test of every own check.

Open and unchecked items:

- A, B, C, the derivative and the grade keep three faults of the released
  RTL, which the testbench shows and `signoff/pending` lists:
  - After an exact jump of the level scanner, level control spends six
    cycles finding the jumped block's level and several more before it opens
    the level above. A return of the jumped block sampled 0 to 5 cycles after
    its issue therefore has its first dependent issued 12 cycles after the
    return at most (next level, limit 6) or 13 (empty levels between, limit
    7), one cycle less for each cycle of evaluation time. Blocks issued from
    an open level meet the budget.
  - A full pass over 256 occupied bitmap words takes 126 cycles from the
    first issue to the last against 64, because each bank starts a read of
    an occupied word only every second cycle.
  - A read raised after a `reg_rst_n` pulse given while `clk` is stopped is
    acknowledged at once with the earlier read's data. The interface
    specification forbids that pulse on these products: `reg_rst_n` is held
    low until `clk` has run four cycles.
- DRC: the sign-off command runs the deck on a drawn sample of the die's
  windows (99 of 494 on A, B, C and the grade, 82 of 408 on the derivative),
  so a whole run leaves the rest unchecked. Further draws with other seeds
  on the release layouts raised the windows checked to 309 of 494 on A
  (eleven draws), 254 on B (five draws) and 251 of 408 on the derivative
  (eight draws)
  ([runs/drc_windows.rst](runs/drc_windows.rst)), and six further draws on
  the grade's release layout raised its windows checked to 290 of 494
  (seven draws); on C's release layout, nine further draws, four of which
  hold the window of the seven changed cells, raised them to 300 of 494
  (ten draws). D's release run checked 99 of its 494 windows. The rest of
  each die is not checked. No marker beyond the
  stock rules was found. Antennas are not judged on this
  kit, and LVS traces metal and vias to the cells' pins without extracting
  devices.
- The SRAMs have typical-only views. Every timing path through them, the
  macro power and the IR drop are estimates. The grade's sign-off setup
  slack lies on such a path (the fanout read of cycle 2).
- Three mutants survive the sign-off mutant check on D's RTL, as on the
  released RTL in release 1.3 (28 of 30 and 19 of 20 caught, above both
  limits). Two are caught by own tests outside it: the
  level gate's `test_mode` by the scan shift check on the netlist, and the
  STEP_COUNT all-ones flag by `make test-step_count_carry`. The third,
  `grant` of issue port 7 as the load of `iss_block`, changes `iss_block`
  only while `iss_valid` is low, where it is not specified
  ([tb/README.rst](tb/README.rst)).
- A, B, the derivative and the grade keep the reset-domain crossing that C
  removes. A core reset that begins inside the capture window of the edge
  at which the register port's core side acts can hang the register port
  until `reg_rst_n`, and a write strobe caught at the reset edge can write
  one corrupt word. These outcomes are found by analysis, since a
  zero-delay simulation resolves the edge cleanly, and no test shows them
  ([doc/interface.rst](doc/interface.rst), Outcomes found by analysis). The
  recovery is given in [doc/integration.rst](doc/integration.rst), C
  stepping.
- In C the core reset's catch stage also feeds the always-on gate's enable,
  so the sign-off command's reset scheme cannot take `rst_n`; its crossing
  entry is of scheme other, with its reason, and is not verified by the
  command. The three-stage chain of `reg_rst_n` into the core, which has
  the same structure without the gate, is verified. The flow's equivalence
  checker found no proof of C's routed netlist against the patched RTL in
  one job (24 minutes), so `make equiv-c` proves it in two steps through
  C's synthesized netlist; the sign-off `equiv` and `rtl` checks of C
  prove both in one step each.
- Not shown by any bench run: a list write in the cycle in which the first
  beat of a step is accepted ([tb/README.rst](tb/README.rst)), and in C and
  D a request raised after both resets with `clk` stopped and `rst_n` still
  low when `clk` starts, which the core side can run in the two `clk` cycles
  before its synchronized reset acts and acknowledge with its reset data.
  That was found in a scratch simulation of the register port, and the
  interface specification forbids the request. A CONTROL.ENABLE write in progress at a
  core reset raises the links early in every product, C included; the
  interface specification excludes it, and C keeps that outcome.
- D's skew is 78.5 ps at SS against the 80 ps limit, with sign-off
  parasitics. The bitmap register files come 34 to 51 ps ahead of the mean
  register arrival and six fanout RAMs up to 27 ps behind it.
- The design places 94,514 (A), 105,490 (D), 103,977 (derivative) and 100,128 (grade)
  standard cells against the plan's early estimate of about 50,000, at the
  narrowest accepted mark network width; the specification gives them by
  origin.
- The derivative's and the grade's sign-off runs note that `design.json`
  names A's functional constraints as the flow's, which their own main
  modes do not list. It is a note of the command, not a failed check, and
  their constraints are named by their configurations. The bench's default
  clock is A's 1.111 ns; the grade's sign-off power run and its own power
  check run the workload at 1.0 ns, while the other bench runs of the
  grade's sign-off use the default, since the checks they make are stated
  in cycles.
- Flat timing across a hierarchy does not apply, because `evsched` is one
  flat level. The chip must time the block with its models or flat, with
  the hold margin described in [doc/integration.rst](doc/integration.rst).
- The equivalence proofs compare the netlists with `scan_en` at 0; the
  scan chains are checked by simulating a shift through every chain of the
  final netlist (`scripts/scan_shift`).
- Power activity comes from a run without cell delays, so glitch power is
  left out.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the CI test: the sign-off command's lock, design, bench, coverage and mutant checks on D's RTL, the benches of A and C with their listed misses, the STEP_COUNT carry run, the self-test of every own check, and, for A, D, the derivative and the grade side by side, the flow through global placement with its checks, the equivalence proof of the placed netlist against the RTL and the early sign-off run |
| `make finish` | synthesis, floorplan, placement, clock tree, routing and GDS of the A stepping into `build/flow`; with `FLOW_VARIANT=compact`, of the derivative, and with `FLOW_VARIANT=fast`, of the grade from its own synthesis at 1.0 ns |
| `make grt` | the same up to global routing, where a layout is judged before detailed routing |
| `make timing` | setup and hold of one layout stage in both modes (`TIMING_STAGE`), with the worst endpoints ranked by path family, each macro's slack in and out and each clock gate's enable slack |
| `make eco` | the B-stepping ECO on the routed A database, with its extraction and GDS |
| `make c-sources`, `make synth-c`, `make eco-c`, `make equiv-c`, `make image-c` | the C stepping: the RTL and testbench patched from `eco/` into `build/c`, its netlist, the ECO on the routed B database with its extraction and GDS, the proof of the routed netlist against the patched RTL, and the picture of the changed area |
| `make d-sources`, `make synth-d`, `make layout-d`, `make image-d` | the D stepping: the RTL patched from `eco/` into `build/d` (with C's testbench), its netlist, its layout (flow variant `d`) and its picture |
| `make views`, `make views-b`, `make views-c`, `make views-d`, `make views-compact`, `make views-fast` | the hand-off views of A, B, C, D, the derivative and the grade (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode) into `build/views` |
| `make update-views` | renews the committed abstract and models in `views/` from `build/views` |
| `make signoff` | A, B, C, D, the derivative and the grade from a clean checkout: layouts and views of all six, the whole sign-off runs (A and B side by side, the derivative after A, C after B, the grade after the derivative, D after C), the own checks of each, B's views against A's and C's against B's (`SIGNOFF_FLAGS=--release` adds the release bars) |
| `make signoff-d` | D alone from a clean checkout: its layout and views, its whole sign-off run and its own checks |
| `make checks`, `make checks-b`, `make checks-c`, `make checks-d`, `make checks-compact`, `make checks-fast` | the project's own checks on A, B, C, D, the derivative or the grade (utilization, skew and clock-pin transition, SLVT share, power ratio, hold-buffer share, scan shift, four-state reset check, from a closed always-on gate on C, ECO sizing on A, B and C, views, data-net transition); `make check-cell_origins` counts the placed cells by origin |
| `make selftest`, `make selftest-compact` | runs every own check on bad inputs from `tests/cases/` and expects each to fail; the second makes the derivative's own bad inputs from its placed layout |
| `make model` | the two Murphi models of the protocol (outside CI) |
| `make image`, `make congestion-image` | the layout picture `doc/layout.png`, and a placement-density map with the router's overflow for the run records |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files. The flow gives the same databases at the same
thread count (8 by default).

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS
is the sign-off), OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and, for `make
model`, Rumur. Synthesis, place and route, simulation and equivalence
checking run on the tool set described in [tools/README.rst](tools/README.rst),
which also gives their versions and the step each one runs.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, sizes and margins, cells by origin, floorplan, clocking, resets and modes, the B-stepping ECO, the compact derivative, the 1.0 GHz grade, the C and D steppings |
| [doc/interface.rst](doc/interface.rst) | ports, register map and behaviour at the ports, register accesses across resets |
| [doc/units.rst](doc/units.rst) | units and the signals between them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration, the hand-off views, how B, C, D, the derivative and the grade differ from A, and the reset rules of C |
| [doc/release.rst](doc/release.rst) | releases 1.0 to 1.4: deliverables of each stepping, the derivative and the grade, and how each is rebuilt |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they found |
| [tb/README.rst](tb/README.rst) | the testbench, its runs and checks |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs and their records |
