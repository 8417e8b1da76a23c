# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

![final placement of run r07 by unit, macros named](runs/r07_units.png)

The routed layout of the same run, M2 to M7, is [runs/r07_layout.png](runs/r07_layout.png).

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

Also closed since r07: directed tests that kill one more mutant and take
the reset synchronizer's scan bypass (the three survivors are equivalent,
see Known misses); the hold-buffer breakdown of r07 by cause
([runs/r07_hold_buffers.txt](runs/r07_hold_buffers.txt)); the scan chains
ordered by clock leaf after the tree (`flow/scan_reorder.py`, on r07's tree
5,206 cross-leaf hops down to 1,597 and 3,339 hop buffers removed, shift
simulation 16 of 16); the post-route ECO at SS, TT and FF in both modes with
hold buffers that the router takes; the kit update built by script
(`make kit_update`) with the ECO's own checks and its sign-off
configuration `signoff/sce_eco.toml`; and the hand-off views of the frozen
level (`make handoff`: GDS, netlist, LEF, SPEF, Liberty at SS, TT and FF,
standalone SDC per mode and corner), checked on r07.

Open, with its row in `signoff/pending`: hold is 5.97 ps short at FF on 65
endpoints and 2.50 ps at TT on 10, in both modes, in the sign-off of r07.
Every miss is a scan-input hop from one register's output straight into the
next register's scan input, in the MAC accumulators and the requantizer.
Run r08 put 27 threshold swaps and 67 hold buffers on r07's routed database
and took the flow's hold to +5.0 ps at all three corners; the router took
the buffers without DRT-1231 but went over the whole block, and the run was
stopped in detailed routing, which was not converging, so it has no sign-off
([record](runs/r08_post_route_hold_buffers.rst)). The leaf-ordered chains and
the flow stages split for them have not had a routed run. The design is
therefore not signed off.

Open for the kit-update ECO: the ECO stage itself (replacing the 2,051
banned instances at their place and repairing on the updated kit), its
database, its sign-off and own checks, its hand-off views, and release 1.0.
The kit update, the checks, the sign-off configuration and the hand-off
make targets are in place and have run only on r07 and edited copies of it.
Timed on the updated kit before any ECO (sign-off's slack check with the corners
of `signoff/sce_eco.toml` on r07's database), r07 reads +19.0 ps of setup at SS
and -7.0 ps of hold at FF.

## Targets and results

Routed figures come from run r07 (flow of commit 024b0de with the
post-route ECO of commit 9ab2f7b, RTL of commit 05ba676) and its `signoff run
signoff/sce.toml --record`; the bench, coverage and mutant figures from
commit 56f8828. CI (`make ci`) passed 9 of 9 checks on a clean clone of
7551e9f in 21.9 minutes, over its 20-minute aim; the hand-off self-test and
the flow's placed-picture step are new in it.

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
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | `signoff --only mutants`, commit 56f8828 |
| coverage | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage`, commit 56f8828 |

## Known misses

Three mutants survive the bench of commit 56f8828 (`signoff run
signoff/sce.toml --only bench,coverage,mutants`). Each is equivalent under
every input that the interface allows, for the reason given.

| check | mutant | why no test can kill it |
|---|---|---|
| mutants, all | `rtl/sce_ring_node.sv:224`, `ring_reset_n` stuck at 1 for `out_frame_q` | `out_frame_q` loads `in_live_q` at every edge, and the ring reset clears `in_live_q`, so two reset edges clear `out_frame_q` as well, and `ring_out_frame` is held low through the reset. Every allowed ring reset gives at least two edges: four `ring_clk` edges low, and two more through the synchronizer in functional mode. The mutant differs only after a one-edge reset in test mode, which the interface does not allow. |
| mutants, control | `rtl/sce_fill.sv:407`, `scale_write_q` inverted | The mutant writes the last scale beat again into the set that already holds it, and the real write comes a cycle late. A scale set is read only after its packet's full flag, a swap and a closing step of seven stages, so no read can see the late write. Both readings of the inversion pass the whole bench. |
| mutants, control | `rtl/sce_clock_gate.sv:13`, lane 1's select gate always open | The only reader of `feature_q` is the product register, whose gate opens one cycle after the select gate, so it always reads a value taken under the select gate. During reset both gates are forced open. The open gate costs power only. |

## Build and test

Tools: the installed `signoff` command is the project's sign-off (only
SIGNOFF PASS is signed off), with Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, all read in place.

The test command is `make ci` (run by `.ci/run`). It runs the model's self
test, the gather latency bench, the self-tests of the layout checks and of the
kit-update ECO's checks (`make eco_selftest`), the flow
through detailed placement with its floorplan check, the scan shift and reset
simulations on the placed netlist and on broken copies of it, `signoff run
signoff/sce.toml --early` on the placed database, and `signoff run
signoff/sce.toml --only lock,design,bench,coverage,mutants`, and closes with
a count of passed and failed checks.

`make place` builds the placed database under `build/flow/`, and `make gds`
the routed database and GDS. Each stage saves its database and reruns only
when the content of its inputs changes. The clock-tree stage is split in
three: the tree and its leaf balance (`8_1_tree`), the scan chains ordered
again by clock leaf (`8_2_scan_reorder`), and setup and hold repair
(`8_cts`). After detailed routing, the stage `make eco` times SS, TT and FF
on the routed database's own extraction, in func with the scan enable free
and with shift's hold misses listed by a session of their own; it swaps
thresholds, puts a buffer at each hold endpoint still short, legalizes the
new buffers with every other cell locked, and routes their nets again.
`make kit_update` builds the updated kit of the kit-update ECO under
`build/eco/kit` from the installed platform (`flow/kit_update.py`), and
`make eco_checks` holds an ECO database to the frozen one
(`checks/eco_figures.py`). `make handoff` builds the hand-off views of a routed level
(`LEVEL=frozen`, the default, or `LEVEL=eco`) under `build/handoff/`, and
`make handoff_check` opens each view and times the netlist with it; the
integration notes give the conditions of each view. The flow gives the
registers whose paths hold cells that the kit update bans 40 ps of setup
reserve (`flow/eco_reserve.tcl`); sign-off's constraints don't carry it. `make checks` runs the project's own
checks on the final layout, and `make signoff` builds everything from a clean
checkout, runs those checks and then the whole `signoff run
signoff/sce.toml`. The design is flat, so there is no timing across a
hierarchy to sign off.
