Run r15: the post-route ECO with a setup margin in its views, on r09's routed database
=====================================================================================

``make gds`` of commit 4432032 on the routed database of run r09
(``10_detail_route.odb``: flow ad53a89, RTL 05ba676), so the stages
``10_eco``, ``10_patch``, ``11_final`` and ``12_gds`` ran again, then
``signoff run signoff/sce.toml -j 6 --record`` and ``make checks`` on the
same build. The stage ``10_patch`` ran with the script of commit 45a8e6b,
which adds the end-of-line candidate; r15's markers had none that it applies
to. Run r13 was the same flow with the views' setup list at 0 ps
(``r13_closure.rst``).

Change against r13
------------------

On r13 the ECO-penalty own check failed: the kit update's wire penalty on
``u_core.u_writeback.output_data[18]`` and ``[19]`` (17.4 and 17.1 ps) was
more than their setup slack at SS (13.6 and 16.0 ps). The flow's setup
reserve for the update (``flow/eco_reserve.tcl``) covers the register groups
of design review B3 and leaves the writeback's output registers out. The
single-corner views of the post-route ECO now list every setup endpoint
under ``ECO_VIEW_SETUP_MARGIN`` (20 ps) with sign-off's constraints, and the
ECO moves each cell of the worst path to each a step faster, where hold
keeps its 5 ps margin.

Repair and routing (``build/flow/logs/10_eco.log``)
----------------------------------------------------

The views listed the same 132 hold endpoints as r13, and 14 setup
endpoints under 20 ps (func at SS)::

  single-corner views: 133 buffers for 133 steps
  single-corner views: 53 threshold swaps for setup on 14 endpoints
  ECO: 4 threshold swaps for hold, 141 hold buffers, 59 swaps for setup
  ECO: 2 threshold swaps for slew, 2 repeaters

Threshold swaps keep every cell's layout, so the routing rounds had the same
nets as r13's and left the same markers: 97, 57, 43, 37 and 45 on the
rounds' nets, round 4 kept, 61.6 minutes for the stage. ``10_patch`` read 37
markers, patched all 22 corner-spacing ones in its first pass, and left the
15 that name one net (3.3 minutes).

Sign-off (``r15_signoff.txt``)
------------------------------

``SIGNOFF PASS sce``: 28 checks passed, and runs/signoff.csv holds r15's
figures.

=============================  ==========================  ==========================
figure                         r13                         r15
=============================  ==========================  ==========================
setup WNS at SS                +11.5 ps                    +15.5 ps
hold at SS, TT, FF             +11.6, +6.1, +4.4 ps        +11.6, +6.1, +4.4 ps
shift setup at SS              +761.8 ps                   +761.8 ps
routing markers                0                           0
DRC on the deck's windows      0                           0
placed cells                   73,760                      73,760
cell area                      9,800 um2                   9,800 um2
leakage at TT                  1.431 mW                    1.431 mW
power at TT                    95.8 mW                     95.8 mW
IR drop                        1.22%                       1.22%
port register skew             24.6 ps                     24.6 ps
clock pin slew at TT           42.2 ps                     42.2 ps
=============================  ==========================  ==========================

The placement and routed layout are those of r13 (``r13_units.png``,
``r13_layout.png``): the 39 extra swaps changed masters, not places.

Own checks (``make checks`` on r15)
-----------------------------------

Every own check passes: SLVT 12.14% (8,952 cells), outline and starting
utilization (52.92%), 2,051 instances that the kit update bans, scan shift
16 of 16 chains, reset 5 of 5 controls, gather latency 5 edges, and the
ECO-penalty check, with no endpoint short (worst margin +2.8 ps on
``idx_ready``, whose slack of 13.4 ps covers a wire penalty of 10.5 ps). The
two writeback endpoints that failed on r13 now stand at +27.1 and +29.2 ps
(slack 44.5 and 46.4 ps).

What stays open
---------------

Nothing in sign-off or the own checks. Not done: a ``make signoff`` from a
clean checkout (r15 reused the stages to detailed routing from r09's build,
whose inputs are unchanged), and the lower-insertion clock tree of the r07
review.
