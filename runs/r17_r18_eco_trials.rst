Runs r17 and r18: the extraction's layer RC set-up, and a setup step for a path that no swap can mend
=====================================================================================================

Run r16's kit-update ECO ended with one miss at sign-off, setup -0.96 ps at
SS on ``idx_ready``, which its repair had timed above 5 ps. This record
gives the cause, the two fixes tried on r16's database, and the two runs of
the frozen flow's post-route ECO that stopped before the clean-checkout run
r19.

Diagnosis of r16's miss
-----------------------

Both of r16's databases were timed again at SS on the updated kit, each in
a session of its own, with the parasitics read before the SDC (as
``flow/eco_views.tcl`` does):

============================================  ===========  ================================
database and extraction                       slack (ps)   data arrival; reference register
============================================  ===========  ================================
after replacement, ``flow/extract.tcl``       +13.08       683.1 ps; a MAC lane's shadow
                                                           register, at 396.2 ps
after replacement, with the layer RC set-up   -0.58        705.5 ps; a weight buffer's
                                                           address register, at 404.5 ps
final, ``eco/kit_final.tcl``                  -0.96        705.5 ps; as above
============================================  ===========  ================================

The path's cells and loads are the same in all three; its wire delays are
not. ``flow/extract.tcl`` read the database without the kit's layer RC
set-up, which gives each layer's and via's resistance, while
``flow/final.tcl`` and ``eco/kit_final.tcl`` load it before extracting, and
sign-off agrees with them. So the repair timed every wire with less
resistance than sign-off: on this path the data arrived 22 ps earlier, and
the clock arrivals moved too, so that the SDC took another register as the
mean arrival. The frozen design's post-route ECO read the same extraction.
Since commit 88494d3 ``flow/extract.tcl`` loads the design as every other
stage does and sources ``KIT_RC`` after it, and the hand-off SPEF
(``handoff/spef.tcl``) sources the level's set-up.

The path starts at the reset synchronizer's second stage at the south edge
(x 52 um, y 4 um) and reaches ``idx_ready`` at the north edge through three
wires of 75 to 90 um, 17 to 29 ps each at SS, between an INVx8 and two
BUFx12f, all SLVT; it ends in an AND2x4, a BUFx6f 22 um from it and the
port buffer. Two fixes were tried on r16's database after replacement with
the corrected extraction, each through ``flow/eco.tcl`` and one routing
round (``flow/eco_route.sh``), and timed on its own extraction:

- a repeater (``BUFx4`` SLVT) halfway along each of the three wires:
  -67.5 ps. The wires got 9 to 15 ps faster, but each repeater takes 24 to
  37 ps at SS;
- the BUFx6f between the AND2x4 and the port buffer removed, so that the
  AND2x4 drives the port buffer: +14.2 ps. The data arrives 13.1 ps
  earlier (the BUFx6f took 19.5 ps).

The second became the ECO's setup buffer removal (``flow/eco.tcl``): on the
worst path to an endpoint that the views time under
``ECO_KIT_UNBUFFER_MARGIN`` (5 ps), a buffer between one driver and one load
is removed, port buffers and hold buffers kept, where the load's hold slack
keeps 15 ps beyond the hold margin.

Run r17: stopped, every buffer removed
--------------------------------------

``make gds`` of commit 88494d3 on r09's routed database (the stages to
detailed routing reused, their inputs unchanged). The frozen design's ECO
then also removed buffers on endpoints that its views timed under 0 ps::

  ECO: buffer hold18365 (BUFx2_ASAP7_75t_L) on the path to u_core.u_writeback.output_data[2]$_DFFE_PP_/D removed
  [WARNING STA-0349] instance '_885f76e329560000_p_Instance ...' not found.
  [INFO RSZ-0026] Removed 18987 buffers.
  [ERROR STA-2204] get_property  is not an object.

``remove_buffers`` takes instance names as separate arguments. Given one
argument that held the six instances, it found none and removed every
buffer of the block; the slew step then stopped on a port that had lost its
pin. The six were hold buffers, two in series before each of three
writeback registers, whose setup misses the views' threshold swaps mend (as
on r15). Commit 9260e5e passes the names one by one, fails the stage unless
exactly the named buffers are gone, keeps hold buffers, and leaves buffer
removal out of the frozen design's ECO (``ECO_UNBUFFER_MARGIN`` unset).

Run r18: stopped, out of memory
-------------------------------

``make signoff`` of commit 9260e5e on the same build. With the layer RC
set-up, the frozen design's views listed the same 132 hold endpoints and 14
setup endpoints under 20 ps as r15's, and the ECO made the same changes::

  single-corner views: 133 buffers for 133 steps
  single-corner views: 53 threshold swaps for setup on 14 endpoints
  ECO: 0 buffers removed for setup on 0 endpoints under  ps
  ECO: 4 threshold swaps for hold, 141 hold buffers, 59 swaps for setup
  ECO: 2 threshold swaps for slew, 2 repeaters

Its first routing round left 97 markers on its 502 nets, as r15's did. The
run went beside the clean-checkout build of r19, whose detailed routing
holds 22 to 26 GB: the kernel ended that first detailed routing at 11:11
(``10_detail_route: FAILED after 54.9 min, exit code -9``), and at 11:29
r18's own strip check of its second round (26 GB). r18 was not run again:
the clean-checkout run r19 builds the same stages from the same commit, and
the two can't share the machine's 47 GB.
