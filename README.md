# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of six output voxels it walks the 27 kernel offsets, gathers
the neighbour features from eight feature banks, multiplies them by INT8
weights, accumulates in 32 bits and writes each tile group back as one
256-bit beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V,
100 C, with ten SRAM macros, full scan and clock gating, and the late kit
update is taken as an ECO on the frozen database.

<img src="runs/r36_units.png" alt="final placement of run r36 by unit, macros named" width="360">

Routed layouts of run r36: [frozen design](runs/r36_layout.png), [kit-update ECO](runs/r36_eco_layout.png).
Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [flow](doc/flow.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).

## Targets and results

Figures of both levels come from run r36, one `make signoff
SIGNOFF_FLAGS=--record` of commit 6ebd257 from a clean checkout whose build
folder started empty, 6 hours 4 minutes at eight threads
([record](runs/r36_clean_checkout.rst), sign-off lines of the
[frozen design](runs/r36_signoff.txt) and the [ECO](runs/r36_eco_signoff.txt)).
The commits after 6ebd257 change no input of either level's stages.

| target | limit | frozen design, r36 | kit-update ECO, r36 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +14.4 ps, TNS 0 | +4.7 ps, TNS 0, on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +16.4, +10.2, +3.1 ps | +18.3, +10.1, +5.0 ps | sign-off |
| shift mode | no negative slack | setup +757.3 ps, hold +3.1 ps | setup +753.7 ps, hold +5.0 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 18.1 ps | 20.7 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 42.1 ps | 44.2 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 66,406 (53,892 logic cells) | 68,462 | sign-off |
| DRC, LVS, routing | clean | routing: no open, short or rule violation; LVS clean; the DRC check passes on the 85 windows that the deck ran | same | sign-off |
| power at TT | for IR | 97.58 mW, 74.02 mW of it in the macros, 9.25 mW in the clock network | 97.90 mW, 9.37 mW in the clock network | sign-off |
| IR drop | 3% per rail | 1.25% (8.7 mV) on VDD, 1.08% on VSS | 1.25% (8.8 mV) on VDD, 1.12% on VSS | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 12.70% | 12.46% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.92%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,051, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | covered: no endpoint short, worst margin +3.4 ps after the trial replacement | measured loss after replacement: median 1.3 ps, loss/estimate median 0.95 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 7 (0.01%): 6 hold, 1 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (three equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |

Against release 1.2 (run r30; the whole table is in the
[record](runs/r36_clean_checkout.rst), section "Against release 1.2"):

| figure | 1.2, frozen | 1.3, frozen | 1.2, ECO | 1.3, ECO |
|---|---|---|---|---|
| hold buffers of the tree and global-route repairs (`hold<N>`) | 5,228 | 1,791 | 5,228 | 1,791 |
| post-route hold buffers (`eco_hold_*`) | 69 | 193 | 73 | 198 |
| hold buffers at SRAM input pins (limit 700) | 2,844 | 80 | 2,844 | 80 |
| placed cells | 69,836 | 66,406 | 71,901 | 68,462 |
| cell area | 9,554.1 um2 | 9,283.7 um2 | 9,650.4 um2 | 9,379.1 um2 |
| power at TT (clock network) | 97.5 mW (9.0) | 97.58 mW (9.25) | 97.8 mW (9.1) | 97.90 mW (9.37) |
| SRAM clock pin against the mean register arrival, SS / FF | -7.0 to +21.2 / +2.6 to +22.4 ps | -91.8 to -25.5 / -54.5 to -22.0 ps | -7.4 to +19.6 / +2.6 to +21.6 ps | -92.6 to -24.3 / -54.8 to -22.0 ps |

## Closed and open

Released: 1.3 (tag `v1.3` on 3634ff0, run r37): `signoff run --release`
of both levels on r36's build, SIGNOFF PASS for `signoff/sce.toml` and
`signoff/sce_eco.toml`, after r36's own checks all passed
([record](runs/r37_release.rst); the frozen level's first release run was
ended by the kernel for want of memory and ran again alone). Release 1.2
(tag `v1.2` on 9e5ed23, run r31) stays buildable from its tag. The hand-off
views of both levels come from r36 ([integration](doc/integration.rst)).

What 1.3 changes against 1.2: the SRAM clock pins arrive 22 to 92 ps
before the registers, each behind a driver of its own hung by script on
the tree net that puts it inside its window at SS, TT and FF, which takes
the hold buffers at SRAM inputs from 2,844 to 80 and the cells from 69,836
to 66,406; and the kit-update ECO's routing holds the patch shapes of held
nets, keeps its wire-shape loop in one procedure, and times every clock net
that its clean-up routes again before keeping the result.

Closed: the RTL, bench, mutants and coverage; the constraints of both modes;
the flow from synthesis to GDS and the kit-update ECO on it
([flow](doc/flow.rst)); both levels from one `make signoff` of a clean
checkout; the SRAM clock skew built by script
([r33](runs/r33_sram_clock_trace.rst), [r34](runs/r34_sram_clock_trials.rst),
[r36](runs/r36_clean_checkout.rst)); the ECO weaknesses that 1.2 listed
(patch shapes of held nets, the clean-up's clock nets, the repeated
wire-shape loop; no clean-up of r36 routed a clock net again, so the clock
timing ran on r30's database and in `make ci` only). `signoff/pending` is
empty.

Open, none of it a sign-off item:

- Power at TT: 97.58 mW against 1.2's 97.5 mW on the frozen level, and
  97.90 against 97.8 mW on the ECO level, so the target of a lower figure
  is missed by about 0.1 mW after one attempt. The clock network
  rose from 9.0 to 9.25 mW (the SRAM drivers and their wire, 125 more
  leaf-balance delay buffers) by more than the logic fell with its hold
  buffers. The leaf balance's extra buffers and a threshold recovery on
  setup slack were not tried ([record](runs/r36_clean_checkout.rst),
  section "What the SRAM clock gave and what it cost").
- The hold buffers left at the fill and index ports (453, on registers
  clocked after the mean arrival against a minimum input delay of 0) and on
  scan hops between leaves (787) are traced but not taken at their cause.
- Setup at SS reads +14.4 ps on the frozen level and +4.7 ps on the ECO
  level (1.2: +30.7 and +20.1 ps), both at `idx_ready`, and the ECO penalty
  check's worst margin +3.4 ps (1.2: +13.7 ps); all are met, with less room
  than in 1.2.
- The ECO's remaining weaknesses are listed in [flow](doc/flow.rst), Known
  weaknesses.

CI (`make ci`) passed 11 of 11 checks on a clean clone of 3634ff0 in 45
minutes beside the release runs (14 to 24 minutes alone or beside a
build); the commits after it change only the README and records.

## Known misses

Three mutants survive the bench (the mutants check of the sign-off runs of r36 and r37, as of r19 to r31). Each is equivalent under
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
(`THREADS`) in about four to six hours (r36: 6 h 4 min beside other runs). The stages are described in
[flow](doc/flow.rst). The design is flat, so there is no timing across a
hierarchy to sign off.
