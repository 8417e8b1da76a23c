# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

![routed layout, M2 to M7, run r07](runs/r07_layout.png)

The specification is in `doc/` ([spec](doc/spec.rst),
[interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst)), and the runs are recorded in
[runs/](runs/README.rst).

## Status

The RTL is frozen at commit 05ba676 (the four-stage requantizer). The
outline that its 52.92% starting utilization gave is fixed with it: die
164.70 x 247.05 um, core 160.38 x 242.73 um, long side north to south. A
later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the reference model, the full-size
RTL, the self-checking testbench (twelve runs, all passing, with directed
runs for every case of both plan reviews), mutants and coverage, the
constraints of both modes, and the flow from synthesis to GDS: scan chains
stitched by location, port buffers, clock trees with the SRAM clocks on the
register tree and a leaf balance, repair at SS and FF with a setup reserve
for the kit update, global and detailed routing, a post-route ECO, filler,
database, DEF, netlist, parasitics and GDS. The whole `signoff run
signoff/sce.toml --record` on run r07 passed 27 checks: bench, coverage,
mutants, gate-level simulation, size, equivalence, RTL, structure,
crossings, placement, macros, grid, power, IR drop, DRC, LVS, routing,
clocks, electrical, corners, parasitics, SDC, constraints, exceptions,
goals, design and lock. The project's own checks in `checks/` (scan shift,
four-state reset, SLVT share, utilization and outline, banned instances,
ECO penalty, gather latency) pass on the same layout, and each fails on a
bad input in CI.

Open, with its row in `signoff/pending`: hold is 5.97 ps short at FF on 65
endpoints and 2.50 ps at TT on 10, in both modes. Every miss is a scan-input
hop from one register's output straight into the next register's scan input,
in the MAC accumulators and the requantizer. The post-route ECO swaps
thresholds only, and found no more cells on those paths to slow. Its first
form inserted hold buffers, and the router that followed went over the whole
block and stopped on a pin without access (DRT-1231). The design is
therefore not signed off.

## Targets and results

Routed figures come from run r07 (flow of commit 024b0de with the
post-route ECO of the commit that records it, RTL of commit 05ba676) and
its `signoff run signoff/sce.toml --record`. CI (`make ci`) passed 7 of 7
checks on a clean clone of 024b0de in 17.5 minutes, beside a detailed
routing run, and on a clean clone of 9ab2f7b in 17.8 minutes.

| target | limit | measured | where |
|---|---|---|---|
| clock at SS | 938 ps | setup WNS +27.4 ps, TNS 0 | sign-off of r07 |
| hold at SS, TT and FF | no negative slack | +2.3 ps at SS, -2.50 ps at TT (10 endpoints), -5.97 ps at FF (65) | sign-off of r07 |
| shift mode | no negative slack | setup +758.7 ps, hold -5.97 ps at FF | sign-off of r07 |
| port registers | within 46.9 ps of the mean arrival | 25.2 ps | sign-off of r07 |
| clock pin slew at TT | at most 60 ps | 42.4 ps | sign-off of r07 |
| slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over (worst 309 ps against 320 at SS); every port buffered | sign-off of r07 |
| placed cells | about 50,000, at most 100,000 | 74,800 (53,892 logic cells) | sign-off of r07 |
| tile group cycles | at most 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 11.8% | `checks/layout_figures.py slvt`, r07 |
| starting utilization | 53% | 52.92% | `checks/layout_figures.py floorplan`, r07 |
| outline | 3:2, long side north to south | die 164.70 x 247.05 um | `checks/layout_figures.py floorplan`, r07 |
| instances the kit update would ban | counted | 2,051, four-input AOI/OAI at x1 | `checks/layout_figures.py banned`, r07 |
| ECO penalty per endpoint | covered by setup slack | 0 endpoints short, worst margin +9.5 ps, largest penalty 68.3 ps | `checks/layout_figures.py penalty`, r07 |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | `checks/scan_shift.sh`, r07 |
| control outputs after reset | never unknown | 5 of 5 on the final netlist | `checks/reset_xprop.sh`, r07 |
| power at TT | for IR | 95.9 mW, 74.0 mW of it in the macros | sign-off of r07 |
| IR drop | 3% per rail | 1.21% (8.5 mV) VDD, 0.91% VSS | sign-off of r07 |
| DRC, LVS, routing | clean | clean, 0 router violations | sign-off of r07 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | `signoff --only coverage` |

## Known misses

These are listed from the sign-off run of r07 and have no better test yet.

| check | miss |
|---|---|
| coverage | branch `rtl/sce_reset_sync.sv:29` (the scan-mode bypass of the reset synchronizer) is never taken by the bench |
| mutants, all | `rtl/sce_requant.sv:93`, `select_last` stuck at 0 in the lane select survives |
| mutants, all | `rtl/sce_ring_node.sv:224`, `ring_reset_n` stuck at 1 for `out_frame_q` survives |
| mutants, control | `rtl/sce_fill.sv:407`, `scale_write_q` inverted survives |
| mutants, control | `rtl/sce_clock_gate.sv:13`, lane 1's select gate enable stuck at 1 survives |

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
when the content of its inputs changes. After detailed routing, the stage
`make eco` repairs setup, hold and slew on the routed database's own
extraction and routes again when a net lost its wires. The flow gives the
registers whose paths hold cells that the kit update bans 40 ps of setup
reserve (`flow/eco_reserve.tcl`); sign-off's constraints don't carry it. `make checks` runs the project's own
checks on the final layout, and `make signoff` builds everything from a clean
checkout, runs those checks and then the whole `signoff run
signoff/sce.toml`. The design is flat, so there is no timing across a
hierarchy to sign off.
