Run r02: trial placement at eight lanes
=======================================

The first pass of the whole flow, synthesis to detailed placement, on the
RTL of commit f4cba6f with eight lanes. It gave 70,442 placed cells, a worst
setup slack of -6.9 ps and a TNS of -16.1 ps over six endpoints at SS:

.. code-block:: text

   u_core.u_requant.g_channel[1].sum[32]$_DFF_P_/D        874.07  880.95  -6.88 (VIOLATED)
   u_core.g_lane[6].u_mac_lane.product[3][14]$_DFF_P_/D   891.40  895.95  -4.55 (VIOLATED)
   u_core.u_requant.g_channel[0].sum[48]$_DFF_P_/D        883.16  886.51  -3.34 (VIOLATED)

The two failing kinds of path are the 8x8 product of a MAC lane and the
second requantize stage, both single-job stages that miss by a few
picoseconds. No path needs a new pipeline stage. The writeback data enable
from ``wb_tready`` had only +4.6 ps, with its pin at the north end of the
east edge, so the stream's valid, ready and last pins were moved to the
middle of their edges for the next run, and ``scan_en``, which case analysis
had hidden from ``repair_design`` with about 19,000 loads, got its own repair
pass.

The cell count, 40% over the plan, decided the lane count (run r01).
