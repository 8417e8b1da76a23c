Run r40: release 1.4
====================

Release 1.4 is the design of runs r38 and r39: the RTL repair of 7433870
(feature writes through a core reset, and the handshakes' registered source
reset) and the flow's slew repair of 6b6cb59 (``r38_r39_rtl_repair.rst``).
Run r40 is ``signoff run signoff/sce.toml --release`` and ``signoff run
signoff/sce_eco.toml --release`` of commit 77f751a, side by side, in the
clone whose build holds run r39: one ``make signoff`` of 6b6cb59 whose own
checks all passed and whose ``--record`` runs wrote runs/signoff.csv, which
77f751a commits. The commits after 6b6cb59 change no input of either
level's stages. Both levels end SIGNOFF PASS under the release bars. The
tag ``v1.4`` names 77f751a. The summary lines are in ``r40_signoff.txt``.

How it ran
----------

- 22:32: r39's ``make signoff SIGNOFF_FLAGS=--record`` ended with both
  verdicts SIGNOFF PASS and exit 0.
- 22:37: the clone moved to 77f751a, and both release runs started, each a
  ``signoff run`` of its own with an output folder of its own, with nothing
  else on the machine. (A first start a minute earlier, on 6b6cb59 with
  r39's runs/signoff.csv not yet committed, was stopped at once; it wrote
  no verdict.)
- 23:00: the ECO level's run ended SIGNOFF PASS, 30 checks, ``record`` 18
  of 18 and ``frozen`` 5 of 5 against r39's frozen database.
- 23:01: the frozen level's run ended SIGNOFF PASS, 29 checks, ``record``
  16 of 16.

Verdicts
--------

::

  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passes on both (every figure within its bounds of
runs/signoff.csv), and ``signoff/pending`` is empty. ``frozen`` is not
applicable to ``sce``, whose configuration freezes nothing.
