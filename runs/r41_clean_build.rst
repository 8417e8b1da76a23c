Run r41: both levels rebuilt from an empty build folder and signed off
=====================================================================

The requirements, section "Verification and sign-off", define sign-off as
one ``make signoff`` that rebuilds every level from a clean checkout to GDS,
ECOs included, and gives SIGNOFF PASS at every level with the project's own
checks passing. Release 1.4 rested on two runs: r38 (cf2aa9e) built both
levels from an empty build folder and failed sign-off on the frozen level,
and r39 (6b6cb59) took a copy of r38's stages up to detailed routing and
built the rest (``r38_r39_rtl_repair.rst``). Run r41 is one such run.

Run r41 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit 73c14f0 in
a fresh clone whose build folder was a link to an empty folder, at twelve
threads (``THREADS``). Its RTL, constraints and flow are those of 6b6cb59;
the commits between change documents and records only. ``make`` built every
stage of both levels, ran ``make checks`` and ``make eco_own_checks``, and
ran ``signoff run`` of ``signoff/sce.toml`` and ``signoff/sce_eco.toml``
with ``--record``. Both levels end **SIGNOFF PASS** and every own check
passes. ``make`` exited 0 after 4 h 13 min (23:49 to 04:03), 212.2
minutes of it stage time.

Stages
------

=====================  ==========  ==========  ====================================
stage                  r41 (min)   r38 or r39  result of r41
=====================  ==========  ==========  ====================================
``1_synth``            2.2                     57,076 cells
``2_floorplan`` to     1.8
``5_taps``
``6_global_place``     8.2
``6_scan_chains``,     2.8
``7_detail_place``
``8_1_tree`` to        22.4                    2,346 hold buffers after the tree
``8_cts``
``9_global_route``     8.3         6.0 (r38)   no overflow; setup -22.0 ps with the
                                               reserve, 56 hold buffers
``10_detail_route``    22.2        17.1 (r38)  0 violations, 395,298 um
``10_eco``             32.1        29.1 (r39)  43 hold buffers; four routing rounds,
                                               round 3 kept (7 markers)
``10_patch``           1.2         1.1 (r39)
``10_reroute``         9.9         9.7 (r39)
``11_final``,          3.7         3.3 (r39)
``12_gds``
frozen level           114.8       92.8 (r38)
``kit_update``         0.4         0.4 (r39)
``eco_1_replace``      31.8        33.0 (r39)  2,044 banned instances replaced in
                                               place by 4,088 cells
``eco_2_repair``       11.8        9.9 (r39)
``eco_2_patch``        22.3        17.4 (r39)
``eco_2_reroute``      30.1        25.4 (r39)
``eco_3_final``,       1.0         0.9 (r39)
``eco_4_gds``
ECO level              97.4        87.0 (r39)
=====================  ==========  ==========  ====================================

The stages took longer than r38's and r39's on the same inputs at the same
thread count (``1_synth`` to ``8_cts``: 37.4 minutes against r38's 29.0). Beside the first 18 minutes ran ``make ci``, and beside the
ECO level the hand-off views of the frozen level at four threads; which
share of the difference that explains was not measured.

Results
-------

r41's figures equal r39's wherever the two were compared: the stage
results above; the figures of ``make checks`` and ``make eco_own_checks``;
``runs/signoff.csv`` as r41's two ``--record`` runs wrote it, byte for byte
the file that r39 wrote (``record`` itself only writes under ``--record``,
so it compared nothing); the sign-off summary lines of both levels
(``r41_signoff.txt`` and ``r41_eco_signoff.txt`` hold the same lines as
r39's, in another order and with other times); the hold-buffer report
(``r41_hold_buffers.txt``, whose lines after its two header lines equal
``r39_hold_buffers.txt``); the layout pictures and the placement picture by
unit, byte for byte; ``make sram_clock`` and ``make eco_penalty``; and the
hand-off figures that "Integration of the sparse convolution engine" gives
(pins by edge, insertion delays, worst slacks with the hand-off SDCs, port
slack comparison). The flow repeats exactly at a fixed thread count, so a
build folder that held r38's stages and one that started empty gave the
same layout.

``make checks``: every own check passes. Scan shift 16 of 16 chains, reset
5 of 5 control outputs, SLVT 10.25% (6,851 of 66,818 cells), outline
164.70 x 247.05 um at 52.94% starting utilization, 2,044 banned instances,
and the ECO penalty check: no endpoint short of its penalty, worst margin
+23.8 ps after the trial replacement.

``signoff run signoff/sce.toml --record``: **SIGNOFF PASS**, 28 checks
(``r41_signoff.txt``), signoff/pending empty. Setup +35.6 ps at SS
(``idx_ready``), +87.9 at TT, +115.4 at FF; hold +8.8, +5.3 and +5.1 ps;
shift setup +757.5 ps; port register skew 26.0 ps at SS; clock pin slew
42.6 ps at TT; 66,818 cells, 9,341.3 um2; 97.42 mW at TT (9.25 mW in the
clock network, 74.03 in the macros, 1.41 leakage); IR drop 1.25% on VDD.
Routing has no open net, short or rule violation; LVS is clean; the DRC
check passes.

``make eco_own_checks``: all pass. 4,093 cells added, 2,044 removed, 7
resized, none moved; changes outside the ban 12 (0.02% of 64,774): 2 for
hold, 10 for slew. No banned instance is left, macros and pins unchanged.

``signoff run signoff/sce_eco.toml --record``: **SIGNOFF PASS**, 29 checks
(``r41_eco_signoff.txt``), ``frozen`` 5 of 5 against r41's own frozen
database. Setup +25.8 ps at SS (``idx_ready``), +79.1 at TT, +107.1 at FF;
hold +10.5, +6.9 and +5.1 ps; shift setup +754.7 ps; port register skew
26.4 ps at SS; clock pin slew 44.6 ps at TT; 68,867 cells, 9,436.3 um2;
97.72 mW at TT (9.36 mW in the clock network); IR drop 1.26% on VDD.
``make eco_penalty``: over 19,014 endpoints the measured setup loss at SS
after replacement has a median of 1.4 ps (largest 84.6 ps) and a median
ratio of 1.01 to the frozen design's estimate.

Beside the run, ``make handoff`` of both levels at four threads (every
check of the views passes), ``make sram_clock``, ``make eco_penalty`` and
``flow/hold_buffers.py`` gave the figures of the README, the integration
notes and ``r41_hold_buffers.txt``.

How it ran
----------

- 23:49: r41 started, ``make signoff SIGNOFF_FLAGS=--record`` of 73c14f0
  in a fresh clone with an empty build folder. Beside it ran ``make ci``
  (``.ci/run`` with an empty ``HOME``) on a clean clone of 73c14f0 at a
  lower priority: 11 of 11 passed in 18 minutes.
- 01:44: the frozen level's GDS. ``make handoff`` of the frozen level and
  ``flow/hold_buffers.py`` ran beside the ECO level.
- 03:22: the ECO level's GDS; the own checks of both levels and then the
  sign-off runs. ``make handoff LEVEL=eco``, ``make sram_clock`` and
  ``make eco_penalty`` ran beside them.
- 04:03: ``make`` ended with both sign-off runs SIGNOFF PASS and exit 0.
  The release runs of r42 started at once on the same build.
