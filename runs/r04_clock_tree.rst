Run r04: the first clock tree, stopped at global routing
=======================================================

The flow of commit 47ef1ef (``make gds``), the first to go past placement,
with the feature-set flag in the RTL and the scan chains stitched. We stopped
it during global routing, because its clock tree left setup 137 ps short,
which no later stage could recover.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
   * - placed cells
     - 62,171
   * - WNS / TNS at SS after placement, ideal clocks (ps)
     - -7.2 / -74.0
   * - WNS / hold WNS after the tree, before repair (ps)
     - -143.0 / -92.8
   * - WNS / TNS after setup repair with a 50 ps margin (ps)
     - -136.7 / -22,523, 1,189 endpoints
   * - hold buffers (SS and FF, scan enable free)
     - 10,036
   * - WNS / hold WNS at global routing, before its repair (ps)
     - -178.5 / -55.3

The worst path runs between two gated branches of the requantizer. The tool's
own lines:

.. code-block:: text

    98.3  392.9 ^ clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)
    26.0  418.9 ^ u_core.u_requant.u_start_gate.gate/GCLK (ICGx2_ASAP7_75t_L)
   ...
    35.5 1152.9 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
    18.7 1171.6 ^ u_core.u_requant.u_sum_gate.gate/GCLK (ICGx2_ASAP7_75t_L)
   ...
        -139.8   slack (VIOLATED)   u_core.u_requant.g_channel[0].sum[48]$_DFF_P_/D

The launching gate opens 185 ps after the capturing one. The tree builder
makes a tree of the 81 clock gates and one under each gate, and then inserts
delay buffers to balance the subtrees, but only coarsely. On the same placed
database the register arrivals spread from 372 to 494 ps (5th to 95th
percentile), and the clock gates' own from 230 to 412 ps.

What we tried, each on the placed database of r04 and judged before repair:

.. list-table::
   :header-rows: 1

   * - tree
     - WNS / hold WNS (ps)
     - register arrival, 5th to 95th percentile (ps)
   * - r04's: gates clustered 10 at a time within 40 um, balanced levels
     - -143.0 / -92.8
     - 
   * - sink clustering only
     - -118.0 / -90.7
     - 372 to 494
   * - sink clustering and balanced levels
     - -118.0 / -90.7 (no change)
     - 372 to 494
   * - sink clustering, then the leaf balance below
     - -81.0 / -76.3
     - 487 to 505

The leaf balance (``flow/balance_leaves.tcl``) takes each leaf buffer of the
tree, averages the arrival at the registers and macros it drives, and puts a
BUFx2 (about 18 ps) in front of every leaf that is more than 8 ps early on
the 95th percentile of its clock, a round at a time. Seven rounds put 2,814
buffers in front of the 909 leaves of ``clk`` and brought their means from
367 to 501 ps to 486 to 504 ps. The ring clock's 20 leaves were within 3 ps
already. Run r05 uses it.

Two earlier attempts at the port registers alone failed, on a development
database of the older RTL. The port registers must sit within 46.9 ps of
the mean register arrival, and 300 of 542 were more than 30 ps late:

- Moving a late register to the input net of its leaf buffer, one level up,
  in three rounds, left 197, 178 and then 194 outside 30 ps (with 65 delayed
  in the third round), worst offset 82.6 to 108.4 ps, since the parent nets
  slowed with the added load.
- Putting each interface's port registers behind a buffer of their own
  before the tree made the tree builder take the buffers as sinks: the port
  registers came out at 195 ps against 730 ps for the rest.
