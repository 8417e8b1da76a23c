Run r32: why detailed routing gave a new layout each build
==========================================================

Detailed routing gave a new layout from one clean build to the next: r28
against r27, and r19 against r09, although every stage up to global routing
repeated its figures. We ran the router again on a saved database, compared
the databases of two builds stage by stage, and found the cause in the scan
stages, not in the router.

The router repeats from the same database
-----------------------------------------

Run r32a: ``10_detail_route`` of 8e94325 (``flow/detail_route.tcl``, eight
threads, SS, TT and FF loaded) from r28's saved ``9_global_route.odb``, in a
folder of its own. It wrote r28's ``10_detail_route.odb`` byte for byte (MD5
e7aca978...), with the same violation count at every step of every
iteration:

.. list-table:: Violations at the end of each iteration, and wire length
   :header-rows: 1

   * - database
     - iterations 0 to 7
     - wire (um)
   * - r27 (0b18080, from r19's detailed placement)
     - 9,416 / 1,361 / 1,029 / 47 / 1 / 1 / 0
     - 394,335
   * - r28 (build of 6f98e25)
     - 9,384 / 1,450 / 1,095 / 48 / 7 / 3 / 3 / 0
     - 394,309
   * - r32a, from r28's global routing
     - 9,384 / 1,450 / 1,095 / 48 / 7 / 3 / 3 / 0
     - 394,309

r27 and r28 part at 30% of the first pass (2,740 against 2,739 violations).

The router's input differed between builds
------------------------------------------

r27's and r28's ``9_global_route.odb`` are the same design by DEF and by route
guides (``write_def`` and ``write_guides`` of each give identical files), but
the two databases differ: 30 nets and their cells carry other database ids
(``odb`` net and instance lists in id order, ``net15103`` to ``net15126``,
``net13714`` to ``net13723`` and ``rebuffer15121`` among them). The router
takes the nets in id order, so the same design under other ids is routed
otherwise. Stage by stage, the two builds' databases are identical by MD5 up
to ``6_global_place`` and differ from ``6_scan_chains`` on.

``6_scan_chains`` (``flow/scan_stitch.py``) destroys the tie cells and
buffers that stitching leaves without loads, and it took their nets from a
Python set, whose order the string hash changes from one process to the
next. The later stages give the freed ids to their new nets and cells, in
the order in which they were freed. The same script run on r28's
``6_global_place.odb`` under ``PYTHONHASHSEED`` 1 and 2 wrote two different
databases, and so did ``flow/scan_reorder.py`` on r28's ``8_1_tree.odb``,
which uses the same procedure.

Fix and result
--------------

Commit 649234c takes the nets in name order (``flow/scan_common.py``) and
fixes the hash seed of the Python stages (``flow/flow.mk``). Both scripts now
write one database under seeds 1, 2 and 3, and the clean build r30 wrote
the same ``6_scan_chains.odb`` as the fixed script on r28's placement.
``make repeat_scan`` (in ``make ci``) runs the stitching again under seeds
1 and 2 and compares with the build's database; it fails on r28's build
with 8e94325's scripts and passes on r30's.

Run r32b: a second clean build of 649234c, in a clone of its own with an
empty build folder, to ``9_global_route`` at eight threads, beside r30. Every
stage database from ``2_floorplan`` to ``8_cts`` is r30's byte for byte
(5,037 hold buffers, -35.2 / +3.4 ps after the repair, as r28).
``9_global_route.odb`` differs from r30's in 60 bytes of length and in its
second half, but it is r30's by DEF, by route guides, by the database ids
of every net and instance, and by every pin's preferred access points
(read back with OpenDB); the part that differs was not found.

Run r32c: ``10_detail_route`` of 649234c at eight threads from r32b's
``9_global_route.odb``, in a folder of its own. It wrote r30's
``10_detail_route.odb`` byte for byte (MD5 46e7fa6c...), with r30's
violation counts at every step (9,335 / 1,362 / 1,021 / 36 / 9 / 3 / 3 / 0)
and wire length (394,299 um). So two clean builds of 649234c give one
routed layout, and the part of ``9_global_route.odb`` that differs does not
reach the router. A first attempt of r32c beside r30's post-route stages
ran out of memory and was ended; the run above started after r30's
kit-update ECO had written its GDS.

From 649234c on, a clean build at eight threads repeats every stage up to
detailed routing; the stages after it were not compared between two
builds. r30 is a new layout against r28, since its database
ids differ from r28's; its stages up to ``8_cts`` give r28's figures.

