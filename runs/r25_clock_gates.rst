Run r25: clock gates cloned by register group and built into the register tree (finding 3)
==========================================================================================

Run r25 measures the clock tree of run r19 branch by branch, finds why its
insertion is high, and tries a tree designed against that cause: each clock
gate cloned by register group, and every gate built into the register
tree. The design is on the branch ``clock-tree`` (commit 3d89890, on top of
1c14b74). It ran from r19's detailed placement through global routing, in
a copy of r19's build, at eight threads. It has not been routed in detail or
signed off, so main's flow and its signed-off layouts keep the old tree.

Studies before the design, on r19
---------------------------------

Per-branch latency of r19's final database (its SPEF, SS) and of the tree
stage rerun on r19's placement before the leaf balance (placement
parasitics, clock wires on M5), read with a script that walks the clock
nets from the port and times each sink; the scripts and their outputs were
kept outside the repository.

- **The tree builder splits the gates off.** Its own lines::

    [INFO CTS-0011]  Clock net "clk" for macros has 82 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2134 sinks.

  The 82 clock gates are the "macros": they get a tree of their own, and
  the two trees share only the clock port's buffer (61 ps at SS). Every path
  between a gated and an ungated register had about 300 ps of clock path
  that launch and capture do not share.
- **The register tree is padded to match.** The builder's latency balance
  ("inserted 30 delay buffers") put two delay buffers and a buffer, 92 ps,
  at the register tree's root. Without them the register tree reaches its
  registers at a mean of 351 ps.
- **The gates' branches are deep where their registers spread.** Time below
  each gate, from its clock pin to the mean of its sinks, before the
  balance: 195, 192 and 180 ps below the requantizer's low, reduce and high
  gates (337, 681 and 196 registers over 53 x 208 um), 124 to 132 ps below
  the lanes' accumulator and shadow gates (128 registers over about 20 x
  115 um), 70 to 110 ps below the rest; mean 100 ps over the 82 gates.
  The gates' clock pins arrive from 169 to 367 ps, late where the branch
  below is short.

Trials that did not work
------------------------

Each on the tree stage alone, r19's placement, four threads:

- **Gates moved onto the register tree at the level that balances their
  branch**, with the builder's trees as they were: the gates piled onto a
  few buffers of the upper levels and the latest sink rose to 494 ps
  (443 before). With clones first (at most 16 or 32 sinks), the setup skew
  reached 311 to 361 ps.
- **Clones alone**, the builder left to build: the clones (595 or 330)
  became 595 or 330 "macro" sinks on a tree of their own, as deep as the
  register tree; the branches below the clones fell to 70 to 75 ps, but the
  latest sink stayed at 439 to 459 ps.
- **Clones on one tree, first leaf balance.** A leaf buffer that clocked
  both registers and gates got its delay buffer at its input, which delayed
  its gates too, and a BUFx2 then drove 17 registers: the latest leaf rose
  from 404 to 504 ps. The balance was changed (below).

The design (branch ``clock-tree``)
----------------------------------

- ``flow/gate_clones.tcl``: each gate is cloned so that each clone clocks at
  most 16 of its registers within 20 um (halving the longer side at the
  median), at the group's centroid, as ``ICGx4_ASAP7_75t_L``, since it
  drives its group directly. The clones share their original's enable and
  test enable nets; sign-off's logic check takes cloned gates, and its
  equivalence checks prove clock gates as enables. 82 gates became 595.
- While the builder builds, a stand-in flop takes each gate's clock pin, so
  that the builder clusters the gates with the registers around them on one
  tree; each gate then takes its stand-in's place. The builder's log of the
  tree stage has no line for a macro tree and no latency balance.
- The clones' enable and test enable nets are repaired after cloning, with
  the scan enable free and placement parasitics. The first trial repaired
  them without wire parasitics, and the requantizer's gates read 1,470 ps
  of slew at their enables after the tree and 782 ps at their test enable
  at global routing.
- ``flow/balance_leaves.tcl``: a gate that drives registers is a leaf; a
  leaf buffer that also clocks gates gets its delay on its register pins
  alone, through a tree buffer.

Figures
-------

r19 from its own stage logs and database; r25 from the third trial, whose
stages ran as the branch has them. Counts are of the databases' instances.

=====================================  ====================  ====================
figure                                 r19                   r25
=====================================  ====================  ====================
trees of ``clk``                       gates' tree and       one
                                       registers' tree
clock gates                            82                    595
leaves before / after the balance      964: 320.7 to 438.4   843: 302.6 to 403.6
(mean arrival, SS, tree stage)         / 422.6 to 442.8      / 369.7 to 394.4
delay buffers of the leaf balance      1,921                 1,253
tree buffers (builder's)               2,026                 638
worst slack at the tree, max / min     -101.9 / -68.3 ps     -55.9 / -62.6 ps
after repair at the tree, max / min    -2.3 / +7.8 ps        +2.8 / -27.0 ps
at global routing, max / min           -33.2 / +9.0 ps       +19.1 / +10.0 ps
hold buffers at global routing         7,849                 5,004
cells at global routing                73,617                69,185
cell area at global routing            22,376 um2            22,068 um2
sink latency at SS, min to max (mean)  183.4 to 446.9        266.0 to 395.3
                                       (424.0)               (379.7)
sink latency at FF, min to max (mean)  118.2 to 272.3        159.0 to 250.3
                                       (259.1)               (228.5)
global routing overflow                0                     0
=====================================  ====================  ====================

Sink latencies are read on each global-routing database with placement
parasitics and clock wires on M5, one corner a session; slacks are the
stages' own reports, over SS, TT and FF with the scan enable free. The
hold repair after the tree stopped at -27.0 ps on a writeback scan hop
(RSZ-0064, as in other runs), and the repair at global routing took it to
+10.0 ps. Its log reports 55 and 151 hold buffers where the database counts
5,004 instances named ``hold``; the count is the database's.

What it shows: with one tree, gated and ungated registers share their
clock path down to the leaves, the register tree loses its padding, and the
leaf balance has a spread of 100 ps to close instead of 118 ps, so setup at
global routing gains 52 ps, the latest sink arrives 52 ps sooner at SS,
and 2,845 fewer hold buffers and 668 fewer delay buffers are placed. The
SRAM clock pins still hang on the nearest leaf.

Hold buffers by cause
---------------------

``flow/hold_buffers.py`` on both global-routing databases
(``r19_grt_hold_buffers.txt``, ``r25_grt_hold_buffers.txt``). A chain runs
from the first driver that is not a buffer to a load pin; a buffer that
serves chains of two classes is counted under both.

=====================  ======  ======
class                  r19     r25
=====================  ======  ======
SRAM input pins        4,286   2,702
scan hops              1,393   687
functional paths       1,608   1,344
other                  60      47
SRAM and scan hop      345     165
scan hop and function  155     59
scan, function, other  2       0
all hold buffers       7,849   5,004
=====================  ======  ======

The scan hops lose half their buffers and the SRAM pins 37%. The SRAM pins
keep the largest share: their clock pins hang on the nearest leaf, and on
r19's tree stage, before the balance, bank 5's SRAM was the latest sink at
443 ps against a mean of 397 ps over the ungated registers. That hang is
unchanged in r25.

What is open: the branch has been routed in detail in no run, and has no
sign-off. No sign-off check, power figure or scan-shift simulation has run
on it. The SRAM clock pins' hang is the next cause to take.
