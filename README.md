# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

<img src="runs/r19_units.png" alt="final placement of run r19 by unit, macros named" width="420">

The routed layouts of run r24, M2 to M7, are
[runs/r24_layout.png](runs/r24_layout.png) (frozen design) and
[runs/r24_eco_layout.png](runs/r24_eco_layout.png) (kit-update ECO). The specification is in `doc/`
([spec](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [design review](doc/design_review.rst)),
and the runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures of the frozen design come from run r24: commit 6347aa4 in a copy of
the build of run r19 (one `make signoff` of 9260e5e from a clean checkout,
RTL of commit 05ba676). Its stages up to detailed routing were r19's, up to
date; the post-route ECO, the line-end patches, the new clean-up stage
`10_reroute` and the final stages ran again, and `signoff run
signoff/sce.toml --record` ends SIGNOFF PASS ([record](runs/r24_penalty_closure.rst),
[lines](runs/r24_signoff.txt)).
Figures of the kit-update ECO come from the same run: `make eco_gds` of
6347aa4 on r24's frozen database, with `signoff run signoff/sce_eco.toml
--record`, which ends SIGNOFF PASS ([lines](runs/r24_eco_signoff.txt)).
Release 1.0 is `make signoff SIGNOFF_FLAGS=--release` of commit 917cdcd
(runs r19 to r22, [record](runs/r22_release.rst)); r24 is not a release. CI
(`make ci`) passed 9 of 9 checks on a clean clone of 6347aa4 in 12.1
minutes; the commits after it change only records and docs.

| target | limit | frozen design, r24 | kit-update ECO, r24 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +23.8 ps, TNS 0 | +12.4 ps on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +12.3, +6.5, +3.0 ps | +13.0, +9.0, +4.8 ps | sign-off |
| shift mode | no negative slack | setup +760.1 ps, hold +3.0 ps | setup +756.8 ps, hold +4.8 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 24.0 ps | 24.4 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 42.1 ps | 42.4 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 73,759 (53,892 logic cells) | 75,829 | sign-off |
| DRC, LVS, routing | clean | clean: no routing marker, LVS clean, no DRC marker on the 85 windows the deck ran | clean: no routing marker, LVS clean, no DRC marker on the 85 windows | sign-off |
| power at TT | for IR | 95.8 mW, 74.0 mW of it in the macros | 96.1 mW | sign-off |
| IR drop | 3% per rail | 1.22% (8.6 mV) | 1.23% (8.6 mV) | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 12.13% | 11.96% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.92%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,051, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | covered: worst margin +10.2 ps on `idx_ready` (slack 21.4, penalty 11.2 ps); r19 failed it by 2.1 ps | measured loss (r20, the same database after replacement): median 1.5 ps, loss/estimate median 1.02 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 27 (0.04%): 23 hold, 4 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |


## Status

**The frozen design of run r24 is signed off, and every own check of it
passes, the ECO penalty included.** `signoff run signoff/sce.toml --record`
ends SIGNOFF PASS ([lines](runs/r24_signoff.txt)), and `signoff/pending` is
empty. The kit-update ECO on r24's frozen database ends SIGNOFF PASS too
([lines](runs/r24_eco_signoff.txt)), and every own check of it passes.
Neither level of r24 has run with `--release`. Release 1.0 (tag `v1.0` on commit 917cdcd, runs r19 and
r21) stays the last release. The lower-insertion clock tree of the r07
review (finding 3) is designed and tried to global routing on the branch
`clock-tree` (run r25), but it is not routed in detail or signed off, so
main keeps the old tree and closure is not complete.

How r24 was built: the stages up to detailed routing are those of run r19,
built by one `make signoff` of 9260e5e in a clone whose build folder started
empty. Commit 1c14b74 changes only an input of the post-route ECO
(`ECO_UNBUFFER_MARGIN`), and 6347aa4 adds the stage `10_reroute` after the
line-end patches, so in a copy of that build the post-route ECO and every
stage after it ran again. Detailed routing does not repeat between builds,
so a new clean build would give a new layout of the same flow, which has
not been signed off.

Closed: the specification and interface, the reference model, the full-size
RTL, the self-checking testbench (twelve runs, all passing, with directed
runs for every case of both plan reviews), mutants and coverage, the
constraints of both modes, and the flow from synthesis to GDS: scan chains
stitched by location, port buffers, clock trees with the SRAM clocks on the
register tree and a leaf balance, scan chains ordered again by clock leaf,
repair at SS, TT and FF with a setup reserve for the kit update, global and
detailed routing, a post-route ECO whose new cells' nets are routed with
every other wire held and checked in rounds, which also removes a setup
buffer in series where its views call for one, line-end patches, the
clean-up that routes again the nets of the markers the patches leave, filler,
database, DEF, netlist, parasitics and GDS. The kit update is built by
script (`make kit_update`), and the kit-update ECO replaces every banned
instance in place, repairs setup, hold and slew on the updated Liberty and
extraction at SS, TT and FF, routes and patches its changes, and routes
again the nets of the markers that the patches leave (`make eco_gds`).
`make handoff` builds and checks the hand-off views of either level; they
were built on r19 and r21 and pass their checks, and the integration notes
take their figures from r19's, release 1.0's frozen level. The frozen views
of r24 are built and pass their checks too. The ECO-penalty check of the
frozen design passes on r24 (it failed on r19 by 2.1 ps).

What r24 changed against r19 ([record](runs/r24_penalty_closure.rst)): r19
failed its ECO-penalty check on `idx_ready` by 2.1 ps, a port path from the
reset synchronizer at the south edge to the north edge whose cells were all
SLVT already, so the post-route ECO's threshold swaps could not mend it. The
frozen ECO now removes, as the kit-update ECO did, a buffer in series on the
worst path of an endpoint under its views' setup margin; read on r19's
routed database, the rule takes only the BUFx6f before `idx_ready`'s port
buffer. Setup at SS on `idx_ready`, the worst endpoint, rose from +11.3 to
+23.8 ps and its penalty margin to +10.2 ps. The first sign-off of r24 then
failed routing at one place, an end-of-line pair on M3 that the ECO's routing left and the line-end patches
could not mend, so the kit-update ECO's clean-up (`eco/kit_reroute.sh`)
now runs on the frozen level as stage `10_reroute`: it confirmed the 4
markers, routed their 3 nets again, patched what they left, and found none
after one round.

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

- **The lower-insertion clock tree** of the r07 review (finding 3) is
  designed but not on main. Run r25 ([record](runs/r25_clock_gates.rst))
  found the cause of the high insertion: the tree builder puts the 82 clock
  gates on a tree of their own, which shares only the port buffer with the
  registers' tree, and pads the register tree by 92 ps to match the gates'
  branches (up to 195 ps below the requantizer's gates). The branch
  `clock-tree` clones each gate by register group and builds the gates into
  the register tree through stand-in flops. On r19's placement at global
  routing it reads setup +19.1 ps against -33.2, the latest sink at 395
  against 447 ps at SS, 5,004 hold buffers against 7,849 and 1,253 delay
  buffers against 1,921. It has not been routed in detail or signed off,
  and the SRAM clock pins still hang on the nearest leaf, where 2,702 of its
  hold buffers sit. Signed-off figures here keep the old tree: sign-off
  reads the mean clock arrival at 368 ps at SS on r24.
- The hand-off SDC counts port budgets from the mean clock arrival and reads
  setup -0.6 ps at SS on r24's views (-13.0 on r19's, -13.3 on r21's),
  where sign-off reads +23.8 ps (+11.3, +11.95); the integration notes still
  give release 1.0's figures, from r19.
- No CI case drives the line-end patch stage (`flow/eco_patch.sh`) or the
  clean-up stage (`eco/kit_reroute.sh`, now in both levels); both have run
  only in the builds of the run records. `flow/eco_patch.tcl` and
  `eco/kit_reroute.tcl` repeat the wire-shape loop of `flow/eco_route.tcl`.
- The clean-up stage routes a clock net again where a marker names one, as
  it did the root net of lane 1's gated shadow clock in r21, and keeps the
  result without timing it; sign-off judges it (r21: no timing figure moved
  by more than 0.3 ps). In r24's frozen level it named no clock net.
- The post-route ECO removes a setup buffer on the views' slack alone and
  does not time the joined net before routing it; sign-off judges the
  result (r24: `idx_ready` from +11.3 to +23.8 ps at SS).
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
markers name (`flow/eco_route.sh`); it fails on an open net. The line-end
patches (`10_patch`, `flow/eco_patch.sh`) and the clean-up of the markers
they leave (`10_reroute`, `eco/kit_reroute.sh`, as in the kit-update ECO)
follow, then `11_final` and `12_gds`.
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
