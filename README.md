# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of six output voxels it walks the 27 kernel offsets, gathers
the neighbour features from eight feature banks, multiplies them by INT8
weights, accumulates in 32 bits and writes each tile group back as one
256-bit beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V,
100 C, with ten SRAM macros, full scan and clock gating, and the late kit
update is taken as an ECO on the frozen database.

<img src="runs/r30_units.png" alt="final placement of run r30 by unit, macros named" width="360">

Routed layouts of run r30: [frozen design](runs/r30_layout.png), [kit-update ECO](runs/r30_eco_layout.png).
Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [flow](doc/flow.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).

## Targets and results

Figures of both levels come from run r30, one `make signoff
SIGNOFF_FLAGS=--record` of commit 649234c from a clean checkout whose build
folder started empty, 4 hours 3 minutes at eight threads
([record](runs/r30_clean_checkout.rst), sign-off lines of the
[frozen design](runs/r30_signoff.txt) and the [ECO](runs/r30_eco_signoff.txt)).
The commits after 649234c change no input of either level's stages.

| target | limit | frozen design, r30 | kit-update ECO, r30 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +30.7 ps, TNS 0 | +20.1 ps on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +18.3, +11.1, +4.2 ps | +17.8, +11.1, +5.0 ps | sign-off |
| shift mode | no negative slack | setup +758.8 ps, hold +4.2 ps | setup +755.4 ps, hold +5.0 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 29.1 ps | 27.3 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 55.7 ps | 56.3 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 69,836 (53,892 logic cells) | 71,901 | sign-off |
| DRC, LVS, routing | clean | routing: no open, short or rule violation; LVS clean; the DRC check passes on the 85 windows that the deck ran | same | sign-off |
| power at TT | for IR | 97.5 mW, 74.0 mW of it in the macros, 9.0 mW in the clock network | 97.8 mW | sign-off |
| IR drop | 3% per rail | 1.21% (8.5 mV) on VDD, 1.13% on VSS | 1.21% (8.5 mV) on VDD, 1.18% on VSS | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 11.60% | 11.42% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.92%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,051, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | covered: no endpoint short, worst margin +13.7 ps after the trial replacement | measured loss after replacement: median 1.2 ps, loss/estimate median 1.02 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 18 (0.03%): 4 hold, 14 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |

## Closed and open

Released: 1.2 (tag `v1.2` on 9e5ed23, run r31): `make signoff
SIGNOFF_FLAGS=--release` on r30's build, SIGNOFF PASS for both levels with
every own check passing ([record](runs/r31_release.rst)). Against 1.1 it
changes the flow in two places and the layout with them: the kit-update ECO
takes a repair that changes no cell, and the other outcomes that a new
layout can bring, as normal paths (a clean checkout of 1.1's flow had
stopped there; [record](runs/r30_clean_checkout.rst)), and a clean build now
repeats detailed routing byte for byte, since the scan stages no longer
give database ids in a hash order ([record](runs/r32_route_repeat.rst)).
The hand-off views of both levels come from r30
([integration](doc/integration.rst)). `signoff/pending` is empty.

Closed: the RTL, bench, mutants and coverage; the constraints of both modes;
the flow from synthesis to GDS and the kit-update ECO on it
([flow](doc/flow.rst)); both levels from one `make signoff` of a clean
checkout.

Open, none of it a sign-off item:

- Release 1.3, power and area recovery at the SRAM clocks: the flow now
  gives each SRAM clock pin a driver of its own, hung by script on the tree
  net that puts it before the registers ([r33](runs/r33_sram_clock_trace.rst),
  [r34](runs/r34_sram_clock_trials.rst)). Run r36, one `make signoff` of
  6ebd257 from a clean checkout, has built both levels (80 hold buffers at
  SRAM input pins against 2,844, 66,406 placed cells against 69,836); its
  sign-off had not ended when this was written, so the figures above stay
  r30's and release 1.2 stays the released design
  ([record](runs/r36_clean_checkout.rst)).
- The clock pin slew at TT reads 55.7 ps against 60 ps, on a fill register
  behind one clock-gate clone.
- The ECO's routing and clean-up have the weaknesses listed in
  [flow](doc/flow.rst), Known weaknesses.

CI (`make ci`) passed 11 of 11 checks on a clean clone of 25cce57 in 14.2
minutes; the commits after it change only the README.

## Known misses

Three mutants survive the bench (the mutants check of the sign-off runs of r30 and r31, as of r19 to r21). Each is equivalent under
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

The test command is `make ci` (run by `.ci/run`): the model's self-test, the
gather latency bench, the self-tests of the layout, ECO and hand-off checks,
the line-end patches and clean-up on a small routed layout
(`tests/marker_repair.py`), the flow through detailed placement, the scan
shift and reset simulations on the placed netlist and on broken copies of
it, `signoff run signoff/sce.toml --early` on the placed database and
`signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`.

`make place` builds the placed database, `make gds` the frozen design to
GDS, `make eco_gds` the kit-update ECO, `make handoff` the hand-off views,
and `make signoff SIGNOFF_FLAGS=--record` (or `--release`) builds both
levels, runs their own checks and signs both off, at eight threads
(`THREADS`) in about four hours. The stages are described in
[flow](doc/flow.rst). The design is flat, so there is no timing across a
hierarchy to sign off.
