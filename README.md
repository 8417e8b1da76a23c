# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of `LANES` output voxels it walks the 27 kernel offsets,
gathers each voxel's neighbour features from eight feature banks, multiplies
them by one output-channel group of four INT8 weights, accumulates in 32-bit
registers and writes the tile group back, requantized to INT8, as one 256-bit
beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V, 100 C,
with ten SRAM macros, full scan and clock gating. `LANES` is 6.

<img src="runs/r28_units.png" alt="final placement of run r28 by unit, macros named" width="420">

The routed layouts of run r28, M2 to M7, are
[runs/r28_layout.png](runs/r28_layout.png) (frozen design) and
[runs/r28_eco_layout.png](runs/r28_eco_layout.png) (kit-update ECO). The specification is in `doc/`
([spec](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [design review](doc/design_review.rst)),
and the runs are recorded in [runs/](runs/README.rst).

## Targets and results

Figures of both levels come from run r28: one `make signoff
SIGNOFF_FLAGS=--record` of commit 6f98e25 (RTL of commit 05ba676) from a
clean checkout, whose build folder started empty
([record](runs/r28_clean_checkout.rst)). It built the frozen design to GDS,
the kit-update ECO on that database, ran the own checks of both levels, and
both `signoff run signoff/sce.toml --record` and `signoff run
signoff/sce_eco.toml --record` end SIGNOFF PASS ([lines](runs/r28_signoff.txt),
[ECO](runs/r28_eco_signoff.txt)). Commits after 6f98e25 change no input of
either level's stages. Release 1.1 is `make signoff SIGNOFF_FLAGS=--release`
of commit 8e94325 on r28's build (run r29, tag `v1.1`,
[record](runs/r29_release.rst)): SIGNOFF PASS for both levels, every own
check passing. CI (`make ci`) passed 10 of 10 checks
on a clean clone of 32656c2 in 14.2 minutes; the commits after it change
only the README.

| target | limit | frozen design, r28 | kit-update ECO, r28 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +31.4 ps, TNS 0 | +21.0 ps on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +17.6, +10.4, +4.8 ps | +17.4, +10.8, +5.2 ps | sign-off |
| shift mode | no negative slack | setup +758.6 ps, hold +4.8 ps | setup +755.1 ps, hold +5.2 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 30.1 ps | 28.1 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 55.7 ps | 56.4 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 69,836 (53,892 logic cells) | 71,899 | sign-off |
| DRC, LVS, routing | clean | routing: no open, short or rule violation; LVS clean; the DRC check passes on the 85 windows that the deck ran | same | sign-off |
| power at TT | for IR | 97.5 mW, 74.0 mW of it in the macros, 9.0 mW in the clock network | 97.8 mW | sign-off |
| IR drop | 3% per rail | 1.21% (8.5 mV) on VDD, 1.13% on VSS | 1.21% (8.5 mV) on VDD, 1.17% on VSS | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 11.60% | 11.41% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.92%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,051, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | covered: no endpoint short, worst margin +20.9 ps after the trial replacement | measured loss after replacement: median 1.3 ps, loss/estimate median 1.03 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 15 (0.02%): 6 hold, 9 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |

The clock tree against the old one (r24), as the review of r07 asked
([record](runs/r26_r27_clock_tree.rst)); r28 built the same tree from a
clean checkout, and its stages up to the repair after the tree gave r27's
figures:

| figure | r07 | r24 | r27 | r28 |
|---|---|---|---|---|
| trees of `clk`, clock gates | two, 82 | two, 82 | one, 595 | one, 595 |
| mean clock arrival at SS, at FF | about 430 ps at SS | 368.1, 228.0 ps | 312.1, 190.9 ps | 311.9, 190.6 ps |
| port register skew at SS | 25.2 ps | 24.0 ps | 29.8 ps | 30.1 ps |
| leaf balance delay buffers | 1,919 | 1,921 | 1,253 | 1,253 |
| hold buffers: all, SRAM pins, scan hops, functional | 8,860; 2,677; 3,754; 922 | 7,849; 4,286; 1,393; 1,608 | 5,228; 2,844; 700; 1,396 | 5,228; 2,844; 700; 1,396 |
| placed cells | 74,800 | 73,759 | 69,840 | 69,836 |

## Status

**Closure is complete: one `make signoff` from a clean checkout (run r28)
signs off both levels, and every own check of each passes on the same
layout.** The recipe built the frozen design and the kit-update ECO from an
empty build folder in 3 hours 54 minutes, and `signoff run
signoff/sce.toml --record` and `signoff run signoff/sce_eco.toml --record`
end SIGNOFF PASS ([record](runs/r28_clean_checkout.rst),
[lines](runs/r28_signoff.txt), [ECO](runs/r28_eco_signoff.txt));
`signoff/pending` is empty. Every finding of the r07 review is closed
(finding 3, the clock tree, by r27; [design review](doc/design_review.rst)).
Release 1.1 (tag `v1.1` on commit 8e94325, run r29) is `make signoff
SIGNOFF_FLAGS=--release` on r28's build: both `signoff run --release` runs
end SIGNOFF PASS, `record` passes on both, and every own check passes in
the same run ([record](runs/r29_release.rst)).

r28 is a new layout of the flow that r27 signed off from a copy of r19's
build: its stages up to the repair after the tree gave r27's figures, and
detailed routing, which does not repeat between builds, gave 69,836 placed
cells against 69,840 and setup +31.4 against +30.6 ps at SS.

Closed: the specification and interface, the reference model, the full-size
RTL, the self-checking testbench (twelve runs, all passing, with directed
runs for every case of both plan reviews), mutants and coverage, the
constraints of both modes, and the flow from synthesis to GDS: scan chains
stitched by location, port buffers, one clock tree whose clock gates are
cloned by register group and built in with the registers, the SRAM clocks
on the register tree, a leaf balance, scan chains ordered again by clock
leaf, repair at SS, TT and FF with a setup reserve for the kit update,
global and detailed routing, a post-route ECO whose new cells' nets are
routed with every other wire held and checked in rounds, which also removes
a setup buffer in series where its views call for one, line-end patches,
the clean-up that routes again the nets of the markers the patches leave,
filler, database, DEF, netlist, parasitics and GDS. The kit update is built
by script (`make kit_update`), and the kit-update ECO replaces every banned
instance in place, repairs setup, hold and slew on the updated Liberty and
extraction at SS, TT and FF, routes and patches its changes, and routes
again the nets of the markers that the patches leave (`make eco_gds`).
`make handoff` builds and checks the hand-off views of either level; both
levels' views of r28 are built and pass their checks. The hand-off SDC now
counts each port budget from the late arrival (maximum delays) or the early
arrival (minimum delays) of the register that the mode's own SDC counts
from, as sign-off does, and a new check compares every port's setup and hold
slack under the hand-off SDC with the mode's own: on the views of r27
(rebuilt with it) and of r28, all 654 ports agree within 0.05 ps at every
mode and corner of both levels, and `func` setup at SS reads as sign-off
does, +31.4 ps (frozen) and +21.0 ps (ECO) on r28; on r27 it had read +8.7
and -0.7 ps before the change ([integration](doc/integration.rst),
Hand-off views). The integration notes take most figures from r19's views,
release 1.0's frozen level, with the old tree; their hand-off constraints
section takes r28's.

What r27 changed against r24 ([record](runs/r26_r27_clock_tree.rst)): the
tree builder put the 82 clock gates on a tree of their own, which shared
only the port buffer with the registers' tree, and padded the register
tree by 92 ps to match the gates' branches (run r25). Each gate is now
cloned by register group (595 ICGx4 gates of at most 16 registers within
20 um, `flow/gate_clones.tcl`), and stand-in flops let the builder build
them into the register tree; the leaf balance treats a gate as a leaf. The
first routed run, r26, failed sign-off on one item: the reset
synchronizer's flop, which has no scan twin, arrived 54.5 ps before the
mean at SS (limit 46.9), since the balance counted only scan flops and put
its leaf's delay on the scan flops alone. The balance now counts every
flop's clock pin (0b18080), and r27 signs off. The mean clock arrival fell
by 56 ps at SS, the hold buffers by 2,621, the delay buffers by 668 and the
placed cells by 3,919; the clock network's power rose by 1.7 mW.

Still open, none of it a sign-off item:

- The SRAM clock pins hang on the nearest leaf, about 10 ps after the mean
  register arrival at SS; 2,844 of r28's 5,228 hold buffers sit at SRAM
  input pins, whose setup slack at SS is 460 ps or more. A trial that hung
  them higher in the tree through buffers of their own was stopped at the
  repair after the tree: the pins came out no earlier, and hold repair did
  not converge ([record](runs/r28_clean_checkout.rst)). That hang is the
  next cause to take.
- The clock pin slew at TT reads 55.7 ps on r28 (57.9 on r27) against the
  60 ps limit, on a fill register behind one ICGx4 clone: the clones drive
  their registers directly.
- `flow/eco_route.tcl` holds each untouched net's wires from the wire path
  iterator, which skips patch shapes (RECT): a probe on the CI marker case
  (a patch added to a held net) saw the router route another net through
  that patch, and `check_drc` then found the short. The checks after each
  routing round would catch such a short, at the cost of further rounds;
  no run record shows one. Not fixed, since the fix changes an input of the
  post-route ECO and of every kit-update ECO stage.
- The CI case of the line-end patches and the clean-up (`marker_repair`) is
  a synthetic layout: its clean-up needs one round, so the step that hands
  a round's markers to the patches and the rejection of false markers at
  the checker's tile edges are not driven. `flow/eco_patch.tcl` and
  `eco/kit_reroute.tcl` repeat the wire-shape loop of `flow/eco_route.tcl`.
- The clean-up stage routes a clock net again where a marker names one, as
  it did the root net of lane 1's gated shadow clock in r21, and keeps the
  result without timing it; sign-off judges it (r21: no timing figure moved
  by more than 0.3 ps). In r28 the frozen level's clean-up routed no net,
  and the kit-update ECO's routed five nets again in one round.
- The post-route ECO removes a setup buffer on the views' slack alone and
  does not time the joined net before routing it; sign-off judges the
  result (r24: `idx_ready` from +11.3 to +23.8 ps at SS; r27 and r28
  removed none).
- Detailed routing does not repeat between builds: the clean checkout's
  differs from r09's after its first pass (1,979 against 1,931
  violations), so r19 is a new layout of the same flow, not a copy of r15,
  and r28 a new layout of r27's flow.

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
kit-update ECO's checks (`make eco_selftest`) and of the hand-off views
(`make handoff_selftest`), the line-end patches and the clean-up on a small
routed layout with known markers (`tests/marker_repair.py`), the flow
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
