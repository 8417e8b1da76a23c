# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

![final placement of runs r13 and r15 by unit, macros named](runs/r13_units.png)

The routed layout of runs r13 and r15 (r15 differs by threshold swaps only), M2 to M7, is [runs/r13_layout.png](runs/r13_layout.png), and that of r07 [runs/r07_layout.png](runs/r07_layout.png).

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
register tree and a leaf balance, scan chains ordered again by clock leaf,
repair at SS, TT and FF with a setup reserve for the kit update, global and
detailed routing, a post-route ECO with line-end patches, filler, database,
DEF, netlist, parasitics and GDS. **The frozen design is signed off: `signoff
run signoff/sce.toml --record` on run r15 ends SIGNOFF PASS, 28 checks
passed** ([record](runs/r15_closure.rst), [sign-off lines](runs/r15_signoff.txt)),
with no routing marker, no DRC marker on the windows the deck ran, LVS
clean, and setup and hold met at SS, TT and FF in both modes. The project's
own checks in `checks/` (scan shift, four-state reset, SLVT share,
utilization and outline, banned instances, ECO penalty, gather latency) each
fail on a bad input in CI, and all pass on r15.

Also closed since r07: directed tests that kill one more mutant and take
the reset synchronizer's scan bypass (the three survivors are equivalent,
see Known misses); the hold-buffer breakdown of r07 by cause
([runs/r07_hold_buffers.txt](runs/r07_hold_buffers.txt)); the scan chains
ordered by clock leaf after the tree (`flow/scan_reorder.py`, on r07's tree
5,206 cross-leaf hops down to 1,597 and 3,339 hop buffers removed, shift
simulation 16 of 16); the post-route ECO at SS, TT and FF in both modes with
hold buffers that the router takes, routed with every untouched wire held; the kit update built by script
(`make kit_update`) with the ECO's own checks and its sign-off
configuration `signoff/sce_eco.toml`; and the hand-off views of the frozen
level (`make handoff`: GDS, netlist, LEF, SPEF, Liberty at SS, TT and FF,
standalone SDC per mode and corner), checked on r11.

Since r07, run r09 rebuilt the design from synthesis with repair at SS, TT
and FF from the clock tree on, hold repaired again on the legalized placement
at global routing, and the leaf-ordered scan chains. Its post-route ECO takes
the hold and setup misses of each mode and corner from a session of its own,
gives a net whose slew a threshold swap can't mend a repeater, and routes
only the nets of its new cells, with every other wire held as special wiring
(`flow/eco_route.tcl`). Since the router does not check corner spacing and
end-of-line keep-out against held wires, each routing round is checked with
every net regular, and the nets of its markers are routed again in the next
round (`flow/eco_route.sh`). Run r11 was that ECO on r09's routed database,
with 52 corner-spacing and end-of-line markers left beside its new wires
([record](runs/r11_closure.rst)). Run r13 is the same ECO with two changes
([record](runs/r13_closure.rst)): its timing sessions read the extraction
before the SDC, so that the port budgets count from the register that
sign-off takes as the mean clock arrival, and a new stage
(`flow/eco_patch.sh`, `10_patch`) mends each corner-spacing marker that the
rounds leave by extending one of its two line ends along its track until the
two overlap, keeping a patch only where the router's own check of the tile
finds the marker gone and nothing new beside it. The rounds took the
markers on the ECO's nets from 97 to 37, the stage patched all 22
corner-spacing ones, and sign-off found no routing or DRC marker: setup
+11.5 ps at SS, hold +4.4 ps at FF. On r13 the ECO-penalty own check failed
by 3.7 ps on two of the writeback's output registers, which the flow's setup
reserve for the kit update leaves out; run r15 ([record](runs/r15_closure.rst))
gives the ECO's single-corner views a setup margin of 20 ps, which swapped
the worst paths to 14 endpoints a step faster: setup +15.5 ps at SS, and
every own check passes (ECO-penalty worst margin +2.8 ps).

Still open for the frozen level: the lower-insertion clock tree of the r07
review is not designed; the sign-off of r15 ran on the build of `make gds`,
which reused the stages up to detailed routing from r09 (their inputs are
unchanged), and no `make signoff` from a clean checkout has run. The
hand-off SDC, which counts port budgets from the mean clock arrival, reads
setup -10.0 ps at SS on `idx_ready` on r15's views, whose launching register
arrives about 18 ps after the mean; the integration notes give the top that
figure. The hand-off views of r15 are built (`make handoff`) and their
checks pass.

The kit-update ECO of record is run r16, on r15's database
([record](runs/r16_kit_eco.rst), [sign-off lines](runs/r16_signoff.txt)):
`make kit_update` builds the updated kit, and `make eco_gds` replaces all
2,051 banned instances by 4,102 cells at their place, routes them in one
checked round, repairs hold and slew on the updated Liberty and extraction
(9 hold buffers, 8 threshold swaps), patches the line ends that the routing
leaves too close (759 markers: every corner-spacing one, and every
end-of-line one between two nets, by moving the router's minimum-area patch
to the far end of its line), and writes the database and GDS. Apart from the
in-place replacements it changed 17 instances, 0.02% of the frozen ones
(`make eco_checks`); every own check passes on it (`make eco_own_checks`),
and `make handoff LEVEL=eco` builds its hand-off views. Its sign-off passes
28 checks, routing, drc and lvs among them (r12 had 779 routing markers, 303
DRC markers and 2 shorts). `make eco_penalty` (run r12) measures each
endpoint's setup loss against the frozen design's estimate: pessimistic in
the median (0.56), but short on 5,043 endpoints and on almost every port.

Open for the kit-update ECO, with its row in `signoff/pending`: setup -0.96
ps at SS on `idx_ready`, whose path from the reset synchronizer is SLVT
throughout, so that no threshold swap can mend it; the kit update costs it
about 14.4 ps against an estimate of 10.5. The repair's views on the database
after replacement read it above 5 ps and, on the final database, -0.96 ps as
sign-off does; the cause of the difference is not found. The ECO level is
therefore not signed off, `signoff run --release` has not been run, and
there is no release 1.0 and no tag. No clean-checkout `make signoff` of both
levels has run: the frozen flow takes about three hours to GDS and the
kit-update ECO about one more.

## Targets and results

Routed figures of the frozen design come from run r15 (flow of commit
ad53a89 to detailed routing, post-route ECO of commit 4432032, line-end
patches of commit 45a8e6b, RTL of commit 05ba676): its `signoff run signoff/sce.toml --record`,
which ends SIGNOFF PASS, and the own checks from `make checks` on the same
build; the bench, coverage and mutant figures from commit
56f8828. CI (`make ci`) passed 9 of 9 checks on a clean clone of befce7d in
13.4 minutes.

| target | limit | measured | where |
|---|---|---|---|
| clock at SS | 938 ps | setup WNS +15.5 ps, TNS 0 | sign-off of r15 |
| hold at SS, TT and FF | no negative slack | +11.6 ps at SS, +6.1 ps at TT, +4.4 ps at FF | sign-off of r15 |
| shift mode | no negative slack | setup +761.8 ps, hold +4.4 ps at FF | sign-off of r15 |
| port registers | within 46.9 ps of the mean arrival | 24.6 ps | sign-off of r15 |
| clock pin slew at TT | at most 60 ps | 42.2 ps | sign-off of r15 |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | sign-off of r15 |
| placed cells | about 50,000, at most 100,000 | 73,760 (53,892 logic cells) | sign-off of r15 |
| tile group cycles | at most 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 12.14% | `checks/layout_figures.py slvt`, r15 |
| starting utilization | 53% | 52.92% | `checks/layout_figures.py floorplan`, r15 |
| outline | 3:2, long side north to south | die 164.70 x 247.05 um | `checks/layout_figures.py floorplan`, r15 |
| instances the kit update would ban | counted | 2,051, four-input AOI/OAI at x1 | `checks/layout_figures.py banned`, r15 |
| ECO penalty per endpoint | covered by setup slack | every endpoint covered, worst margin +2.8 ps, largest penalty 78.8 ps | `checks/layout_figures.py penalty`, r15 |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | `checks/scan_shift.sh`, r15 |
| control outputs after reset | never unknown | 5 of 5 on the final netlist | `checks/reset_xprop.sh`, r15 |
| power at TT | for IR | 95.8 mW, 74.0 mW of it in the macros | sign-off of r15 |
| IR drop | 3% per rail | 1.22% (8.6 mV) | sign-off of r15 |
| DRC, LVS, routing | clean | clean: no routing marker, LVS clean, no DRC marker on the 85 windows the deck ran | sign-off of r15 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | `signoff --only mutants`, commit 56f8828 |
| coverage | 90% lines and branches | 100% lines, 100% branches | `signoff --only coverage`, commit 56f8828 |

The kit-update ECO, run r16 (stages of commit 45a8e6b, on r15's database),
from its `signoff run signoff/sce_eco.toml` and `make eco_own_checks`:

| target | limit | measured | where |
|---|---|---|---|
| clock at SS, updated kit | 938 ps | setup WNS -0.96 ps on `idx_ready` (open) | sign-off of r16 |
| hold at SS, TT and FF | no negative slack | +14.7 ps at SS, +8.2 ps at TT, +3.9 ps at FF | sign-off of r16 |
| shift mode | no negative slack | setup +758.6 ps, hold +3.9 ps at FF | sign-off of r16 |
| banned instances | none | 0 | `checks/eco_figures.py`, r16 |
| changed instances outside the ban | at most 10% | 17 (0.02%): 9 hold buffers, 6 hold swaps, 2 slew swaps | `checks/eco_figures.py`, r16 |
| ports, pins, outline, clock tree | kept | kept | sign-off `frozen` of r16 |
| slew, capacitance | Liberty and SDC limits | none over | sign-off of r16 |
| SLVT share | at most 32% | 11.96% | `checks/layout_figures.py slvt`, r16 |
| scan chains, reset | 16 flush, 5 known | 16 of 16, 5 of 5 | `make eco_own_checks`, r16 |
| placed cells | at most 100,000 | 75,820 | sign-off of r16 |
| power at TT, IR drop | for IR; 3% per rail | 96.1 mW; 1.23% | sign-off of r16 |
| DRC, LVS, routing | clean | clean: no routing marker, LVS clean, no DRC marker on the 85 windows the deck ran | sign-off of r16 |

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
on the routed database's own extraction, in func with the scan enable free,
and lists the hold misses of func and shift at each corner from a session of
its own (`flow/eco_views.sh`); it swaps thresholds, puts a buffer at each hold
endpoint still short, legalizes the new buffers with every other cell locked,
and routes their nets in rounds, each in a session of its own from a DEF with
every other wire held as special wiring (`flow/eco_route.tcl`), each checked
with every net regular in vertical strips, the next routing the nets that the
markers name (`flow/eco_route.sh`); it fails on an open net.
`make kit_update` builds the updated kit of the kit-update ECO under
`build/eco/kit` from the installed platform (`flow/kit_update.py`), and
`make eco_gds` runs the kit-update ECO on the frozen database in four
stages under `build/eco/`: `eco_1_replace` (`eco/kit_replace.tcl`: each
banned instance becomes an AND-OR or OR-AND cell and an inverter at its place,
legalized with every other cell locked, and routed as above), `eco_2_repair`
(`flow/eco.tcl` on the updated Liberty and extraction, without the flow's
setup reserve), `eco_3_final` (`eco/kit_final.tcl`: filler, database, netlist
and parasitics) and `eco_4_gds`. `make eco_checks` holds the ECO database to
the frozen one (`checks/eco_figures.py`), `make eco_penalty` holds each
endpoint's setup loss after replacement to the frozen design's estimate
(`checks/penalty_compare.py`), and `make eco_own_checks` adds
every own check of the frozen design on the ECO database. `make handoff` builds the hand-off views of a routed level
(`LEVEL=frozen`, the default, or `LEVEL=eco`) under `build/handoff/`, and
`make handoff_check` opens each view and times the netlist with it; the
integration notes give the conditions of each view. The flow gives the
registers whose paths hold cells that the kit update bans 40 ps of setup
reserve (`flow/eco_reserve.tcl`); sign-off's constraints don't carry it. `make checks` runs the project's own
checks on the final layout, and `make signoff` builds both levels from a clean
checkout, runs the own checks of each and then the whole `signoff run
signoff/sce.toml` and `signoff run signoff/sce_eco.toml`. The design is flat, so there is no timing across a
hierarchy to sign off.
