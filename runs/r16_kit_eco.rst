Run r16: the kit-update ECO on r15's database, with line-end patches for corner spacing and end of line
=====================================================================================================

``make eco_gds`` of commit 45a8e6b on the frozen database of run r15
(``build/flow/results/11_final.odb``), then ``signoff run
signoff/sce_eco.toml -j 6 --record`` with the rows of ``sce_eco`` taken out
of ``signoff/pending``, ``make eco_own_checks`` and ``make handoff
LEVEL=eco``. Against run r14 the repair's views list setup endpoints under
5 ps, and the patch stage also moves a router's minimum-area patch away from
a facing line end.

Steps
-----

=====================  ==========  =========================================================
stage                  minutes     result
=====================  ==========  =========================================================
``eco_1_replace``      29.8        2,051 banned instances replaced by 4,102 cells in place;
                                   8,529 nets routed in one round, 950 markers on them
``eco_2_repair``       7.6         views: 8 hold endpoints under 5 ps (func at FF), no setup
                                   endpoint under 5 ps; 6 threshold swaps and 9 buffers for
                                   hold, 2 swaps for slew
``eco_2_patch``        11.9        956 markers read, 759 patched (737 in the first pass, 22 in
                                   the second): every corner-spacing marker and the 92
                                   end-of-line markers between two nets; 188 that name one
                                   net have no candidate. The router's check of the 38 tiles
                                   around them: 1,269 markers, then 555, then 507
``eco_3_final``,       0.8         filler, database, DEF, netlist, parasitics, GDS
``eco_4_gds``
=====================  ==========  =========================================================

Sign-off (``r16_signoff.txt``)
------------------------------

``SIGNOFF FAIL sce_eco``: 28 checks passed, among them routing (no marker),
drc (none on the deck's windows), lvs, frozen (ports, pins, pin order,
outline and clock tree kept), electrical and goals; slack failed::

  fail output_setup/func/SS: -0.000957 ns (at least 0), u_reset_sync.stage2_q$_DFF_PN0_/QN to idx_ready; 1 of 221 endpoints miss, by 0.000957 ns in all

=============================  ==============================  ==========================
figure                         r14                             r16
=============================  ==============================  ==========================
setup WNS at SS                -0.96 ps (``idx_ready``)        -0.96 ps (``idx_ready``)
hold at SS, TT, FF             +14.7, +8.2, +3.9 ps            +14.7, +8.2, +3.9 ps
shift setup at SS              +758.6 ps                       +758.6 ps
shorts                         0                               0
routing markers                95                              0
DRC on the deck's windows      18                              0
placed cells                   75,820                          75,820
cell area                      9,895 um2                       9,895 um2
power at TT                    96.1 mW                         96.1 mW
IR drop                        1.23%                           1.23%
port register skew             23.9 ps                         23.9 ps
clock pin slew at TT           42.5 ps                         42.5 ps
=============================  ==============================  ==========================

``idx_ready`` starts at the reset synchronizer's second stage and crosses
the block through two ``BUFx12f``; every cell of the path is already SLVT,
so the ECO's threshold swaps can't mend it. On r15 the ECO-penalty check
times it at +13.4 ps, and the kit update costs it about 14.4 ps (estimate
10.5 ps, replacement trial 9.4 ps). The repair's single-corner views, run on
the database after replacement and its extraction, listed no setup endpoint
under 5 ps; run again on the final database and its extraction, the same
script reads ``idx_ready`` at -0.96 ps, as sign-off does. Where the 6 ps
between the two come from (the repair's 17 cells, the patches or the
extraction) is not found. The row ``sce_eco:slack`` in ``signoff/pending``
holds it.

Own checks (``make eco_own_checks``)
------------------------------------

No banned instance; macros and 658 pins unchanged; 4,111 cells added, 2,051
removed, 8 resized, none moved. Every banned instance is replaced in place
(4,102 cells), so the changes outside the ban are 17 instances (9 hold
buffers, 6 hold swaps, 2 slew swaps), 0.02% of the 71,709 frozen cells
outside it. SLVT 11.96%, outline and starting utilization unchanged, scan
shift 16 of 16 chains, reset 5 of 5 controls, gather latency 5 edges. All
pass.

Hand-off
--------

``make handoff LEVEL=eco`` built GDS, netlist, LEF, SPEF, Liberty at SS, TT
and FF and the standalone SDC of each mode and corner of r16, and its checks passed
(656 ports, 886 arcs to ``clk`` in each view). With the hand-off SDC, setup
at SS reads -25.6 ps in func (sign-off -0.96 ps): the hand-off SDC counts port
budgets from the mean clock arrival, as the integration notes say.

What stays open
---------------

slack (``idx_ready``, -0.96 ps at SS) and record. The ECO level is not
signed off, so ``signoff run --release`` has not been run.
