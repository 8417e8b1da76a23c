Run r07: the four-stage requantizer to GDS and sign-off
=======================================================

The RTL of the four-stage requantizer (commit e6cf750, merged as 05ba676)
with the flow of commit 024b0de and the threshold-swap ECO of the commit that
records this run, from synthesis to GDS (``make gds``), and the whole
``signoff run signoff/sce.toml --record``. The flow took the fixes that run
r05's sign-off called for:

- The banks of a column stand 1.104 um apart (one macro halo, on the M4
  grid). A bank's lowest read-data pin lies 24 nm above its lower edge, and
  with the banks abutted, its wire broke M4 spacing to the bank below.
- ``buffer_ports`` puts a buffer at every port, and ``repair_tie_fanout``
  gives each load of a constant its own tie cell. In r05 one tie cell drove
  the 64 constant writeback bits over 100 um (0.48 ns of slew at the port
  buffers), and repair_design leaves constant nets alone.
- Leaf buffers more than 15 um from the centroid of their registers move
  there before the leaf balance. In r05 the tree builder had left the leaves
  of the requantizer's gated clock up to 95 um from their registers.
- The registers whose paths hold the four-input AOI and OAI cells that the
  kit update bans (MAC accumulators and products, the requantizer, the
  sequencer's fetch, the arbiter, the index port, the fill's weight data and
  the lane buffer counts, 2,338 clock pins) get 40 ps more setup uncertainty
  in the flow (``flow/eco_reserve.tcl``), so that repair leaves the slack for
  the update (design review B3).
- A post-route ECO stage repairs on the routed database's own extraction
  (``flow/eco.tcl``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 57,146 cells, 8,750 flops, 7,573 um2 (8,210 um2 with scan flops); 2,051 instances the kit update would ban
   * - floorplan
     - die 164.700 x 247.050 um, core 160.380 x 242.730 um, starting utilization 52.92%
   * - placement
     - 61,403 placed cells; 288 input and 205 output port buffers, 94 + 6 tie cells; WNS -3.4 ps, TNS -34.0 ps with ideal clocks and the reserve
   * - clock tree
     - 51 leaf buffers moved to their registers; WNS -132.5 ps and hold -74.0 ps before the leaf balance
   * - leaf balance
     - 1,919 delay buffers (2,814 in r05), leaf means 422.6 to 442.8 ps; WNS -101.9 ps, hold -68.2 ps
   * - repair after the tree
     - WNS -33.6 ps (``idx_ready``), TNS -43.3 ps; hold +3.3 ps with 8,408 hold buffers (10,142 in r05)
   * - global routing
     - no overflow, 15.1% of the M2 to M7 tracks, 513,322 um; WNS -17.8 ps, hold -7.9 ps before repair, -11.4 ps and -3.1 ps after it (452 more hold buffers)
   * - detailed routing
     - 15,409, 2,053, 1,409, 41, 4, 4 and then 0 violations after the 7th round, 88.5 minutes at eight threads
   * - routed, before the ECO (its own extraction)
     - WNS +4.8 ps with the reserve, TNS 0; hold -6.5 ps at FF; one pin over its slew limit (321.1 ps against 320)
   * - post-route ECO, threshold swaps
     - 27 cells a step slower for hold, 1 driver a step faster for slew; hold -4.6 ps

The slacks of the flow stages include the 40 ps reserve on the reserved
registers; sign-off's are without it.

Post-route ECO
--------------

The first ECO ran ``repair_timing`` with buffers on the routed database: 2
setup buffers, 104 hold buffers and 1 slew buffer, with the wires of 317 nets
destroyed. The router then went over the whole block again (3,082
violations after its first round, 2,727 after the second) and stopped 40
minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core.u_writeback.g_lane\[4\].lane_q\[23\]$_DFF_P_/SE does not have access point

A new buffer had taken the access point of an untouched flop's scan
enable. Since a rerouted block costs about as long as the first detailed
routing, the ECO now swaps thresholds only (``flow/eco.tcl``). A swap keeps
the cell's layout, so the routed wires stand and no routing follows. It
took hold from -6.5 to -4.6 ps and then found no more cells to slow. The
paths still failing run from a flop straight into the next flop's scan
input, or through cells already at the slowest threshold.

Routed timing
-------------

From the flow's own report (``flow/final_report.tcl`` on the extracted
parasitics, without the reserve), worst endpoints in ``r07_paths.txt``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func, SS and FF together
     - +28.0 / 0
     - -6.0 / -123.6
   * - shift, SS and FF together
     - +758.7 / 0
     - -1.6 / -9.9

Every hold miss is a scan-input hop at FF, from one register's output
straight into the next one's scan input, in the MAC accumulators and the
requantizer.

Sign-off
--------

``signoff run signoff/sce.toml --record`` took 13 minutes at twelve cores and
ended ``SIGNOFF OPEN``: 27 checks passed, and only ``slack`` is open, with
its row in ``signoff/pending``.

.. code-block:: text

   fail hold/func/FF: -0.005966 ns (at least 0), u_core.u_weight_buffer.g_buffer[1].write_q$_SDFF_PN0_/QN
     to u_core.u_requant.g_channel[3].high_rows[0][50]$_DFF_P_/SI; 65 of 18253 endpoints miss
   fail hold/func/TT: -0.002502 ns (at least 0), u_core.g_lane[2].u_mac_lane.accumulator[2][3]$_DFF_P_/QN
     to u_core.g_lane[1].u_mac_lane.accumulator[3][10]$_DFF_P_/SI; 10 of 18253 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup WNS at SS
     - -41.0 ps (6 endpoints)
     - +27.4 ps
   * - hold WNS at FF / TT
     - -13.3 ps (50) / -2.1 ps (4)
     - -5.97 ps (65) / -2.50 ps (10)
   * - register clock pin slew at TT
     - 102 ps on 18 pins
     - 42.4 ps, none over 60
   * - pins over their slew limit, ports without a buffer
     - 74, 8
     - 0, 0
   * - router markers
     - 6 on M4 at the bank pins
     - 0
   * - port register skew
     - 23.6 ps
     - 25.2 ps
   * - placed cells (logic cells)
     - 78,621 (54,378)
     - 74,800 (53,892)
   * - hold buffers after the tree, leaf balance buffers
     - 10,142, 2,814
     - 8,408, 1,919
   * - wire length
     - 400,839 um
     - 399,354 um
   * - power at TT, of it in the macros
     - 96.2 mW, 74.0 mW
     - 95.9 mW, 74.0 mW
   * - IR drop, VDD
     - 1.20%
     - 1.21%

The project's own checks (``make checks``) on the same layout all pass:
16 of 16 scan chains flush, 5 of 5 control outputs are known after reset,
SLVT 11.8%, starting utilization 52.92% with a 1.5000 outline, 2,051 banned
instances, and no endpoint short of its ECO penalty (worst margin +9.5 ps,
largest penalty 68.3 ps).

With this run the RTL of commit 05ba676 is frozen, and with it the outline.
The hold misses call for no RTL change.

Not done: a hold repair that the router can take. Hold buffers placed with
room for their neighbours' pin access, or a detailed route that keeps the
untouched nets, are the next things to try. The first ECO's routing was
stopped by its error, not by us, and nothing of it was kept.
