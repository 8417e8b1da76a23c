Run r31: release 1.2
====================

Run r31 is ``make signoff SIGNOFF_FLAGS=--release`` of commit 9e5ed23 in
the clone whose build holds run r30 (``r30_clean_checkout.rst``): one
``make signoff`` of 649234c from a clean checkout, both levels. Both
``signoff run --release`` runs end SIGNOFF PASS, and the tag ``v1.2``
names 9e5ed23. The summary lines are in ``r31_signoff.txt``.

How it ran
----------

- 20:38: r30's ``make signoff SIGNOFF_FLAGS=--record`` ended with both
  verdicts SIGNOFF PASS; its ``--record`` runs wrote runs/signoff.csv.
  ``make eco_penalty`` and ``make handoff`` of both levels followed on the
  same build and checkout.
- The checkout moved to 9e5ed23, which commits r30's figures in
  runs/signoff.csv. The commits after 649234c change no input of either
  level's stages.
- 20:46: ``make signoff SIGNOFF_FLAGS=--release`` started. Every stage of
  both levels was up to date. It ran the own checks of both levels, then
  ``signoff run signoff/sce.toml --release`` and ``signoff run
  signoff/sce_eco.toml --release`` one after the other.
- 21:13: ``make signoff`` exit 0, after 1,616 s.

Verdicts
--------

::

  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0, 1616 s

``record`` passes on both (16 of 16 and 18 of 18 figures within the
record's bounds of runs/signoff.csv), and ``signoff/pending`` is empty.
``frozen`` is not applicable to ``sce``, whose configuration freezes
nothing; it passes for ``sce_eco`` against r30's frozen database.

Own checks in the same run
--------------------------

Frozen design: scan shift 16 of 16, reset 5 of 5, SLVT 11.60%, outline and
utilization, 2,051 banned instances counted, gather latency 5, and the ECO
penalty check (no endpoint short, worst margin +13.7 ps) pass.

Kit-update ECO: all pass, with r30's figures: 18 changes outside the ban
(0.03%), no banned instance, macros and pins unchanged, SLVT 11.42%, scan
16 of 16, reset 5 of 5.

Against release 1.1 (run r29), the flow changes in two places
(``r30_clean_checkout.rst``, ``r32_route_repeat.rst``), and the layout of
both levels is a new one: setup at SS reads +30.7 ps (1.1: +31.4) on the
frozen level and +20.1 ps (1.1: +21.0) on the kit-update ECO, hold at FF
+4.2 and +5.0 ps (1.1: +4.8 and +5.2), with the same cell count on the
frozen level (69,836) and two more on the ECO level (71,901).
