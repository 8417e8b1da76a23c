Run r33: trace of r28's stopped SRAM clock trial
================================================

The ten SRAM macros take their clock from the register tree of ``clk``, and the flow hangs each clock pin on
the nearest leaf. The trial in "Run r28: both levels from a clean checkout in one ``make signoff``", section
"A trial that was stopped: SRAM clock pins higher in the tree", did two things. It hung each pin on the
nearest depth-5 tree buffer through a ``BUFx12`` of its own, created on that buffer's origin. It also left the
SRAM pins out of the leaf balance. After ``8_cts`` that record reads 352 to 430 ps at SS, no earlier than on
a leaf. We traced the SRAM clock paths in the trial's saved stage databases and in r28's. We built and routed
nothing; every figure comes from one of these timing sessions:

====  ======================  ===============================================  ================
name  database                parasitics                                       mean SS, FF (ps)
====  ======================  ===============================================  ================
T1    trial ``8_1_tree.odb``  placement estimate, clock wire on M5             357.6, 215.5
T2    trial ``8_1_tree.odb``  placement estimate, platform clock wire          407.8, 272.7
T3    trial ``8_cts.odb``     placement estimate, platform clock wire          same as T2
T4    trial ``8_cts.odb``     placement estimate, clock and signal wire on M5  357.7, 215.6
T5    trial ``8_cts.odb``     as T3, scan enable free: failing hold endpoints  \-
R1    r28 ``8_1_tree.odb``    placement estimate, clock wire on M5             355.4, 214.2
R2    r28 ``8_1_tree.odb``    placement estimate, platform clock wire          405.6, 271.5
R3    r28 ``8_cts.odb``       placement estimate, platform clock wire          405.7, 271.6
R4    r28 ``11_final.odb``    routed, ``11_final.spef``                        311.9, 190.6
====  ======================  ===============================================  ================

Every session ran OpenROAD at four threads from a copy of the trial's checkout (dd163d3 with the trial's
changes). It used the ``func`` constraints with the ECO reserve, SS and FF, and scan enable held low except
in T5. The placement estimate in ``8_cts`` uses the platform's clock wire (51 ohm/um). The tree stage sets
M5 (19 ohm/um). An arrival is midway between early and late, the way sign-off counts the mean register
arrival. Timed with the clock wire on M5, the trial's ``8_cts.odb`` gives T1's SRAM figures, and T2 gives
T3's.

Own buffers and the time below the depth-5 buffer
-------------------------------------------------

Before legalization, each own buffer sat on the origin of its depth-5 buffer. "hang" is the distance from
that origin to the SRAM pin, taken from the tree stage's log. It lies within 0.95 um of the distance from
the legalized depth-5 origin. After legalization, each own buffer stands 0.27 to 2.16 um from its depth-5
buffer, the same in ``8_1_tree`` and ``8_cts``. The wire between the two is 0.7 to 2.6 um Manhattan. "pin"
is the Manhattan length from the own buffer to the SRAM pin. The estimate treats that net as signal wire
(0.173 fF/um in T1 and T3 alike), so its estimated length equals "pin". Coordinates and lengths are in um.
Delays are from T3: SS, with FF in parentheses. "BUFx12" includes the short wire in front of it. "slew" is
the late slew at the SRAM pin at SS.

===========  =================  =============  =============  ====  ====  ===========  ===========  ===========  =====
SRAM         depth-5 buffer     its origin     own origin     hang  pin   BUFx12       wire         wire, T4     slew
===========  =================  =============  =============  ====  ====  ===========  ===========  ===========  =====
g_bank[0]    clkbuf_5_20_0_clk  52.06, 221.67  52.06, 222.21  55.8  55.9  34.9 (18.2)  43.4 (41.0)  28.6 (26.9)  107.2
g_bank[1]    clkbuf_5_20_0_clk  52.06, 221.67  52.06, 221.40  53.5  53.8  36.2 (19.7)  41.7 (39.4)  27.6 (25.9)  103.3
g_bank[2]    clkbuf_5_16_0_clk  52.06, 163.35  52.06, 161.19  37.3  36.7  37.3 (21.6)  28.2 (26.4)  18.9 (17.9)  73.2
g_bank[3]    clkbuf_5_4_0_clk   52.06, 106.65  52.06, 106.38  41.6  42.4  32.8 (17.7)  32.7 (30.6)  21.8 (20.5)  82.8
g_bank[4]    clkbuf_5_20_0_clk  52.06, 221.67  52.06, 222.48  40.5  40.4  35.1 (18.1)  31.0 (29.1)  20.7 (19.6)  79.3
g_bank[5]    clkbuf_5_20_0_clk  52.06, 221.67  52.06, 221.13  38.2  38.3  37.0 (20.1)  29.4 (27.6)  19.7 (18.5)  75.9
g_bank[6]    clkbuf_5_16_0_clk  52.06, 163.35  53.41, 162.54  22.0  24.1  34.6 (17.9)  18.7 (17.5)  13.0 (12.2)  53.5
g_bank[7]    clkbuf_5_4_0_clk   52.06, 106.65  52.06, 105.84  26.3  27.7  34.5 (18.5)  21.3 (20.0)  14.7 (13.9)  58.8
g_buffer[0]  clkbuf_5_30_0_clk  81.05, 210.33  81.05, 210.87  46.9  45.9  35.7 (18.8)  35.2 (33.0)  23.4 (22.0)  88.6
g_buffer[1]  clkbuf_5_30_0_clk  81.05, 210.33  81.05, 210.06  78.5  78.2  36.5 (19.7)  62.4 (59.5)  40.7 (38.3)  151.1
===========  =================  =============  =============  ====  ====  ===========  ===========  ===========  =====

In T3 the depth-5 outputs arrive at 278.4 to 305.3 ps at SS. The own buffer and its wire add 53.3 to
98.9 ps (35.4 to 79.2 at FF). On r28's path from its depth-5 buffer to the pin (leaf, balance delay
buffers, wires), R3 adds 119.4 to 140.1 ps (71.4 to 106.3 at FF), and the pin slew is 35.7 to 61.6 ps. The
delay of the wire to the pin barely changes between SS and FF, while the cell delays halve. So at FF, where
hold is checked, the wire takes most of the time. In T3, ``g_buffer[1]``'s ``full_clock_expanded`` path
reads 325.6 ps late at the depth-5 output, then 39.1 ps in ``sram_clkbuf_9`` and 65.5 ps of wire.

Arrivals and hold at the SRAM pins
----------------------------------

The session columns give each SRAM's arrival minus that session's mean, at SS/FF in ps. The next column
gives the late arrival at SS. The hold columns give the worst hold slack at the SRAM inputs before repair
(worst of SS and FF), with the failing pins in parentheses. "needed" is where that SRAM pin would have to
arrive against the mean at FF in R2 for its hold slack to reach zero. That column assumes hold slack follows
the SRAM clock one for one.

===========  ===========  ===========  ===========  ===========  ===========  ==================  ==========  ==========  ======
SRAM         T1           T3           R1           R3           R4           late SS, T3 and R3  hold T2     hold R2     needed
===========  ===========  ===========  ===========  ===========  ===========  ==================  ==========  ==========  ======
g_bank[0]    -9.8/+5.3    -25.2/-6.4   +3.4/+8.2    +21.0/+27.0  +6.6/+8.5    407.5, 458.1        -2.2 (1)    -39.7 (74)  -12.6
g_bank[1]    -11.0/+4.2   -25.6/-6.5   +11.1/+15.9  +36.2/+40.4  +20.8/+21.7  407.2, 474.5        -17.6 (18)  -69.5 (74)  -29.0
g_bank[2]    -43.5/-21.4  -63.9/-38.4  +2.3/+4.7    +7.9/+10.0   +17.4/+15.2  365.5, 442.6        +18.2 (0)   -34.4 (73)  -24.3
g_bank[3]    -30.8/-10.7  -44.4/-21.6  +1.8/+4.9    +15.0/+17.5  +11.8/+12.3  386.1, 449.7        +17.2 (0)   -28.4 (68)  -10.8
g_bank[4]    -22.0/-6.8   -37.4/-18.4  +12.9/+16.0  +32.2/+36.2  +16.5/+17.5  394.7, 470.1        +12.0 (0)   -45.7 (74)  -9.4
g_bank[5]    -22.8/-7.5   -37.1/-17.9  +9.1/+13.9   +31.1/+35.6  +18.5/+19.7  395.0, 468.8        -9.9 (24)   -68.6 (74)  -32.9
g_bank[6]    -53.0/-31.5  -76.1/-51.0  +11.4/+3.3   -2.7/-11.4   +17.7/+6.0   352.3, 429.7        +30.7 (0)   -11.4 (6)   -22.7
g_bank[7]    -40.9/-20.9  -54.1/-31.4  +7.5/+10.0   +20.7/+22.6  +15.4/+15.5  376.1, 455.7        +28.9 (0)   -29.0 (72)  -6.3
g_buffer[0]  -21.4/-3.5   -31.6/-14.2  +4.8/+10.3   +14.6/+19.6  -6.1/+4.0    400.7, 448.7        -22.3 (31)  -63.5 (45)  -43.8
g_buffer[1]  +6.4/+23.7   -3.6/+13.2   +5.9/+11.3   +18.7/+23.3  -7.3/+2.5    430.1, 453.3        -43.9 (43)  -55.0 (44)  -31.6
===========  ===========  ===========  ===========  ===========  ===========  ==================  ==========  ==========  ======

Repair stage and leaf balance
-----------------------------

The trial's SRAM clock paths are the same in ``8_1_tree`` and ``8_cts``, instance for instance, with the
same masters, the same origins, and arrivals within 0.1 ps. Repair inserted, resized and moved nothing
between the depth-5 buffer and the SRAM pin. None of the trial's 1,352 leaf balance delay buffers lies on
an SRAM path. Each path runs from the port through five tree buffers and the own buffer. After repair, the
SRAM inputs keep +10.0 to +30.6 ps of hold in T3. T5 finds two failing hold endpoints, both register scan
inputs: ``u_writeback`` ``lane_q[26]`` at -27.0 ps, with 100 ps of clock skew between launch and capture at
FF, and ``g_bank[1]`` ``write_data_q[19]`` at -8.7 ps. The repair stage's -30.4 ps at a ring-node scan input
came from a session that also timed TT, which we did not time. We did not trace these scan hops.

Cause
-----

The SRAM pins were not late. In the repair stage's estimate they arrive 23.2 to 79.6 ps earlier at SS than
r28's pins on leaves (late arrival, T3 against R3), and 3.6 to 76.1 ps before the mean register arrival at SS.
The 352 to 430 ps is an absolute reading in an estimate whose register mean sits 95.9 ps above r28's routed
one (T3 against R4). Set beside routed figures (r28's leaf-hung pins read 325.1 to 355.7 ps late at SS in R4),
it looks no earlier than a leaf. The time that the hang did not gain goes into the own buffer and into 24 to
78 um of wire, which the buffer drives into the SRAM's 25 fF clock pin. The buffer's legalized place costs at
most the 4.1 ps of its short input wire; the repair stage adds nothing. The estimate prices that wire as
signal wire; on M5 (T4) its delay falls by about a third. At the tree stage (T2), five SRAMs still lack 2.2 to
43.9 ps of hold at their inputs. Four of them have the longest wires, 46 to 78 um.

For its inputs to need no hold buffers, an SRAM clock pin would have to arrive 6 to 44 ps before the mean
register arrival at FF in this estimate (R2). Leaves give 11 ps before to 40 ps after (R3), and the trial
gives 51 ps before to 13 ps after (T3). Each of the five SRAMs that fail hold is missing less time than the FF
delay of its own wire to the pin (27.6 to 59.5 ps). The trace therefore points to a driver next to the SRAM
pin, so that the long run ends at a buffer input instead of the 25 fF pin, or to a hang point that arrives
earlier still. M5 wire alone saves 9.1 to 21.2 ps at FF on those five, which covers ``g_bank[0]`` only. We did
not route the trial, so the routed delay of that wire and the slew at TT are unknown. The sessions' scripts and logs are
kept outside the repository: they are one-off timing reports of the two builds' databases.
