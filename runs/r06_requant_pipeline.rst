Run r06: the requantizer in four stages, stopped at detailed routing
====================================================================

Run r05 left its worst paths in the requantizer, from the copied scales
through the rounding term and the 49-bit add into ``sum[48]`` (-79.7 ps at
global routing). The RTL of commit e6cf750 (branch ``requant-pipeline``)
splits the product reduction and the final add over four stages, and adds
bench cases for the shift limit and the rounding edges. We ran it through
global routing to see whether the split pays before laying it out in full.

The run used the flow of commit 47ef1ef, which has r04's clock tree settings
(gates clustered 10 at a time within 40 um, balanced levels) and no leaf
balance. We stopped it when its detailed routing started, to leave the
machine to r05.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (RTL faf456f)
     - r06 (RTL e6cf750)
   * - placed cells
     - 62,171
     - 59,988
   * - WNS / TNS after placement, ideal clocks (ps)
     - -7.2 / -74.0
     - -3.0 / -25.0
   * - WNS / hold WNS after the tree, before repair (ps)
     - -118.0 / -90.7 (-81.0 / -76.3 after the leaf balance)
     - -101.6 / -78.8
   * - WNS after the tree's repair (ps)
     - -45.2
     - +0.7
   * - hold after the tree's repair
     - +5.1 ps, 10,142 buffers
     - -25.8 ps, 488 buffers (RSZ-0064, repair stopped short)
   * - WNS / TNS / hold after global routing and its repair (ps)
     - -79.7 / -419.5 / -15.4
     - +19.8 / 0.0 / +6.6 (932 more hold buffers)
   * - global routing overflow
     - none, 15.3% of tracks
     - none, 15.1% of tracks
   * - SLVT share after placement
     - 7.6%
     - 5.2%
   * - instances the kit update would ban, after placement
     - 2,092
     - 2,051

With the requantizer split, setup at global routing passes with 19.8 ps to
spare, even on the older clock tree whose skew r04 showed. The split costs
650 flops but saves cells elsewhere (59,988 placed against 62,171), since
the repair has less to buffer. The hold repair after r06's tree stopped
short with RSZ-0064, and global routing's repair finished it.

Not done: detailed routing, the final stages and sign-off of this RTL with
the current flow (leaf balance, filler of all thresholds). That run is the
next one, and the RTL is frozen only after it.
