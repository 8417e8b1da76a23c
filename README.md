# Crosswind-SCE: sparse convolution engine

`sce` is the output-stationary sparse 3D convolution engine of a lidar NPU.
For each tile of six output voxels it walks the 27 kernel offsets, gathers
the neighbour features from eight feature banks, multiplies them by INT8
weights, accumulates in 32 bits and writes each tile group back as one
256-bit beat. It is closed flat on ASAP7 at 938 ps (1066 MHz) at SS, 0.63 V,
100 C, with ten SRAM macros, full scan and clock gating, and the late kit
update is taken as an ECO on the frozen database.

<img src="runs/r41_units.png" alt="detailed placement of run r41 by unit, macros named" width="360">

Routed layouts of run r41: [frozen design](runs/r41_layout.png), [kit-update ECO](runs/r41_eco_layout.png).
Documents: [specification](doc/spec.rst), [interface](doc/interface.rst),
[integration](doc/integration.rst), [flow](doc/flow.rst),
[design review](doc/design_review.rst), [runs](runs/README.rst).

## Targets and results

Figures of both levels come from run r41, one `make signoff
SIGNOFF_FLAGS=--record` of commit 73c14f0 (RTL 7433870) from a clean
checkout with an empty build folder, at twelve threads. It built every stage
of both levels, the kit-update ECO included (212.2 minutes of stage time),
ran the own checks of both levels, all passing, and ended SIGNOFF PASS for
`signoff/sce.toml` and `signoff/sce_eco.toml`
([record](runs/r41_clean_build.rst), sign-off lines of the
[frozen design](runs/r41_signoff.txt) and the [ECO](runs/r41_eco_signoff.txt)).
The commits after 73c14f0 change no input of either level's stages.

| target | limit | frozen design, r41 | kit-update ECO, r41 | where |
|---|---|---|---|---|
| clock at SS | 938 ps | setup WNS +35.6 ps, TNS 0 | +25.8 ps, TNS 0, on the updated kit | sign-off |
| hold at SS, TT and FF | no negative slack | +8.8, +5.3, +5.1 ps | +10.5, +6.9, +5.1 ps | sign-off |
| shift mode | no negative slack | setup +757.5 ps, hold +5.1 ps | setup +754.7 ps, hold +5.1 ps | sign-off |
| port registers | within 46.9 ps of the mean arrival | 26.0 ps | 26.4 ps | sign-off |
| clock pin slew at TT | at most 60 ps | 42.6 ps | 44.6 ps | sign-off |
| slew, capacitance, port buffers | Liberty and SDC limits | none over | none over | sign-off |
| placed cells | about 50,000, at most 100,000 | 66,818 (53,794 logic cells) | 68,867 | sign-off |
| DRC, LVS, routing | clean | routing: no open, short or rule violation; LVS clean; the DRC check passes on the 85 windows that the deck ran | same | sign-off |
| power at TT | for IR | 97.42 mW, 74.03 mW of it in the macros, 9.25 mW in the clock network | 97.72 mW, 9.36 mW in the clock network | sign-off |
| IR drop | 3% per rail | 1.25% (8.8 mV) on VDD, 1.14% on VSS | 1.26% (8.8 mV) on VDD, 1.14% on VSS | sign-off |
| tile group cycles | at most 1,728 | 1,728 | 1,728 | bench `test=workload` |
| gather latency | at most 6 cycles | 5 | 5 | `tb/run_gather_latency.sh` |
| SLVT share | at most 32% | 10.25% | 10.08% | `checks/layout_figures.py slvt` |
| starting utilization, outline | 53%; 3:2, long side north to south | 52.94%; die 164.70 x 247.05 um | unchanged | `checks/layout_figures.py floorplan` |
| banned instances | counted; none after the ECO | 2,044, four-input AOI/OAI at x1 | 0 | `checks/layout_figures.py banned` |
| ECO penalty per endpoint | covered by setup slack | covered: no endpoint short, worst margin +23.8 ps after the trial replacement | measured loss after replacement: median 1.4 ps, loss/estimate median 1.01 | `checks/layout_figures.py penalty`; `make eco_penalty` |
| changed instances outside the ban | at most 10% | | 12 (0.02%): 2 hold, 10 slew | `checks/eco_figures.py` |
| macros, pins, outline, clock tree | kept | | kept | sign-off `frozen`, `checks/eco_figures.py` |
| scan chains | 16, every chain flushes | 16 of 16 on the final netlist | 16 of 16 | `checks/scan_shift.sh` |
| control outputs after reset | never unknown | 5 of 5 | 5 of 5 | `checks/reset_xprop.sh` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (four equivalent survivors, see Known misses) | same | sign-off `mutants` |
| coverage | 90% lines and branches | 100% lines, 100% branches | same | sign-off `coverage` |

Against release 1.3 (run r36; the whole table is in the
[record](runs/r38_r39_rtl_repair.rst) of runs r38 and r39, section
"Against release 1.3", whose figures r41 repeats exactly):

| figure | 1.3, frozen | r41, frozen | 1.3, ECO | r41, ECO |
|---|---|---|---|---|
| setup at SS | +14.4 ps | +35.6 ps | +4.7 ps | +25.8 ps |
| hold at FF | +3.1 ps | +5.1 ps | +5.0 ps | +5.1 ps |
| hold buffers of the tree and global-route repairs (`hold<N>`) | 1,791 | 2,402 | 1,791 | 2,402 |
| post-route hold buffers (`eco_hold_*`) | 193 | 43 | 198 | 45 |
| hold buffers at SRAM input pins | 80 | 18 | 80 | 18 |
| placed cells | 66,406 | 66,818 | 68,462 | 68,867 |
| cell area | 9,283.7 um2 | 9,341.3 um2 | 9,379.1 um2 | 9,436.3 um2 |
| power at TT (clock network) | 97.58 mW (9.25) | 97.42 mW (9.25) | 97.90 mW (9.37) | 97.72 mW (9.36) |
| port register skew at SS | 18.1 ps | 26.0 ps | 20.7 ps | 26.4 ps |

## Closed and open

Released: 1.5 (tag `v1.5` on f587411, run r42): `signoff run --release`
of both levels on r41's build, SIGNOFF PASS for `signoff/sce.toml` and
`signoff/sce_eco.toml` ([record](runs/r42_release.rst)). Its RTL,
constraints and flow are those of release 1.4 (tag `v1.4` on 77f751a, run
r40); 1.5 adds the sign-off that the requirements define, one `make
signoff` that rebuilt every level from a clean checkout (r41), where 1.4's
figures came from two runs, r38 and r39. Against 1.3 (tag `v1.3` on
3634ff0, run r37), the RTL (7433870) mends two faults against "Interface of
the sparse convolution engine", section Reset, and the flow (6b6cb59) the
post-route slew repair. Releases 1.4, 1.3 and 1.2 (tag `v1.2` on 9e5ed23)
stay buildable from their tags. The hand-off views of both levels come from
r41 ([integration](doc/integration.rst)).

Closed:

- Sign-off of both levels as the requirements define it: r41, one `make
  signoff SIGNOFF_FLAGS=--record` of 73c14f0 whose build folder started
  empty, ends SIGNOFF PASS at both levels with every own check passing.
  Its figures, its `runs/signoff.csv`, its pictures and its hold-buffer
  report equal those of r39.
- The RTL repair. A core reset one or two cycles after a feature packet's
  last beat no longer loses its last words: the fill's feature write
  register and the banks' macro pin registers finish a write in flight
  through the reset. The bench's run `reset_after_fill` (joined to
  `fill_abort` in one plusargs entry, since the bench takes twelve runs at
  most) fails on the RTL before it and passes now. A reset at a handshake's
  take edge can no longer send an old or mixed word: the request and the
  hold register's load both see one copy of the source reset registered in
  the source clock. No RTL simulation can show that fault; the reasoning is
  in the commit message of 7433870 and the record of runs r38 and r39, and
  the handshake reset runs of the bench pass.
- The post-route slew repair's chained repeaters, which made r38's frozen
  level fail sign-off on slew (1.34 ns against 320 ps): one repeater a
  net, taking the loads on its side (6b6cb59).
- The interface's statements: the cost of an empty word that cannot be
  merged is given for the case without a bank conflict (196 cycles for
  three dense words and such a word, against 192), and only a feature
  packet is written whole through a core reset. `signoff/pending` is empty.

Open, none of it a sign-off item:

- The test of the reset after a feature packet runs at six lanes only: the
  bench is built at `LANES = 6`, and there is no eight-lane bench.
- The hold buffers rose against 1.3: 2,402 `hold<N>` against 1,791, of
  them 705 on chains from `fill_tdata` (1.3: 360) and 127 from `idx_data`
  (93), whose capture registers this tree clocks up to 21 ps after the mean
  arrival against a minimum input delay of 0, and 778 sit on scan hops
  between leaves (1.3: 787). The causes that 1.3's record named (clock the port
  registers before the mean, order the leaves along each chain) were not
  taken. Power at TT still fell slightly (97.42 against 97.58 mW on the
  frozen level).
- The ECO's remaining weaknesses, the slew repair's among them, are listed
  in [flow](doc/flow.rst), Known weaknesses.

CI (`make ci`) passed 11 of 11 checks on a clean clone of 73c14f0 in 18
minutes beside the first stages of r41; the commits after 73c14f0 change
only documents and records.

## Known misses

Four mutants survive the bench (the mutants check of the sign-off runs of r41; three of them as of r19 to r37). Each is equivalent under
every input that the interface allows, for the reason given.

| check | mutant | why no test can kill it |
|---|---|---|
| mutants, all | `rtl/sce_ring_node.sv:224`, `ring_reset_n` stuck at 1 for `out_frame_q` | `out_frame_q` loads `in_live_q` at every edge, and the ring reset clears `in_live_q`, so two reset edges clear `out_frame_q` as well, and `ring_out_frame` is held low through the reset. Every allowed ring reset gives at least two edges: four `ring_clk` edges low, and two more through the synchronizer in functional mode. The mutant differs only after a one-edge reset in test mode, which the interface does not allow. |
| mutants, control | `rtl/sce_fill.sv:229`, `head_valid` inverted in `drain` | In `FEATURE` every cycle takes the head, so the skid register never holds a beat there and a drain is at most the one beat in the pin register. `feature_write_q` takes that beat at the first reset edge from the state before it, whatever `drain` makes of the state, and the bank's macro pin registers pass it on. The mutant changes only `state_q` and `feature_index_q` within the reset's first two edges, and the reset sets both again before its release. A probe that printed every cycle with the skid full in `FEATURE` printed none over the whole bench. |
| mutants, control | `rtl/sce_fill.sv:418`, `scale_write_q` inverted | The mutant writes the last scale beat again into the set that already holds it, and the real write comes a cycle late. A scale set is read only after its packet's full flag, a swap and a closing step of seven stages, so no read can see the late write. Both readings of the inversion pass the whole bench. |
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
levels, runs their own checks and signs both off, at twelve threads
(`THREADS`) in three and a half to four and a quarter hours (r41: 115
minutes of stage time for the frozen level and 97 for the ECO, 4 h 13 min
in all with both sign-off runs; r38: 93 and 67 minutes). The stages are described in
[flow](doc/flow.rst). The design is flat, so there is no timing across a
hierarchy to sign off.
