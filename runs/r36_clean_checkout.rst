Run r36: both levels from a clean checkout of 6ebd257, release 1.3
==================================================================

Release 1.3 recovers power and area at the SRAM clocks. The RTL stays at
05ba676; the frozen flow and the kit-update ECO change, and both levels are
built again, signed off and released. Against release 1.2 (run r30, commit
649234c) the build changes in four places:

- The SRAM clock (``flow/hang_macros.tcl``, ``flow/cts.tcl``,
  ``flow/balance_leaves.tcl``, ``SRAM_CLOCK_HOLD = 25`` in
  ``flow/config.mk``): each SRAM clock pin gets a ``BUFx12`` of its own
  beside it, and the tree stage moves that driver's input, a round at a
  time, to the net of the register tree that puts the pin inside its
  window at SS, TT and FF, first within 50 um and then, for an SRAM still
  late, within 80 um behind a ``BUFx12`` at the tap point. The SRAM pins
  are no sinks of the leaf balance. This is version v7 of run r34
  ("Run r34: SRAM clock skew by script, trials at the tree and repair
  stages").
- The kit-update ECO's routing rounds hold each untouched net's wire with
  its patches (RECT), which the wire path iterator leaves out
  (``flow/eco_route.tcl``; check ``held`` of ``tests/marker_repair.py``).
- The repeated wire-shape loop of ``flow/eco_route.tcl``,
  ``flow/eco_patch.tcl`` and ``eco/kit_reroute.tcl`` is one procedure,
  ``wire_shapes`` in ``flow/eco_common.tcl``.
- The clean-up of both levels (``eco/kit_reroute.sh``): a round that
  routes a clock net again is extracted and timed at SS and FF on the
  level's kit before its result is kept, and the stage fails when the
  arrival at a sink below such a net moves by more than
  ``ECO_CLOCK_SHIFT_LIMIT`` (4 ps; ``eco/clock_arrivals.tcl``,
  ``eco/clock_shifts.py``).

Run r36 is one ``make signoff SIGNOFF_FLAGS=--record`` of 6ebd257 in a
fresh clone whose build folder was a link to an empty folder, at eight
threads. Run r35, the same build of c7ead17 (the flow without the clean-up's
clock timing), was cut off in ``eco_2_patch`` when its machine was shut
down; none of its figures is used here. Release 1.3 is ``signoff run --release`` of both levels on r36's build
(run r37, ``r37_release.rst``).

The SRAM clock
--------------

Run r33 ("Run r33: trace of r28's stopped SRAM clock trial") traced r28's
trial, and run r34 derived each SRAM's window from the floorplan and r30's
tree: the latest arrival against the mean register arrival at which the
SRAM inputs keep ``SRAM_CLOCK_HOLD`` (25 ps: the repair's 10 ps margin and
15 ps for the routed wire) at TT and FF, and the earliest at which the read
data keep 25 ps of hold at SS, with the 5% late derate on the part of the
clock path that launch and capture do not share (moving a pin earlier by
*d* moves its late arrival by 1.05 *d*). The pins had to arrive 29 to 65
ps before the mean at FF, and no more than 98 to 125 ps before it at SS.
The tree stage builds that skew by script, timing each round at SS, TT and
FF (``advance_macros`` in ``flow/hang_macros.tcl``).

Routed, read by ``make sram_clock`` (``flow/sram_clock_report.tcl``) on
``11_final.odb`` with ``11_final.spef``, the ``func`` constraints and one
corner a session, the ten SRAM clock pins of r36 arrive against the mean
register arrival as follows. Slacks are the worst of the paths into the
SRAM inputs and through its read data, in ps.

===========  ============  ==========  ==========  ==========  ==========
SRAM         against the   input       input hold  read data   read data
             mean, SS/TT/  setup, SS   TT/FF       setup, SS   hold, SS
             FF
===========  ============  ==========  ==========  ==========  ==========
g_bank[0]    -54/-39/-30   515.1       38.8/16.8   673.3       101.6
g_bank[1]    -70/-56/-48   502.0       49.4/27.4   689.6       75.4
g_bank[2]    -74/-60/-52   483.5       58.7/38.4   702.5       59.7
g_bank[3]    -26/-23/-22   513.3       23.0/7.7    658.0       124.4
g_bank[4]    -44/-34/-29   562.5       29.4/11.9   660.5       111.8
g_bank[5]    -72/-57/-49   539.2       46.6/25.2   703.1       72.6
g_bank[6]    -53/-41/-34   618.3       38.9/16.5   671.6       82.1
g_bank[7]    -47/-37/-32   506.7       49.3/28.8   669.1       99.0
g_buffer[0]  -92/-68/-54   613.6       48.6/23.8   713.5       57.9
g_buffer[1]  -57/-41/-33   606.3       27.5/5.3    659.2       94.0
===========  ============  ==========  ==========  ==========  ==========

The mean register arrival reads 313.0, 234.3 and 190.9 ps at SS, TT and FF.
Every pin arrives 22 to 92 ps before it (r30, read the same way in a
timing session whose script is not kept: 7.0 ps before to 21.2 ps after at
SS, 2.6 to 22.4 ps after at FF). The input hold above is after repair, with
the 80 hold buffers that remain at SRAM inputs; the SRAM inputs keep 483.5
ps or more of setup at SS, and the read data 658.0 ps or more, so the early
clock costs nothing that binds.


Frozen design
-------------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``1_synth`` to         41.2        57,146 cells from synthesis, as r30;
``8_cts``                          1,664 hold buffers after the tree (r30:
                                   5,037),
                                   1,378 leaf-balance delay buffers; worst
                                   slack -2.0 / +9.5 ps (setup at SS with the
                                   ECO reserve, hold)
``9_global_route``     15.0        497,643 um, no overflow
``10_detail_route``    41.0        0 violations, 388,698 um
``10_eco``             66.1        80 hold swaps, 193 hold buffers, one setup
                                   buffer removed (``idx_ready``); three
                                   routing rounds leave 112, 103 and 104
                                   markers on the ECO's nets
``10_patch``           11.6        103 markers read, 91 patched
``10_reroute``         14.1        0 confirmed markers (643 in the strips,
                                   155 centred checks), no round needed
``11_final``,          4.9
``12_gds``
=====================  ==========  ===========================================

A side ``make checks`` started by hand at four threads during the ECO
stages found the floorplan stage's command changed (the thread count is
part of a stage's key) and started it again; it was stopped within
seconds, before it wrote its database, and the stage's stamp was written
again from the unchanged inputs at eight threads. Every frozen stage then
read up to date, and ``make checks`` ran again at eight threads.

``make checks``: every own check passes. Scan shift 16 of 16 chains, reset
5 of 5 control outputs, SLVT 12.70% (8,433 of 66,406 cells; r30: 11.60%),
outline 164.70 x 247.05 um at 52.92% starting utilization, 2,051 banned
instances, gather latency 5 cycles, and the ECO penalty check: no endpoint
short of its penalty, worst margin +3.4 ps after the trial replacement
(r30: +13.7 ps).

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r36_signoff.txt``), signoff/pending empty. Routing has no open net,
short or rule violation; LVS is clean; the DRC check passes (258 rules on
its sampled windows).

Kit-update ECO
--------------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``kit_update``         0.5
``eco_1_replace``      46.3        2,051 banned instances replaced in place by
                                   4,102 cells, 8,164 nets routed, 856
                                   markers on them after the round
``eco_2_repair``       13.8        5 hold buffers and 1 threshold swap for
                                   hold, 2 threshold swaps for slew, none for
                                   setup; 6 markers after its round
``eco_2_patch``        18.8        861 markers read, 672 patches accepted
``eco_2_reroute``      36.9        9 confirmed markers (629 in the strips,
                                   155 centred checks) naming 6 nets, none a
                                   clock net; one round, one patch accepted
                                   in it, 0 confirmed markers left
``eco_3_final``,       1.4
``eco_4_gds``
=====================  ==========  ===========================================

``make eco_own_checks``: all pass. 4,107 cells added, 2,051 removed, 2
resized, none moved; changes outside the ban 7 (0.01% of 64,355): 6 for
hold, 1 for slew (r30: 18, 0.03%). No banned instance is left, macros and
pins unchanged; SLVT 12.46%, scan 16 of 16, reset 5 of 5, gather latency 5.
``make eco_penalty``: over 18,998 endpoints the measured setup loss at SS
after replacement has a median of 1.3 ps (largest 80.8 ps) and a median
ratio of 0.95 to the frozen design's estimate (r30: 1.2 ps, 1.02).

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r36_eco_signoff.txt``). Setup +4.7 ps at SS (``idx_ready``, through the
core reset synchronizer's flop; r30's ECO: +20.1), +57.2 at TT, +86.3 at FF;
hold +18.3, +10.1 and +5.0 ps at SS, TT and FF; shift setup +753.7 ps; port
register skew 20.7 ps at SS; clock pin slew 44.2 ps at TT; 68,462 cells,
9,379.1 um2; 97.90 mW (9.37 mW in the clock network; r30's ECO: 97.8 mW);
IR drop 1.25% on VDD and 1.12% on VSS.

Setup at SS on the ECO level, +4.7 ps, is on the same output as the frozen
level's: the kit update takes 9.7 ps of the frozen level's 14.4 ps at
``idx_ready``. The ECO's repair found no endpoint under its 5 ps setup
margin on its own views (``ECO_UNBUFFER_MARGIN``), so it left the path as it
was; sign-off reads +4.7 ps.

Against release 1.2
-------------------

Release 1.2's figures are r30's (``r30_clean_checkout.rst``, its sign-off
lines and ``r30_hold_buffers.txt``); r36's come from this run's sign-off
reports, ``r36_hold_buffers.txt`` (``flow/hold_buffers.py`` on
``11_final.odb``), ``make sram_clock`` and the hand-off views. Hold buffers
are the ``hold<N>`` cells of the frozen design; the ECO level keeps them and
adds its own repair buffers, counted in its row. A buffer that serves two
classes counts under both; the shared ones are in parentheses.

===============================================================  ==================  =================  ====================  =================
figure                                                           r30 frozen          r36 frozen         r30 ECO               r36 ECO
===============================================================  ==================  =================  ====================  =================
hold buffers of the tree and global-route repairs (``hold<N>``)  5,228               1,791              5,228                 1,791
post-route hold buffers (``eco_hold_*``)                         69                  193                73                    198
``hold<N>`` at SRAM input pins (shared with scan hops)           2,844 (167)         80 (6)             as frozen             as frozen
on scan hops (shared with functional)                            700 (60)            787 (64)           as frozen             as frozen
functional                                                       1,396               812                as frozen             as frozen
other                                                            61                  42                 as frozen             as frozen
by unit: feature banks                                           2,581               205                as frozen             as frozen
fill                                                             1,031               591                as frozen             as frozen
feature banks + fill                                             236                 188                as frozen             as frozen
weight buffers                                                   549                 113                as frozen             as frozen
index port and FIFO                                              302                 186                as frozen             as frozen
leaf-balance delay buffers                                       1,253               1,378              1,253                 1,378
SRAM pin against mean, SS (ps)                                   -7.0 to +21.2       -91.8 to -25.5     -7.4 to +19.6         -92.6 to -24.3
SRAM pin against mean, FF (ps)                                   +2.6 to +22.4       -54.5 to -22.0     +2.6 to +21.6         -54.8 to -22.0
mean register arrival SS/TT/FF (ps)                              311.8/233.7/190.6   313.0/234.3/190.9  320.9/not read/195.6  324.2/242.7/197.6
register arrival spread at SS, hand-off view (ps)                254.9 to 323.7      243.7 to 311.5     not read              252.6 to 320.5
port register skew at SS (ps)                                    29.1                18.1               27.3                  20.7
clock pin slew at TT (ps)                                        55.7                42.1               56.3                  44.2
placed cells                                                     69,836              66,406             71,901                68,462
cell area (um2)                                                  9,554.1             9,283.7            9,650.4               9,379.1
power at TT, clock network (mW)                                  97.5, 9.0           97.58, 9.25        97.8, 9.1             97.90, 9.37
setup at SS/TT/FF (ps)                                           +30.7/+80.5/+108.6  +14.4/+65.8/+95.1  +20.1/+71.2/+98.8     +4.7/+57.2/+86.3
hold at SS/TT/FF (ps)                                            +18.3/+11.1/+4.2    +16.4/+10.2/+3.1   +17.8/+11.1/+5.0      +18.3/+10.1/+5.0
shift setup at SS (ps)                                           +758.8              +757.3             +755.4                +753.7
SLVT share                                                       11.60%              12.70%             11.42%                12.46%
IR drop VDD, VSS                                                 1.21%, 1.13%        1.25%, 1.08%       1.21%, 1.18%          1.25%, 1.12%
changes outside the ban                                                                                 18 (0.03%)            7 (0.01%)
===============================================================  ==================  =================  ====================  =================

What the SRAM clock gave and what it cost
-----------------------------------------

The hold buffers at SRAM input pins fell from 2,844 to 80 (the limit was
700), all hold buffers from 5,228 to 1,791 and placed cells from 69,836 to
66,406 (cell area -2.8%). The SRAM chains now end at ``wd_in`` (40) and
``addr_in`` (9). Functional hold buffers fell from 1,396 to 812, mostly in
the fill (906 to 446) and at the feature banks (22 to 28 functional, 2,359
to 16 at SRAM pins). Why the fill's functional hold buffers halved was not
traced.

Power at TT did not fall: 97.58 mW against 97.5 mW (r30's figure, to one
decimal). The macros take 74.02 mW (r30: 74.0), and the clock network 9.25
mW against 9.0 mW. The rest, the logic and its hold buffers, takes 14.31 mW
against about 14.5 mW. The ten ``BUFx12`` SRAM drivers, the nine tap
buffers (three ``BUFx12``) and two delay buffers of the SRAM branch, up to
80 um of clock wire to each driver and 125 more leaf-balance delay buffers
(1,378 against 1,253; the SRAM pins are no sinks of the balance now, and
its target rose) all toggle every cycle; the hold buffers that went toggle
only with their data. On the ECO level power reads 97.90 mW against 97.8 mW (clock network 9.37
mW). The power target is therefore missed by about 0.1 mW on both levels
after one attempt. Two steps that this run points to were not tried: the
leaf balance's extra buffers, and the threshold of cells with setup slack to
spare (leakage is 1.42 mW at TT, and SLVT rose from 11.60% to 12.70%).

Setup at SS fell from +30.7 to +14.4 ps, on the same output, ``idx_ready``
(through the core reset synchronizer's flop), and hold at FF from +4.2 to
+3.1 ps, at ``fill_tdata[103]``; both still meet sign-off. The ECO penalty
check's worst margin after its trial replacement fell from +13.7 to +3.4 ps
and still covers every endpoint; the measured loss after the kit update's
replacement has a median of 1.3 ps (r30: 1.2 ps) and a largest of 80.8 ps.
Port register skew fell from 29.1 to 18.1 ps at SS and the clock pin slew at
TT from 55.7 to 42.1 ps (now at ``u_core.u_requant.g_channel[0].operand[8]``),
so neither rose.

Causes on the way
-----------------

Fill and index ports. 360 of the 812 functional hold buffers sit on chains
from port ``fill_tdata`` (166 chains, 143 of them longer than one buffer),
and 93 on chains from ``idx_data`` (the table "Functional chains by their
source" of ``r36_hold_buffers.txt``). A one-off timing session of
``11_final.odb`` with ``11_final.spef`` at FF (the ``func`` constraints)
reads the clock of the 258 registers that capture ``fill_tdata`` at 0.6 to
16.9 ps after the mean register arrival (median +6.2 ps), and of the 62 that
capture ``idx_data`` at 7.2 ps before to 10.4 ps after it. The ports' minimum
input delay is 0 at the mean arrival, the plan's own budget ("Specification
of the sparse convolution engine", section "Timing plan"), and the 8 ps of hold uncertainty and the
5% derates come on top, so a capture register clocked after the mean needs
buffers. Clocking the port registers before the mean, within the 46.9 ps of
port register skew that sign-off allows, would take this at its cause; it
is a change of the tree stage that was not made in this release. The
session's script is kept outside the repository.

Scan hops. 787 hold buffers sit on 667 of the 1,477 scan hops that cross
clock leaves; none of the 7,253 hops inside a leaf has one. The reordering
already keeps each chain's neighbours on one leaf where it can; the hops
left cross leaves at 2.8 um on average. Ordering the leaves along each chain
so that a hop runs from a later leaf to an earlier one would take these at
their cause; it was not tried in this release.

The kit-update ECO's weaknesses
-------------------------------

The three weaknesses that release 1.2's README listed are fixed in this
build, and each ran in it:

- Held patches. The routing rounds of ``flow/eco_route.tcl`` (in
  ``10_eco``, ``eco_1_replace`` and ``eco_2_repair``) held each untouched
  net's wire with its patches (RECT); ``10_eco``'s three rounds held 66,421 to 66,942 nets
  (1,207,028 to 1,220,302 shapes) and left no open net. The check ``held``
  of ``tests/marker_repair.py`` compares the held special wiring with each
  net's wire, shape for shape, in ``make ci``.
- One wire-shape loop. ``wire_shapes`` in ``flow/eco_common.tcl`` serves
  ``flow/eco_route.tcl``, ``flow/eco_patch.tcl`` and
  ``eco/kit_reroute.tcl``.
- Clock nets in the clean-up. A round that routes a clock net again is
  extracted and timed at SS and FF before its result is kept, and fails the
  stage over ``ECO_CLOCK_SHIFT_LIMIT`` (4 ps). In r36 no round routed a
  clock net: the frozen level's clean-up found no confirmed marker, and the
  ECO level's named 6 nets, none of them a clock net, so the timing step
  did not run in this build. It ran on r30's database ("Flow of the sparse
  convolution engine", section "Known weaknesses") and on the small layout
  of ``tests/marker_repair.py`` in ``make ci``.

How it ran
----------

- 02:30: ``make signoff SIGNOFF_FLAGS=--record`` of 6ebd257 started in a
  fresh clone whose build folder was a link to an empty folder. Beside it
  ran ``make ci`` on a clean clone of the same commit (11 of 11 passed) until
  02:55.
- 05:45: the frozen design's GDS was written (193.9 minutes of stage time).
  Beside the ECO stages ran the frozen level's ``make handoff`` at four
  threads, ``flow/hold_buffers.py``, the SRAM clock reports, a sign-off run
  of the frozen level with an output folder of its own (every check passed
  but ``record``, as above), ``make checks`` and ``make eco_penalty``.
- 07:42: the kit-update ECO's GDS was written (117.7 minutes of stage time).
  Beside the rest ran the ECO level's ``make handoff`` at four threads and a
  sign-off run of the ECO level with an output folder of its own (every
  check passed but ``record``, whose bounds are release 1.2's figures: cell
  area 9,379.1 against 9,650.4 um2, and the share of resized or moved cells
  0.29% against 0.56%).
- 08:35: ``make signoff`` ended with both sign-off runs SIGNOFF PASS and
  exit 0, after 21,856 s (6 h 4 min).
