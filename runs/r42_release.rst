Run r42: release 1.5
====================

Release 1.5 is the design of release 1.4 (RTL 7433870, flow 6b6cb59), now
signed off as the requirements, section "Verification and sign-off", define
it: run r41, one ``make signoff SIGNOFF_FLAGS=--record`` of 73c14f0 whose
build folder started empty, ended SIGNOFF PASS at both levels with every own
check passing (``r41_clean_build.rst``). Run r42 is ``signoff run
signoff/sce.toml --release`` and ``signoff run signoff/sce_eco.toml
--release`` of commit 73c14f0, side by side, each with an output folder of
its own, in the clone whose build holds r41. Both levels end SIGNOFF PASS
under the release bars. The runs/signoff.csv that ``record`` compared with
is the one that r41 wrote, byte for byte the committed file. The tag
``v1.5`` names f587411, which commits r41's records; the commits after
73c14f0 change no input of either level's stages. The summary lines are in
``r42_signoff.txt``.

How it ran
----------

- 04:03: r41's ``make signoff`` ended with both verdicts SIGNOFF PASS and
  exit 0; both release runs started at once, with nothing else on the
  machine.
- 04:30: both runs ended SIGNOFF PASS: the frozen level's with 29 checks
  and ``record`` 16 of 16, the ECO level's with 30 checks, ``record`` 18 of
  18 and ``frozen`` 5 of 5 against r41's frozen database.

Verdicts
--------

::

  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty. ``frozen`` is not applicable to ``sce``,
whose configuration freezes nothing.
