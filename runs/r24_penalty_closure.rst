Run r24: the frozen ECO takes the ECO penalty on idx_ready, and the frozen flow gets the clean-up stage
=======================================================================================================

Run r24 closes the frozen design's last failing own check, the ECO penalty
on ``idx_ready``, which run r19 missed by 2.1 ps (9.0 ps of setup slack at
SS against an 11.0 ps wire penalty). It ran in a copy of the release build
(runs r19 to r22), at eight threads, so every stage up to
``10_detail_route`` is r19's.

The cause and the fix (commit 1c14b74)
--------------------------------------

``idx_ready`` starts at the reset synchronizer's second stage at the south
edge and reaches its port at the north edge through three long wires. Every
cell on its worst path was SLVT already, so the post-route ECO's threshold
swaps could not speed it up, and the frozen ECO removed no buffer (its
``ECO_UNBUFFER_MARGIN`` was unset). The kit-update ECO, whose margin is set,
removed the BUFx6f between the path's AND2x4 and its port buffer in run r20
and gained 12 ps.

Before changing the setting, a session on r19's routed database read the
worst path of each of the 11 endpoints that r19's views listed under 20 ps:
only ``place2309``, that BUFx6f, meets the removal rule; the single-load
buffers on the writeback paths are hold buffers, which the rule keeps. So
``ECO_UNBUFFER_MARGIN`` is now the views' setup margin, and the frozen ECO
removes under it. It changes only the stage ``10_eco`` and the stages after
it.

First pass: ``make signoff`` of 1c14b74
---------------------------------------

``10_eco`` (52.9 minutes)::

    ECO: buffer place2309 (BUFx6f_ASAP7_75t_SL) on the path to idx_ready removed
    ECO: 1 buffers removed for setup on 11 endpoints under 20 ps
    ECO: 3 threshold swaps for hold, 137 hold buffers, 42 swaps for setup

The ECO-penalty check then passes (``make checks``)::

     margin ps  slack ps  cells ps  wires ps banned  trial ps  endpoint
          10.2      21.4       0.0      11.2      0       9.3  idx_ready
    PASS penalty

Every other own check of the frozen design passes as on r19. The kit-update
ECO ran in full on the new database (replacement 30.4 minutes, repair 10.4,
patches 19.8, clean-up 42.7: 16 confirmed markers, 1 after one round, 0
after two), and its own checks ran.

Sign-off of the frozen design failed on one place::

    fail rules/Lef58EolKeepOut/M3: 3 in .../routing/violations.txt: _008762_ and net12265 at 28.332 118.618 um, ...
    fail rules/Lef58SpacingEndOfLine/M3: 1 in .../routing/violations.txt: _008762_ and net12265 at 28.341 118.618 um
    SIGNOFF FAIL sce (not signed off): 27 passed; failed: routing

Slack passed 39 of 39 (setup +23.75 ps at SS, hold +2.97 ps at FF), so
``make signoff`` stopped before the kit-update ECO's sign-off. The place is
one that the frozen ECO's routing left and its line-end patches could not
mend (``10_patch``'s report lists it among the markers without a patch):
the end-of-line rules between two nets, which the router's checks against
held wires leave out, as in r20's kit-update ECO.

Second pass: the clean-up stage on the frozen level (commit 6347aa4)
--------------------------------------------------------------------

The kit-update ECO's clean-up (``eco/kit_reroute.sh``) now runs in the
frozen flow as stage ``10_reroute``, between ``10_patch`` and
``11_final``. On r24's patched database::

    ECO reroute: 596 markers in the strips, 4 confirmed by 154 centred checks
    ECO reroute: 3 nets named by or near the confirmed markers to route again, 0 clock nets near them held
    ECO route: 3 nets routed, 0 markers from the router, 0 open nets
    ECO reroute: round 1, patches accepted: 2
    ECO reroute: database of round 1 has 0 confirmed markers

(21.3 minutes.) ``11_final`` and ``12_gds`` then ran, and the own checks
again (``make checks``): all pass, the penalty as above, scan shift 16 of
16, reset 5 of 5, SLVT 12.13%, outline 3:2 at 52.92%, 2,051 banned
instances, gather latency 5.

``signoff run signoff/sce.toml --record``: SIGNOFF PASS, 28 checks, with
routing, drc and lvs clean (``r24_signoff.txt``). Its first run had no
copy of the locked limits beside the build, so its lock check read N/A; the
run was repeated with the copy in place, and that run, whose lines are
recorded, passed lock too, with the same figures.

Hand-off views of the frozen level (``make handoff``): built, and their
checks pass (``PASS netlist, abstract and 3 timing views agree``). With the
hand-off SDC, which counts port budgets from the mean clock arrival, setup
at SS reads -0.6 ps on the netlist and SPEF (r19: -13.0 ps), where sign-off
reads +23.8 ps; hold +14.5 ps at SS.

=============================  ==========================  ==========================
figure                         r19                         r24
=============================  ==========================  ==========================
verdict                        PASS                        PASS
setup WNS at SS                +11.3 ps (``idx_ready``)    +23.8 ps (``idx_ready``)
setup at TT, FF                +67.1, +98.9 ps             +75.5, +105.1 ps
hold at SS, TT, FF             +12.3, +6.3, +3.1 ps        +12.3, +6.5, +3.0 ps
shift setup at SS              +760.1 ps                   +760.1 ps
ECO-penalty margin             -2.1 ps (fails)             +10.2 ps
routing markers, DRC, LVS      0, 0, clean                 0, 0, clean
placed cells                   73,760                      73,759
cell area                      9,800 um2                   9,800 um2
power at TT                    95.8 mW                     95.8 mW
IR drop, VDD                   1.22% (8.6 mV)              1.22% (8.6 mV)
port register skew             24.0 ps                     24.0 ps
clock pin slew at TT           42.1 ps                     42.1 ps
=============================  ==========================  ==========================

The kit-update ECO
------------------

``make eco_gds`` on the second pass's database: ``eco_1_replace`` ran again
(39.9 minutes) and wrote a database whose content is the first pass's, so
``eco_2_repair`` and ``eco_2_patch`` were up to date. Why the three nets
that ``10_reroute`` changed left no trace was not read; the replacement
routes 8,494 nets again, and they may be among them. ``eco_2_reroute`` ran again, as its script's header had changed (16
confirmed markers, 1 after one round, 0 after two). The repair took no
setup step (``idx_ready`` now has the slack), 6 hold swaps, 18 hold buffers
and 3 slew swaps and a repeater.

``make eco_own_checks``: all pass; 4,121 cells added, 2,051 removed, 8
resized, none moved; changes outside the ban 27 (0.04% of 71,708): 23 for
hold, 4 for slew; SLVT 11.96%, scan 16 of 16, reset 5 of 5, gather latency
5. ``signoff run signoff/sce_eco.toml --record``: SIGNOFF PASS, 29 checks
(``r24_eco_signoff.txt``): setup +12.4 ps at SS on the updated kit (r21:
+11.95), hold +13.0, +9.0 and +4.8 ps at SS, TT and FF, routing, drc and lvs
clean, 75,829 placed cells. Its routed layout is ``r24_eco_layout.png``.
Neither level ran with ``--release``, and the hand-off views of this ECO
level were not built.
