Runs r38 and r39: the RTL repair, both levels laid out and signed off again
===========================================================================

The RTL changes at 7433870 in two places, each against "Interface of the
sparse convolution engine", section Reset:

- Feature writes through a core reset. A feature beat reaches its macro
  through the fill's pin register, its feature write register and the
  bank's macro pin registers, and the core reset cleared each while it
  still held a transferred beat: a reset one cycle after a packet's
  ``fill_tlast`` beat lost its last two beats, two cycles after it the last
  one. ``feature_write_q`` and its address now follow ``feature_beat`` in
  reset as out of it, so the beat in the pin register is written at the
  first reset edge; the bank's ``enable_q``, ``write_q`` and ``address_q``
  take the fill's write in reset, so the macro writes it at the next edge;
  and the fill keeps ``state_q`` in ``FEATURE`` and ``feature_index_q``
  counting while a data beat remains in the pin or skid register, for the
  first two reset edges (``run_q``). The bench's new run ``reset_after_fill``
  (in the plusargs entry ``test=fill_abort,reset_after_fill``, since the
  bench takes twelve runs at most) resets one and two cycles after the last
  beat of sixteen eight-beat packets and checks each beat against the
  model. It fails on b6ecf57 at its first trial (``segment 7 beat 0``, in
  the joined run); a copy of the bench that reports every trial instead of
  stopping, not kept, found all sixteen failing. It passes from 7433870 on.
- Handshake source reset. ``request_q`` and the hold register's load enable
  saw the asynchronously asserted source reset through different logic, so
  at the edge after it falls the request could rise beside a word that was
  not loaded, or loaded in part. Both now use ``source_reset_q``, the
  source reset registered in the source clock. No RTL simulation can show
  the old fault, since flops have no skew there; the reasoning is in the
  commit message of 7433870, and the bench's ``handshake_reset``,
  ``core_reset``, ``ring_reset`` and ``both_resets`` runs pass.

Why the handshake needed it. The reset synchronizers assert their outputs
asynchronously, so a source reset falls at any moment against the source
clock. At the edge after it, ``request_q`` (reset by it) and ``hold_q``'s
load enable (``source_take``, gated by it) took it through different logic
and saw it at different times: ``request_q`` could still see the reset
high and rise while ``hold_q`` saw ``source_take`` low and kept the previous
word, or loaded only some of its bits. The request then stood for one
cycle, and the destination, neither in reset nor disarmed, could take the
old or mixed word: from the ring, a second ``clear`` that zeroes the
counters or a CONTROL word that was never written; from the core, a
snapshot value that no counter held. With ``source_reset_q`` both see the
same clocked value at every edge: at the first edge of a reset a take can
still happen, and then loads the whole word with the request, which stands
one cycle with a complete word and is taken once or lost, as the interface
allows. ``hold_q`` stays frozen through the reset, and the ports keep their
unregistered reset gating. The copy samples an asynchronous edge and has
the rest of the cycle to settle. The request rises one source edge later
after a release, well within the 64 ``ring_clk`` cycles that CONTROL has.
The other flops whose outputs cross were read for the same cause. The
destination's ``acknowledge_q`` can, at a destination reset's first edge,
see the reset differently from the destination's valid and data
registers; that ends either in a word acknowledged but not taken (lost,
then sent again: CONTROL after the core reset, snapshots continually) or in
a whole word taken at the reset edge, which that reset then clears, so it
was left as it is. The core reset's own crossing (``STATUS.core_reset``) is
one bit through a two-flop synchronizer.

The fill's drain of a beat left in the pin or skid register gives the
mutants check a fourth survivor (``head_valid`` inverted in ``drain``),
listed as equivalent in the README's Known misses: in ``FEATURE`` the skid
register never holds a beat, and ``feature_write_q`` takes the pin
register's beat at the first reset edge whatever ``drain`` does. A probe
that printed every cycle with the skid full in ``FEATURE`` printed none
over the whole bench.

The design gains four flops (``run_q`` and one ``source_reset_q`` in each
handshake). Synthesis gives 57,076 cells against 57,146 at 05ba676.

Run r38 is one ``make signoff SIGNOFF_FLAGS=--record`` of cf2aa9e in a fresh
clone whose build folder was a link to an empty folder, at twelve threads
(``THREADS``, eight before 7155f6c). Its frozen level failed sign-off on slew,
from a fault of the post-route repair's repeaters that this layout was the
first to reach. Run r39 is one ``make signoff SIGNOFF_FLAGS=--record`` of
6b6cb59, which mends that repair, in a fresh clone whose build folder held
a copy of r38's frozen stages: ``make`` found every stage up to
``10_detail_route`` up to date, since none of their inputs changed, and
built ``10_eco`` and everything after it, the kit-update ECO included.
No other run of the RTL at 7433870 reached sign-off. Every ECO and repair
of the layout is a stage of the flow and ran on the new layout; no script
or patch of an earlier layout stands outside the build. A build whose folder
starts empty was not repeated for 6b6cb59: it would have taken about three
and a half hours more.

Run r38
-------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``1_synth`` to         29.0        57,076 cells from synthesis; 2,346 hold
``8_cts``                          buffers after the tree (r36: 1,664),
                                   1,369 leaf-balance delay buffers; setup
                                   -50.4 ps with the ECO reserve, hold +7.6
``9_global_route``     6.0         no overflow; setup -22.0 ps with the
                                   reserve (``idx_ready``), 56 hold buffers
``10_detail_route``    17.1        0 violations, 395,298 um
``10_eco``             25.9        43 hold buffers; 2 threshold swaps and
                                   14 repeaters for slew; three routing
                                   rounds, round 2 kept (83 markers)
``10_patch``           4.6         70 patches
``10_reroute``         7.5         0 confirmed markers
``11_final``,          2.7
``12_gds``
=====================  ==========  ===========================================

The routed database before the ECO read no setup endpoint under the 20 ps
margin at any corner and hold -0.0 ps at FF (40 endpoints under the 5 ps
margin); three scan enable pins of the requantizer's clock gates read 344
ps of slew at SS against 320. The kit-update ECO then built to GDS in 66.9
minutes, and ``make checks`` and ``make eco_own_checks`` passed.

``signoff run signoff/sce.toml --record``: **SIGNOFF FAIL** on
``electrical``: 69 pins over the 320 ps slew limit at SS, the worst
``u_core.u_requant.u_select_gate.gate_clone24/SE`` at 1.338 ns, and 63 to
69 at every corner and mode. The other 27 checks passed. ``make`` stopped
there, so the ECO level was not signed off.

The cause is in ``flow/eco.tcl``. Its slew repair gives each violating net
one repeater, halfway between driver and pin, driving the net's loads. It
keyed "one a net" by the net's name when it reached each violating pin,
and by then the first repeater had moved the pin to a net of its own, so
every further pin of the same net got one more ``BUFx4`` in line, each
taking all the loads. r38's database holds two such chains: four repeaters
in series on a scan enable net of 75 loads, the last driving all of them
(a ``BUFx24`` among them), and ten in series on a crossbar select net of ten
loads. The kit-update ECO's repair runs the same script, and on r38's ECO
level it put in 96 repeaters and 12 swaps. Commit 6b6cb59 groups the
violating pins by their net before any repeater goes in, and lets the
repeater take only the loads that lie nearer to it than to the driver. No
earlier layout had more than one violating pin on one net, so none showed
the fault.

Run r39
-------

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``1_synth`` to         (r38)       up to date
``10_detail_route``
``10_eco``             29.1        43 hold buffers; 2 threshold swaps and 2
                                   repeaters for slew, which take 11 of the
                                   scan enable net's loads and 6 of the
                                   select net's; four routing rounds, round
                                   3 kept (7 markers)
``10_patch``           1.1         7 markers read, 7 patched
``10_reroute``         9.7         0 confirmed markers
``11_final``,          3.3
``12_gds``
=====================  ==========  ===========================================

``make checks``: every own check passes. Scan shift 16 of 16 chains, reset
5 of 5 control outputs, SLVT 10.25% (6,851 of 66,818 cells), outline
164.70 x 247.05 um at 52.94% starting utilization, 2,044 banned instances,
gather latency 5 cycles, and the ECO penalty check: no endpoint short of
its penalty, worst margin +23.8 ps after the trial replacement (r36: +3.4).

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r39_signoff.txt``), signoff/pending empty. Setup +35.6 ps at SS
(``idx_ready``, through the core reset synchronizer's flop, as in r36),
+87.9 at TT, +115.4 at FF; hold +8.8, +5.3 and +5.1 ps; shift setup +757.5
ps; port register skew 26.0 ps at SS; clock pin slew 42.6 ps at TT; 66,818
cells, 9,341.3 um2; 97.42 mW at TT (9.25 mW in the clock network, 74.03 in
the macros, 1.41 leakage); IR drop 1.25% on VDD and 1.14% on VSS. Routing
has no open net, short or rule violation; LVS is clean; the DRC check
passes (258 rules on its sampled windows).

The kit-update ECO of r39:

=====================  ==========  ===========================================
stage                  minutes     result
=====================  ==========  ===========================================
``kit_update``         0.4
``eco_1_replace``      33.0        2,044 banned instances replaced in place
                                   by 4,088 cells
``eco_2_repair``       9.9         2 hold buffers; 12 threshold swaps and 3
                                   repeaters for slew (19, 8 and 23 loads
                                   taken; the worst pin before it read 451
                                   ps at SS, a scan enable pin of lane 4's
                                   shadow gate)
``eco_2_patch``        17.4
``eco_2_reroute``      25.4        7 confirmed markers naming 11 nets, none
                                   a clock net; 0 confirmed markers left
``eco_3_final``,       0.9
``eco_4_gds``
=====================  ==========  ===========================================

``make eco_own_checks``: all pass. 4,093 cells added, 2,044 removed, 7
resized, none moved; changes outside the ban 12 (0.02% of 64,774): 2 for
hold, 10 for slew (r36: 7). No banned instance is left, macros and pins
unchanged; SLVT 10.08%, scan 16 of 16, reset 5 of 5, gather latency 5.
``make eco_penalty``: over 19,014 endpoints the measured setup loss at SS
after replacement has a median of 1.4 ps (largest 84.6 ps) and a median
ratio of 1.01 to the frozen design's estimate (r36: 1.3 ps, 0.95).

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r39_eco_signoff.txt``). Setup +25.8 ps at SS (``idx_ready``), +79.1 at
TT, +107.1 at FF; hold +10.5, +6.9 and +5.1 ps at SS, TT and FF; shift
setup +754.7 ps; port register skew 26.4 ps at SS; clock pin slew 44.6 ps
at TT; 68,867 cells, 9,436.3 um2; 97.72 mW at TT (9.36 mW in the clock
network); IR drop 1.26% on VDD and 1.14% on VSS. The kit update takes 9.8
ps of the frozen level's 35.6 ps at ``idx_ready`` (r36: 9.7 of 14.4).

Against release 1.3
-------------------

Release 1.3's figures are r36's (``r36_clean_checkout.rst``, its sign-off
lines and ``r36_hold_buffers.txt``); r39's come from this run's sign-off
reports, ``r39_hold_buffers.txt``, ``make sram_clock`` and the hand-off
views.

===============================================================  =================  ==================  =================  =====================
figure                                                           r36 frozen         r39 frozen          r36 ECO            r39 ECO
===============================================================  =================  ==================  =================  =====================
hold buffers of the tree and global-route repairs (``hold<N>``)  1,791              2,402               1,791              2,402
post-route hold buffers (``eco_hold_*``)                         193                43                  198                45
``hold<N>`` at SRAM input pins                                   80                 18                  as frozen          as frozen
on scan hops (shared with functional)                            787 (64)           778 (76)            as frozen          as frozen
functional                                                       812                1,470               as frozen          as frozen
other                                                            42                 57                  as frozen          as frozen
leaf-balance delay buffers                                       1,378              1,369               1,378              1,369
SRAM pin against mean, SS (ps)                                   -91.8 to -25.5     -95.0 to -38.7      -92.6 to -24.3     -97.2 to -48.0
SRAM pin against mean, FF (ps)                                   -54.5 to -22.0     -56.7 to -28.9      -54.8 to -22.0     -57.9 to -31.3
mean register arrival SS/TT/FF (ps)                              313.0/234.3/190.9  315.9/236.3/192.3   324.2/242.7/197.6  327.3/245.0/199.3
port register skew at SS (ps)                                    18.1               26.0                20.7               26.4
clock pin slew at TT (ps)                                        42.1               42.6                44.2               44.6
placed cells                                                     66,406             66,818              68,462             68,867
cell area (um2)                                                  9,283.7            9,341.3             9,379.1            9,436.3
power at TT, clock network (mW)                                  97.58, 9.25        97.42, 9.25         97.90, 9.37        97.72, 9.36
setup at SS/TT/FF (ps)                                           +14.4/+65.8/+95.1  +35.6/+87.9/+115.4  +4.7/+57.2/+86.3   +25.8/+79.1/+107.1
hold at SS/TT/FF (ps)                                            +16.4/+10.2/+3.1   +8.8/+5.3/+5.1      +18.3/+10.1/+5.0   +10.5/+6.9/+5.1
shift setup at SS (ps)                                           +757.3             +757.5              +753.7             +754.7
SLVT share                                                       12.70%             10.25%              12.46%             10.08%
IR drop VDD, VSS                                                 1.25%, 1.08%       1.25%, 1.14%        1.25%, 1.12%       1.26% (8.8 mV), 1.14%
changes outside the ban                                                                                 7 (0.01%)          12 (0.02%)
ECO penalty: worst margin after the trial replacement            +3.4               +23.8
measured loss after replacement, median (ps)                                                            1.3                1.4
===============================================================  =================  ==================  =================  =====================

What moved and why
------------------

Setup at SS rose from +14.4 to +35.6 ps on the frozen level, on the same
output (``idx_ready``). The flow's settings are r36's apart from the thread
count, so the new synthesis and placement gave it; which stage gained it
was not traced. The ECO penalty check's worst margin rose with it.

Hold buffers rose from 1,791 to 2,402. Functional ones went from 812 to
1,470, nearly all at the fill and the index port: chains from
``fill_tdata`` carry 705 (r36: 360), from ``idx_data`` 127 (93), from the
fill's own logic 233 (81) and the index port's 95 (1). Sign-off's port
register items name ``u_fill.pin_data_q`` registers at 21.4 ps (TT) and
20.2 ps (FF) after the mean arrival, later than r36's latest fill capture
register (16.9 ps at FF), against a minimum input delay of 0 at the mean;
this tree was not traced further. The SRAM input pins keep 18 (r36: 80),
and the post-route repair needed 43 hold buffers (r36: 193). Power at TT
fell from 97.58 to 97.42 mW all the same.

How it ran
----------

- 16:55: ``make signoff SIGNOFF_FLAGS=--record`` of 7155f6c started in a
  fresh clone, and was stopped during global placement once the bench's new
  test had landed (cf2aa9e); that build was thrown away.
- 16:58: r38, ``make signoff SIGNOFF_FLAGS=--record`` of cf2aa9e in a fresh
  clone with an empty build folder. Beside it ran ``make ci`` on a clean
  clone of cf2aa9e at four threads (11 of 11 passed, 14 minutes), and the
  function checks, and a four-state reset simulation
  (``checks/reset_xprop.sh``, 5 of 5) of the netlist that the stopped
  first attempt had synthesized from the same RTL.
- 18:38: r38's frozen GDS (92.8 minutes of stage time); ``make handoff``
  of the frozen level and ``flow/hold_buffers.py`` beside the ECO.
- 19:45: r38's ECO GDS (66.9 minutes); ``make sram_clock`` beside the
  checks.
- 19:54: r38 ended with SIGNOFF FAIL on the frozen level (2 h 56 min).
- 19:47: r39, ``make signoff SIGNOFF_FLAGS=--record`` of 6b6cb59 in a
  fresh clone whose build folder held a copy of r38's ``build/flow``; it
  started while r38's sign-off was still running.
- 20:31: r39's frozen GDS. Beside the ECO ran a sign-off run of the frozen
  level with an output folder of its own (every check passed but
  ``record``, since setup moved by more than 2% of the period from r36's
  recorded figure), ``make handoff`` of both levels at four threads,
  ``flow/hold_buffers.py``, ``make sram_clock``, ``make eco_penalty`` and
  ``make ci`` on a clean clone of 6b6cb59 (11 of 11, 16 minutes).
- 22:00: r39's ECO GDS.
- 22:32: ``make signoff`` ended with both sign-off runs SIGNOFF PASS
  and exit 0, after 2 h 45 min (9,910 s), 130.2 minutes of it stage time.
