Run r11: the post-route ECO routed in checked rounds, on r09's routed database
=============================================================================

``make gds`` of commit 520d7b7 on the routed database of run r09
(``10_detail_route.odb``: flow ad53a89, RTL 05ba676), so only the stages
``10_eco``, ``11_final`` and ``12_gds`` ran. Sign-off is ``signoff run
signoff/sce.toml`` on the result, and the own checks ``make checks`` on the
same build. Run r09b, the ECO of commit 35c47a3 on the same database, had
passed slack and failed routing (one open net, 119 markers), drc (48), lvs,
parasitics and electrical (``r09_closure.rst``).

Changes against r09b
--------------------

=====================================  ==========================================================
what                                   why
=====================================  ==========================================================
routing in rounds (``flow/eco_route.sh``)  r09b's router counted 3 markers and sign-off 119: the
                                       router does not check corner spacing and end-of-line
                                       keep-out against held (special) wiring
check of each round, every net regular each round's database is checked in six vertical strips
(``flow/eco_drc.tcl``)                 by the router's own check; markers that name a net of
                                       the round are kept (``flow/eco_markers.py``)
next round from the round's DEF        the nets on both sides of each kept marker and any open
                                       net are routed again, with every other wire held; r09b's
                                       second round released a net inside one session and left
                                       it unrouted
open-net check, stage fails on one     r09b's open net had no wire at all
repeater for slew (``ECO_SLEW_BUFFER``)  the fill-port input buffer was already SLVT: 413 ps at
                                       SS against 320 after the swap, the load 134 um away
setup misses from single-corner views  a port path's budget counts from its corner's own clock
                                       arrival (r10 missed 4.9 ps at SS on wb_tready paths)
=====================================  ==========================================================

The whole-block check took over 28 GB in one session and was stopped by the
kernel's out-of-memory handler; a quarter strip took 16 to 29 GB, so the
stage uses six strips, one session each, about 30 s apiece.

Repair (``build/flow/logs/10_eco.log``)
---------------------------------------

The single-corner sessions listed 213 hold endpoints under 5 ps (func 4 at
SS, 43 at TT, 123 at FF; shift 95 at FF) and 2 setup endpoints under 0 ps
(func at SS, ``u_core.u_writeback.output_data`` from ``wb_tready``). The ECO
then made 3 threshold swaps for hold, 220 hold buffers, 27 threshold swaps for
setup (8 of them on the two listed endpoints), 2 threshold swaps for slew and
2 repeaters (``BUFx4_ASAP7_75t_SL``) on the two fill-port nets::

  ECO: 3 threshold swaps for hold, 220 hold buffers, 27 swaps for setup
  ECO: 2 threshold swaps for slew, 2 repeaters

Routing rounds
--------------

Markers are those of the flow's strip check that name a net routed in the
round; the router's own count is at the end of its 12 passes.

=====  ======  ==============  ==================  ========  ==========
round  nets    router markers  markers on the      open      minutes
                               round's nets        nets
=====  ======  ==============  ==================  ========  ==========
1      788     0               139                 0         14.1
2      195     0               96                  0         11.2
3      113     4               77                  0         12.0
4      88      0               66                  0         7.7
5      78      1               87                  0         8.6
=====  ======  ==============  ==================  ========  ==========

Round 5 left more than round 4, so the stage kept round 4's database and
stopped. The stage took 78 minutes. Round 1's check found the classes that
sign-off had reported on r09b: corner spacing M2 43, M3 71, M4 4, M5 1.

Most later markers lie within a few microns of an earlier one, between a
rerouted net and a held neighbour that the earlier round did not name: of
round 2's 96 markers, 29 lie within 1 um of a round-1 marker. A few nets
recur (``net9268``, ``net10310``, ``net12162`` in five markers each), and
most markers sit in the west channel beside the feature banks, x 20 to 30 um,
where the fill-port nets and the banks' data nets cross. Releasing only the
two nets that a marker names moves the conflict to the next held wire.

A trial on the same DEF kept the held wires as regular nets with their
guides removed, so that the router's checks would see them: its first pass
was at 30% after 7 minutes with 1,664 markers, grew to 25 GB, and was
stopped by the out-of-memory handler while the stage ran beside it. It has no
result.

Sign-off (``r11_signoff.txt``)
------------------------------

``SIGNOFF FAIL sce``: 23 checks passed; routing, drc and record open on
their pending rows; lvs, parasitics and electrical failed only because their
pending rows of r09b no longer fail, and those rows are removed.

=============================  ==============================  ==========================
figure                         r09b                            r11
=============================  ==============================  ==========================
setup WNS at SS                +9.3 ps                         +14.5 ps
hold at SS, TT, FF             +13.3, +6.3, +1.1 ps            +13.3, +6.1, +1.1 ps
shift setup at SS              +761.8 ps                       +761.8 ps
slew over the limit            2 pins (413, 374 ps at SS)      none
open nets                      1                               0
routing markers                119                             52 (corner spacing M2 18,
                                                               M3 30, M4 1; end-of-line
                                                               keep-out M4 3)
DRC on the deck's windows      48                              28 (M2.S.6 10, M3.S.6 18)
placed cells                   73,837                          73,839
cell area                      9,805 um2                       9,805 um2
power at TT                    95.8 mW                         95.8 mW
IR drop                        1.22%                           1.22%
port register skew             24.6 ps                         24.6 ps
clock pin slew at TT           42.2 ps                         42.2 ps
=============================  ==============================  ==========================

Own checks (``make checks`` on r11)
-----------------------------------

SLVT 12.12% (8,952 of 73,839), outline and starting utilization pass (die
164.70 x 247.05 um, 52.92%), 2,051 instances that the kit update bans, scan
shift 16 of 16 chains, reset 5 of 5 controls, gather latency 5 edges. The
ECO-penalty check passes for the first time since r07: worst margin +1.3 ps,
no endpoint short (r09b: 6 endpoints, -6.3 ps). The setup swaps on the two
writeback endpoints gave them the slack that the wire penalty of the kit
update costs.

What stays open
---------------

routing and drc, both from the ECO's corner-spacing markers against held
wires. The design is not signed off, and r11 is the routed run of record.
The next attempt releases every net near each marker rather than the two it
names.
