Runs r26 and r27: the clock-gate tree routed and signed off (finding 3)
======================================================================

Run r25 designed a tree with the clock gates cloned by register group and
built into the register tree, and tried it to global routing. Runs r26 and
r27 take it to GDS and sign-off. Both ran in the build of r25, itself a
copy of the release build of run r19 (one ``make signoff`` of 9260e5e from
a clean checkout), at eight threads. With the tree's commits merged, every
stage up to ``7_detail_place`` reads as up to date (``make`` compares the
content of each stage's inputs), so synthesis, floorplan, scan and
placement are r19's.

Run r26: r25's tree routed (commit 953cb88)
-------------------------------------------

``make gds`` from ``10_detail_route`` on, since r25's stages through
``9_global_route`` were up to date with the merge:

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``10_detail_route``    27.9        0 violations after the last iteration
``10_eco``             46.6        3 hold swaps, 43 hold buffers, none for
                                   setup; five routing rounds, 25 markers on
                                   the ECO's nets left
``10_patch``           3.4         25 of 25 markers patched
``10_reroute``         10.0        0 confirmed markers, no round needed
``11_final``           2.8
=====================  ==========  ===========================================

The routed database before the ECO read hold -1.3 ps at FF (37 endpoints
under the 5 ps margin in func, 4 in shift) and no setup endpoint under the
20 ps margin at any corner.

``make checks`` passed every own check: scan 16 of 16, reset 5 of 5, SLVT
12.76%, outline, banned 2,051, ECO penalty (worst margin +1.4 ps), gather
latency 5.

``signoff run signoff/sce.toml --record`` failed one item of one check::

    fail port_skew/func/SS/clk: 0.054482 ns (at most 0.0469), u_reset_sync.stage2_q$_DFF_PN0_/CLK at 0.2544, mean 0.3089; 1 of 551 port registers over
    SIGNOFF FAIL sce (not signed off): 27 passed; failed: clocks

The same flop read 38.3 ps at TT and 29.0 ps at FF, within the limit. Slack
passed 39 of 39: setup +27.8 ps at SS, +131.1 at TT, +163.9 at FF; hold
+17.7, +10.6 and +4.9 ps at SS, TT and FF.

**Cause.** A walk of the clock path from the port on the final database
(SPEF, SS) found the reset synchronizer's two flops on leaf buffer
``clkbuf_leaf_271_clk`` at 272 ps, with no delay behind it, where the
ungated registers around them arrive at about 350 ps behind two or three
delay buffers. The leaf also clocks seven scan flops of the ring node. The
leaf balance (``flow/balance_leaves.tcl``) counted only scan flops
(``SDFH*``) and SRAM clock pins as registers. The synchronizer's flops are
DFFASRHQN, which have no scan twin, so the balance took the leaf for a
mixed leaf, put its delay on the seven scan flops' pins alone, and left the
two synchronizer flops on the leaf. In the old tree the register tree's
padding kept every leaf within about 24 ps of the mean, so the same miss
did not show.

**Fix (commit 0b18080).** The balance, the leaf placement and the
mixed-leaf split take every flop clock pin (``DFF*`` and ``SDF*``) and SRAM
clock pins alike. It changes only ``8_1_tree`` and the stages after it.

Run r27: the leaf balance of every flop (commit 0b18080)
--------------------------------------------------------

``make gds`` ran every stage from ``8_1_tree`` on. In the tree stage the
synchronizer's two flops now sit behind the leaf's delay buffers with the
leaf's scan flops, at 372 ps at SS with placement parasitics. The balance
inserted 727, 363, 149 and 14 delay buffers in four rounds, as in r25, and
its leaves span 369.7 to 394.4 ps against a target of 377.7 ps.

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``8_1_tree``           3.9         1,253 delay buffers
``8_cts``              6.0         hold +3.5 ps after repair, setup -35.2 ps
                                   with the reserve (``idx_ready``)
``9_global_route``     9.5         0 overflow; setup -19.0 ps on
                                   ``idx_ready``, hold +10.0 ps after 191
                                   hold buffers
``10_detail_route``    27.5        0 violations
``10_eco``             25.3        7 hold swaps, 73 hold buffers, none for
                                   setup; two routing rounds, 66 markers on
                                   the ECO's nets left
``10_patch``           7.4         60 of 66 patched; 6 skipped, 5 of them
                                   "not a marker between two nets"
``10_reroute``         9.4         0 confirmed markers, no round needed
``11_final``           3.2
=====================  ==========  ===========================================

The routed database before the ECO read hold -14.3 ps at FF and -4.9 ps at
TT in func (48 endpoints under the 5 ps margin), -10.6 ps at FF in shift,
and no setup endpoint under the 20 ps margin at any corner.

``make checks``: every own check passes. Scan 16 of 16, reset 5 of 5, SLVT
11.60%, starting utilization 52.92% with a 1.5000 outline, 2,051 banned
instances, gather latency 5, and no endpoint short of its ECO penalty
(worst margin +8.6 ps, on ``u_core.u_writeback.output_data[8]``: slack
26.8 ps, wire penalty 16.6 ps; ``idx_ready`` +10.2 ps).

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r27_signoff.txt``), signoff/pending empty. Slack 39 of 39: setup +30.6
ps at SS on ``idx_ready``, +81.9 at TT, +109.1 at FF; hold +18.3, +10.4
and +4.7 ps at SS, TT and FF; shift setup +758.6 ps. Port register skew
29.8 ps at SS (limit 46.9), on a fill register; the synchronizer's second
flop no longer leads it. Routing, DRC and LVS clean; IR drop 1.21% on VDD.

``make handoff`` built the frozen level's views, and their checks pass.
With the hand-off SDC the views read setup +8.7 ps at SS (r24: -0.6 ps)
and hold +4.7 ps at FF.

Finding 3: the tree against the old one
---------------------------------------

r07 is the run that the review read; r24 is the last signed-off run of the
old tree. Mean
clock arrival is sign-off's figure (``clock_arrival``, over the register
clock pins, with the port's driving cell). Sink latency is the hand-off
views' insertion report (``build/handoff/frozen/reports``), without a
driving cell, over 8,543 register clock pins. Hold buffers are counted by
``flow/hold_buffers.py`` on each final database (``r07_hold_buffers.txt``,
``r24_hold_buffers.txt``, ``r27_hold_buffers.txt``); r07's insertion is
the review's figure, and its sink latency at FF and its mean arrival were
not recorded.

=======================================  ==============  ==============  ==============
figure                                   r07             r24             r27
=======================================  ==============  ==============  ==============
trees of ``clk``                         gates' tree     gates' tree     one
                                         and registers'  and registers'
clock gates                              82              82              595
insertion at SS, mean of the sinks       about 430 ps    368.1 ps        312.1 ps
mean clock arrival at TT, FF                             278.0, 228.0    234.0, 190.9
sink latency at SS, min / mean / max                     299.7 / 346.0   255.1 / 282.3
                                                         / 380.0         / 324.9
sink latency at FF, min / mean / max                     197.1 / 219.9   163.2 / 180.7
                                                         / 246.4         / 212.7
port register skew at SS                 25.2 ps         24.0 ps         29.8 ps
clock pin slew at TT (limit 60)          42.4 ps         42.1 ps         57.9 ps
delay buffers of the leaf balance        1,919           1,921           1,253
hold buffers placed after the tree       8,408           7,336           5,037
hold buffers in the final database       8,860           7,849           5,228
- at SRAM input pins                     2,677           4,286           2,844
- on scan hops                           3,754           1,393           700
- on functional paths                    922             1,608           1,396
placed cells                             74,800          73,759          69,840
cell area                                                9,800 um2       9,554 um2
setup WNS at SS                          +27.4 ps        +23.8 ps        +30.6 ps
hold WNS at FF                           -5.97 ps        +3.0 ps         +4.7 ps
power at TT (clock network)              95.9 mW         95.8 (7.30) mW  97.5 (8.98) mW
=======================================  ==============  ==============  ==============

With one tree the gated and ungated registers share their clock path down
to the leaves, and the register tree loses the builder's 92 ps of padding:
the mean arrival falls by 56 ps at SS and 37 ps at FF against r24. Each
100 ps of clock path that launch and capture do not share costs about 10
ps of setup and hold at the 5% derate, and the hold buffers outside the
SRAM pins fall from 3,001 to 2,096 (scan hops by half); the balance places
668 fewer delay buffers, and the design 3,919 fewer cells. Setup at SS
gains 6.8 ps on ``idx_ready``, a port path from the reset synchronizer.

What it costs: 513 more clock gates, each an ICGx4 that drives its group
of at most 16 registers directly, raise the clock network's power by 1.7
mW at TT (97.5 against 95.8 mW in all), and the clock pin slew at TT, on
a fill register behind one of those gates, reads 57.9 ps against the 60
ps limit.

What stays: the SRAM input pins keep 2,844 hold buffers. Their clock pins
still hang on the nearest leaf, about 10 ps after the mean register arrival
at SS (293.9 against 282.3 ps in the views), so data launched from the
registers reaches them early; that hang is the next cause to take.

The kit-update ECO on r27's database
------------------------------------

``make eco_gds`` of 0b18080 on r27's frozen database:

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``eco_1_replace``      27.4        2,051 banned instances replaced in place by
                                   4,102 cells, their nets routed
``eco_2_repair``       8.9         4 hold buffers, 6 threshold swaps for slew,
                                   none for setup
``eco_2_patch``        21.6
``eco_2_reroute``      32.2        28 confirmed markers, 0 after one round
                                   (9 patches accepted in the round)
``eco_3_final``        0.6
=====================  ==========  ===========================================

``make eco_own_checks``: all pass. 4,106 cells added, 2,051 removed, 4
resized, none moved; changes outside the ban 8 (0.01% of 67,789): 4 for
hold, 4 for slew. No banned instance is left, macros and pins unchanged;
SLVT 11.40%, scan 16 of 16, reset 5 of 5, gather latency 5. ``make
eco_penalty``: over 18,998 endpoints the measured setup loss at SS after
replacement has a median of 1.3 ps (largest 96.9 ps), and a median ratio of
1.03 to the frozen design's estimate.

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r27_eco_signoff.txt``). Setup +21.6 ps at SS on the updated kit (a lane's
product register; ``idx_ready`` +22.1 ps), +73.2 at TT, +101.0 at FF; hold
+17.8, +10.8 and +5.2 ps at SS, TT and FF; shift setup +755.2 ps. The
frozen check passes: ports, pins, pin order, outline and clock tree kept.
Port register skew 27.5 ps, clock pin slew at TT 58.4 ps, 71,895 placed
cells, 97.8 mW at TT, IR drop 1.21%. Routing, DRC and LVS clean. Its routed
layout is ``r27_eco_layout.png``.

``make handoff LEVEL=eco`` built the ECO level's views, and their checks
pass; with the hand-off SDC they read setup -0.7 ps at SS and hold +5.2 ps
at FF.
