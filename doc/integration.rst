Integration of the sparse convolution engine
============================================

The block ``sce`` is placed four times in the NPU as a hard macro with a 3:2
outline, long side north to south. Its ports are listed in "Interface of the
sparse convolution engine". Its sizes and timing plan are in "Specification
of the sparse convolution engine".

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pin layers
   * - north
     - neighbour index from the kernel-map unit
     - M5 or M7
   * - west
     - fill stream from the NPU DMA
     - M4 or M6
   * - east
     - writeback stream to the NPU output buffer
     - M4 or M6
   * - south
     - register ring, scan, ``clk``, ``rst_n``
     - M5 or M7

The block uses M1 to M7. The NPU routes nothing over it below M8.

Power
-----

The block's supply pins are its vertical M7 straps for VDD and VSS. The NPU's
horizontal M8 straps cross them, and the block is fed only at those
crossings. The block's IR analysis assumes M8 straps of VDD and VSS
alternating, each net every 20 um, so a VDD strap every 20 um with a VSS strap
10 um from it. An NPU grid with a wider M8 pitch feeds fewer points and is
not covered by the block's analysis.

The block's 3% static drop is counted from those feed points. The drop in the
NPU's grid above M8 belongs to the NPU's budget (Design review of the plan,
finding B1). The block's current map comes with the routed design.

Clocks
------

``clk`` enters at the middle of the south edge. Its period is 938 ps. The
block's constraints set no source latency, and its port budgets count from
the mean arrival of ``clk`` at the block's port registers. The NPU must
therefore time its side of each interface against that arrival, which is the
block's insertion delay from the ``clk`` pin and is stated in the block's
timing views. ``ring_clk`` has a period of 5 ns and is asynchronous to
``clk``. In shift mode both run at 10 ns from the same ports. Setup and hold
uncertainty of 28 ps and 8 ps are assumed on every clock, and the NPU's clock
must fit in them.

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` or stronger, and
every output to drive at most 10 fF.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Each is released through a synchronizer inside the block.
Each must stay low for at least four rising edges of ``clk`` and four of
``ring_clk``, which is 20 ns in functional mode. What each reset does alone
is specified in "Interface of the sparse convolution engine", section Reset.

``scan_mode`` bypasses the reset synchronizers. ``scan_en`` selects the scan
inputs and opens every clock gate.
``scan_mode`` and ``scan_en`` must be 0 in functional mode.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - full layout
     - not built
   * - LEF
     - abstract with pins and obstructions
     - not built
   * - Liberty
     - timing views at SS, TT and FF
     - not built
   * - netlist
     - final Verilog netlist
     - not built
   * - SPEF
     - extracted parasitics
     - not built
   * - SDC
     - constraints for ``func`` and ``shift``
     - not built

None of the hand-off views are built yet. They come with the routed design,
and the ECO's views follow with the ECO database. The macros have only
typical timing views, so the block's Liberty views at SS and FF carry their
derated figures and are estimates on the macro paths.
