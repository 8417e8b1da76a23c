Run r09: hold closure from the clock tree on, and the ECO routing that holds untouched wires
============================================================================================

The whole flow from synthesis, RTL 05ba676, on commit ad53a89 up to detailed
routing. Two post-route ECOs and sign-offs followed on the same routed
database: r09a with the ECO stage of commit c19b6ce (with the supply
connection and output-port fixes that commit 35c47a3 carries), r09b with the
ECO stage of commit 35c47a3. The sign-off lines of both are in
``r09_signoff.txt``; the routed picture of r09b is ``r09b_layout.png``.

What changed against r07
------------------------

- The stages from the clock tree on time SS, TT and FF together (r07: SS and
  FF). Sign-off of r07 had missed hold at TT as well.
- Global routing repairs hold again on the legalized placement until half the
  margin stands. In r07 a single round met the 10 ps margin on unlegalized
  buffers and read -3.1 ps once they were legalized and routed.
- The scan chains are ordered again by clock leaf after the tree (stage
  ``8_2_scan_reorder``), in their first routed run.
- The post-route ECO routes only the nets of its new cells, with every other
  wire held as special wiring (``flow/eco_route.tcl``), from the ECO's DEF.

Stage figures (flow's own reports)
----------------------------------

=====================  =========================  =========================
figure                 r07                        r09
=====================  =========================  =========================
tree: delay buffers    1,919                      1,921 (7 rounds)
cross-leaf scan hops   5,206                      1,597
CTS hold buffers       8,408                      7,336
GR hold buffers        452, one round             503 + 10, two rounds
GR hold after rounds   -3.1 ps                    +4.0, then +9.0 ps
routed hold (flow)     -6.5 ps                    -4.8 ps (three corners in one session)
detailed routing       88.5 min, 0 markers        89.8 min, 0 markers (15,772 after pass 0)
placed cells           74,800                     73,625 (r09a)
=====================  =========================  =========================

The scan reorder took cross-leaf hops from 5,206 to 1,597 and scan wire from
14,851 to 22,095 um; the shift simulation passes 16 of 16 chains on the
final netlist.

Routing of an ECO: what failed and what routed
----------------------------------------------

Run r08's router went over the whole block after 67 buffers. Attempts on
r07's routed database with r08's ECO (scratch builds):

1. Untouched nets as special wiring, in the ECO's own session. The global
   router then routed only the 119 nets without wires, and the detailed
   router stopped on the guides that the database keeps from the first
   routing for every net::

     [ERROR DRT-0218] Guide is not connected to design for net _050101_

   With those guides cleared it routed the 119 nets in minutes, down to 6 M2
   shorts against held wires at the new buffers' pins, and then crashed while
   writing its pin access points back to the database::

     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

2. The same from the ECO's DEF in a session of its own (``signoff help
   closing`` describes the DEF route): no crash. Nets whose M1 or M2 wires
   pass over a changed cell are routed with the ECO's nets, which took the 6
   shorts away; one marker was left, and a second round released the held net
   that it named.

In run r09 the stage routed 18 nets (8 buffers) clean in 156 s, and in r09b
778 nets (220 buffers) in 38 minutes, with 3 markers left (M2 end-of-line
keep-out between ``_035387_`` and ``net12178``).

Sign-off r09a (ECO with 8 hold buffers and 24 swaps)
----------------------------------------------------

``signoff run signoff/sce.toml``: SIGNOFF FAIL, 24 passed; failed routing,
drc and electrical; open slack.

- Setup +8.3 ps at SS (r07: +27.4), +72.1 at TT, +103.5 at FF.
- Hold +4.2 ps at SS, -0.36 ps at TT (1 endpoint, ``run_scale[7]/D``),
  -4.99 ps at FF on 26 endpoints, in both modes (r07: -5.97 ps on 65 at FF,
  -2.50 on 10 at TT). The worst is ``scan_in[10]`` into its chain's first
  flop, ``u_core.g_lane[0].u_mac_lane.product[1][14]/SI``.
- Slew: ``_078030_/A2`` 413 ps and ``_078038_/A2`` 374 ps at SS against
  320, both fed by fill-port input buffers (``input12804``, already SLVT, so
  the ECO's threshold swap had no faster cell).
- Routing: 9 markers (corner spacing on M2 and M3, end-of-line keep-out on
  M4), all west of x = 29 um where the fill port's hold buffers sit; DRC 2
  (M2.S.6 and M3.S.6, corner spacing). The router reported none of them:
  corner spacing and end-of-line keep-out against special wiring are not
  what it checks, so new wires beside held ones can break them.
- Clock arrival at SS 367.9 ps (r07 354.0), port skew 24.8 ps, clock pin slew
  42.2 ps, IR drop 1.22%, power 95.8 mW.

Diagnosis of the hold misses: the ECO timed SS, TT and FF in one session,
and a port's budget counts from the mean clock arrival of the corner being
timed. In one session with three corners, the input delay at FF came from
another corner's arrival, so the ECO read the ``scan_in[10]`` path as met.
FF alone reads it at -4.8 ps on the routed database, as sign-off does. The
fix (commit 35c47a3): ``flow/eco_views.sh`` lists the hold endpoints of func
and shift at each corner from a session of its own, and the ECO buffers each.

Sign-off r09b (ECO with 220 hold buffers and 24 swaps)
------------------------------------------------------

The single-corner lists held 213 endpoints under the 5 ps margin (func: 4 at
SS, 43 at TT, 123 at FF, worst -6.0; shift: 95 at FF, worst -17.7), and the
ECO put 216 buffers on them and 4 more from its own session.

``signoff run`` with a copy of ``signoff/sce.toml`` naming the r09b files:
SIGNOFF FAIL, 23 passed; failed routing, drc, lvs, parasitics, electrical
and record (its figures are compared with r07's in ``runs/signoff.csv``).

- Slack passes, 39 of 39 items: setup +9.3 ps at SS, hold +1.1 ps, in func and
  shift at SS, TT and FF. This is the first run of the design whose timing
  meets sign-off at every corner and mode.
- One net is open: ``_035387_`` (``_080891_/B`` on M1 does not reach
  ``_080890_/Y``), which fails lvs, parasitics and routing. It is the net that
  the routing session released from its held wires in its second round,
  after its first round left an end-of-line marker against it; the
  incremental global route of that round left it only partly routed.
- Routing: 119 markers beside the ECO's new wires, nearly all corner spacing
  (M2 41, M3 70, M4 4, M5 1) and end-of-line keep-out (M4 3); DRC M2.S.6 10
  and M3.S.6 38 on the 85 windows that the deck ran on. The router's own
  report of the session had 3 markers.
- Slew: the same two fill-port inputs as r09a, 413 and 374 ps at SS.
- Cell area 9,805 um2, power 95.8 mW, wire 410 mm.

Diagnosis: holding untouched wires as special wiring stops the router from
going over the whole block, but its checks against special wiring leave out
corner spacing and end-of-line keep-out, so about one new net in seven ends
beside a held wire in a way the deck rejects. The second round's release
must not leave a net open. Both are the first work of the next run: a check
of the restored design by the router's own rule engine with every net
regular, and the release folded into the first round.

Open after r09
--------------

- The slew of the two fill-port input buffers needs a stronger cell, which
  changes the footprint; the ECO only swaps thresholds for slew.
- Routing beside held wires leaves corner-spacing and end-of-line markers
  that the router does not report.
- Setup at SS fell from +27.4 to +8.3 ps, and the frozen design's ECO-penalty
  check now fails: 6 endpoints have less setup slack than their estimated
  kit-update penalty, worst by 6.3 ps.
