# evsched: activity-gated evaluation scheduler

Version 1.5

`evsched` is the evaluation scheduler of one evaluation cluster of an
emulator chip. In each emulation step it takes the changed cones from the net
exchange and from the cluster's evaluation units, marks the program blocks
that depend on them in a dirty bitmap, and issues only the marked blocks, in
level order, to eight evaluation ports. It is built in ASAP7 at 900 MHz as
one flat level with twelve SRAM macros (eight fanout list RAMs and four
bitmap register files) and about 96,500 placed standard cells. Release 1.0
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
A, B, the derivative and the grade keep the crossing.
Release 1.4 adds the D stepping `evsched_d`, a new layout of C's RTL in A's
outline with the end-of-life rule designed in and three changes to level
control, the bitmap banks and the register port. Release 1.5 takes those
changes into the RTL of every product and lays out A, B, C, the derivative
and the grade once more from it, so that every product meets the
return-to-issue budget after a jump and reads a full bitmap pass in 63
cycles; C's RTL now equals D's. The deliverables of each product and how each
is rebuilt are listed in the release note,
[doc/release.rst](doc/release.rst).

![routed layout](doc/layout.png)

The picture shows the routed A-stepping layout: the fanout RAM belt along
the south edge, with a clock pocket at the south end of each pin channel,
the bitmap register files in a column near the east edge, and the logic
between them. The B layout differs from it by 237 added and 169 resized
cells, and the C layout from B's by 5 added and 2 resized cells beside the
reset synchronizers, pictured on the layout of release 1.3 in
[runs/evsched_c.rst](runs/evsched_c.rst).
D's layout, in the same arrangement from its own netlist, is pictured in
[runs/evsched_d.rst](runs/evsched_d.rst). The derivative's layout, with its belt closed up and its column
nearer the east edge, and the grade's, in A's arrangement, are pictured in
[runs/mended_rtl.rst](runs/mended_rtl.rst).

## Targets and results

The figures of A, B, C, the derivative and the grade come from their first
whole sign-off runs of version 1.5, made with `--record` on the layouts
that commit ae0033e rebuilds
([runs/mended_rtl.rst](runs/mended_rtl.rst)), and from their own checks
(`make checks`, `checks-b`, `checks-c`, `checks-compact`, `checks-fast`).
The release run of version 1.5 on a clean clone of ae0033e rebuilt the
same databases and found every main figure within 2% of them.
The figures of D come from its release run of version 1.4
([runs/release.rst](runs/release.rst)), `make signoff-d` in a clean clone
of commit d2fccba, and D's layout is unchanged since. The testbench figures
come from the sign-off command's bench check.

| target | limit A / B / C / D / derivative / grade | A | B | C | D | derivative | grade (1.0 GHz) | judged by |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| setup slack, `func` and `shift`, SS 0.63 V 100 C with 5% OCV | 0 or better, at 1.111 ns (grade 1.0 ns) | +43.1 ps `func`, +252.3 ps `shift` | +43.1 ps `func`, +250.6 ps `shift` | +43.1 ps `func`, +253.2 ps `shift` | +55.8 ps `func`, +189.2 ps `shift` | +36.5 ps `func`, +143.0 ps `shift` | +29.7 ps `func`, +227.4 ps `shift` | sign-off `slack` |
| hold slack, SS, TT and FF | 0 or better, with 6 / 10 / 10 / 10 / 10 / 10 ps uncertainty | +9.2 ps FF, +14.1 ps TT, +24.6 ps SS | +6.1 ps FF, +11.4 ps TT, +24.1 ps SS | +6.1 ps FF, +11.4 ps TT, +24.1 ps SS | +7.1 ps FF, +12.0 ps TT, +25.5 ps SS | +7.6 ps FF, +13.2 ps TT, +23.9 ps SS | +7.0 ps FF, +12.6 ps TT, +26.9 ps SS | sign-off `slack` |
| transition | 120 / 90 / 90 / 90 / 90 / 90 ps (A, B and C on data nets, D, the derivative and the grade on every net), 85 ps at clock pins at SS | met, worst 88.6 ps; clock pins 71.4 ps | met, worst 88.5 ps; clock pins 71.4 ps | met, worst 88.5 ps; clock pins 71.4 ps | met, worst 78.9 ps; clock pins 61.0 ps | met, worst 76.7 ps; clock pins 73.7 ps | met, worst 77.3 ps; clock pins 60.0 ps | sign-off `electrical`, `scripts/data_transition`, `scripts/skew` |
| core-domain skew, SRAM clock pins included | 80 ps | 62.9 ps SS, 49.0 ps TT, 42.2 ps FF | 62.9 ps SS, 49.0 ps TT, 42.2 ps FF | 62.9 ps SS, 49.0 ps TT, 42.2 ps FF | 78.5 ps SS, 58.1 ps TT, 45.7 ps FF | 69.3 ps SS, 43.2 ps TT, 34.0 ps FF | 61.6 ps SS, 43.3 ps TT, 35.8 ps FF | `scripts/skew` |
| SLVT share of cells | 35% | 2.0% | 2.0% | 2.0% | 5.4% | 5.9% | 3.5% | `scripts/slvt_share` |
| idle to full-load standard-cell power, SS | 15% | 9.4% (1.487 of 15.766 mW) | 9.4% (1.484 of 15.767 mW) | 9.4% (1.485 of 15.769 mW) | 12.4% (2.095 of 16.832 mW) | 12.3% (2.078 of 16.949 mW) | 10.5% (1.945 of 18.538 mW, at 1.0 GHz) | `scripts/power_ratio` |
| hold buffers' share of cell area | under 8% | 1.68% | 1.76% | 1.76% | 1.75% (221 of 2,927 on SRAM inputs) | 2.14% | 1.73% | `scripts/hold_buffer_share` |
| static IR drop per rail | 3% | 1.68% VDD, 2.23% VSS | 1.68% VDD, 2.23% VSS | 1.68% VDD, 2.23% VSS | 1.65% VDD, 2.19% VSS | 1.24% VDD, 1.61% VSS | 1.84% VDD, 2.44% VSS (macros 3.333 and 1.667 mW) | sign-off `ir` (estimate: macro power as specified) |
| instances touched by the ECO | 3% of the start (B 2,895 of A, C 2,902 of B) |  | 406 (0.42%): 237 added, 169 resized, none moved | 7 (0.007%): 5 added, 2 resized, none moved | no ECO | no ECO | no ECO | sign-off `frozen` and `goals` |
| mark efficiency (`mark_rate` / `MARK_LANES`) | 0.95 | 0.998 (11.977 of 12) | 0.998 | 0.998 | 0.998 (11.977 of 12) | 0.998 | 0.998 | sign-off `goals`, bench `workload` |
| `MARK_LANES` | 12 to 24 | 12 | 12 | 12 | 12 | 12 | 12 | bench |
| return-to-issue latency | 7 cycles (6 to the next level), for any evaluation time | 7 | 7 | 7 | 7 | 7 | 7 | bench `latency` (`FIGURE return_latency`), sign-off `goals` |
| full bitmap pass, 256 occupied words, first to last issue | 64 cycles | 63 | 63 | 63 | 63 | 63 | 63 | bench `latency` (`FIGURE full_pass_cycles`), sign-off `record` |
| die area | 47,300 to 47,320 / frozen / frozen / 47,300 to 47,320 / 39,457 to 39,477 / 47,300 to 47,320 um2 | 47,311.5 um2 (die 256.932 x 184.14 um, core 254.772 x 181.98 um, outline 1.395:1) | frozen | frozen | 47,311.5 um2, A's outline | 39,467.1 um2 (die 234.63 x 168.21 um, core 232.47 x 166.05 um, outline 1.395:1) | 47,311.5 um2, A's outline | sign-off `goals`, `scripts/utilization` |
| utilization at the floorplan | 50% / frozen / frozen / 50% / 60% / 50%, within 2 points | 50.6% | frozen | frozen | 50.5% | 61.0% | 50.3% | `scripts/utilization` |
| scan chains in `clk` | 16, at most 850 flops, at most one apart | 16 of 834 or 835 flops | same | same | same | same | same | `scripts/scan_shift`, floorplan check |
| placed instances | about 95,000 | 96,519 standard cells | 96,756 | 96,761 | 105,490 | 105,714 | 106,037 | sign-off `placement`, `make check-cell_origins` |
| mutants caught | 85% of all, 70% in control logic | 28 of 30 (93.3%), 19 of 20 (95%) | the same | the same | 28 of 30 (93.3%), 19 of 20 (95%) | the same | the same | sign-off `mutants` |
| line and branch coverage | 90% | 100% lines, 100% branches (1,213 of 1,213 and 388 of 388) | the same | 100%, 100% (1,222 of 1,222 and 392 of 392, patched RTL) | 100% lines, 100% branches (1,222 of 1,222 and 392 of 392, patched RTL) | the same as A | the same as A | sign-off `coverage` |
| sign-off power, workload run | recorded | 37.65 mW at SS (34.66 in macros) | 37.65 mW | 37.65 mW | 38.27 mW at SS (34.66 in macros) | 38.31 mW at SS (34.66 in macros) | 41.59 mW at SS and 1.0 GHz (38.05 in macros) | sign-off `power` |

## Status

The RTL is that of commit a2eb29e for every product, and C's and D's are
copies of it with `eco/c_stepping_rtl.patch` applied, so C's RTL equals
D's. A's outline was fixed from the 50% utilization floorplan at RTL freeze
(commit c61ee15), and the derivative's from its first, 60% floorplan. The
grade and D use A's outline.

The first whole runs of release 1.5 gave SIGNOFF PASS for A, B, C and the
derivative. The grade's gave SIGNOFF FAIL only because the router of its
`routing` check was killed when four runs filled the memory; that check
passed when run alone, and every other check of the run passed. Every own
check passed on each. The release run of version 1.5, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit ae0033e, gave SIGNOFF PASS with the release bars for all six products, A, B, C, D, the derivative and the grade, and every own check passed; all six are **signed off** ([runs/release.rst](runs/release.rst)). `signoff/pending` is empty.

A, B, C, the derivative and the grade were laid out once more from this RTL
in release 1.5: A by a new run of A's flow, B by the B ECO on the new A
database (406 instances touched), C by the C ECO on the new B database
(7 instances), and the derivative and the grade by new runs of their
flows. The derivative's flow now repairs hold once more after detailed
routing, because routing had left one input path to a far flop under the
hold uncertainty at FF. D's sources are unchanged, and its layout is that
of release 1.4 (SHA-1 73ab250a305c8153), which the present commit rebuilds.
The record of these layouts and their first whole runs is
[runs/mended_rtl.rst](runs/mended_rtl.rst). D's change to the RTL, as the
patch of release 1.4, lies unused in `eco/retired` and applies to the RTL
of commit ea90688.

The C stepping (`evsched_c`, flow variant `c`) is the B layout with the
reset-domain crossing of the register port removed: the two reset
synchronizers on the always-on core clock catch a reset in a first stage
that keeps its asynchronous clear and assert it through two plain stages,
and the caught core reset also opens the always-on gate. The interface
specification states the outcome of every register access that meets a
reset, and the main testbench tests each; `eco/c_stepping_bench.patch`
adds the tests of what C changes, which run on C's RTL and netlists. Its
first record is [runs/evsched_c.rst](runs/evsched_c.rst), and the reset
rules that the chip must keep are in
[doc/integration.rst](doc/integration.rst), C stepping.

The D stepping (`evsched_d`, flow variant `d`, `flow/d.mk`) is C's RTL laid
out by a new run of A's arrangement on its own netlist, with the
end-of-life rule designed in (10 ps of hold uncertainty, 90 ps on every
net) and the grade's SRAM clock aim of 15 ps
([runs/evsched_d.rst](runs/evsched_d.rst)). The derivative
([runs/evsched_compact.rst](runs/evsched_compact.rst)) and the grade
([runs/evsched_fast.rst](runs/evsched_fast.rst)) have the same rule
designed in; the grade has its own netlist, synthesized at 1.0 ns, and port
budgets of 450 ps (exchange), 400 ps (returns and issue) and 500 ps (step
control).

The LEF abstract and the Liberty models at SS, TT and FF of each product
are committed in `views/A`, `views/B`, `views/C`, `views/D`,
`views/compact` and `views/fast`, and each whole run holds them to the
ones it rebuilt (`[[rebuilt]]`).

Open and unchecked items:

- DRC: the sign-off command runs the deck on a drawn sample of the die's
  windows (99 of 494 on A, B, C, D and the grade, 82 of 408 on the
  derivative), so a whole run leaves the rest unchecked. No marker beyond
  the stock rules was found in them. The further draws of earlier releases
  ([runs/drc_windows.rst](runs/drc_windows.rst)) were made on the earlier
  layouts of A, B, C, the derivative and the grade and were not repeated.
  Antennas are not judged on this kit, and LVS traces metal and vias to
  the cells' pins without extracting devices.
- The SRAMs have typical-only views. Every timing path through them, the
  macro power and the IR drop are estimates. The grade's sign-off setup
  slack lies on such a path (the fanout read of cycle 2).
- Three mutants survive the sign-off mutant check of every product (28 of
  30 and 19 of 20 caught, above both limits). Two are caught by own tests
  outside it: the level gate's `test_mode` by the scan shift check on the
  netlist, and the STEP_COUNT all-ones flag by `make
  test-step_count_carry`. The third, `grant` of issue port 7 as the load of
  `iss_block`, changes `iss_block` only while `iss_valid` is low, where it
  is not specified ([tb/README.rst](tb/README.rst)).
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
  beat of a step is accepted ([tb/README.rst](tb/README.rst)), and a
  CONTROL.ENABLE write in progress at a core reset, which raises the links
  early in every product and which the interface specification excludes.
- In C and D, a `reg_rst_n` pulse given while `clk` is stopped with a
  register access waiting for its acknowledge lets that access act in the
  first two `clk` cycles after the restart, before the caught reset reaches
  the core side: an abandoned write is applied, a request not yet sampled
  can take the address and data of a new request or of the pins, and the
  new request can be acknowledged early and run twice, with a read
  acknowledged with 0 when `rst_n` is also low. This was found by a scratch
  simulation of the register port, not by a bench run. The interface
  specification allows the pulse in C and D only with no access waiting;
  A, B, the derivative and the grade drop such an access.
- D's skew is 78.5 ps at SS against the 80 ps limit, with sign-off
  parasitics. The bitmap register files come 34 to 51 ps ahead of the mean
  register arrival and six fanout RAMs up to 27 ps behind it.
- The design places 96,519 (A), 105,490 (D), 105,714 (derivative) and
  106,037 (grade) standard cells against the plan's early estimate of
  about 50,000, at the narrowest accepted mark network width; the
  specification gives them by origin.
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
| `make ci` | the CI test: the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the bench of C's patched RTL, the STEP_COUNT carry run, the self-test of every own check, and, for A, D, the derivative and the grade side by side, the flow through global placement with its checks, the equivalence proof of the placed netlist against the RTL and the early sign-off run |
| `make finish` | synthesis, floorplan, placement, clock tree, routing and GDS of the A stepping into `build/flow`; with `FLOW_VARIANT=compact`, of the derivative, and with `FLOW_VARIANT=fast`, of the grade from its own synthesis at 1.0 ns |
| `make grt` | the same up to global routing, where a layout is judged before detailed routing |
| `make timing` | setup and hold of one layout stage in both modes (`TIMING_STAGE`), with the worst endpoints ranked by path family, each macro's slack in and out and each clock gate's enable slack |
| `make eco` | the B-stepping ECO on the routed A database, with its extraction and GDS |
| `make c-sources`, `make synth-c`, `make eco-c`, `make equiv-c`, `make image-c` | the C stepping: the RTL and testbench patched from `eco/` into `build/c`, its netlist, the ECO on the routed B database with its extraction and GDS, the proof of the routed netlist against the patched RTL, and the picture of the changed area |
| `make d-sources`, `make synth-d`, `make layout-d`, `make image-d` | the D stepping: the RTL patched from `eco/` into `build/d` (with C's testbench), its netlist, its layout (flow variant `d`) and its picture |
| `make views`, `make views-b`, `make views-c`, `make views-d`, `make views-compact`, `make views-fast` | the hand-off views of A, B, C, D, the derivative and the grade (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode) into `build/views` |
| `make update-views` | renews the committed abstract and models in `views/` from `build/views` |
| `make signoff` | A, B, C, D, the derivative and the grade from a clean checkout: layouts and views of all six, the whole sign-off runs, at most three side by side (A, B and the derivative first, the grade after A, C after B, D after the derivative), the own checks of each, B's views against A's and C's against B's (`SIGNOFF_FLAGS=--release` adds the release bars) |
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
| [doc/release.rst](doc/release.rst) | releases 1.0 to 1.5: deliverables of each stepping, the derivative and the grade, and how each is rebuilt |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they found |
| [tb/README.rst](tb/README.rst) | the testbench, its runs and checks |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs and their records |
