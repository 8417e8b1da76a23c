Runs
====

Every run that decided something, with its record. Timing is at SS
(0.63 V, 100 C) with 28 ps setup uncertainty and the 5% and 10% derates;
before the clock tree the clocks are ideal. Area is the standard-cell area
without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - f4cba6f
     - 8, 7, 6
     - synthesis
     - 67,828 / 62,495 / 57,872
     - 
     - 
     - not run
     - not run
     - not run
     - 8,779 / 8,122 / 7,500
   * - r02
     - f4cba6f (RTL), flow as first written
     - 8
     - detailed placement
     - 70,442
     - -6.9
     - -16.1
     - not run
     - not run
     - not run
     - 9,727
   * - r03
     - 3c054ac
     - 6
     - detailed placement
     - 61,196
     - -3.5
     - -26.2
     - not run
     - not run
     - not run
     - 8,529
   * - r04
     - 47ef1ef
     - 6
     - global routing, stopped
     - 62,171 placed
     - -136.7 after the tree
     - -22,523
     - +7.9 (10,036 buffers)
     - not reached
     - not run
     - 8,610 placed
   * - r05
     - 0107ff6 to d49700e (flow), faf456f (RTL)
     - 6
     - GDS and sign-off
     - 78,621
     - -41.0
     - -131.9
     - -13.3 at FF
     - none
     - 6 router markers, deck clean
     - 10,067
   * - r06
     - 47ef1ef (flow), e6cf750 (RTL)
     - 6
     - global routing
     - 59,988 placed
     - +19.8 at global routing
     - 0.0
     - +6.6
     - none
     - not run
     - 8,626 placed
   * - r07
     - 024b0de and the ECO of its record (flow), 05ba676 (RTL)
     - 6
     - GDS and sign-off
     - 74,800
     - +27.4
     - 0.0
     - -5.97 at FF
     - none
     - clean, 0 router markers
     - 9,886
   * - r08
     - r07's routed database with the ECO of cd82277
     - 6
     - post-route ECO, stopped in detailed routing (not converging)
     - r07's 74,800 and 67 hold buffers
     - +4.8 with the flow's 40 ps reserve (flow)
     - 0.0
     - +5.0 (flow, SS, TT and FF) before routing
     - none
     - 2,828 markers after the first pass, 2,747 at 80% of the second
     - 
   * - r09a
     - ad53a89 (flow to routing), ECO of c19b6ce with the fixes of 35c47a3, 05ba676 (RTL)
     - 6
     - GDS and sign-off
     - 73,625
     - +8.3
     - 0.0
     - -4.99 at FF (26 endpoints), -0.36 at TT (1)
     - none
     - 9 sign-off routing markers, DRC 2
     - 9,790
   * - r09b
     - ad53a89 (flow to routing), 35c47a3 (ECO), 05ba676 (RTL)
     - 6
     - GDS and sign-off
     - 73,837
     - +9.3
     - 0.0
     - +1.1, every corner and mode
     - none
     - 1 open net, 119 sign-off routing markers, DRC 48 on the sampled windows
     - 9,805
   * - r10
     - c19b6ce (kit-update ECO stages) with the routing session of 35c47a3, on r09a's database
     - 6
     - kit-update ECO to GDS and sign-off
     - 75,755 (2,051 banned replaced by 4,102, 79 hold buffers)
     - -4.9 on the updated kit (6 endpoints)
     - -19.4
     - -0.77 at FF (1 endpoint)
     - none
     - 1 open net, 851 sign-off routing markers, DRC 308 on the sampled windows
     - 
   * - r11
     - ad53a89 (flow to routing, r09's routed database), 520d7b7 (ECO), 05ba676 (RTL)
     - 6
     - GDS and sign-off
     - 73,839
     - +14.5
     - 0.0
     - +1.1, every corner and mode
     - none
     - 0 open nets, 52 sign-off routing markers, DRC 28 on the sampled windows
     - 9,805
   * - r12
     - 858be3d and c54b2b6 (kit-update ECO stages), on r11's database
     - 6
     - kit-update ECO to GDS, sign-off and hand-off views
     - 75,893 (2,051 banned replaced by 4,102, 3 hold buffers)
     - -9.9 on the updated kit (``idx_ready``)
     - -9.9
     - -5.9 at FF (4 endpoints from ``scan_in[5]``)
     - none
     - 0 open nets, 2 shorts, 779 sign-off routing markers, DRC 303 on the sampled windows
     - 9,901
   * - r13
     - ad53a89 (flow to routing, r09's routed database), 94076c0 (ECO and line-end patches), 05ba676 (RTL)
     - 6
     - GDS and sign-off: SIGNOFF PASS
     - 73,760
     - +11.5
     - 0.0
     - +4.4, every corner and mode
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,800
   * - r14
     - 94076c0 (kit-update ECO stages with line-end patches), on r13's database
     - 6
     - kit-update ECO to GDS and sign-off
     - 75,820
     - -0.96 on the updated kit (``idx_ready``)
     - -0.96
     - +3.9 at FF
     - none
     - 0 open nets, 0 shorts, 95 sign-off routing markers (end of line), DRC 18 on the sampled windows
     - 9,895
   * - r15
     - ad53a89 (flow to routing, r09's routed database), 4432032 (ECO), 45a8e6b (patches), 05ba676 (RTL)
     - 6
     - GDS and sign-off: SIGNOFF PASS, every own check passes
     - 73,760
     - +15.5
     - 0.0
     - +4.4, every corner and mode
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,800
   * - r16
     - 45a8e6b (kit-update ECO stages with line-end patches), on r15's database
     - 6
     - kit-update ECO to GDS, sign-off and hand-off views
     - 75,820
     - -0.96 on the updated kit (``idx_ready``)
     - -0.96
     - +3.9 at FF
     - none
     - 0 open nets, 0 shorts, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,895
   * - r17
     - 88494d3 (extraction with the layer RC set-up, setup buffer removal), r09's routed database
     - 6
     - post-route ECO, stopped: every buffer removed
     - 
     - 
     - 
     - not run
     - none
     - not run
     - 
   * - r18
     - 9260e5e, r09's routed database
     - 6
     - post-route ECO, stopped out of memory beside r19
     - 
     - 
     - 
     - not run
     - none
     - 97 markers after the first round, as r15
     - 
   * - r19
     - 9260e5e, clean checkout (05ba676 RTL)
     - 6
     - ``make signoff`` from a clean checkout: SIGNOFF PASS; own checks pass but the ECO penalty (-2.1 ps on ``idx_ready``)
     - 73,760
     - +11.3
     - 0.0
     - +3.1, every corner and mode
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,800
   * - r20
     - 9260e5e (kit-update ECO with setup buffer removal), on r19's database
     - 6
     - kit-update ECO to GDS, sign-off, own checks and hand-off views
     - 75,829
     - +11.7 on the updated kit
     - 0.0
     - +4.9 at FF
     - none
     - 0 open nets, 16 sign-off routing markers at 5 places, DRC 2 on the sampled windows
     - 9,896
   * - r21
     - a2789d1 (kit-update ECO with the stage ``eco_2_reroute``), on r19's database; r20's stages to the patches
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks and hand-off views pass
     - 75,829
     - +11.95 on the updated kit
     - 0.0
     - +4.9 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,896
   * - r22
     - 917cdcd, the build of r19 and r21
     - 6
     - release: ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``sce`` and ``sce_eco``; tag ``v1.0``
     - 73,760 / 75,829
     - +11.3 / +11.95
     - 0.0
     - +3.1 / +4.9 at FF
     - none
     - as r19 and r21
     - 9,800 / 9,896
   * - r23
     - 917cdcd flow, r19's detailed placement; tree stage only, builder options varied (a study)
     - 6
     - clock tree with its leaf balance, three trials
     - 
     - -101.9 to -127.9 at the tree
     - 
     - -58.3 to -68.3 at the tree
     - 
     - not run
     - 
   * - r24
     - 1c14b74, then 6347aa4 (frozen ECO with setup buffer removal; clean-up stage ``10_reroute``), r19's build to detailed routing
     - 6
     - frozen level from the post-route ECO: SIGNOFF PASS ``sce`` with every own check passing; first pass failed routing at one place
     - 73,759
     - +23.8 (``idx_ready``)
     - 0.0
     - +3.0 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,800
   * - r24, ECO level
     - 6347aa4, on r24's frozen database
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 75,829
     - +12.4 on the updated kit
     - 0.0
     - +4.8 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,896
   * - r25
     - 3d89890 (branch ``clock-tree``: clock gates cloned by register group and built into the register tree), r19's detailed placement
     - 6
     - global routing (three trials; figures of the third)
     - 69,185
     - +19.1 at global routing
     - 0.0
     - +10.0, SS, TT and FF
     - 0
     - not run
     - 
   * - r26
     - 953cb88 (r25's tree merged), r25's build to global routing
     - 6
     - GDS and sign-off: SIGNOFF FAIL ``sce`` on one item, port skew at SS (54.5 ps on the reset synchronizer's flop, limit 46.9); own checks pass
     - 69,228
     - +27.8
     - 0.0
     - +4.9 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,484
   * - r27
     - 0b18080 (leaf balance of every flop), r19's build to detailed placement
     - 6
     - frozen level from the tree stage: SIGNOFF PASS ``sce`` with every own check passing
     - 69,840
     - +30.6 (``idx_ready``)
     - 0.0
     - +4.7 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,554
   * - r27, ECO level
     - 0b18080, on r27's frozen database
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 71,895
     - +21.6 on the updated kit
     - 0.0
     - +5.2 at FF
     - none
     - 0 open nets, 0 sign-off routing markers, DRC 0 on the sampled windows
     - 9,650
   * - r28
     - 6f98e25 (flow of 0b18080), one ``make signoff`` from a clean checkout
     - 6
     - frozen design to GDS and sign-off: SIGNOFF PASS ``sce`` with every own check passing
     - 69,836
     - +31.4 (``idx_ready``)
     - 0.0
     - +4.8 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,554
   * - r28, ECO level
     - 6f98e25, in the same ``make signoff``
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 71,899
     - +21.0 on the updated kit
     - 0.0
     - +5.2 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,650
   * - r29
     - 8e94325, on r28's build
     - 6
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS ``sce`` and ``sce_eco``, every own check passing; tag ``v1.1``
     - 69,836 / 71,899
     - +31.4 / +21.0
     - 0.0
     - +4.8 / +5.2 at FF
     - none
     - as r28
     - 9,554 / 9,650
   * - r30
     - 649234c, one ``make signoff`` from a clean checkout
     - 6
     - frozen design to GDS and sign-off: SIGNOFF PASS ``sce`` with every own check passing
     - 69,836
     - +30.7 (``idx_ready``)
     - 0.0
     - +4.2 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,554
   * - r30, ECO level
     - 649234c, in the same ``make signoff``
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 71,901
     - +20.1 on the updated kit
     - 0.0
     - +5.0 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,650
   * - r31
     - 9e5ed23, on r30's build
     - 6
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release``; tag ``v1.2``
     - 69,836 / 71,901
     - +30.7 / +20.1
     - 0.0
     - +4.2 / +5.0 at FF
     - none
     - as r30
     - 9,554 / 9,650
   * - r32
     - 8e94325 and 649234c
     - 6
     - detailed routing again from saved global routing (r32a, r32c) and a second build to global routing (r32b): the router repeats; the scan stages gave other ids each build
     - 
     - 
     - 
     - 
     - 
     - r32a: r28's database byte for byte; r32c: r30's byte for byte
     - 
   * - r33
     - dd163d3 with the trial's change
     - 6
     - timing sessions on r28's stopped SRAM clock trial and on r28: the trial's pins were not late
     - 
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - r34
     - 649234c with ``r34_sram_clock.patch``
     - 6
     - SRAM clock skew by script, tree and repair stages at four threads: 433 hold buffers at SRAM pins (r30: 2,712 at the same stage)
     - 66,404 placed
     - +3.6 before routing
     - 
     - +9.5 at FF before routing
     - 
     - not routed
     - 
   * - r34 v7
     - 649234c with the change of 1cc004f
     - 6
     - as r34 v5, and the SRAMs still late tap a net within 80 um behind a ``BUFx12``: 58 hold buffers at SRAM pins, 1,664 in all (r30: 2,712 and 5,037 at the same stage)
     - 65,922 placed
     - -2.0 before routing, with the ECO reserve
     - 
     - +9.5 at FF before routing
     - 
     - not routed
     - 
   * - r35
     - c7ead17, one ``make signoff`` from a clean checkout
     - 6
     - cut off in ``eco_2_patch`` when its machine was shut down; no figures kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r36
     - 6ebd257, one ``make signoff`` from a clean checkout
     - 6
     - frozen design to GDS and sign-off with the SRAM clock skew by script: SIGNOFF PASS ``sce`` with every own check passing; 80 hold buffers at SRAM input pins (r30: 2,844)
     - 66,406
     - +14.4 (``idx_ready``)
     - 0.0
     - +3.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,284
   * - r36, ECO level
     - 6ebd257, in the same ``make signoff``
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 68,462
     - +4.7 on the updated kit
     - 0.0
     - +5.0 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,379
   * - r37
     - 3634ff0, on r36's build
     - 6
     - release 1.3: ``signoff run --release`` of both levels; tag ``v1.3``
     - 66,406 / 68,462
     - +14.4 / +4.7
     - 0.0
     - +3.1 / +5.0 at FF
     - none
     - as r36
     - 9,284 / 9,379
   * - r38
     - cf2aa9e, one ``make signoff`` from a clean checkout (RTL 7433870)
     - 6
     - frozen design to GDS and sign-off after the reset repair: SIGNOFF FAIL ``sce`` on ``electrical`` (69 pins over the slew limit, the post-route repair's chained repeaters); own checks pass; the ECO level built, not signed off
     - 66,830
     - +35.7 (``idx_ready``)
     - 0.0
     - +5.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,343
   * - r39
     - 6b6cb59, one ``make signoff`` of a clean checkout whose build folder held r38's stages up to ``10_detail_route``
     - 6
     - frozen design from the post-route repair to GDS and sign-off: SIGNOFF PASS ``sce`` with every own check passing
     - 66,818
     - +35.6 (``idx_ready``)
     - 0.0
     - +5.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,341
   * - r39, ECO level
     - 6b6cb59, in the same ``make signoff``
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass
     - 68,867
     - +25.8 on the updated kit
     - 0.0
     - +5.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,436
   * - r40
     - 77f751a, on r39's build
     - 6
     - release 1.4: ``signoff run --release`` of both levels; tag ``v1.4``
     - 66,818 / 68,867
     - +35.6 / +25.8
     - 0.0
     - +5.1 / +5.1 at FF
     - none
     - as r39
     - 9,341 / 9,436
   * - r41
     - 73c14f0, one ``make signoff`` of a clean checkout with an empty build folder
     - 6
     - both levels rebuilt from nothing to GDS and signed off: SIGNOFF PASS ``sce`` with every own check passing; figures equal r39's
     - 66,818
     - +35.6 (``idx_ready``)
     - 0.0
     - +5.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,341
   * - r41, ECO level
     - 73c14f0, in the same ``make signoff``
     - 6
     - kit-update ECO to GDS: SIGNOFF PASS ``sce_eco``; own checks pass; figures equal r39's
     - 68,867
     - +25.8 on the updated kit
     - 0.0
     - +5.1 at FF
     - none
     - 0 open nets, 0 sign-off routing markers; LVS clean, DRC check passes
     - 9,436
   * - r42
     - 73c14f0, on r41's build
     - 6
     - release 1.5: ``signoff run --release`` of both levels; tag ``v1.5``
     - 66,818 / 68,867
     - +35.6 / +25.8
     - 0.0
     - +5.1 / +5.1 at FF
     - none
     - as r41
     - 9,341 / 9,436

Records: ``r01_lane_count.rst``, ``r02_trial_placement.rst``,
``r03_six_lanes.rst``, ``r04_clock_tree.rst``, ``r05_first_full_pass.rst``,
``r06_requant_pipeline.rst``, ``r07_four_stage_requantizer.rst``,
``r08_post_route_hold_buffers.rst``, ``r09_closure.rst``, ``r10_kit_eco_trial.rst``, ``r11_closure.rst``, ``r12_kit_eco.rst``, ``r13_closure.rst``, ``r14_kit_eco.rst``, ``r15_closure.rst``, ``r16_kit_eco.rst``, ``r17_r18_eco_trials.rst``, ``r19_r20_release.rst``, ``r21_kit_eco_reroute.rst``, ``r22_release.rst`` (with ``r22_signoff.txt``), ``r23_tree_trials.rst``, ``r24_penalty_closure.rst`` (with ``r24_signoff.txt``, ``r24_eco_signoff.txt``, ``r24_layout.png`` and ``r24_eco_layout.png``), ``r25_clock_gates.rst`` (with ``r19_grt_hold_buffers.txt`` and ``r25_grt_hold_buffers.txt``), ``r26_r27_clock_tree.rst`` (with ``r27_signoff.txt``, ``r27_eco_signoff.txt``, ``r24_hold_buffers.txt``, ``r27_hold_buffers.txt``, ``r27_layout.png``, ``r27_eco_layout.png`` and ``r27_units.png``), ``r28_clean_checkout.rst`` (with ``r28_signoff.txt``, ``r28_eco_signoff.txt``, ``r28_hold_buffers.txt``, ``r28_layout.png``, ``r28_eco_layout.png`` and ``r28_units.png``), ``r29_release.rst`` (with ``r29_signoff.txt``), ``r30_clean_checkout.rst`` (with ``r30_signoff.txt``, ``r30_eco_signoff.txt``, ``r30_hold_buffers.txt``, ``r30_layout.png``, ``r30_eco_layout.png`` and ``r30_units.png``), ``r31_release.rst`` (with ``r31_signoff.txt``), ``r32_route_repeat.rst``, ``r33_sram_clock_trace.rst``, ``r34_sram_clock_trials.rst`` (with ``r34_sram_clock.patch``), ``r36_clean_checkout.rst`` (with ``r36_signoff.txt``, ``r36_eco_signoff.txt``, ``r36_hold_buffers.txt``, ``r36_layout.png``, ``r36_eco_layout.png`` and ``r36_units.png``), ``r37_release.rst`` (with ``r37_signoff.txt``), ``r38_r39_rtl_repair.rst`` (with ``r39_signoff.txt``, ``r39_eco_signoff.txt``, ``r39_hold_buffers.txt``, ``r39_layout.png``, ``r39_eco_layout.png`` and ``r39_units.png``), ``r40_release.rst`` (with ``r40_signoff.txt``), ``r41_clean_build.rst`` (with ``r41_signoff.txt``, ``r41_eco_signoff.txt``, ``r41_hold_buffers.txt``, ``r41_layout.png``, ``r41_eco_layout.png`` and ``r41_units.png``), ``r42_release.rst`` (with ``r42_signoff.txt``). Run r19's final placement by unit is ``r19_units.png``, run r20's routed layout ``r20_layout.png``, run r21's ``r21_layout.png``, and run r20's slack loss against the estimate ``r20_penalty.txt``. The placement picture of r03 is ``r03_place.png``, and
its worst paths are in ``r03_place_paths.txt``.

The RTL was frozen at commit 05ba676 after run r07 and changed at 7433870
for the reset repair of runs r38 and r39, with the outline that r07's
52.92% starting utilization gave: die 164.70 x 247.05 um, core 160.38 x
242.73 um. The routed layout of r07 is ``r07_layout.png``, and its worst
paths are in ``r07_paths.txt``.

Run r07 is also the subject of two studies that have no run of their own:
``r07_hold_buffers.txt`` (``flow/hold_buffers.py``) breaks its hold buffers
down by what their chains drive, and ``r07_units.png`` (``flow/place_picture.py
--by-unit``) is its final placement coloured by unit.
