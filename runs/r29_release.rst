Run r29: release 1.1
====================

Run r29 is ``make signoff SIGNOFF_FLAGS=--release`` of commit 8e94325 in
the clone whose build holds run r28 (``r28_clean_checkout.rst``): one
``make signoff`` of 6f98e25 from a clean checkout, both levels. Both
``signoff run --release`` runs end SIGNOFF PASS, and the tag ``v1.1``
names 8e94325. The summary lines are in ``r29_signoff.txt``.

How it ran
----------

- 11:21: r28's ``make signoff SIGNOFF_FLAGS=--record`` ended with both
  verdicts SIGNOFF PASS; its ``--record`` runs wrote runs/signoff.csv.
- The checkout moved to dd163d3 for the hand-off views, then to 8e94325,
  which commits r28's figures in runs/signoff.csv. Neither commit changes
  an input of either level's stages.
- 11:31: ``make signoff SIGNOFF_FLAGS=--release`` started. Every stage of
  both levels was up to date. It ran the own checks of both levels, then
  ``signoff run signoff/sce.toml --release`` and ``signoff run
  signoff/sce_eco.toml --release`` one after the other.
- 12:03: ``make signoff exit 0, 1914 s``.

Verdicts
--------

::

  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0, 1914 s

``record`` passes on both (16 of 16 and 18 of 18 figures within the
record's bounds of runs/signoff.csv), and ``signoff/pending`` is empty.
``frozen`` is not applicable to ``sce``, whose configuration freezes
nothing; it passes for ``sce_eco`` against r28's frozen database.

Own checks in the same run
--------------------------

Frozen design: scan shift 16 of 16, reset 5 of 5, SLVT 11.60%, outline and
utilization, 2,051 banned instances counted, gather latency 5, and the ECO
penalty check (no endpoint short, worst margin +20.9 ps) pass.

Kit-update ECO: all pass, with r28's figures: 15 changes outside the ban
(0.02%), no banned instance, macros and pins unchanged, SLVT 11.41%, scan
16 of 16, reset 5 of 5, gather latency 5.

Unlike release 1.0 (run r22), every own check of the frozen level passes
in the release run, and the layout that it signs off was built in one
``make signoff`` from a clean checkout.
