Run r22: release 1.0
====================

Run r22 is ``make signoff SIGNOFF_FLAGS=--release`` of commit 917cdcd, in
the clone whose build holds runs r19 (frozen design) and r21 (kit-update
ECO). Both ``signoff run --release`` runs end SIGNOFF PASS, and the tag
``v1.0`` names 917cdcd. The summary lines are in ``r22_signoff.txt``.

How it ran
----------

- The clone's build folder started empty for runs r19 and r20 (one ``make
  signoff`` of 9260e5e, ``r19_r20_release.rst``). Its checkout then moved
  to a2789d1, where ``make eco_gds`` ran the new stage ``eco_2_reroute``
  and the two after it (run r21, ``r21_kit_eco_reroute.rst``); the
  ``--record`` run of ``sce_eco`` wrote its figures, which 917cdcd commits
  with ``signoff/pending`` emptied.
- 18:28: the checkout moved to 917cdcd, and ``make signoff
  SIGNOFF_FLAGS=--release`` started. Every stage of both levels was up to
  date, since no input of any stage differs between a2789d1 and 917cdcd.
  It ran the own checks of both levels, then ``signoff run
  signoff/sce.toml --release`` and ``signoff run signoff/sce_eco.toml
  --release`` one after the other.
- 18:51: ``make signoff exit 0, 1382 s``: 23 minutes, of which the two
  sign-off runs took about 19.

Building both levels from an empty build folder takes about five hours
(stage times in ``r19_r20_release.rst``: 46.5 minutes to global routing,
88 for detailed routing, 58 for the post-route ECO, 32 for the ECO's
replacement, 10 for its repair, 23 for its patches, 50 for the clean-up
stage in r21). That whole chain has not run at 917cdcd; the stages that it
reused ran from the same inputs. Detailed routing does not repeat between
builds, so a new build from an empty folder would be a new layout, and its
sign-off would have to be run again.

Verdicts
--------

::

  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0, 1382 s

``record`` passes on both (16 of 16 figures within the record's bounds of
runs/signoff.csv), and ``signoff/pending`` is empty. ``frozen`` is not
applicable to ``sce``, whose configuration freezes nothing; it passes for
``sce_eco`` against r19.

Own checks in the same run
--------------------------

Kit-update ECO (r21): all pass, with the figures of
``r21_kit_eco_reroute.rst``.

Frozen design (r19): scan shift 16 of 16, reset 5 of 5, SLVT 12.13%,
outline and utilization, 2,051 banned instances counted, gather latency 5
pass; the ECO-penalty check fails, as in r19's record::

  FAIL penalty: 1 endpoints have less setup slack than their ECO penalty, worst margin -2.1 ps

``make signoff`` goes on past a failed own check so that every open item
shows; the check is not part of ``signoff``'s verdict, and it stays open in
the README.
