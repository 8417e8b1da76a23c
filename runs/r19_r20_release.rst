Runs r19 and r20: both levels from a clean checkout
===================================================

Run r19 is the frozen design and run r20 the kit-update ECO on r19's
database, both built by one ``make signoff`` of commit 9260e5e in a clone
with an empty build folder, then signed off with ``--record``. The frozen
level ends SIGNOFF PASS; the ECO level fails routing and drc on five places
that its routing and patches left, so ``signoff run --release`` was not
run, and there is no release.

How it ran
----------

- 09:58: a clone of b9cd7da, with ``build/`` a link to an empty folder, ran
  ``make detail_route``. Its detailed routing was ended by the kernel at
  11:11 (out of memory beside run r18, see ``r17_r18_eco_trials.rst``).
- 11:11: the clone's checkout moved to 9260e5e and ``make signoff
  SIGNOFF_FLAGS="--release --record"`` started. Every stage to global
  routing was reused (``up to date``: none of their inputs differs between
  the two commits), and every stage from detailed routing on ran.
- 14:56: both levels built and the own checks of both run; the first
  sign-off run stopped at once::

    signoff run signoff/sce.toml --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The two flags go in runs of their own, so the Makefile's comment now
  says one or the other.
- 15:00: ``signoff run signoff/sce.toml --record`` and ``signoff run
  signoff/sce_eco.toml --record`` side by side, with ``signoff/pending``
  empty.
- 15:22: ``SIGNOFF PASS sce`` and ``SIGNOFF FAIL sce_eco``. The release
  runs were not started, since ``--release`` fails on any open item.

The hand-off views of both levels (``make handoff``, ``make handoff
LEVEL=eco``) and ``make eco_penalty`` ran in the same clone beside the
sign-off runs, at commit 748598c, which changes only the hand-off SPEF's
script against 9260e5e.

Stage times (minutes)
---------------------

===================  =======  ====================================================================
stage                minutes  result
===================  =======  ====================================================================
to global routing    46.5     synthesis 1.5, global placement 8.7, clock tree 5.9 and repair 8.7,
                              global routing 17.9
``10_detail_route``  88.3     0 violations
``10_eco``           58.2     views: 130 hold endpoints under 5 ps, 11 setup endpoints under
                              20 ps; 3 hold swaps, 137 hold buffers, 42 setup swaps, 2 slew swaps,
                              6 slew repeaters; rounds left 82, 66, 55, 48 and 65 markers on their
                              nets, round 4 kept
``10_patch``         2.1      48 markers read, 40 patched, 8 with no candidate
``11_final``,        3.2      filler, database, DEF, netlist, parasitics, GDS
``12_gds``
``eco_1_replace``    32.3     2,051 banned instances replaced by 4,102 cells in place; 8,494 nets
                              routed in one round, 1,018 markers on them
``eco_2_repair``     10.3     views: 11 hold endpoints under 5 ps, 1 setup endpoint
                              (``idx_ready``); 6 hold swaps, 19 hold buffers, 3 slew swaps, and
                              the BUFx6f before ``idx_ready``'s port buffer removed; 71 nets
                              routed, 11 markers on them
``eco_2_patch``      22.8     1,028 markers read, 812 patched, 196 with no candidate
``eco_3_final``,     0.8      filler, database, DEF, netlist, parasitics, GDS
``eco_4_gds``
===================  =======  ====================================================================

From the clone to both GDS: 09:58 to 14:51, of which 54.9 minutes went to
the detailed routing that was ended. The own checks took 5 minutes, and the
two sign-off runs side by side 22 minutes.

The clean checkout's detailed routing is not r09's: after its first
optimization pass it had 1,979 violations against r09's 1,931, and its
placement database differs from r09's too (the synthesis netlist is the
same byte for byte). So r19 is a new layout of the same flow, not a copy of
r15.

Sign-off (``r19_signoff.txt``, ``r20_signoff.txt``)
--------------------------------------------------

``SIGNOFF PASS sce``: 28 checks passed, and runs/signoff.csv holds r19's
figures. ``SIGNOFF FAIL sce_eco``: 27 passed, slack among them; routing and
drc failed::

  fail rules/Lef58EolKeepOut/M2: 3 in build/signoff/sce_eco/routing/violations.txt: _038707_ and net12508 at 58.806 93.834 um, ...
  fail rules/Lef58EolKeepOut/M3: 3 ...: net11810 and net22506 at 30.744 201.340 um, ...
  fail rules/Lef58EolKeepOut/M4: 3 ...: net10313 and net11862 at 23.305 120.816 um, ...
  fail rules/Lef58EolKeepOut/M5: 3 ...: net10259 and net23552 at 28.608 148.127 um, ...
  fail rules/Corner_Spacing/M4: 1 ...: clknet_0_u_core.g_lane[1].u_mac_lane.shadow_clk and net8804 at 77.125 119.700 um
  fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (23.29, 120.83) in sce, (23.32, 120.83) in sce

=============================  ==========================  ==========================  ==========================
figure                         r15 / r16                   r19 (frozen)                r20 (kit-update ECO)
=============================  ==========================  ==========================  ==========================
verdict                        PASS / FAIL (slack)         PASS                        FAIL (routing, drc)
setup WNS at SS                +15.5 / -0.96 ps            +11.3 ps (``idx_ready``)    +11.7 ps
setup at TT, FF                +70.2, +101.8 / +56.8,      +67.1, +98.9 ps             +65.7, +95.4 ps
                               +89.5 ps
hold at SS, TT, FF             +11.6, +6.1, +4.4 /         +12.3, +6.3, +3.1 ps        +14.2, +9.2, +4.9 ps
                               +14.7, +8.2, +3.9 ps
shift setup at SS              +761.8 / +758.6 ps          +760.1 ps                   +756.8 ps
routing markers                0 / 0                       0                           16 (5 places)
DRC on the deck's windows      0 / 0                       0                           2 (M4.S.2)
placed cells                   73,760 / 75,820             73,760                      75,829
cell area                      9,800 / 9,895 um2           9,800 um2                   9,896 um2
power at TT                    95.8 / 96.1 mW              95.8 mW                     96.1 mW
IR drop, VDD                   1.22% / 1.23%               1.22% (8.6 mV)              1.23% (8.6 mV)
port register skew             24.6 / 23.9 ps              24.0 ps                     24.1 ps
clock pin slew at TT           42.2 / 42.5 ps              42.1 ps                     42.4 ps
=============================  ==========================  ==========================  ==========================

The kit-update ECO's removal of the BUFx6f took ``idx_ready`` from r16's
-0.96 ps to +11.7 ps at sign-off (r19 reads it at +11.3 ps before the
update). The patch stage read 1,028 markers of the router's check and left
196 without a candidate; on r16's database what it left was nothing that
sign-off counts, and on r20 it left these five places. Whether each of them
was among the 196 or outside the router's check was not read. A fix needs the patch stage, or a further routing round of the
marked nets, to mend an end-of-line marker between two nets where no patch
of the router is there to move; it was not tried in this session.

Own checks
----------

Frozen level (``make checks``): scan shift 16 of 16 chains, reset 5 of 5
controls, SLVT 12.13%, outline 3:2 and starting utilization 52.92%, 2,051
instances that the update bans, gather latency 5 edges: all pass, except
the ECO-penalty check, which fails on one endpoint::

  FAIL penalty: 1 endpoints have less setup slack than their ECO penalty, worst margin -2.1 ps

That endpoint is ``idx_ready``: 9.0 ps of setup slack at SS on r19 (13.4
on r15) against a wire penalty of 11.0 ps. The frozen flow's setup reserve
covers registers whose paths hold banned cells, and this path holds none.
The kit-update ECO mends it (below), but the frozen design does not carry
the slack that the check asks of it, so the check stands failed.

Kit-update ECO (``make eco_own_checks``): no banned instance; macros and 658
pins unchanged; 4,121 cells added, 2,052 removed, 8 resized, none moved.
Every banned instance is replaced in place (4,102 cells), so the changes
outside the ban are 28 instances, 0.04% of the 71,709 frozen cells outside
it: 1 for setup (the removed buffer), 24 for hold (the 19 buffers and
threshold swaps), 3 slew swaps. SLVT 11.96%, outline unchanged, scan shift 16 of 16, reset 5
of 5, gather latency 5. All pass.

Slack loss against the estimate (``make eco_penalty``)
------------------------------------------------------

Measured on r20's database after replacement, with the extraction that now
reads the layer RC set-up, against r19 (``r20_penalty.txt``): the loss at
SS has a median of 1.5 ps and a maximum of 111.5 ps; over the 9,669
endpoints whose estimate exceeds 1 ps the median ratio of loss to estimate
is 1.02, and 10,639 of 18,485 endpoints lose more than the estimate, by up
to 58.8 ps. On the crossbar select the median loss is 12.8 ps against an
estimate of 12.9 ps (ratio 0.78), on the bank arbiter 4.3 against 3.9 ps
(0.997). Run r12's comparison, which read the extraction without the layer
RC set-up, had found the estimate pessimistic in the median (0.56); that
figure is withdrawn.

Hand-off
--------

Both levels' views were built and their checks pass (656 ports, 886 arcs to
``clk`` in each timing view). With the hand-off SDC, which counts port
budgets from the mean clock arrival, setup at SS reads -13.0 ps on
``idx_ready`` on r19 and -13.3 ps on r20; sign-off reads +11.3 and +11.7 ps.
The integration notes give the top the figure.
