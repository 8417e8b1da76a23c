Run r10: trial of the kit-update ECO stages on r09a's database
==============================================================

``make eco_gds`` of commit c19b6ce (stages ``eco_1_replace``, ``eco_2_repair``,
``eco_3_final``, ``eco_4_gds`` in ``eco/eco.mk``) with the routing session of
commit 35c47a3, on the frozen database of run r09a
(``build/flow/results/11_final.odb`` at the time). It is a trial of the
stages: the signed-off ECO has to start from the database that closure
signs off, and r09a is not signed off. Its ``eco_2_repair`` took the hold
misses of shift from one session with three corners, as the stage of
c19b6ce did; the committed stage takes each mode and corner alone.

Replacement (``eco/kit_replace.tcl``)
-------------------------------------

- 2,051 banned instances replaced at their place by 4,102 cells: AOI22x1 (58
  RVT, 29 SLVT) by AO22x1 and INVx1, AOI211x1 (64 RVT, 49 SLVT) by AO211x2 and
  INVx1, OAI22x1 (1,814 RVT, 37 SLVT) by OA22x2 and INVx1, each in the banned
  cell's threshold. No cell below x1 was in the design.
- Legalized with every other cell locked and a free site on each side: all
  4,102 placed, largest move 4.1 um, total 1,435 um. Every pair therefore
  lies within the 5 um that the changed-instance check counts as in place.
- 4,357 nets lost their wires; the routing session held 67,316 nets as
  special wiring and routed 8,526, 2,118 of them because their M1 or M2 wires
  passed over a new cell. 10,436 router markers after the first pass, 1,764
  after the second, 20 at the end of three rounds (11 end-of-line keep-out,
  6 shorts, one each of cut short, metal spacing and end-of-line spacing), in
  67.6 minutes at 8 threads, peak about 20 GB.

Repair on the updated kit (``flow/eco.tcl``, SS, TT and FF in one session)
--------------------------------------------------------------------------

On the replaced design's extraction with the updated rules:

- setup +20.4 ps (no reserve), hold -1.8 ps with the scan enable free;
- slew over 320 ps on five pins, the worst the fill-port nets of r09 (457 and
  412 ps at SS);
- 79 hold buffers, no threshold swap for hold or setup, 3 threshold swaps for
  slew; afterwards setup +20.4 ps, hold +5.1 ps in that session, and two
  slew pins still over (the same fill-port nets).

RESULT_R10

What it shows
-------------

- The stages run on the full design: replacement in place, legalization
  without moving any other cell, and routing of the touched nets only.
- The replacement's routing is slow (68 minutes for 8,526 nets) and leaves
  markers, and r09b shows that routing beside held wires leaves corner-spacing
  markers that the router does not report; the kit-update ECO will have the
  same, many times over, until the routing session checks the restored
  design.
- No sign-off of the ECO level has run, so none of its targets is measured
  yet.
