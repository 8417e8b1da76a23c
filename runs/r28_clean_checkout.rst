Run r28: both levels from a clean checkout in one ``make signoff``
==================================================================

Runs r19 to r27 reused stages of earlier builds: r27, the first signed-off
run of the clock-gate tree (``r26_r27_clock_tree.rst``), took every stage
up to detailed placement from r19's build. Run r28 builds the final flow
from nothing. It is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
6f98e25, whose flow and ECO scripts are those of r27 (0b18080; the commits
after it change records and docs only), in a fresh clone whose build folder
is a link to an empty folder, at eight threads (``THREADS`` = 8, the
default). The recipe builds the frozen design to GDS (``make gds``), the
kit-update ECO on it (``make eco_gds``), runs the own checks of both levels
(``make checks``, ``make eco_own_checks``), and then ``signoff run
signoff/sce.toml --record`` and ``signoff run signoff/sce_eco.toml
--record``.

How it ran
----------

- 07:27: ``make signoff SIGNOFF_FLAGS=--record`` started.
- 09:29: the frozen design's GDS was written.
- 10:51: the kit-update ECO's GDS was written.
- 11:21: ``make signoff`` ended, both sign-off runs SIGNOFF PASS and no
  error in its log.
- Then ``make eco_penalty``, and with the checkout moved to dd163d3 (the
  hand-off SDC change; no input of either level's stages differs) ``make
  handoff`` of both levels.
- While the kit-update ECO's stages ran, a ``signoff run
  signoff/sce.toml`` of the frozen level with an output folder of its own
  (not the build's) also ended SIGNOFF PASS, with the same figures.

Frozen design
-------------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``1_synth``            1.4         53,892 logic cells
``2_floorplan``        0.1         die 164.70 x 247.05 um
``3_scan``             0.0
``4_pdn``              1.0
``5_taps``             0.1
``6_global_place``     8.8
``6_scan_chains``      0.5         16 chains stitched by location
``7_detail_place``     1.2
``8_1_tree``           4.5         one tree of ``clk`` with 595 clock-gate
                                   clones; leaf balance
``8_2_scan_reorder``   0.5         chains ordered by clock leaf
``8_cts``              14.0        5,037 hold buffers; WNS -35.2 ps before
                                   routing (the setup reserve of the kit
                                   update included)
``9_global_route``     10.0        no overflow
``10_detail_route``    27.6        0 violations after the last iteration
``10_eco``             33.0        7 hold swaps, 69 hold buffers, none for
                                   setup; three routing rounds, 56 markers
                                   on the ECO's nets left
``10_patch``           5.0         55 markers read, 31 patched, 24 skipped
``10_reroute``         10.6        0 confirmed markers, no round needed
``11_final``           3.1
``12_gds``             0.3
=====================  ==========  ===========================================

The stages up to ``8_cts`` gave the same figures as r19's stages did for
r27: the same 5,037 hold buffers after the tree, the same slack (-35.2 ps
setup, +3.4 ps hold on the placement estimate) and the same global-route
wire length (506,039 um). The
routed database before the post-route ECO read hold -14.5 ps at FF in
``func`` (45 endpoints under the 5 ps margin; r27: -14.3 ps) and no setup
endpoint under the 20 ps margin at any corner. Detailed routing gives a new
layout in each build: 69,836 placed cells against r27's 69,840, and
394,378 um of wire.

``make checks`` (in the recipe): every own check passes. Scan shift 16 of
16 chains on the final netlist, reset 5 of 5 control outputs known, SLVT
11.60% (8,101 of 69,836 cells), outline 164.70 x 247.05 um at 52.92%
starting utilization, 2,051 banned instances counted, gather latency 5
cycles, and the ECO penalty check: no endpoint short of its penalty, worst
margin +20.9 ps after the trial replacement (r27: +8.6 ps).

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r28_signoff.txt``), signoff/pending empty, lock included. Slack 39 of
39:

==========================  ==========================  ===================  =========
figure                      r28                         r27                  limit
==========================  ==========================  ===================  =========
setup at SS                 +31.4 ps (``idx_ready``)    +30.6 ps             0
setup at TT, FF             +81.1, +108.9 ps            +81.9, +109.1 ps     0
hold at SS, TT, FF          +17.6, +10.4, +4.8 ps       +18.3, +10.4, +4.7   0
shift setup at SS           +758.6 ps                   +758.6 ps            0
port register skew at SS    30.1 ps                     29.8 ps              46.9 ps
clock pin slew at TT        55.7 ps                     57.9 ps              60 ps
mean clock arrival SS, FF   311.9, 190.6 ps             312.1, 190.9 ps
placed cells                69,836                      69,840               100,000
cell area                   9,554.1 um2                 9,554.4 um2
wire length                 394,378 um                  394,396 um
power at TT (clock)         97.5 mW (9.0 mW)            97.5 mW (9.0 mW)
IR drop on VDD, VSS         1.21%, 1.13%                1.21% on VDD         3%
==========================  ==========================  ===================  =========

Routing has no open net, short or rule violation; LVS is clean; the DRC
check passes (the deck ran 258 rules). The hold buffers, counted by
``flow/hold_buffers.py`` on the final database, are r27's in number and
class: 5,228, of them 2,844 at SRAM input pins, 700 on scan hops and 1,396
on functional paths.

Kit-update ECO
--------------

The recipe's ``make eco_gds`` on r28's frozen database:

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``kit_update``         0.4         the updated kit under ``build/eco/kit``
``eco_1_replace``      24.6        2,051 banned instances replaced in place by
                                   4,102 cells, 8,293 nets routed, 933
                                   markers on them after the round
``eco_2_repair``       9.7         6 hold buffers, 5 threshold swaps and 6
                                   repeaters for slew, none for setup
``eco_2_patch``        20.8        938 markers read, 761 patches accepted
``eco_2_reroute``      26.0        7 confirmed markers, 0 after one round
                                   (1 patch accepted in the round)
``eco_3_final``        0.6
``eco_4_gds``          0.3
=====================  ==========  ===========================================

``make eco_own_checks`` (in the recipe): all pass. 4,114 cells added,
2,051 removed, 3 resized, none moved; changes outside the ban 15 (0.02% of
67,785): 6 for hold, 9 for slew. No banned instance is left, macros and
pins unchanged; SLVT 11.41%, scan 16 of 16, reset 5 of 5, gather latency 5.
``make eco_penalty``, run after the recipe: over 18,998 endpoints the
measured setup loss at SS after replacement has a median of 1.3 ps
(largest 94.3 ps), and a median ratio of 1.03 to the frozen design's
estimate (r27: 1.3 ps, 1.03).

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r28_eco_signoff.txt``), the ``frozen`` check against r28's frozen
database included. Setup +21.0 ps at SS (r27's ECO: +21.6), +73.4 at TT,
+100.5 at FF; hold +17.4, +10.8 and +5.2 ps at SS, TT and FF; port register
skew 28.1 ps at SS; clock pin slew 56.4 ps at TT; 71,899 placed cells;
97.8 mW at TT; IR drop 1.21% on VDD. Routing, LVS and the DRC check pass.

``make signoff`` ended at 11:21 with both verdicts SIGNOFF PASS, 3 hours
54 minutes after it started: 2 hours 2 minutes to the frozen GDS, 1 hour
22 minutes for the ECO to its GDS, and 30 minutes for the own checks
and the two sign-off runs.

Hand-off views
--------------

With the checkout moved to dd163d3, ``make handoff`` and ``make handoff
LEVEL=eco`` built both levels' views; every check passes. The hand-off SDC
now counts the port budgets from the reference register's late and early
arrival, as the mode's own SDC does (``doc/integration.rst``, Hand-off
views), and every port's slack agrees with the mode's own SDC within 0.05
ps at every mode and corner of both levels (654 ports).

=================  =======================  =======================
mode, corner       frozen: setup, hold      ECO: setup, hold
                   (hand-off = sign-off)    (hand-off = sign-off)
=================  =======================  =======================
``func``, SS       +31.4, +17.6 ps          +21.0, +17.4 ps
``func``, TT       +81.1, +10.4 ps          +73.4, +10.8 ps
``func``, FF       +108.9, +4.8 ps          +100.5, +5.2 ps
=================  =======================  =======================

In ``shift`` setup reads as sign-off does, and hold 1.0 to 4.6 ps better,
since the hand-off check leaves the endpoints behind the clock gates
untimed in that mode.

A trial that was stopped: SRAM clock pins higher in the tree
------------------------------------------------------------

2,844 of the 5,228 hold buffers sit at SRAM input pins, whose clock pins
hang on the nearest leaf of the register tree (``flow/hang_macros.tcl``).
On r27's routed database at SS the SRAM input pins keep 460 to 570 ps of
setup slack and their outputs 590 to 630 ps, so their clock could come
much earlier. A trial on a copy of r27's placement hung each SRAM clock
pin on the nearest tree buffer at depth 5 from the port through a
``BUFx12`` of its own, and left the SRAM pins out of the leaf balance; it
ran the tree stage and the repair after it (``8_cts``) at four threads,
beside r28:

- Without the buffer of its own, four SRAMs on one depth-5 buffer and up
  to 78 um of wire made that buffer's subtree 115 ps later (latest sink
  518 ps against 404 ps); that version was stopped in the tree stage.
- With it, the tree kept its shape (latest sink 398.5 ps before the
  balance), but the SRAM clock pins read 352 to 430 ps at SS after the
  repair stage (placement estimate), no earlier than on a leaf. The hold
  repair stopped at -30.4 ps, and a writeback scan hop read 100 ps of skew
  at FF. Its count of hold buffers at SRAM pins (429, against 2,712 at the
  same stage of r27) is therefore no result.

Why the SRAM pins came out late was not traced (the buffer's placement
after legalization and the wire estimate of the 50 to 78 um to the pin are
the first suspects). Nothing of the trial is in the flow.

Run r33 traced the trial afterwards ("Run r33: trace of r28's stopped SRAM
clock trial"): the pins were not late. The 352 to 430 ps above are absolute
readings of the repair stage's placement estimate, whose mean register
arrival sits 95.9 ps above r28's routed one; in that same estimate the
trial's pins arrive 23.2 to 79.6 ps earlier at SS than r28's pins on leaves.
