# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

![placement, run r03](runs/r03_place.png)

The specification is in `doc/` ([spec](doc/spec.rst),
[interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs are recorded in
[runs/](runs/README.rst).

## Status

Closed: the specification and interface, the reference model, the full-size
RTL with the feature-set flag, the self-checking testbench (twelve runs, all
passing, with directed runs for every case of both plan reviews), mutants and
coverage, the constraints of both modes, and the flow's stages from synthesis
to GDS: scan chains stitched by location, clock trees with the SRAM clocks on
the register tree and a leaf balance, repair at SS and FF, global and detailed
routing, filler, database, DEF, netlist and parasitics, and the GDS. The
project's own checks are in `checks/`: scan shift and four-state reset
simulations, SLVT share, utilization and outline, banned instances and the
ECO penalty per endpoint; each is shown to fail on a bad input in CI.

Open: a routed database and the whole sign-off run. Run r05 routed globally
with no overflow but with setup 80 ps short in the requantizer; its detailed
routing stalled at 6 violations and was stopped, and runs again with a bound
on its iterations. Run r06 showed that a four-stage requantizer (branch
`requant-pipeline`, commit e6cf750) meets setup at global routing with
19.8 ps to spare; it is not on main, because the routed and signed-off pass
has to come from one RTL. The port registers' clock arrival, hold at every
corner, the fast corner, shift-mode timing, IR drop, DRC and LVS have no
routed figures yet. The design is not signed off. `signoff/pending` lists
every open check with its figure. The RTL is not frozen.

## Targets and results

Placement figures come from run r05 (flow of commit 0107ff6, RTL of commit
faf456f), global routing figures from runs r05 and r06, and the bench
figures from commit 4f2b705. CI (`make ci`) passed 7 of 7 checks on a clean
clone of 4f2b705 in about 20 minutes.

| target | limit | measured | where |
|---|---|---|---|
| clock at SS | 938 ps | WNS -79.7 ps, TNS -419.5 ps at global routing (r05); +19.8 ps with the four-stage requantizer (r06) | runs r05, r06 |
| hold at SS and FF | no negative slack | -15.4 ps at global routing (r05), +6.6 ps (r06) | runs r05, r06 |
| placed cells | about 50,000, at most 100,000 | 62,171 placed, 77,779 with taps, clock, delay and hold buffers after the tree | run r05 |
| tile group cycles | at most 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 7.6% after placement | run r05 |
| starting utilization | 53% | 52.9% | run r03 |
| outline | 3:2, long side north to south | die 164.16 x 246.24 um, core 159.84 x 241.92 um | runs r03 to r05 |
| instances the kit update would ban | counted | 2,092 after placement | run r05 |
| ECO penalty per endpoint | covered by setup slack | 333 endpoints short, worst margin -103.2 ps, on the placed database of r03's flow | `checks/layout_figures.py penalty` |
| scan chains | 16, every chain flushes | 16 of 16 on the placed netlist | `checks/scan_shift.sh` in CI |
| control outputs after reset | never unknown | 5 of 5 on the placed netlist | `checks/reset_xprop.sh` in CI |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |
| IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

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
