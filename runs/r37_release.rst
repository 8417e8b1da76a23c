Run r37: release 1.3
====================

Run r37 is ``signoff run signoff/sce.toml --release`` and ``signoff run
signoff/sce_eco.toml --release`` of commit 3634ff0, side by side, in the
clone whose build holds run r36 (``r36_clean_checkout.rst``): one ``make
signoff`` of 6ebd257 from a clean checkout, both levels, whose own checks
all passed. Both levels end SIGNOFF PASS under the release bars, the frozen level in a second run of its own (below). The tag ``v1.3`` names 3634ff0. The
summary lines are in ``r37_signoff.txt``.

How it ran
----------

- 08:35: r36's ``make signoff SIGNOFF_FLAGS=--record`` ended with both
  verdicts SIGNOFF PASS and exit 0; its ``--record`` runs wrote
  runs/signoff.csv.
- The checkout moved to 3634ff0, which commits r36's figures in
  runs/signoff.csv. The commits after 6ebd257 change no input of either
  level's stages.
- 08:35: both release runs started, each a ``signoff run`` of its own
  (release 1.2's run r31 ran them one after the other inside ``make
  signoff``, with the own checks again; here the own checks are r36's).
  ``make ci`` of a clean clone of 3634ff0 ran beside them.
- 09:10: the frozen level's run ended SIGNOFF FAIL on one item: the
  ``routing`` check's OpenROAD session was ended by the kernel for want of
  memory (exit -9, "Out of memory: Killed process ... openroad.bin" in the
  kernel log) while three heavy jobs shared the machine; its other 28
  checks passed, ``record`` 16 of 16 among them. That is a failure of the
  run, not of the design, and the verdict stands in the log as it was.
- 09:11: the ECO level's run ended SIGNOFF PASS, 30 checks, ``record`` 18
  of 18 and ``frozen`` 5 of 5 against r36's frozen database.
- 09:15: ``make ci`` of 3634ff0 ended 11 of 11 passed (2,693 s beside the
  release runs). The frozen level's release run started again, alone.
- 09:30: it ended SIGNOFF PASS, 29 checks, ``record`` 16 of 16.

Verdicts
--------

::

  SIGNOFF FAIL sce (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the frozen level's first run, the next two the runs that
stand. ``record`` passes on both (16 of 16 and 18 of 18 figures within the
record's bounds of runs/signoff.csv), and ``signoff/pending`` is empty.
``frozen`` is not applicable to ``sce``, whose configuration freezes
nothing.

Against release 1.2 (run r31), the frozen level's setup at SS reads +14.4 ps
(1.2: +30.7) and the ECO level's +4.7 ps (1.2: +20.1), hold at FF +3.1 and
+5.0 ps (1.2: +4.2 and +5.0), with 66,406 and 68,462 placed cells (1.2:
69,836 and 71,901); ``r36_clean_checkout.rst`` has the whole comparison.
