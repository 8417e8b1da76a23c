Run r14: the kit-update ECO on r13's database, with line-end patches for corner spacing
======================================================================================

``make eco_gds`` of commit 94076c0 on the frozen database of run r13
(``build/flow/results/11_final.odb``), then ``signoff run
signoff/sce_eco.toml -j 6`` on the result. Against run r12 (the same ECO on
r11's database, ``r12_kit_eco.rst``) the replacement routes one round
(``ECO_KIT_ROUTE_ROUNDS = 1``), the repair's views read the extraction
before the SDC, and the new stage ``eco_2_patch`` mends the corner-spacing
markers of both routing steps (``flow/eco_patch.sh``). r14 is not the
kit-update ECO of record: the frozen level moved on to r15, and the ECO ran
again on it as r16.

Steps
-----

=====================  ==========  =========================================================
stage                  minutes     result
=====================  ==========  =========================================================
``eco_1_replace``      33.5        2,051 banned instances replaced by 4,102 cells in place;
                                   8,529 nets routed in one round, 950 markers on them
``eco_2_repair``       9.5         views: 8 hold endpoints under 5 ps (func at FF), no setup
                                   endpoint under 0 ps; 6 threshold swaps and 9 buffers for
                                   hold, 2 swaps for slew; 32 nets routed
``eco_2_patch``        13.2        956 markers read, 667 corner-spacing ones patched (645 in
                                   the first pass, 22 in the second), 280 without a candidate;
                                   the router's check of 38 tiles 1,269 markers, then 602
=====================  ==========  =========================================================

Sign-off
--------

``SIGNOFF FAIL sce_eco``: 25 passed; lvs failed only because nothing failed
under its pending row (no short, no open); routing, drc, slack and record
open on their rows.

=============================  ==============================  ==========================
figure                         r12                             r14
=============================  ==============================  ==========================
setup WNS at SS                -9.9 ps (``idx_ready``)         -0.96 ps (``idx_ready``)
hold at SS, TT, FF             +18.8, +9.3, -5.9 ps            +14.7, +8.2, +3.9 ps
shorts                         2                               0
routing markers                779                             95
DRC on the deck's windows      303                             18 (M4.S.2 10, M5.S.2 8)
placed cells                   75,893                          75,820
power at TT                    96.1 mW                         96.1 mW
IR drop                        1.23%                           1.23%
=============================  ==============================  ==========================

No corner-spacing marker is left. The 95 routing markers are end-of-line
keep-out (M2 9, M3 3, M4 33, M5 33), end-of-line spacing (M3 1, M4 8, M5 5)
and metal spacing (M4 2, M5 1), a few dozen places where two nets' line
ends face each other on one track closer than the rule. At the three places
read (``net11866`` and ``net13226``, ``_034106_`` and ``net11964``,
``_034644_`` and ``net11836``, all on M4), one of the two ends is a
minimum-area patch of the router, reaching towards the other end: gaps of 45,
24 and 18 nm, where the keep-out asks for 48 and the end-of-line spacing for
40. Commit 45a8e6b gives the patch stage a candidate for them, which moves
that patch to the far end of its line; run on r14's repaired database, it
patched all 92 such markers that name two nets, and every corner-spacing
one.

``idx_ready`` missed by 0.96 ps: the repair's views time the database after
replacement, and sign-off the final one. The kit-update ECO's views now list
setup endpoints under 5 ps (``ECO_KIT_VIEW_SETUP_MARGIN``).
