# evsched: activity-gated evaluation scheduler

`evsched` is the evaluation scheduler of one evaluation cluster of an
emulator chip. In each emulation step it takes the changed cones from the net
exchange and from the cluster's evaluation units, marks the program blocks
that depend on them in a dirty bitmap, and issues only the marked blocks, in
level order, to eight evaluation ports. It is built in ASAP7 at 900 MHz as
one flat level with twelve SRAM macros (eight fanout list RAMs and four
bitmap register files) and 97,194 placed standard cells.

![routed layout](doc/layout.png)

The picture shows the routed A-stepping layout: the fanout RAM belt along
the south edge, the bitmap register files in a column near the east edge,
and the logic between them.

## Targets and results

Figures of the A stepping come from the layout of commit 4d31d7b (RTL
frozen at c61ee15), judged by the sign-off command (run `evsched` in
[runs/README.rst](runs/README.rst)) and by the project's own checks (`make
checks` on that run's layout and the flow's extracted parasitics). The
testbench figures come from the sign-off command's bench check.

| target | limit | measured | judged by |
|---|---|---|---|
| setup slack, `func` and `shift`, SS 0.63 V 100 C with 5% OCV | 0 or better | +48.8 ps `func`, +230.6 ps `shift` | sign-off `slack` (42 of 42 items) |
| hold slack, SS, TT and FF | 0 or better | +7.8 ps (FF) | sign-off `slack` |
| data-net transition | 120 ps | met | sign-off `electrical` |
| core-domain skew, SRAM clock pins included | 80 ps | 63.8 ps SS, 51.3 ps TT, 47.4 ps FF | `scripts/skew` |
| SLVT share of cells | 35% | 1.6% | `scripts/slvt_share` |
| idle to full-load standard-cell power, SS | 15% | 9.4% | `scripts/power_ratio` |
| hold buffers' share of cell area | under 8% | 2.09% | `scripts/hold_buffer_share` |
| static IR drop per rail | 3% | 1.69% VDD, 2.25% VSS (estimate: macro power as specified) | sign-off `ir` |
| mark efficiency (`mark_rate` / `MARK_LANES`) | 0.95 | 0.998 (11.977 of 12) | sign-off `goals`, bench `workload` |
| `MARK_LANES` | 12 to 24 | 12 | bench |
| return-to-issue latency | 7 cycles | 7 | bench `latency` |
| utilization at the floorplan, outline 1.4:1 | 50% | 50.0%, 1.400:1 (core 254.772 x 181.98 um) | `scripts/utilization` |
| scan chains in `clk` | 16, each under 700 flops | 16 of 832 or 833 flops | `scripts/scan_shift`, floorplan check |
| placed instances | about 50,000 (estimate) | 97,194 standard cells | sign-off `placement` |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` |
| line and branch coverage | 90% | met | sign-off `coverage` |


## Status

The RTL is frozen at commit c61ee15. The outline is fixed from the 50%
utilization floorplan: core 254.772 x 181.98 um, die 256.932 x 184.14 um,
die area 47,311 um2.

The A stepping is **not signed off**. Its whole sign-off run (record in
[runs/evsched.rst](runs/evsched.rst)) passed every check group that it
reported: lock, size, design, structure, equivalence with the synthesized
netlist and the RTL, crossings, LVS, grid, macros, placement, routing,
parasitics, corners, setup and hold slack in both modes at every corner,
electrical limits, clocks, constraints and exceptions, bench, gate-level
simulation, coverage, power and IR drop. It had not yet reported DRC,
antennas, mutants, goals, faults and record when the session ended, so it
gave no verdict. The earlier layout's DRC run showed 186
markers on M6 width and V7 enclosure at the power grid, which the grid was
changed for, and that change has not been judged by DRC yet.

Open items, each in `signoff/pending` where it is a miss:

- The sixteen `clk` scan chains hold 832 or 833 flops against the plan's
  limit of under 700. The design has 13,420 registers where the plan
  estimated 8,600, and sixteen chains are fixed by the port list, so the
  limit needs at most 11,200 core flops.
- The design places 97,194 standard cells against the estimate of about
  50,000, at the narrowest accepted mark network width.
- The B stepping ECO has not been started. The first full pass sized it:
  one data net over 90 ps and 969 endpoints within 4 ps of hold, 970
  instances against 2,859 (3%).
- Flat timing across a hierarchy does not apply, because `evsched` is one
  flat level.
- The project's own checks all pass on the layout except the scan chain
  length.


## Building and testing

| command | what it does |
|---|---|
| `make ci` | the CI test: the sign-off command's lock, design, bench and mutant checks, the self-test of every own check, and the flow through global placement with its checks, the equivalence proof of the placed netlist against the RTL and the early sign-off run |
| `make finish` | synthesis, floorplan, placement, clock tree, routing and GDS of the A stepping into `build/flow` |
| `make signoff` | the whole sign-off of the routed layout and the project's own checks |
| `make checks` | the project's own checks (utilization, skew, SLVT share, power ratio, hold-buffer share, scan shift, four-state reset check, ECO sizing) |
| `make model` | the two Murphi models of the protocol (outside CI) |
| `make image` | the layout picture `doc/layout.png` |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from committed files.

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
| [doc/specification.rst](doc/specification.rst) | function, sizes and margins, floorplan, clocking, resets and modes |
| [doc/interface.rst](doc/interface.rst) | ports, register map and behaviour at the ports |
| [doc/units.rst](doc/units.rst) | units and the signals between them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they found |
| [tb/README.rst](tb/README.rst) | the testbench, its runs and checks |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs and their records |
