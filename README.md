# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

<img src="runs/r19_units.png" alt="final placement of run r19 by unit, macros named" width="420">

The routed layout of the kit-update ECO, M2 to M7, is
[runs/r21_layout.png](runs/r21_layout.png). The specification is in `doc/`
([spec](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [design review](doc/design_review.rst)),
and the runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures of the frozen design come from run r19, one `make signoff` of commit
9260e5e from a clean checkout (RTL of commit 05ba676), with its `signoff run
--record` ([record](runs/r19_r20_release.rst)). Figures of the kit-update ECO
come from run r21: the same build, moved to commit a2789d1, whose new stage
`eco_2_reroute` and the stages after it ran, with `signoff run --record`
([record](runs/r21_kit_eco_reroute.rst)). Both levels end SIGNOFF PASS.
Release 1.0 is `make signoff SIGNOFF_FLAGS=--release` of commit 917cdcd in
that build ([record](runs/r22_release.rst)). CI (`make ci`) passed 9 of 9 checks on a clean clone of ad4af76 in 12.2 minutes (and of a2789d1 in 13.7); the commits after ad4af76 change only records and docs.

| target | limit | frozen design, r19 | kit-update ECO, r21 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +11.3 ps, TNS 0 | +11.95 ps on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +12.3, +6.3, +3.1 ps | +14.0, +9.2, +4.9 ps | sign-off |
| shift mode | no negative slack | setup +760.1 ps, hold +3.1 ps | setup +756.8 ps, hold +4.9 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 24.0 ps | 24.1 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 42.1 ps | 42.4 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 73,760 (53,892 logic cells) | 75,829 | sign-off |
| DRC, LVS, routing | clean | clean: no routing marker, LVS clean, no DRC marker on the 85 windows the deck ran | clean: no routing marker, LVS clean, no DRC marker on the 85 windows | sign-off |
| power at TT | for IR | 95.8 mW, 74.0 mW of it in the macros | 96.1 mW | sign-off |
| IR drop | 3% per rail | 1.22% (8.6 mV) | 1.23% (8.6 mV) | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 12.13% | 11.96% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.92%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,051, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | **fails** on `idx_ready` by 2.1 ps (slack 9.0, penalty 11.0 ps); every other endpoint covered | measured loss (r20, the same database after replacement): median 1.5 ps, loss/estimate median 1.02 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 28 (0.04%): 1 setup, 24 hold, 3 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |


## Status

**Both levels are signed off, and release 1.0 is tagged `v1.0` on commit
917cdcd.** The frozen design (run r19) and the kit-update ECO on its
database (run r21) each end SIGNOFF PASS, with `--record` and with
`--release` ([frozen lines](runs/r19_signoff.txt), [ECO
lines](runs/r21_signoff.txt), [release](runs/r22_release.rst)), and
`signoff/pending` is empty. Every own check of the ECO database passes.
One own check of the frozen design fails (the ECO penalty on `idx_ready`,
below), and the lower-insertion clock tree of the r07 review is not
designed, so closure is not complete.

How the release was built: the stages of both levels up to the ECO's
line-end patches were built by one `make signoff` of 9260e5e in a clone
whose build folder started empty (runs r19 and r20). Commit a2789d1 adds
the stage `eco_2_reroute`, and leaves every input of the earlier stages as
it was, so in the same build only that stage and the ones after it ran.
The release run then found every stage up to date. Detailed routing does
not repeat between builds, so a new clean build would give a new layout of
the same flow, which has not been signed off.

The RTL is frozen at commit 05ba676 (the four-stage requantizer), with the
outline that its 52.92% starting utilization gave: die 164.70 x 247.05 um,
core 160.38 x 242.73 um, long side north to south.

Closed: the specification and interface, the reference model, the full-size
RTL, the self-checking testbench (twelve runs, all passing, with directed
runs for every case of both plan reviews), mutants and coverage, the
constraints of both modes, and the flow from synthesis to GDS: scan chains
stitched by location, port buffers, clock trees with the SRAM clocks on the
register tree and a leaf balance, scan chains ordered again by clock leaf,
repair at SS, TT and FF with a setup reserve for the kit update, global and
detailed routing, a post-route ECO whose new cells' nets are routed with
every other wire held and checked in rounds, line-end patches, filler,
database, DEF, netlist, parasitics and GDS. The kit update is built by
script (`make kit_update`), and the kit-update ECO replaces every banned
instance in place, repairs setup, hold and slew on the updated Liberty and
extraction at SS, TT and FF, routes and patches its changes, and routes
again the nets of the markers that the patches leave (`make eco_gds`).
`make handoff` builds and checks the hand-off views of either level; they
were built on r19 and r21 and pass their checks, and the integration notes
take their figures from r19's.

What r21 changed against r20 ([record](runs/r21_kit_eco_reroute.rst)): r20
left 16 routing markers at five places, end of line between two nets on M2
to M5 and a corner spacing on M4. The ECO routes its nets with every other
wire held as special wiring, and the router's checks against special wiring
leave out those rules; at each place the line-end patches made a new marker
with a third wire. The new stage checks the block in strips, confirms each
marker with a check of a 3 um box centred on it (the strips read 659
markers, most at the checker's own tiles' edges, and the centred checks
kept the 16 that sign-off counts), routes again the nets that the markers
name, and patches what their new wires leave. Two rounds took the 16 to 1
and then 0. Routing all 546 nets within 1 um of the markers, tried first,
made about 300 new corner-spacing markers along the long nets among them.

Still open:

- **ECO-penalty own check of the frozen design fails on r19**, by 2.1 ps on
  `idx_ready`: 9.0 ps of setup slack at SS against a wire penalty of 11.0
  ps (r15 had 13.4 ps and passed). The frozen flow's setup reserve covers
  registers whose paths hold banned cells, and this port path holds none.
  The kit-update ECO mends the path (sign-off of r21 meets setup), but the
  frozen design does not carry the slack that the check asks of it. A fix
  would give port paths the wire part of the reserve; that changes an input
  of every stage, so it needs a new build of both levels and a new sign-off.
- **The lower-insertion clock tree** of the r07 review (finding 3) is not
  designed: sign-off reads the mean clock arrival at 368 ps at SS on r19
  (39% of the period), and the leaf balance and the hold buffers it causes
  stand. The tree builder's own options, tried in run r23
  ([study](runs/r23_tree_trials.rst)), leave the latest sink at about 449
  ps at the tree stage.
- The hand-off SDC counts port budgets from the mean clock arrival and reads
  setup -13.0 ps at SS on `idx_ready` on r19's views (-13.3 on r21's), where
  sign-off reads +11.3 ps (+11.95 ps); the integration notes give the top
  that figure.
- No CI case drives the line-end patch stage (`flow/eco_patch.sh`) or the
  ECO's clean-up stage (`eco/kit_reroute.sh`); both have run only in the
  builds of the run records. `flow/eco_patch.tcl` and `eco/kit_reroute.tcl`
  repeat the wire-shape loop of `flow/eco_route.tcl`.
- The clean-up stage routes a clock net again where a marker names one, as
  it did the root net of lane 1's gated shadow clock in r21, and keeps the
  result without timing it; sign-off judges it (r21: no timing figure moved
  by more than 0.3 ps).
- Detailed routing does not repeat between builds: the clean checkout's
  differs from r09's after its first pass (1,979 against 1,931
  violations), so r19 is a new layout of the same flow, not a copy of r15.

## Known misses

Three mutants survive the bench (the mutants check of the sign-off runs of r19, r20 and r21, and `signoff run
signoff/sce.toml --only bench,coverage,mutants` of commit 56f8828). Each is equivalent under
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
`make eco_gds` runs the kit-update ECO on the frozen database in six
stages under `build/eco/`: `eco_1_replace` (`eco/kit_replace.tcl`: each
banned instance becomes an AND-OR or OR-AND cell and an inverter at its place,
legalized with every other cell locked, and routed as above), `eco_2_repair`
(`flow/eco.tcl` on the updated Liberty and extraction, without the flow's
setup reserve), `eco_2_patch` (line-end patches, `flow/eco_patch.sh`),
`eco_2_reroute` (`eco/kit_reroute.sh`: the markers left, each confirmed by a
check centred on it, have their nets routed again in rounds and patched),
`eco_3_final` (`eco/kit_final.tcl`: filler, database, netlist and
parasitics) and `eco_4_gds`. `make eco_checks` holds the ECO database to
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
signoff/sce.toml` and `signoff run signoff/sce_eco.toml`, with
`SIGNOFF_FLAGS=--record` or `--release` (one at a time) passed to both. The design is flat, so there is no timing across a
hierarchy to sign off.
