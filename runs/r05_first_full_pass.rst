Run r05: the first full pass
============================

The flow of commit 0107ff6 (``make gds``) from the placed database of r04,
with the leaf balance of the clock tree, and detailed routing and the final
stage as in commit 4f2b705 and the final-stage fix below. The RTL is that of
commit faf456f. The routed database went through the whole ``signoff run
signoff/sce.toml --record``.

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

Detailed routing, second attempt
--------------------------------

With 12 rounds the router ended where the first attempt had stalled: 14,889,
1,939, 1,391 and then 6 violations, in 99 minutes at eight threads, with no
antenna violation (the kit has no antenna rules). The final stage then
stopped on 2,002 warnings of the parasitics reader:

.. code-block:: text

   [WARNING STA-1652] build/flow/results/11_final.spef line 498850, pin clock_delay16840:13 not found.

``insert_buffer`` gives the leaf balance's buffers and their output nets the
same name, so the reader took the nets' inner nodes for pins. The final
stage now renames the 2,812 such nets (commit d49700e and on).

Routed timing
-------------

From the flow's own report (``flow/final_report.tcl`` on the extracted
parasitics), worst endpoints in ``r05_paths.txt``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func, SS and FF together
     - -41.0 / -131.9
     - -13.3 / -212.1
   * - shift, SS and FF together
     - +759.8 / 0
     - +1.1 / 0

Setup came out 39 ps better than at global routing. The setup misses are
the requantizer's sums, the hold misses scan-input hops into bank 1's read
data and bank 5's write data at FF.

Sign-off
--------

``signoff run signoff/sce.toml --record`` took 15 minutes at twelve cores.
Of the checks that judge the design, these passed: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. The run failed them only for their
pending rows, which said that they had not run yet; those rows are gone.
Still open, each with its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - the tool's figure
   * - slack
     - setup/func/SS -0.040955 ns, 6 of 16,959 endpoints; hold/func/FF -0.01331 ns, 50 of 16,952; hold/func/TT -0.002055 ns, 4
   * - clocks
     - slew/func/TT 101.96 ps (at most 60) at ``u_core.u_requant.g_channel[3].sum[27]``, 18 of 8,100 pins; port skew 23.6 ps passes
   * - electrical
     - 74 pins over their slew limit at SS, worst 0.4793 ns (at most 0.32); 8 ports without a buffer
   * - routing
     - 6 Metal_Spacing markers on M4 at the bank macros' pins
   * - ir
     - an error: a feed point at y = 245 um lay beyond the M7 straps' ends. ``flow/power_sources.py`` now keeps only the crossings on a strap (180 a rail), and ``signoff run --only ir`` then passed with 1.20% (8.4 mV)

The main figures, also in ``signoff.csv``: 78,621 placed cells (54,378
logic cells), 58.6% utilization of the core, 400,839 um of signal wire,
96.2 mW at TT of which 74.0 mW in the macros, clock latency 422 ps.

The project's own checks (``make checks``) on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - scan shift
     - 16 of 16 chains
   * - four-state reset
     - 5 of 5 control outputs known and low in reset
   * - SLVT share
     - 15.6% (12,236 of 78,621), limit 32%
   * - utilization and outline
     - 52.93% at the start, die 164.160 x 246.240 um, core 159.840 x 241.920 um, 1.5000
   * - banned instances
     - 2,092, all four-input AOI and OAI at x1
   * - ECO penalty
     - fails: 49 endpoints short, worst margin -93.5 ps, largest penalty 89.0 ps
   * - gather latency
     - 5 edges

The routed layout is ``r05_layout.png`` (M2 to M7).
