Run r30: both levels from a clean checkout of 649234c, release 1.2
==================================================================

A clean checkout of 7622ac2 (release 1.1's flow) built the frozen design to
GDS and signed it off, but stopped in the kit-update ECO: on that build's
new layout the repair of ``eco_2_repair`` needed no buffer, made five
threshold swaps and wrote a cell list holding one empty line, which
``flow/eco_route.sh`` passed on by its size and ``flow/eco_route.tcl``
refused. Run r30 is one ``make signoff SIGNOFF_FLAGS=--record`` of 649234c,
which carries the fix of that stop (38173d4) and of the cause of new
layouts (649234c, run r32), in a fresh clone whose build folder was a link
to an empty folder, at eight threads. Then ``make eco_penalty`` and ``make
handoff`` of both levels ran on the same build, and release 1.2 is ``make
signoff SIGNOFF_FLAGS=--release`` on it (run r31, below).

Outcomes of the ECO stages that a new layout can bring
------------------------------------------------------

We read every ECO stage of both levels (``10_eco``, ``10_patch``,
``10_reroute``, ``eco_1_replace`` to ``eco_4_gds``) for outcomes other than
the usual one. Each is now a normal path; ``tests/marker_repair.py`` (in
``make ci``) drives those marked "case" on its small routed layout.

=============================================  ==============================================  =================
outcome                                        path now                                        how it was tried
=============================================  ==============================================  =================
repair changes no cell (no hold or setup       ``flow/eco.tcl`` and ``eco/kit_replace.tcl``     case
endpoint, or threshold swaps alone), or no     write a cell list without empty lines;
banned instance to replace                     ``flow/eco_route.sh`` reads it for names, keeps
                                               the database and writes a marker list with no
                                               marker; ``eco_2_patch`` always reads both lists
a cell list with a blank line                  as above (the stop of 7622ac2's clean build)    case
a cell list naming a cell not in the design    the stage fails                                  case, fails
no marker after a routing round                the round's result is kept, rounds end           read; r30's rounds
no marker to patch                             baseline of no tile, no trial, database          case
                                               written unchanged
markers all absent from the baseline check     the first pass tries no patch, rounds end        read
no confirmed marker in the clean-up's first    no round; the input database is kept            case
round
confirmed markers that name no signal net and  ``eco/kit_reroute.tcl`` writes an empty          read, not driven
have none near them                            release list and no DEF; the rounds end and
                                               the markers are left to sign-off
                                               (previously the stage stopped)
a round that leaves an open net                the clean-up keeps the round before it;          read
                                               ``flow/eco_route.sh`` fails
=============================================  ==============================================  =================

r30's own layout did not take the no-change path: its ECO repair put in 4
hold buffers and 10 slew repeaters.

Frozen design
-------------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``1_synth`` to         33.5        as r28: 53,892 logic cells, 5,037 hold
``8_cts``                          buffers after the tree, -35.2 / +3.4 ps
``9_global_route``     9.7         506,039 um, no overflow
``10_detail_route``    31.1        0 violations after the eighth iteration,
                                   394,299 um
``10_eco``             32.7        7 hold swaps, 69 hold buffers, none for
                                   setup; 31 markers on the ECO's nets left
``10_patch``           2.7         31 markers read, 26 patched
``10_reroute``         9.6         0 confirmed markers, no round needed
``11_final``,          2.9
``12_gds``
=====================  ==========  ===========================================

The stages up to ``8_cts`` give r28's figures; from ``6_scan_chains`` on,
the databases carry other ids than r28's, so detailed routing gives a new
layout (run r32), and a second build of 649234c gives this one byte for
byte.

``make checks``: every own check passes. Scan shift 16 of 16 chains, reset
5 of 5 control outputs, SLVT 11.60% (8,101 of 69,836 cells), outline
164.70 x 247.05 um at 52.92% starting utilization, 2,051 banned instances,
gather latency 5 cycles, and the ECO penalty check: no endpoint short of
its penalty, worst margin +13.7 ps after the trial replacement (r28:
+20.9 ps).

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r30_signoff.txt``), signoff/pending empty.

==========================  ==========================  =====================  =========
figure                      r30                         r28                    limit
==========================  ==========================  =====================  =========
setup at SS                 +30.7 ps (``idx_ready``)    +31.4 ps               0
setup at TT, FF             +80.5, +108.6 ps            +81.1, +108.9 ps       0
hold at SS, TT, FF          +18.3, +11.1, +4.2 ps       +17.6, +10.4, +4.8     0
shift setup at SS           +758.8 ps                   +758.6 ps              0
port register skew at SS    29.1 ps                     30.1 ps                46.9 ps
clock pin slew at TT        55.7 ps                     55.7 ps                60 ps
placed cells                69,836                      69,836                 100,000
cell area                   9,554.1 um2                 9,554.1 um2
wire length                 394,362 um                  394,378 um
power at TT (clock)         97.5 mW (9.0 mW)            97.5 mW (9.0 mW)
IR drop on VDD, VSS         1.21%, 1.13%                1.21%, 1.13%           3%
==========================  ==========================  =====================  =========

Routing has no open net, short or rule violation; LVS is clean; the DRC
check passes (258 rules on its sampled windows). Hold buffers
(``r30_hold_buffers.txt``): 5,228, of them 2,844 at SRAM input pins, 700
on scan hops and 1,396 on functional paths, as r28.

Kit-update ECO
--------------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``kit_update``         0.3
``eco_1_replace``      26.3        2,051 banned instances replaced in place by
                                   4,102 cells, 8,265 nets routed, 956
                                   markers on them after the round
``eco_2_repair``       9.9         4 hold buffers, 6 threshold swaps and 10
                                   repeaters for slew, none for setup; 21
                                   markers after its round
``eco_2_patch``        19.7        974 markers read, 738 patches accepted
``eco_2_reroute``      29.8        15 confirmed markers, 0 after one round
                                   (13 patches accepted in the round)
``eco_3_final``,       0.9
``eco_4_gds``
=====================  ==========  ===========================================

``make eco_own_checks``: all pass. 4,116 cells added, 2,051 removed, 4
resized, none moved; changes outside the ban 18 (0.03% of 67,785): 4 for
hold, 14 for slew. No banned instance is left, macros and pins unchanged;
SLVT 11.42%, scan 16 of 16, reset 5 of 5. ``make eco_penalty``: over
18,998 endpoints the measured setup loss at SS after replacement has a
median of 1.2 ps (largest 94.2 ps) and a median ratio of 1.02 to the
frozen design's estimate (r28: 1.3 ps, 1.03).

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r30_eco_signoff.txt``). Setup +20.1 ps at SS (``idx_ready``; r28's ECO:
+21.0), +71.2 at TT, +98.8 at FF; hold +17.8, +11.1 and +5.0 ps at SS, TT
and FF; shift setup +755.4 ps; port register skew 27.3 ps at SS; clock pin
slew 56.3 ps at TT; 71,901 cells, 9,650.4 um2; 97.8 mW (9.1 mW in the
clock network); IR drop 1.21% on VDD and 1.18% on VSS.

How it ran
----------

- 16:35: ``make signoff SIGNOFF_FLAGS=--record`` of 649234c started.
- 18:38: the frozen design's GDS was written; 20:04 the kit-update ECO's.
- 20:38: ``make signoff`` ended with both sign-off runs SIGNOFF PASS and
  exit 0, after 14,561 s (4 h 03 min).
- Beside it ran run r32b (a second build to global routing), the
  detailed-routing repeats of run r32 (the first attempt of r32c, beside
  the post-route stages, ran out of memory and was ended), the trials of
  runs r33 and r34 at four threads, and a ``signoff run
  signoff/sce.toml`` of the frozen level with an output folder of its own,
  which ended SIGNOFF PASS with the same figures.
- Then ``make eco_penalty`` and ``make handoff`` of both levels.
