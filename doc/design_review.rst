Design review findings
======================

Before any design work, reviewers who had no part in the plan worked concrete
cases through it and recomputed its budgets ("Design review of the plan").
Each row gives a failing case that they showed, its severity as the review
gave it, the fix now in the plan or the reason for none, and the run that
covers it. Runs named ``test=...`` are runs of the self-checking top-level
testbench ``tb/sce_tb.sv`` under ``signoff run signoff/sce.toml --only bench``.

A second review of the plan worked four more cases. Two held and are rows R1
and R2. The other two did not. A writeback stall does not copy a tile group
over a full shadow, because a closing step waits while the shadow is full or
another closing step is in flight. A reset during a control transfer does not
deadlock the handshake, because the receiving side acknowledges any request
after its reset. The specification gives the reasons under Pipeline and under
Clocks, resets and modes, and the runs ``test=wb_backpressure`` and
``test=handshake_reset`` cover both cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - when
   * - O1
     - The last tile group of an output-channel group is requantized after the swap that the next group's first word causes, so it gets the next group's scales, and with ``wb_tready`` low a fill can already overwrite its own set.
     - high
     - The shadow records its scale set, which stays busy until that shadow is requantized. Fill never writes a busy set.
     - ``test=swaps,fill_ahead`` (its swaps part)
     - trial netlist
   * - O2
     - A weight or scale packet that follows a finished one writes the same idle buffer or set before a swap has used it, when the index stream lags the DMA.
     - high
     - A full flag per buffer and set, set at the end of its packet and cleared by the swap. A header whose target is full holds ``fill_tready`` low.
     - ``test=swaps,fill_ahead`` (its fill-ahead part)
     - trial netlist
   * - O3
     - A lane's word found missing after the weight read has started cannot stop the weight macro. The next edge either reads the next word and loses one, or with ``ce_in`` low the macro drives X. Four-way bank conflicts are common in random rows.
     - high
     - The array stalls only at issue, and everything after issue is a fixed pipeline. Lanes have three-word buffers and request a word as soon as a slot frees.
     - ``test=conflicts:1,conflicts:2`` with the stall count reported, and the gather latency bench ``tb/run_gather_latency.sh``
     - trial netlist
   * - O4
     - A feature beat holding four words of one voxel writes one bank four times, so a beat takes four cycles and a full load 2,048.
     - medium
     - A feature beat holds one word index of four consecutive voxels, which go to four banks in one cycle, 512 beats a load.
     - ``test=swaps,fill_ahead`` (its fill-ahead part)
     - trial netlist
   * - E1
     - ``rst_n`` falls just after an edge in mid-transfer. A synchronously reset ``idx_ready`` stays high for most of a cycle, and the next edge hands over a word that the port register, already in reset, drops. A gated register never sees a reset edge.
     - high
     - ``idx_ready``, ``fill_tready``, ``wb_tvalid`` and ``ring_out_frame`` are gated by the asynchronously asserted reset. Clock-gate enables are forced on during reset.
     - ``test=core_reset:1,core_reset:2`` and ``test=ring_reset,seed=1``, then the four-state Icarus simulation ``checks/reset_xprop.sh`` on the final netlist, with no unknown control output after reset
     - trial netlist (bench runs), first full pass (four-state simulation)
   * - E2
     - A core reset two core cycles long is never seen by the ring side, which keeps its acknowledge high, and the core takes it for the acknowledge of its next word.
     - high
     - A handshake side restarts only after it sees the other side idle. Each reset lasts at least four edges of each clock.
     - ``test=both_resets:1,both_resets:2``
     - trial netlist
   * - E3
     - An offset that is empty in every lane is skipped together with its ``last``, ``group`` or ``layer_end`` flag, so a tile group never closes or a swap is missed. Offsets 27 to 31 read weight words that no fill writes.
     - medium
     - A skipped word passes its flags, and the tile group closes in pipeline order. Offsets 27 to 31 are dropped with a status bit.
     - ``test=flags``
     - trial netlist
   * - E4
     - Nine or ten lanes need up to 98 index bits and 320 writeback bits, more than the 80-bit index link and the 256-bit writeback.
     - medium
     - The two-word index and two-beat writeback formats are specified in "Interface of the sparse convolution engine". The RTL supports 6 to 8 lanes, and a move above 8 brings those formats into the sequencer and the writeback. ``LANES`` is 6, so no second ``LANES`` run is needed.
     - the testbench at ``LANES`` = 6
     - trial netlist
   * - E5
     - With the full library a crossbar maps mostly to cells below x1, and the stock adder map places HAxp5 whatever the dont-use list says, so the ECO would have to change far more than its allowance.
     - medium
     - The frozen flow writes out the platform's dont-use list, places scan flops and clock gates by script and uses an empty adder map. The instances that the update would ban are counted from the first synthesis on.
     - the flow's banned-cell count at synthesis and at each stage, recorded in runs/
     - trial netlist
   * - B1
     - The macros alone give 1.27 W/mm2, and the NPU's drop on M8 and M9 adds to the block's 3%.
     - medium
     - No change to the limit. The 3% is the block's, counted from the feed points where the NPU's M8 straps cross its M7 pins, and the drop above M8 is the NPU's budget. The feed model is stated in "Integration of the sparse convolution engine".
     - the sign-off ir check with sources at the M8 crossings
     - first full pass
   * - B2
     - The banned four-input AOI and OAI cells have no same-footprint replacement, so each becomes two cells, and the crossbar may hold about 2,000 of them.
     - high
     - Each is replaced at its place by a same-function pair and reported apart. The 10% counts every other change, moved neighbours included. Local density stays below 70% in the frozen design. Applying the ban to the frozen design was rejected, because the frozen database is built on the kit as installed.
     - the ECO's changed-instance report against the frozen database
     - after the first full pass, with the ECO
   * - B3
     - A fixed 30 ps ECO reserve is too small, since a replaced AOI22 level adds 14 to 46 ps and the requantize shifter can lose 42 to 84 ps.
     - high
     - The frozen design's setup slack at SS covers each endpoint's estimated ECO penalty.
     - the ECO-penalty check ``checks/layout_figures.py penalty`` on the routed database, then the ECO's changed-instance report and sign-off
     - first full pass (penalty script), after it (ECO)
   * - B4
     - Read as 3 wide by 2 tall, a 53% core is about 152 um tall, and neither the 166.6 um weight buffers nor the 168 um bank columns fit.
     - medium
     - The outline stays 3:2 with the long side north to south, because the ratio is given and turned macros put their M4 pins and supply stripes across M4's preferred direction.
     - the floorplan check ``flow/check_floorplan.py`` in CI, holding the outline to 3:2 upright and macro orientations to R0, MX, MY and R180
     - trial netlist
   * - B5
     - A clock gate on a port register adds 37 to 66 ps, against a port-register skew limit of max(5% of 938, 30) = 46.9 ps.
     - medium
     - Port registers are never gated. Their enables are muxes, and they hang on the balanced main tree.
     - the sign-off clocks check after the clock tree at every corner. Until then the RTL keeps port registers ungated, which nothing checks yet.
     - first full pass
   * - R1
     - Nothing ties a feature load to the index words that read it. With some tile groups of set A still to come, the DMA loads set B, and since fill writes win over gathers the rest of A's words gather B. In the other order, B's words that arrive before B's load ends gather A.
     - high
     - The feature set has a full flag. Header bit 2 (``set_end``) marks the last packet of a set, whose end sets the flag. No index word starts while the flag is clear, and the closing step of the layer's last tile group clears it. A feature packet that finds the flag set waits after its header until it clears.
     - ``test=feature_order``, and the model's self-test, which runs both orders
     - first full pass
   * - R2
     - After a core reset in the middle of a packet, the next data beat is taken as a header, and the rest of a cut tile group is written back as a short tile group of its own.
     - medium
     - No change to the logic, which returns fill and index path to their start states. The interface states that a core reset abandons the fill packet and tile group in progress, and that the DMA restarts from a header and the kernel-map unit from the first word of a tile group.
     - ``test=fill_abort,reset_after_fill`` (its fill_abort part)
     - first full pass

A row's "covered by" becomes a result only when the named run passes. The
results are listed in the README.

Review of run r07
-----------------

A review of run r07 read its records, its worst paths, both layout pictures,
the constraints and the flow scripts, and found six points. Each row names
the run or the test that covers it and where it stands.

.. list-table::
   :header-rows: 1

   * - finding
     - fix
     - covered by
     - status
   * - 1. Hold margin spent by routing: +3.3 ps after the tree, -6.5 ps on the routed database, and TT never repaired.
     - The stages from the tree on repair SS, TT and FF; global routing repairs hold again on the legalized placement (+4.0, then +9.0 ps). The post-route ECO takes each mode's and corner's hold misses from a session of its own, since one session with three corners mistimed the port budgets.
     - runs r09a, r09b, r11, r13, r15, r19 (clean checkout) and r28 (clean checkout of the final flow)
     - closed: sign-off of r13, r15, r19 and r28 passes slack 39 of 39 (r28: hold +17.6, +10.4 and +4.8 ps at SS, TT and FF) and ends SIGNOFF PASS
   * - 2. Scan hops between clock leaves.
     - ``flow/scan_reorder.py`` orders each chain by clock leaf after the tree (stage 8_2_scan_reorder): cross-leaf hops 5,206 to 1,597.
     - run r09 (first routed run with it); shift simulation 16 of 16 on the final netlist of r09a
     - closed
   * - 3. Clock tree: 430 ps insertion, 1,919 leaf delay buffers, 8,408 hold buffers after the tree.
     - The breakdown by cause is in ``runs/r07_hold_buffers.txt``: 2,677 hold buffers at SRAM pins, 3,754 on scan hops, 922 functional. Every buffered scan hop crosses leaves. Run r23 tried the tree builder's own options (level balancing, a stronger root, larger clusters): the latest sink still arrives at about 449 ps at the tree stage. Run r25 found the cause: the builder puts the 82 clock gates on a tree of their own, which shares only the port buffer with the registers' tree, and pads the register tree by 92 ps to match the gates' branches (up to 195 ps below the requantizer's gates). The tree (``flow/gate_clones.tcl``, ``flow/cts.tcl``) clones each gate by register group (595 gates of at most 16 registers within 20 um) and builds them into the register tree through stand-in flops; the leaf balance treats a gate as a leaf and takes every flop's clock pin (run r26 failed port skew on the reset synchronizer's flop, which the balance had left out). Run r27, routed and signed off, against r24 (the old tree): mean clock arrival 312.1 against 368.1 ps at SS and 190.9 against 228.0 ps at FF, delay buffers 1,253 against 1,921, hold buffers 5,228 against 7,849 (SRAM pins 2,844 against 4,286, scan hops 700 against 1,393, functional 1,396 against 1,608), placed cells 69,840 against 73,759, port register skew 29.8 against 24.0 ps; clock network power 8.98 against 7.30 mW at TT.
     - ``flow/hold_buffers.py`` on r07, r24, r27 and r28; runs r23, r25, r26 and r27 (``runs/r26_r27_clock_tree.rst``), and r28 (``runs/r28_clean_checkout.rst``), which builds the same tree from a clean checkout
     - closed: r27, and r28 from a clean checkout, end SIGNOFF PASS for the frozen design and for the kit-update ECO on its database, with every own check passing. Release 1.3 (run r36, from a clean checkout) gives each SRAM clock pin a driver of its own, hung by script on the tree net that puts the pin early enough for its inputs' hold at TT and FF and late enough for its read data's hold at SS (runs r33 and r34): hold buffers at SRAM input pins 80 against r30's 2,844, 1,791 hold buffers in all against 5,228, with both levels signed off (``runs/r36_clean_checkout.rst``). The fill's port registers, clocked after the mean arrival, and the scan hops between leaves still take most of the hold buffers left.
   * - 4. Post-route ECO stopped the router on DRT-1231.
     - New buffers are legalized with every other cell locked and a free site on each side. ``flow/eco_route.tcl`` routes only their nets, from the ECO's DEF, with every other wire held as special wiring; nets with M1 or M2 wires over a changed cell are routed too. ``flow/eco_route.sh`` checks each round with every net regular and routes the nets of its markers again in the next round, and fails on an open net. ``flow/eco_patch.sh`` then mends each corner-spacing marker left by extending one of its two line ends along its track, kept only where the router's check finds the marker gone and nothing new beside it. In the kit-update ECO, ``eco/kit_reroute.sh`` then routes again, in rounds, the nets that each marker left names, once a check centred on the marker confirms it, and patches what their new wires leave.
     - runs r08 (whole block rerouted, stopped), r09a (18 nets clean in 156 s), r09b (778 nets, 3 router markers), r10 (kit-update ECO, 8,526 nets), r11 (checked rounds: 139 markers on the ECO's nets to 66, sign-off 52, no open net), r12 (kit-update ECO: 1,043 to 929 in two rounds, sign-off 779 and 2 shorts), r13 and r15 (97 to 37 in four rounds, all 22 corner-spacing markers patched, sign-off routing and drc clean), r14 (kit-update ECO: all 667 corner-spacing markers patched, 95 end-of-line markers left), r16 (kit-update ECO: 759 markers patched, end-of-line ones among them; sign-off routing, drc and lvs clean), r19 (82 to 48 in four rounds, 40 of 48 patched, sign-off routing and drc clean), r20 (kit-update ECO: 812 of 1,028 patched; sign-off 16 routing markers at five places and 2 DRC markers), r21 (kit-update ECO: 16 confirmed markers, 1 after one round, 0 after two; sign-off routing, drc and lvs clean)
     - closed: r13, r15, r19 and r28 end SIGNOFF PASS for the frozen design, and r21 and r28 for the kit-update ECO
   * - 5. Four surviving mutants and one uncovered branch.
     - Directed tests kill ``sce_requant.sv:93`` and cover the scan bypass of the reset synchronizer. The other three are equivalent under every input the interface allows; the README gives each argument.
     - ``signoff --only bench,coverage,mutants``: 29 of 30, 18 of 20, 100% lines and branches
     - closed
   * - 6. The routed picture shows the macros and units poorly.
     - ``flow/place_picture.py --by-unit`` colours cells by unit and names the macros; the README opens with it.
     - ``runs/r07_units.png``, ``runs/r11_units.png``, ``runs/r13_units.png``, ``runs/r19_units.png``, ``runs/r27_units.png``, ``runs/r28_units.png``
     - closed
