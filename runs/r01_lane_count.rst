Run r01: first synthesis and the lane count
===========================================

The first mapping of the full RTL (commit f4cba6f, flow ``make synth``)
gave far more cells than the plan's 39,000 at eight lanes. The MAC lanes
and the requantizer carry most of them: each lane maps to about 3,700 cells
(four 8x8 products and four 32-bit accumulators with their shadows), and the
four requantize units to about 19,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - cell area (um2)
     - banned instances
   * - 8
     - 67,828
     - 9,447
     - 8,779
     - 2,692
   * - 7
     - 62,495
     - 8,769
     - 8,122
     - not recorded
   * - 6
     - 57,872
     - 8,059
     - 7,500
     - 2,086

At eight lanes, placement added about 4% (70,442 placed cells, run r02).
Seven lanes would place near 65,000 and six near 60,000, so six lanes come
nearest the planned 50,000 placed cells, and ``LANES`` is 6 from commit
e9bf1d2 on. The peak is then 24 MACs a cycle, and a tile group still takes
1,728 cycles. Lanes 6 and 7 of the index word are ignored and their
writeback bytes are zero, as the interface document says.

The banned instances are four-input AOI and OAI cells at x1 (AOI211x1,
AOI22x1, OAI22x1). No cell below x1 is used, since the platform's dont-use
list, written out in ``flow/config.mk``, bars them. Most of the banned
cells are OAI22x1 in the crossbar and lane-buffer muxes.
