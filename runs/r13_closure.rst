Run r13: the post-route ECO with sign-off's port budgets and line-end patches, on r09's routed database
======================================================================================================

``make gds`` of commit 94076c0 on the routed database of run r09
(``10_detail_route.odb``: flow ad53a89, RTL 05ba676), so the stages
``10_eco``, ``10_patch`` (new), ``11_final`` and ``12_gds`` ran. Sign-off is
``signoff run signoff/sce.toml -j 7`` on the result, once with the pending
rows of r11 and once, with the rows of ``sce`` removed, with ``--record``.
Run r11 was the ECO of commit 520d7b7 on the same database
(``r11_closure.rst``).

Changes against r11
-------------------

======================================  ========================================================
what                                    why
======================================  ========================================================
ECO sessions read the parasitics        The SDC picks its port budgets' reference register, the
before the SDC (``flow/eco.tcl``,       one at the mean clock arrival, when it is read. Read
``flow/eco_views.tcl``, commit          before the extraction it picked another: on run r12's
a550d9a)                                database the views read ``idx_ready`` at -16.0 ps and
                                        sign-off at -9.9; with the extraction first the views
                                        read -9.91 ps at SS and the worst hold -5.94 ps at FF,
                                        sign-off's -9.9 and -5.9.
line-end patches (``flow/eco_patch.sh``  The router does not check corner spacing against held
and ``flow/eco_patch.tcl``, stage       special wiring, and 49 of r11's 53 sign-off routing
``10_patch``, commit 94076c0)           markers were corner spacing between two line ends on
                                        neighbouring tracks, their ends level or a few nm apart.
                                        Extending one end along its own track until the two
                                        overlap leaves the ordinary track spacing.
======================================  ========================================================

The patch stage reads the markers that the ECO's last kept round left on its
nets (``build/flow/reports/10_eco_markers.txt``). For each corner-spacing
marker between two nets it finds the two line ends whose gap is the marker's
box, among the wires, vias and patches of both nets, and makes four
candidates: either end extended past the other by 10 nm, then by 24 nm. A
baseline session checks the 30 um tiles around the markers with the router's
own check (``drt::check_drc``); each pass reads the database again, applies
the patches accepted so far and the next candidate of each open marker, and
checks the same tiles. A candidate is kept where its marker is gone and no
marker within 0.3 um of it is new against the baseline. The router's check
reads a database once a session, so a rejected candidate is dropped by
starting the next pass from the input again. The stage stops with an error
on a marker line that it can't read (tried on a list with a garbled line)
and on a marker's net that is not in the design.

On r11's ECO database, as a trial before this run, all 50 corner-spacing
markers of the 66 on the ECO's nets were patched (49 in the first pass, 1 in
the second), and the router's check of the 14 tiles fell from 207 to 157
markers.

Repair (``build/flow/logs/10_eco.log``)
---------------------------------------

With the port budgets counted as sign-off counts them, the single-corner
views listed 132 hold endpoints under 5 ps (func 3 at SS, 41 at TT, 132 at
FF; shift 0, 1 and 5) and 3 setup endpoints under 0 ps (func at SS). r11's
views had listed 213 hold endpoints, shift 95 of them at FF, which came from
the shifted reference register. The ECO made::

  ECO: 4 threshold swaps for hold, 141 hold buffers, 20 swaps for setup
  ECO: 2 threshold swaps for slew, 2 repeaters

r11: 3 swaps for hold, 220 hold buffers, 27 swaps for setup.

Routing rounds
--------------

=====  ======  ==============  ==================  ========  ==========
round  nets    router markers  markers on the      open      routing
                               round's nets        nets      seconds
=====  ======  ==============  ==================  ========  ==========
1      502     3               97                  0         741
2      140     0               57                  0         597
3      70      0               43                  0         447
4      50      0               37                  0         351
5      37      0               45                  0         399
=====  ======  ==============  ==================  ========  ==========

Round 5 left more than round 4, so round 4's database was kept; the stage
took 66 minutes. Round 4's 37 markers: corner spacing M2 8, M3 13, M4 1;
end-of-line keep-out M2 9, end-of-line spacing M2 1, metal spacing M1 2 and
M2 3. Every marker but the corner-spacing ones names a single net.

Patches (``build/flow/reports/10_patch.txt``, 3.3 minutes)
-----------------------------------------------------------

All 22 corner-spacing markers were patched in the first pass (M2 8, M3 13, M4
1), each patch 12 to 29 nm long along its track (15 nm for most); the
router's check of the 12 tiles around the markers fell from 166 to 144. The
15 single-net markers have no candidate and were left.

Sign-off
--------

The first run, with r11's pending rows: ``SIGNOFF FAIL sce``, 26 passed,
routing and drc failed only because nothing failed under their pending rows
(``nothing fails under the pending row sce:routing: remove the row``, and
the same for drc), record open. Sign-off's routing check found no marker
(``router_violations`` 0) and the deck none on its 85 windows. The rows of
``sce`` were then removed from ``signoff/pending`` and the run repeated with
``--record`` (``r13_signoff.txt``).

=============================  ==============================  ==========================
figure                         r11                             r13
=============================  ==============================  ==========================
setup WNS at SS                +14.5 ps                        +11.5 ps
hold at SS, TT, FF             +13.3, +6.1, +1.1 ps            +11.6, +6.1, +4.4 ps
shift setup at SS              +761.8 ps                       +761.8 ps
routing markers                52                              0
DRC on the deck's windows      28                              0
placed cells                   73,839                          73,760
cell area                      9,805 um2                       9,800 um2
power at TT                    95.8 mW                         95.8 mW
IR drop                        1.22%                           1.22%
port register skew             24.6 ps                         24.6 ps
=============================  ==============================  ==========================

Own checks (``make checks`` on r13)
-----------------------------------

SLVT 12.13% (8,949 cells), outline and starting utilization pass (52.92%),
2,051 instances that the kit update bans, scan shift 16 of 16 chains, reset
5 of 5 controls, gather latency 5 edges. The ECO-penalty check fails::

  FAIL penalty: 2 endpoints have less setup slack than their ECO penalty, worst margin -3.7 ps

==========  ==========  =========  ======================================================
margin ps   slack ps    wires ps   endpoint
==========  ==========  =========  ======================================================
-3.7        13.6        17.4       ``u_core.u_writeback.output_data[18]$_DFFE_PP_/D``
-1.1        16.0        17.1       ``u_core.u_writeback.output_data[19]$_DFFE_PP_/D``
==========  ==========  =========  ======================================================

Both penalties are wire penalty alone (no banned cell on the path); the
check's replacement trial, which replaces the banned cells and times the
result, leaves them +0.1 ps. The flow's setup reserve for the kit update
(``flow/eco_reserve.tcl``) covers the register groups of design review B3
and leaves out the writeback's output registers, and r13's ECO swapped the
paths to its three listed setup endpoints only up to 0 ps. In r11 the check
had passed with a worst margin of +1.3 ps.

What stays open
---------------

Sign-off has nothing open for ``sce``: ``SIGNOFF PASS``, and runs/signoff.csv
holds r13's figures. The ECO-penalty own check fails by 3.7 ps on two
endpoints, and the own checks do not all pass on r13. The next run gives the
single-corner views a setup margin of their own (``ECO_VIEW_SETUP_MARGIN``,
20 ps), so that each endpoint under 20 ps at SS, these two among them, gets
its worst path a step faster.
