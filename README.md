# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

![routed layout, M2 to M7, run r05](runs/r05_layout.png)

The specification is in `doc/` ([spec](doc/spec.rst),
[interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs are recorded in
[runs/](runs/README.rst).

## Status

Closed: the specification and interface, the reference model, the full-size
RTL with the feature-set flag, the self-checking testbench (twelve runs, all
passing, with directed runs for every case of both plan reviews), mutants and
coverage, the constraints of both modes, and the flow from synthesis to GDS:
scan chains stitched by location, clock trees with the SRAM clocks on the
register tree and a leaf balance, repair at SS and FF, global and detailed
routing, filler, database, DEF, netlist, parasitics and GDS. The first whole
sign-off run (run r05) passed bench, coverage, mutants, gate-level
simulation, equivalence with the synthesized netlist and with the RTL,
structure, crossings, placement, macros, grid, antenna, power, DRC, LVS,
corners, parasitics, SDC, constraints, exceptions and the throughput goal,
and IR drop (1.20%) in a run of its own after the feed points were mended.
The project's own checks in `checks/` (scan shift, four-state reset, SLVT
share, utilization and outline, banned instances, ECO penalty) each fail on
a bad input in CI.

Open, each with its row in `signoff/pending`: setup is 41.0 ps short at SS
in the requantizer and hold 13.3 ps short at FF; 18 register clock pins have
a slew of 102 ps against 60 at TT; 74 pins are over their slew limit and 8
ports have no buffer; the router left 6 M4 spacing markers at the bank macros'
pins; and 49 endpoints have less slack than their estimated ECO
penalty. Run r06 showed that a four-stage requantizer (branch
`requant-pipeline`, commit e6cf750) meets setup at global routing with
19.8 ps to spare; it is not on main yet, since the routed and signed-off
pass has to come from one RTL. The design is not signed off, and the RTL is
not frozen: the next pass lays out the four-stage requantizer with the
present flow, and the freeze follows it. The outline stays as the 53%
starting utilization gave it: die 164.16 x 246.24 um, core 159.84 x
241.92 um.

## Targets and results

Routed figures come from run r05 (flow of commit d49700e, RTL of commit
faf456f) and its `signoff run signoff/sce.toml --record`; the r06 figure
from the RTL of commit e6cf750 on the flow of commit 47ef1ef. CI (`make
ci`) passed 7 of 7 checks on a clean clone of 4f2b705 in about 20 minutes;
the later commits change records, the pending list, the IR feed points and
the final stage only.

| target | limit | measured | where |
|---|---|---|---|
| clock at SS | 938 ps | setup WNS -41.0 ps, TNS -131.9 ps (6 endpoints); +19.8 ps at global routing with the four-stage requantizer | sign-off of r05; run r06 |
| hold at SS, TT and FF | no negative slack | -13.3 ps at FF (50 endpoints), -2.1 ps at TT | sign-off of r05 |
| shift mode | no negative slack | setup +759.8 ps, hold +1.1 ps | r05, flow report |
| port registers | within 46.9 ps of the mean arrival | 23.6 ps | sign-off of r05 |
| clock pin slew at TT | at most 60 ps | 102 ps on 18 of 8,100 pins | sign-off of r05 |
| placed cells | about 50,000, at most 100,000 | 78,621 (54,378 logic cells) | sign-off of r05 |
| tile group cycles | at most 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 15.6% | `checks/layout_figures.py slvt`, r05 |
| starting utilization | 53% | 52.93% | `checks/layout_figures.py floorplan`, r05 |
| outline | 3:2, long side north to south | die 164.16 x 246.24 um | `checks/layout_figures.py floorplan`, r05 |
| instances the kit update would ban | counted | 2,092, four-input AOI/OAI at x1 | `checks/layout_figures.py banned`, r05 |
| ECO penalty per endpoint | covered by setup slack | 49 endpoints short, worst margin -93.5 ps | `checks/layout_figures.py penalty`, r05 |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | `checks/scan_shift.sh`, r05 |
| control outputs after reset | never unknown | 5 of 5 on the final netlist | `checks/reset_xprop.sh`, r05 |
| power at TT | for IR | 96.2 mW, 74.0 mW of it in the macros | sign-off of r05 |
| IR drop | 3% per rail | 1.20% (8.4 mV) from 180 feed points a rail | `signoff --only ir` on r05 |
| DRC, LVS | clean | clean (deck); 6 router markers | sign-off of r05 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |

## Build and test

Tools: the installed `signoff` command is the project's sign-off (only
SIGNOFF PASS is signed off), with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all read in place.

The test command is `make ci` (run by `.ci/run`). It runs the model's self
test, the gather latency bench, the self-test of the layout checks, the flow
through detailed placement with its floorplan check, the scan shift and reset
simulations on the placed netlist and on broken copies of it, `signoff run
signoff/sce.toml --early` on the placed database, and `signoff run
signoff/sce.toml --only lock,design,bench,coverage,mutants`, and closes with
a count of passed and failed checks.

`make place` builds the placed database under `build/flow/`, and `make gds`
the routed database and GDS. Each stage saves its database and reruns only
when the content of its inputs changes. `make checks` runs the project's own
checks on the final layout, and `make signoff` builds everything from a clean
checkout, runs those checks and then the whole `signoff run
signoff/sce.toml`. The design is flat, so there is no timing across a
hierarchy to sign off.
