Run r03: placement at six lanes
===============================

The flow of commit 3c054ac (``make place``) on the RTL with ``LANES`` = 6.
The same figures came out again from a clean clone of that commit, so the
flow repeats exactly at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (8 lanes)
     - r03 (6 lanes)
   * - cells at synthesis
     - 67,828
     - 57,558
   * - placed cells
     - 70,442
     - 61,196
   * - flops
     - 9,447
     - 8,098 (8,094 scan flops)
   * - WNS / TNS at SS (ps)
     - -6.9 / -16.1
     - -3.5 / -26.2
   * - failing endpoints
     - 6
     - 19
   * - starting utilization
     - 
     - 52.9%
   * - highest local density (10.8 um bins)
     - 
     - 61.9%
   * - SLVT share of cells
     - 
     - 5.7%
   * - instances the kit update would ban
     - 2,692
     - 2,086

The die is 164.16 x 246.24 um. The worst paths are again lane products and
requantize sums, each within 3.5 ps:

.. code-block:: text

   u_core.g_lane[4].u_mac_lane.product[2][15]$_DFF_P_/D   877.49  881.01  -3.52 (VIOLATED)
   u_core.g_lane[0].u_mac_lane.product[0][15]$_DFF_P_/D   882.96  885.89  -2.93 (VIOLATED)
   u_core.u_requant.g_channel[0].sum[47]$_DFF_P_/D        880.55  882.59  -2.03 (VIOLATED)
   idx_ready (output)                                     300.00  293.71   6.29 (MET)

The worst path starts at the feature byte register of a lane, which feeds
the four multipliers of the lane. Four fan-out buffers take about 150 ps
before the 8x8 multiply and its carry chain. A kept copy of the byte per
channel would remove them; we leave that to the clock-tree run, where the
useful skew and the extraction change the picture anyway. Timing repair in
global placement took the worst slack from -100.5 ps to 0.0 ps, and
legalization then cost about 5 ps. ``idx_ready`` is gated by the core reset,
which also fans out to about 8,000 flops; it has +6.3 ps.

Synthesis with Booth multipliers (``synth -booth``) gave +6.0 ps on the product
path at synthesis and 3% less area, but 2,443 banned instances instead of
2,086, so the ECO would have to replace more; it was not taken.

Checks in this run: the floorplan check (``flow/check_floorplan.py``) found
nothing, and ``signoff run --early`` on the placed database passed lock,
placement (taps), constrained, exceptions and sdc. Each of the flow's own
checks was seen to fail on a bad input: an SDC without the writeback output
delays (258 unconstrained endpoints at ``check_setup``), a misspelled port in
the SDC (the stage fails on the "not found" warning), a negative bank channel
(macro overlaps) and a negative east strip (macro outside the core), a flop
with its VDD pin disconnected and a grid with vias removed, and for the
floorplan check a macro in R90, a macro 7 nm off its tracks, a pin on the
wrong edge or layer, a square die, a removed halo, a cell in a halo, a supply
shape on M8, a 60% utilization target and signal layers up to M8. Not run:
hold, the fast corner and shift-mode timing, the clock tree and routing.
