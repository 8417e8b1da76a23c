Run r21: the kit-update ECO's routing markers routed again
===========================================================

Run r21 is run r20 (the kit-update ECO on the frozen database of run r19)
with one more stage, ``eco_2_reroute`` (``eco/kit_reroute.sh``, commit
a2789d1), between the line-end patches and the final database. It removes
the 16 routing markers at five places that r20 left, and the kit-update ECO
signs off: ``signoff run signoff/sce_eco.toml --record`` ends SIGNOFF PASS
with 29 checks (``r21_signoff.txt``).

How it ran
----------

In the clone of runs r19 and r20 (whose build folder started empty), with
its checkout moved to a2789d1, ``make eco_gds`` found every stage to
``eco_2_patch`` up to date, since none of their inputs differs from
9260e5e's, and ran ``eco_2_reroute`` (49.5 minutes), ``eco_3_final`` and
``eco_4_gds`` (1 minute). ``signoff run signoff/sce_eco.toml --record``,
``make eco_own_checks`` and ``make handoff LEVEL=eco`` then ran on the same
build. So r21's database is r20's up to the patches, and the frozen design
is r19's.

The cause of r20's five places
------------------------------

The ECO routes its nets with every other wire held as special wiring, and
the router's checks against special wiring leave out end-of-line keep-out,
end-of-line spacing and corner spacing. At r20's five places the patch
stage had candidates for four, and every candidate made a new marker with
a third wire (``eco_2_patch``'s pass logs); for the end-of-line marker on
M2 there was no router patch to move. Routing the two nets of such a marker
again, among regular wires, lets the router check those rules between them.

Trials on r20's patched database
--------------------------------

The whole block in six strips of the router's check read 659 markers, 57 of
them between two nets, where sign-off had counted 16. The rest lie at the
edges of the checker's tiles, which sign-off's routing check leaves out. A
check of a 6 um box centred on each marker kept 23 (the 16 and 7 at the
tiles' edges inside the box); a 3 um box kept exactly the 16. The stage
confirms each marker so, with a 3 um box (``REROUTE_BOX``).

=============================  ==========  =========  ====================================================
nets routed again              nets        routing    result (strips, then confirmed)
=============================  ==========  =========  ====================================================
every signal net within 1 um   546         939 s,     corner spacing in strips 0 to 2 rose from 28 to
of a marker, clocks held                   14.4 GB    322: the long nets among the 546 took new paths
                                                      beside held wires; stopped
the nets that the markers'     11          238 s      18 confirmed: 13 corner spacing, one new end-of-line
boxes touch, clocks held                              place on M5 (``_008647_``, held, and ``net11810``),
                                                      the M4 corner spacing against the held clock net
=============================  ==========  =========  ====================================================

So the stage routes again the nets that the confirmed markers name, a
clock net among them where a marker names one, with the nets that the
markers' boxes touch (``REROUTE_HALO = 0``), and gives the markers on those
nets to the line-end patches.

The stage in r21
----------------

::

  ECO reroute: database of round 0 has 16 confirmed markers
  ECO route: 15 nets routed, 2 markers from the router, 0 open nets        (305 s)
  ECO check: 662 markers in all, 19 on the round's 15 nets (Corner Spacing/M2 2, Corner Spacing/M3 10,
    Corner Spacing/M4 1, Lef58EolKeepOut/M5 3, Lef58SpacingEndOfLine/M5 1, Metal Spacing/M5 1, Short/M2 1)
  ECO reroute: round 1, patches accepted: 17
  ECO reroute: database of round 1 has 1 confirmed markers
  ECO route: 2 nets routed, 2 markers from the router, 0 open nets         (127 s)
  ECO check: 646 markers in all, 3 on the round's 2 nets (Corner Spacing/M2 1, Corner Spacing/M3 2)
  ECO reroute: round 2, patches accepted: 3
  ECO reroute: database of round 2 has 0 confirmed markers

The 15 nets of round 1 include the root net of lane 1's gated shadow clock
(``clknet_0_u_core.g_lane[1].u_mac_lane.shadow_clk``), which the M4 corner
marker named. Its new wire left one short on M2 with ``_004929_``, which
round 2 routed again with it; the three corner-spacing markers of round 2
took patches, and the check then confirmed none. Each round's check
confirmed 165 to 169 markers of the strips; the strips' count stayed at
643 to 662, all at the checker's tiles' edges.

Sign-off (``r21_signoff.txt``)
------------------------------

``SIGNOFF PASS sce_eco``: 29 checks passed; not applicable: antenna (the
kit has no antenna rules), rebuilt, levels, faults, and record (written in
this run). runs/signoff.csv now holds r21's figures beside r19's.

=============================  ==========================  ==========================
figure                         r20                         r21
=============================  ==========================  ==========================
verdict                        FAIL (routing, drc)         PASS
setup WNS at SS                +11.7 ps                    +11.95 ps
setup at TT, FF                +65.7, +95.4 ps             +65.5, +95.4 ps
hold at SS, TT, FF             +14.2, +9.2, +4.9 ps        +14.0, +9.2, +4.9 ps
shift setup at SS              +756.8 ps                   +756.8 ps
routing markers                16 (5 places)               0
DRC on the deck's windows      2 (M4.S.2)                  0
LVS                            clean                       clean
placed cells                   75,829                      75,829
wire length                    not in r20's record          413,083 um
power at TT                    96.1 mW                     96.1 mW
IR drop, VDD                   1.23% (8.6 mV)              1.23% (8.6 mV)
port register skew             24.1 ps                     24.1 ps
clock pin slew at TT           42.4 ps                     42.4 ps
=============================  ==========================  ==========================

Own checks and hand-off
-----------------------

``make eco_own_checks`` on r21: no banned instance; macros and 658 pins
unchanged; 4,121 cells added, 2,052 removed, 8 resized, none moved; every
banned instance replaced in place (4,102 cells), 28 changes outside the
ban (0.04%: 1 setup, 24 hold, 3 slew), as r20, since the stage moves wires
and no cell. SLVT 11.96%, outline unchanged, scan shift 16 of 16, reset 5
of 5, gather latency 5. All pass. ``make handoff LEVEL=eco`` built r21's
views, and their checks pass.

What is not done
----------------

- The stage ran on r20's database only. No CI case drives it, nor the
  line-end patch stage that it calls.
- It routes a clock net again where a marker names one; in r21 that moved
  no timing figure that sign-off reports by more than 0.3 ps, but the
  stage does not time the clock net before it keeps the result.
- ``eco/kit_reroute.tcl`` repeats the wire-shape loop of
  ``flow/eco_route.tcl`` (reported by ``duplicates``); it is left, since
  an edit of ``flow/eco_route.tcl`` would run the frozen design's ECO
  stage again.
