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
RTL, the self-checking testbench (twelve runs, all passing), mutants and
coverage, the constraints of both modes, and the flow from synthesis through
detailed placement on the designed floorplan, with placed timing at SS within
3.5 ps of the period.

Open: scan stitching, the clock trees, routing, GDS and the whole sign-off
run, and with them hold, the fast corner, shift-mode timing, IR drop, DRC and
LVS. The design is not signed off. `signoff/pending` lists every open check
with its figure. The RTL is not frozen yet, so the outline is not locked.

## Targets and results

Figures come from commit 3c054ac (flow and RTL; run r03), and a clean clone of
33061b1 gave the same placement figures in CI; the bench figures hold
from commit e9bf1d2 on, with unchanged RTL. CI takes about 26 minutes, over its
20-minute aim, most of it in global placement.

| target | limit | measured | where |
|---|---|---|---|
| clock at SS | 938 ps | WNS -3.5 ps, TNS -26.2 ps after detailed placement, ideal clocks | run r03 |
| placed cells | about 50,000, at most 100,000 | 61,196 (LANES 6, the count nearest 50,000) | runs r01, r03 |
| tile group cycles | at most 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 5.7% | run r03 |
| starting utilization | 53% | 52.9% | run r03 |
| outline | 3:2, long side north to south | 164.16 x 246.24 um die | run r03 |
| local density (ECO room) | below 70% | 61.9% | run r03 |
| instances the kit update would ban | counted | 2,086 (four-input AOI/OAI at x1) | run r03 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |
| setup and hold at SS and FF, routed | no negative slack | not run yet | next pass |
| IR drop | 3% per rail | not run yet | next pass |
| DRC, LVS | clean | not run yet | next pass |

## Build and test

Tools: the installed `signoff` command is the project's sign-off (only
SIGNOFF PASS is signed off), with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all read in place.

The test command is `make ci` (run by `.ci/run`). It runs the model's self
test, the gather latency bench, the flow through detailed placement with its
floorplan check, `signoff run signoff/sce.toml --early` on the placed
database, and `signoff run signoff/sce.toml --only
lock,design,bench,coverage,mutants`, and closes with a count of passed and
failed checks.

`make place` builds the placed database under `build/flow/`. Each stage
saves its database and reruns only when the content of its inputs changes.
