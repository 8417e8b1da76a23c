Run r12: the kit-update ECO on r11's database
=============================================

``make eco_gds`` of commit 858be3d (the stages of 520d7b7), with the views'
fix of c54b2b6 for its repair, on the frozen database of run r11
(``build/flow/results/11_final.odb``). Then ``signoff run
signoff/sce_eco.toml``, ``make eco_own_checks``, ``make eco_penalty`` and
``make handoff LEVEL=eco`` on the result. Run r10 was the same ECO as a trial
on r09a's database (``r10_kit_eco_trial.rst``).

The first ``eco_2_repair`` stopped in its single-corner views: with no setup
endpoint under the margin, the merge of the setup lists ran ``grep`` with
nothing to select under ``pipefail``. Commit c54b2b6 mends that, and the
stage ran again with the frozen stages held as they were (``make -o gds``),
since r11's list had two endpoints and its result does not change.

Replacement (``eco_1_replace``, 81 minutes)
-------------------------------------------

All 2,051 banned instances were replaced at their place by 4,102 cells (58 +
29 AOI22x1, 64 + 49 AOI211x1, 1,814 + 37 OAI22x1 in RVT + SLVT), as in r10;
4,357 nets lost their wires.

=====  ======  ==================  ========  ==========
round  nets    markers on the      open      minutes
               round's nets        nets
=====  ======  ==================  ========  ==========
1      8,527   1,043               0         35.9
2      1,288   929                 0         36.3
=====  ======  ==================  ========  ==========

The kit-update ECO stops after two rounds (``ECO_KIT_ROUTE_ROUNDS``). The
router itself reported no marker in either round.

Repair (``eco_2_repair``, 9.6 minutes)
--------------------------------------

On the replaced database's extraction with the updated rules, the
single-corner views listed 2 hold endpoints under 5 ps (func and shift at FF,
worst -0.5 ps) and no setup endpoint under 0 ps. The ECO added 3 hold buffers
and made 2 threshold swaps for slew, then setup +13.8 ps and hold +5.0 ps in
its three-corner session. Its 11 nets routed in one round with no marker.

Sign-off (``r12_signoff.txt``)
------------------------------

``SIGNOFF FAIL sce_eco``: 23 checks passed, frozen among them (ports, pins,
pin order, outline and clock tree kept), and the ECO's goal of resized and
moved instances; parasitics and electrical failed only because their pending
rows of r10 no longer fail, and those rows are removed.

=============================  ==============================  ================================
figure                         r10 (trial on r09a)             r12
=============================  ==============================  ================================
setup WNS at SS                -4.9 ps (6 endpoints)           -9.9 ps on ``idx_ready`` (1)
hold at SS, TT, FF             FF -0.77 ps                     +18.8, +9.3, -5.9 ps (4 at FF)
shift setup at SS              --                              +758.6 ps
slew over the limit            3 pins                          none
open nets                      1                               0
shorts                         0                               2 (M2)
routing markers                851                             779
DRC on the deck's windows      308                             303
placed cells                   75,755                          75,893
cell area                      --                              9,901 um2
power at TT                    --                              96.1 mW
IR drop                        --                              1.23%
port register skew             --                              32.9 ps
clock pin slew at TT           --                              42.5 ps
=============================  ==============================  ================================

Both slack misses are port paths that the ECO's single-corner views timed as
met. ``idx_ready`` starts at the reset synchronizer's second stage and
crosses the block through two BUFx12f; in the frozen design sign-off had it
at +14.5 ps. ``scan_in[5]`` feeds a MAC lane's first scan flop. Where the
views' port budgets part from sign-off's on the updated kit is not found
yet; on r11 they agreed.

Own checks (``make eco_own_checks``)
------------------------------------

``checks/eco_figures.py`` against r11's database: no banned instance left;
macros and 658 pins unchanged; 4,105 cells added, 2,051 removed, 2 resized,
none moved. Every banned instance is replaced in place (4,102 cells), so the
changes outside the ban are 5 instances, 0.01% of the 71,788 frozen cells
outside it; causes: 6,153 ban (the removed and the added), 3 hold, 2 slew.
SLVT 11.95% of 75,893 cells, outline and starting utilization unchanged,
scan shift 16 of 16 chains, reset 5 of 5, gather latency 5. All pass.

Measured penalty against the estimate (``make eco_penalty``)
------------------------------------------------------------

Setup at SS of all 18,485 endpoints on r11 and on the ECO's database after
replacement, before repair, each in a session of its own; loss is the frozen
slack less the ECO's. The frozen session matches the estimate's own slacks
within 0.05 ps. The whole table is ``build/eco/reports/penalty_compare.txt``.

===========================  =========  =========  =========  =========  ============
unit                         endpoints  loss       estimate   loss over  loss over
                                        median ps  median ps  estimate   estimate,
                                                                         worst ps
===========================  =========  =========  =========  =========  ============
crossbar                     96         9.8        13.6       34         18.5
bank arbiter                 80         1.3        4.1        18         13.5
MAC lanes                    6,522      0.5        1.3        1,606      42.6
requantizer                  3,263      0.7        1.0        854        50.7
feature banks                2,932      0.7        1.3        1,198      33.5
fill                         2,050      0.5        2.2        436        32.7
ports                        221        4.7        0.8        206        23.3
all                          18,485     0.5        --         5,043      50.7
===========================  =========  =========  =========  =========  ============

The estimate is pessimistic in the median (measured over estimate 0.56, 0.73
in the crossbar, 0.64 in the arbiter) but misses 5,043 endpoints, most by a
few ps. It misses the ports almost everywhere (206 of 221, median loss 4.7
ps against 0.8 estimated): the estimate prices cells and wires inside the
block, and a port's budget also moves with the clock arrival that it counts
from. The worst under-estimates are paths whose worst path changes after
replacement (``u_core.u_requant.g_channel[3].partial[70]``: estimate 10.8,
trial 61.4, loss 61.5 ps). No endpoint that sign-off fails was short of the
check's estimate in r11, since the check held every endpoint with at least
+1.3 ps; ``idx_ready`` lost 24 ps.

Hand-off views of the ECO level
-------------------------------

``make handoff LEVEL=eco`` built GDS, netlist, LEF, SPEF, Liberty at SS, TT
and FF and the standalone SDC of each mode and corner on the updated kit, and
its checks passed.

What stays open
---------------

slack (the two port paths above), lvs (2 shorts), routing (779 markers) and
drc (303), all but slack from routing among held wires. The ECO level is not
signed off.
