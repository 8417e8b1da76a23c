Run r05: the first full pass
============================

The flow of commit 0107ff6 (``make gds``) from the placed database of r04,
with the leaf balance of the clock tree. The RTL is that of commit faf456f.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 62,171 placed cells, 8,096 flops in 16 chains; WNS -7.2 ps, TNS -74.0 ps with ideal clocks
   * - clock tree, before the leaf balance
     - WNS -118.0 ps, hold WNS -90.7 ps
   * - clock tree, after 2,814 delay buffers at 909 leaves
     - leaf means 486.0 to 504.4 ps; WNS -81.0 ps, hold WNS -76.3 ps
   * - after setup repair (50 ps margin) and hold repair at SS and FF
     - WNS -45.2 ps, TNS -123.8 ps; hold +5.1 ps with 10,142 hold buffers; 77,779 cells with taps
   * - global routing
     - no overflow, 15.3% of the M2 to M7 tracks used, 516,840 um; WNS -82.2 ps and hold -33.8 ps before repair
   * - after repair at global routing
     - WNS -79.7 ps, TNS -419.5 ps, hold -15.4 ps (662 more hold buffers)
   * - detailed routing, first attempt
     - 14,889 violations after the first round, 1,939 and 1,391 after the next two, 6 from the 7th round on; stopped after the 23rd

The router's own lines, from the 7th round on:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0195] Start 19th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0267] cpu time = 00:40:58, elapsed time = 00:05:37, memory = 23733.43 (MB)

Each stubborn-tile round took 5.5 minutes at eight threads and gained
nothing, and the default limit of 64 rounds would have taken another two
hours. The detailed routing stage now stops after 12 rounds
(``ROUTE_ITERATIONS``, commit 4f2b705), and the run goes on from global
routing with it.

Setup at global routing is 79.7 ps short on the requantizer's ``sum[48]``,
from the copied scales through the rounding term and the 49-bit add. The
clock derates (5% early and late) on about 300 ps of the tree that launch
and capture do not share cost about 30 ps of it; the leaf balance, which
delays the early leaves, lengthens that part. Run r06 splits the
requantizer instead.
