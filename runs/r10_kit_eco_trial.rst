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

The 79 buffers' nets and those over them, 292 in all, were routed in 31.5
minutes with every other wire held, 4 router markers left after three rounds.
``eco_3_final`` and ``eco_4_gds`` then wrote the ECO's database, netlist,
parasitics on the updated rules and GDS (``r10_layout.png``).

Own checks run by hand on ``eco_final`` (the same scripts as ``make
eco_own_checks``, which was not run as a whole):

- no banned instance left (``checks/layout_figures.py banned`` on the
  updated Liberty: 0);
- SLVT share 11.96%, outline and starting utilization unchanged (die 164.70
  x 247.05 um, 52.92%);
- scan shift 16 of 16 chains, four-state reset 5 of 5 controls on the ECO's
  netlist;
- ``make eco_checks`` (``checks/eco_figures.py``) was not run: it compares
  with ``build/flow/results/11_final.odb``, which by then held r09b, not the
  r09a database that this ECO started from. From the ECO's own logs and its
  cause file: 2,051 banned instances replaced in place by 4,102 cells, 79 hold
  buffers added, 3 threshold swaps for slew, no other cell moved, so the
  changes outside the ban are 82 instances, about 0.1% of the design.

Sign-off of the ECO level
-------------------------

``signoff run signoff/sce_eco.toml`` (the updated Liberty at SS, TT and FF
and the updated extraction rules) on r10's files:

SIGNOFF FAIL, 23 passed; failed routing, drc, lvs, parasitics, slack,
electrical, and record (``runs/signoff.csv`` has no row for ``sce_eco`` yet).
The check lines are in ``r10_signoff.txt``. Power 96.1 mW, IR drop 1.23%;
goals pass (resized and moved cells 0.01% of the design). Sign-off compared
with r09b's database as the frozen one, so its 2,263 removed cells include
the 212 ECO hold buffers that r09b has and r09a had not.

- Frozen passes 5 of 5: ports, pins, pin order, outline and clock tree are
  those of the frozen database.
- Setup misses by 4.9 ps at SS on 6 endpoints, from ``wb_tready`` to
  ``u_core.u_writeback.output_data[9]/D``, and hold by 0.77 ps at FF on one,
  ``scan_in[14]`` into ``u_core.u_requant.g_channel[2].partial[153]/SI``. Both
  are port paths: this trial's repair took its hold list from one session
  with three corners and timed setup there too, where the port budgets do not
  follow each corner's clock arrival (see r09). The flow's own reading, +20.4
  ps of setup, is therefore not sign-off's. The committed repair stage lists
  hold per corner; setup of port paths still needs the same.
- One net open, ``net11005`` (``_072357_/A`` does not reach
  ``_072536_/A``), from a second routing round, as in r09b.
- Slew: the fill-port nets of r09, now 463 and 418 ps at SS with the
  updated capacitance, and one more pin at SS.
- Routing: 851 markers, nearly all corner spacing (M2 281, M3 423) and
  end-of-line rules beside held wires; DRC 308 on the sampled windows (M2.S.6
  95, M3.S.6 191, M4.S.2 14, M5.S.2 8). With 8,526 nets routed beside held
  wires, the cause found in r09b is about seven times as large here.

What it shows
-------------

- The stages run on the full design: replacement in place, legalization
  without moving any other cell, and routing of the touched nets only.
- The replacement's routing is slow (68 minutes for 8,526 nets) and leaves
  markers, and r09b shows that routing beside held wires leaves corner-spacing
  markers that the router does not report; the kit-update ECO will have the
  same, many times over, until the routing session checks the restored
  design.
