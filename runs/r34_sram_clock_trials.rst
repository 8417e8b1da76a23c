Run r34: SRAM clock skew by script, trials at the tree and repair stages
========================================================================

The ten SRAM clock pins hang on the nearest leaf of the register tree and arrive about 10 ps after the mean
register arrival. The repair stage therefore buffers their inputs for hold, although those inputs keep 450
ps or more of setup slack at SS. In this run each pin gets a driver of its own beside it (``BUFx12``), so
the wire from the tree ends at a buffer input and not at the 25 fF pin. After the leaf balance the driver's
input moves, a round at a time, to the nearest net of the register tree within 50 um whose arrival puts
the SRAM clock inside a window judged by timing at SS, TT and FF. A tap further than 15 um gets a
``BUFx2`` of its own at the tap point, so that the balanced tree carries one buffer input and not the wire.
An SRAM whose only fitting net is too early gets delay buffers (``BUFx2``) in front of its driver. The SRAM
pins are no sinks of the leaf balance. The patch changes ``flow/hang_macros.tcl``, ``flow/cts.tcl``,
``flow/balance_leaves.tcl``, ``flow/config.mk`` (``SRAM_CLOCK_HOLD = 25``) and ``flow/flow.mk``. Its code
is the code v5 ran; only its comments were revised afterwards. The change is kept as
``r34_sram_clock.patch``, against 649234c; it is not in the flow.

We ran six versions of the tree stage (``flow/cts.tcl``), besides runs that stopped on script errors or
that we ended to mend the script, and scan reordering and the repair stage for v4 and v5.
All runs used four threads and commit 649234c with the changes, from run r30's ``7_detail_place.odb`` and
chain file. The baseline is r30's ``8_1_tree.odb`` and ``8_cts.odb``, the same flow without the change. The
figures come from timing sessions of these databases: OpenROAD at four threads, the ``func`` constraints
with the ECO reserve, and the placement estimate with the platform's clock wire (51 ohm/um), as in the
repair stage. SRAM figures have scan enable free; worst slacks by corner have it low. An arrival is midway
between early and late, against the mean register arrival as sign-off counts it. We did not time ``shift``
mode: our session's constraint check refused ``constraints/shift.sdc`` on both databases. We did not route
or compute power, and did not measure port-register skew or the slew at register clock pins.

Targets by SRAM
---------------

Moving a pin earlier by *d* on its own branch moves its late arrival by 1.05 *d*: the capture clock of a
hold check is late-derated on the part that launch and capture do not share. So the shortfall at the
inputs is divided by 1.05. The SRAM also launches its read data (``rd_out``, 218 ps from the clock at
every corner), so an early pin takes 0.95 *d* of hold slack from its output paths. There SS binds, since
the SRAM view does not slow down at SS while the registers' clock does. Input setup at SS binds nowhere.
"latest" is the arrival against the mean at which the inputs keep ``SRAM_CLOCK_HOLD``: 25 ps, the repair's
10 ps margin and 15 ps for the routed wire. "earliest" keeps 25 ps on the outputs at SS. Both come from
r30's ``8_1_tree.odb``, with the pins on leaves. The last columns give v5's ``8_1_tree.odb``: the net
feeding the SRAM, the wire to it, tap buffer and delay buffers, then the pin's arrival and input hold.

============  ===========  ===========  ======  ======  =======  =======  ==================  ===========  =====
SRAM          r30 SS/FF    input hold   latest  latest  output   earli-   v5 net, um, tap     v5 SS/FF     v5
              vs mean      TT/FF        TT      FF      hold SS  est SS   buffer, delay bufs  vs mean      FF
============  ===========  ===========  ======  ======  =======  =======  ==================  ===========  =====
g_bank[0]     +21.0/+27.1  -19.7/-39.7  -18.4   -34.5   144.6    -104.9   5_21_0, 6.2, 0, 0   +6.1/+22.0   -33.2
g_bank[1]     +36.3/+40.5  -55.0/-69.5  -37.8   -49.5   173.9    -120.4   2_2_0, 41.0, 1, 0   -86.1/-60.7  40.4
g_bank[2]     +7.9/+10.0   -15.1/-34.4  -29.3   -46.6   125.4    -97.8    1_1_0, 41.5, 1, 2   -90.7/-68.8  44.1
g_bank[3]     +15.1/+17.6  -13.5/-28.4  -20.2   -33.3   141.0    -107.0   3_1_0, 39.9, 1, 0   -50.4/-36.7  29.3
g_bank[4]     +32.1/+36.2  -29.8/-45.7  -18.3   -31.1   162.4    -112.5   3_5_0, 43.1, 1, 0   -41.5/-29.8  28.6
g_bank[5]     +31.1/+35.6  -54.2/-68.6  -41.9   -53.5   166.9    -118.3   2_2_0, 29.7, 1, 0   -95.3/-66.5  42.4
g_bank[6]     -2.6/-11.4   +1.9/-11.4   -30.0   -46.1   125.3    -108.2   5_19_0, 3.8, 0, 0   -70.2/-49.5  27.2
g_bank[7]     +20.8/+22.7  -8.3/-29.0   -9.9    -28.7   146.2    -106.8   3_1_0, 29.1, 1, 0   -59.2/-42.1  40.2
g_buffer[0]   +14.7/+19.7  -47.7/-63.5  -51.6   -64.6   157.4    -124.7   3_7_0, 44.3, 1, 0   -45.3/-33.7  -2.6
g_buffer[1]   +18.7/+23.3  -38.5/-55.0  -39.1   -52.9   147.7    -110.5   5_31_0, 14.1, 0, 0  -3.3/+11.2   -44.9
============  ===========  ===========  ======  ======  =======  =======  ==================  ===========  =====

The pins have to arrive 29 to 65 ps before the mean at FF, and no more than 98 to 125 ps before it at SS.
Nets are named by their tree buffer (``clknet_5_21_0_clk`` as 5_21_0). Hold slacks are in ps, before
repair. Seven SRAMs meet their target. ``g_bank[0]``, ``g_buffer[0]`` and ``g_buffer[1]`` have no net within
50 um early enough; the hang predicted them short by about 60, 35 and 70 ps.

Versions
--------

====  ========================================================  ================================================
name  change                                                    tree stage
====  ========================================================  ================================================
v0    nearest tree buffer that meets the hold target, chosen    taps on depth-0 to depth-3 buffers 56 to 155 um
      before the leaf balance, distance to the buffer's origin  away; outputs down to -37 ps of hold at SS
v1    the driver joins a net at its nearest load pin, chosen    all ten inside their windows, but taps of 66 and
      after the balance inside both bounds of the window        120 um on depth-2 and depth-1 nets; mean +22 ps
                                                                (M5 estimate), setup WNS -78.2 ps
v2    a ``BUFx12`` at the tap point beyond 20 um                taps up on depth 0 to 2; two SRAMs at 5.9 and 8.7
                                                                ps at FF, one output at -8.5 ps at SS; -72.7 ps
v3    taps within 50 um, no tap buffer                          its last round moved a pin without timing it
v4    as v3; a tap that still misses the latest arrival         seven SRAMs in their windows, three without a tap
      replaces the present one only if it comes nearer          in reach; setup WNS -71.1 ps
v5    as v4, with a ``BUFx2`` at the tap point beyond 15 um     seven in their windows, three without a tap in
                                                                reach (table above); setup WNS -66.9 ps
====  ========================================================  ================================================

v0's database was overwritten by a second session started before v0 ended, and is not kept. The setup WNS
in this column is the tree stage's own report (clock wire on M5, ECO reserve); r30's reads -55.9 ps. v4
and v5 went through scan reordering and repair.

Against r30
-----------

Arrivals and SRAM pin slews come from each ``8_1_tree.odb``, the rest from each ``8_cts.odb``. Hold buffers are counted by
``flow/hold_buffers.py``; a buffer that serves two classes counts under both, and the shared ones are in
parentheses. Cells are all instances but macros and tap cells.

===========================================  ===================  ===================  ===================
figure                                       r30                  r34 v4               r34 v5
===========================================  ===================  ===================  ===================
SRAM pin against mean, SS (ps)               -2.6 to +36.3        -107.8 to +16.9      -95.3 to +6.1
SRAM pin against mean, FF (ps)               -11.4 to +40.5       -69.5 to +27.5       -68.8 to +22.0
mean register arrival SS/TT/FF (ps)          405.7/319.8/271.6    418.0/329.9/280.4    410.1/323.3/274.6
hold buffers, all                            5,037                2,270                2,155
at SRAM pins (shared with scan hops)         2,712 (157)          303 (18)             433 (28)
on scan hops (shared with functional)        665 (60)             729 (76)             748 (58)
functional                                   1,382                1,117                856
leaf balance delay buffers                   1,253                1,378                1,378
SRAM branch: drivers, tap and delay buffers  none                 10, 0, 4             10, 7, 2
cells                                        69,456               66,529               66,404
setup WNS at SS (ps)                         -35.2                +3.7                 +3.6
hold WNS at SS/TT/FF (ps)                    +17.2/+14.0/+3.4     +10.8/-18.2/-36.5    +17.2/+12.4/+9.5
SRAM clock pin slew, worst corner (ps)       35.7 to 61.6         27.4 to 31.0         27.7 to 31.5
===========================================  ===================  ===================  ===================

v5 meets the limit at the SRAM pins (433 against 700). It has 2,882 fewer hold buffers and 3,052 fewer
cells than r30, and no negative slack at the repair stage. Hold at TT is 1.6 ps below r30's, still above
the repair margin. The SRAM chains end at ``wd_in`` (128), ``addr_in`` (18), ``ce_in`` (2) and ``we_in``
(1). We did not count them by SRAM. Before repair, only the three SRAMs without a tap in reach were short.

v4 lost hold. The repair stage stopped with "unable to repair all hold checks within margin", and 43 hold
endpoints stayed negative at FF (36 ``D``, 7 ``SI``). The worst was a scan hop inside ``g_bank[5]`` at
-36.5 ps. Its capture clock passes ``clkbuf_3_5_0`` and ``clkbuf_5_20_0`` in 40.0 and 46.2 ps at FF; on
r30's tree the same buffers take 25.4 and 33.8 ps. ``g_bank[4]`` hung on ``clknet_3_5_0_clk`` through 43 um
of wire. Since the taps move after the leaf balance, nothing evened out the slower subtree. v5's tap
buffers leave one buffer input on the tree net. Its setup WNS before repair reads -156.6 ps against r30's
-155.5 ps and v4's -171.7 ps. In v4's repair log the hold table and its ``RSZ-0032`` line read 199 buffers,
while its database holds 2,270 ``hold<N>`` cells (area +0.8%).

Setup at SS reads +3.6 ps in v5 against -35.2 ps in r30 (``idx_ready`` there, ``u_index_port.ready_q``
here). A single repair run does not show the cause. The leaf balance put in 125 more delay buffers with the
SRAM pins out of its sinks; its target rose from 377.7 to 380.5 ps. We did not trace that.

Versions v6 and v7
------------------

Both take v5 and let an SRAM that no net within 50 um serves tap a net up to 80 um away, behind a
``BUFx12`` at the tap point (a ``BUFx2`` tap buffer there would drive up to 80 um of clock wire). v6
searched up to 80 um from the first round for every SRAM. v7 runs v5's rounds first and then a second
call of ``advance_macros`` with the 80 um reach, which moves only the SRAMs still late; padded SRAMs and
their delay buffers carry over between the calls. Both ran the tree, reordering and repair stages from
r30's ``7_detail_place.odb``, as v4 and v5 did.

===========================================  ===================  ===================  ===================
figure                                       r34 v5               r34 v6               r34 v7
===========================================  ===================  ===================  ===================
SRAM pin against mean, SS (ps)               -95.3 to +6.1        not read             -95.8 to -38.1
SRAM pin against mean, FF (ps)               -68.8 to +22.0       not read             -69.2 to -18.6
mean register arrival SS/TT/FF (ps)          410.1/323.3/274.6    not read             410.5/323.7/275.0
SRAMs under 25 ps of input hold at FF, tree  3                    3                    3
hold buffers, all                            2,155                2,264                1,664
at SRAM pins (shared with scan hops)         433 (28)             not counted          58 (6)
on scan hops (shared with functional)        748 (58)             not counted          759 (64)
functional                                   856                  not counted          748
leaf balance delay buffers                   1,378                1,378                1,378
SRAM branch: drivers, tap and delay buffers  10, 7, 2             10, 9, 1             10, 9 (3 ``BUFx12``), 2
cells                                        66,404               66,713               65,922
setup WNS at SS (ps)                         +3.6                 -5.3                 -2.0
hold WNS at SS/TT/FF (ps)                    +17.2/+12.4/+9.5     +16.6/-4.6/-27.0     +11.2/+13.3/+9.5
SRAM clock pin slew, worst corner (ps)       27.7 to 31.5         not read             27.7 to 28.6
===========================================  ===================  ===================  ===================

v6 hung three SRAMs on ``clknet_1_1_0_clk``, a depth-1 net, through 41 to 76 um, and moved ``g_bank[3]``
from 40 to 80 um although v5 served it within 50 um. Its repair stage stopped with "unable to repair all
hold checks within margin"; hold stayed at -27.0 ps at FF on a scan hop of the write-back lanes. As with
v4, the repair log's count (11) is not the database's (2,264). We did not trace the cause and dropped v6.

v7 keeps the seven SRAMs of v5 where they were and moves ``g_bank[0]`` (54 um), ``g_buffer[0]`` (66 um)
and ``g_buffer[1]`` (76 um) to depth-3 and depth-2 nets. Input hold at FF before repair rose from -33.2,
-2.6 and -44.9 ps to +20.6, +20.7 and -10.6 ps: all three stay under ``SRAM_CLOCK_HOLD``, and no net
within 80 um brings ``g_buffer[1]`` early enough. The SRAM chains end at ``wd_in`` (24) and ``addr_in`` (9). The flow takes v7
(``flow/hang_macros.tcl``, ``flow/cts.tcl``); the closing report and the SRAM figures above come from the
tree stage, the rest from the repair stage. runs/r34_sram_clock.patch stays v5's.

Next
----

After v5, ``g_bank[0]``, ``g_buffer[0]`` and ``g_buffer[1]`` needed an earlier net than the 50 um reach
offered; v7 above takes that step. The closing report
of ``advance_macros`` does not estimate again after the last round's moves (v3), so its figures hold only
when the last round moves nothing, as in v4 and v5. Routing, shift mode, power and port-register skew
are read on run r35, the clean build of v7.

On the way
----------

The reordering gave 1,477 hops across leaves in r30, v4 and v5 alike. Scan-hop hold buffers rose from 665
to 748 in v5. In v4 the worst scan hop left short crossed the subtree that a tap had slowed; we did not
trace v5's hops. Functional hold buffers fell from 1,382 to 856; the fill unit's share was not counted
separately.
