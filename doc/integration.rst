Integration of the sparse convolution engine
============================================

The block ``sce`` is placed four times in the NPU as a hard macro. Its
outline is 164.70 x 247.05 um, a 3:2 rectangle with the long side north to
south, fixed at RTL freeze. The ports are listed in "Interface of the sparse
convolution engine", and the floorplan and timing plan in "Specification of
the sparse convolution engine". Figures on this page come from run r41: one
``make signoff`` of commit 73c14f0 from a clean checkout with an empty build
folder (RTL 7433870), whose sign-off of both levels ends SIGNOFF PASS,
and the hand-off views of both levels built from it (``make handoff``). They
are the frozen level's unless a line names the ECO level.

Edges and pins
--------------

Every signal pin is a single shape on the edge that its interface faces, and
each edge uses one layer. The counts below are read from the routed database
by ``handoff/pins.py``.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - layer
     - pins
     - span along the edge (um)
   * - north
     - neighbour index from the kernel-map unit
     - M5
     - 82
     - x = 52.2 to 94.1
   * - west
     - fill stream from the NPU DMA
     - M6
     - 259
     - y = 2.6 to 244.4
   * - east
     - writeback stream to the NPU output buffer
     - M4
     - 259
     - y = 2.6 to 244.4
   * - south
     - resets, clocks, scan and the register ring
     - M5
     - 56
     - x = 6.1 to 157.8

The handshake pins of the two streams sit at mid height (``fill_tlast``,
``fill_tready`` and ``fill_tvalid`` at y = 122.6 to 124.5, the writeback's
at y = 122.6 to 124.5), and the data bits spread over the full height.
The south edge carries, from west to east:

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - x (um)
   * - ``rst_n``
     - 1
     - 6.1
   * - ``scan_en``
     - 1
     - 8.2
   * - ``scan_in[15:0]``
     - 16
     - 10.4 to 42.7
   * - ``scan_mode``
     - 1
     - 44.8
   * - ``scan_out[15:0]``
     - 16
     - 47.0 to 79.3
   * - ``clk``
     - 1
     - 82.4
   * - ``ring_clk``
     - 1
     - 86.3
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - 9
     - 90.0 to 120.2
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - 9
     - 123.9 to 154.0
   * - ``ring_rst_n``
     - 1
     - 157.8

The block routes on M1 to M7, and the NPU routes nothing over it below M8.
The abstract therefore blocks M1 to M7 over the whole outline.

Power
-----

The supply pins are the block's vertical M7 straps, 15 for VDD and 15 for
VSS, each 0.544 um wide at a pitch of 10.8 um from y = 2.151 to 244.899 um.
The VDD straps are centred at x = 5.312 + 10.8 k um and each VSS strap lies
0.992 um west of its VDD strap (k = 0 to 14). The NPU's horizontal M8 straps
cross them, and the block is fed only at those crossings.

The block's IR analysis assumes M8 straps of VDD at y = 5 + 20 k um and of
VSS at y = 15 + 20 k um (k = 0 to 11), so each net has a strap every 20 um
and the two alternate 10 um apart. That gives 180 feed points a net, which
``flow/power_sources.py`` writes to ``signoff/sce.sources.toml`` from the
power grid. An NPU grid with a wider M8 pitch feeds fewer points and is not
covered by this analysis.

The block's 3% static drop is counted from those feed points, and the drop
in the NPU's grid above M8 belongs to the NPU's budget (Design review of the
plan, finding B1). Sign-off reads 1.25% (8.8 mV) on VDD and 1.14%
on VSS at TT, with 97.4 mW in the block. Both drops are estimates, since the
macros' currents come from the planned 4 mW a feature bank and 6 mW a weight
buffer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - insertion at SS (ps)
     - insertion at TT (ps)
     - insertion at FF (ps)
   * - ``clk``
     - 938 ps
     - 10 ns
     - 247.4 / 285.1 / 317.1
     - 192.7 / 219.8 / 248.4
     - 161.1 / 181.9 / 212.0
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - 87.5 / 91.3 / 96.1
     - 66.8 / 69.9 / 73.8
     - 54.9 / 57.6 / 61.2

The insertion delay is given as least, mean and greatest arrival from the
clock pin at the registers, with no driving cell on the pin and no derate,
each corner read in a session of its own (``build/handoff/frozen/reports``).
``clk`` reaches 8,545 registers and the ten SRAM clock pins. Each SRAM pin has
a driver of its own, fed from the register tree so that it arrives before the
registers (Specification of the sparse convolution engine, section "Clocks,
resets and modes"): at 188.1 to 249.9 ps at SS, 147.9 to 190.3 ps at TT and
123.8 to 155.1 ps at FF. On the ECO level ``clk`` arrives 9.2 ps later on
average at SS (294.3 ps). ``ring_clk`` reaches 208 registers. The timing views
carry the least and greatest figure as the clock pins' minimum and maximum
clock tree paths.

``clk`` enters at x = 82.4 um on the south edge and ``ring_clk`` 3.9 um east
of it. ``ring_clk`` is asynchronous to ``clk``. In shift mode both run at
10 ns from the same ports. Setup and hold uncertainty of 28 ps and 8 ps are
assumed on every clock, and the NPU's clock must fit in them. Every input,
``clk`` included, was timed with a ``BUFx4_ASAP7_75t_R`` driver or stronger,
and every output with at most 10 fF of load.

The port budgets count from the mean arrival of each clock at all of its
registers, as sign-off measures it with that driver on the clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, ``func``
     - 315.9 ps
     - 236.3 ps
     - 192.3 ps
   * - ``clk``, ``shift``
     - 317.3 ps
     - 238.4 ps
     - 194.8 ps
   * - ``ring_clk``, both modes
     - 111.7 ps
     - 81.5 ps
     - 65.1 ps

Sign-off, and the mode's own SDC, count each budget from one register: the
one whose clock arrival lies nearest that mean. A maximum delay counts from
its late arrival and a minimum delay from its early arrival, since OpenSTA
times a ``-reference_pin`` so under the 5% derates. At SS in ``func``, for
instance, that register sits at 292.7 ps early and 339.1 ps late, about the
mean of 315.9 ps (``build/handoff/frozen/objects``). Seen from the NPU, against
the clock edge at the block's pin, an input must therefore arrive by its
budget plus the late arrival, and must hold until the early arrival. An
output is valid by the period less its budget after the late arrival. The
hand-off SDCs carry these numbers for each mode and corner. The registers on
port paths lie within 26.0 ps of the mean at SS (26.4 ps on the ECO level).

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Each is released through a synchronizer inside the block.
Each must stay low for at least four rising edges of ``clk`` and four of
``ring_clk``, which is 20 ns in functional mode. What each reset does alone
is specified in "Interface of the sparse convolution engine", section Reset.

Each reset gates its domain's handshake outputs (``idx_ready``,
``fill_tready``, ``wb_tvalid``, ``ring_out_frame``) without a register, so
they fall as the reset pin falls. The block bounds the delay from each reset
pin to its synchronizer and to those outputs to 938 ps. The timing views
give each reset pin only a setup arc to its clock, for the release, and no
arc to the outputs, so the NPU must treat the assertion as asynchronous.

``scan_mode`` bypasses the reset synchronizers. ``scan_en`` selects the scan
inputs and opens every clock gate. ``scan_mode`` and ``scan_en`` must be 0 in
functional mode, and both resets must be held high during shift.

Scan
----

There are 16 chains, each between ``scan_in[k]`` and ``scan_out[k]`` on the
south edge. Chains 0 to 14 hold the core flops, and chain 15 holds the ring
flops, so no chain crosses clocks. The scan flops (``SDFHx1``) have only an
inverted output, so every flop inverts, and a chain of odd length returns
its input inverted. The order of each chain is in
``build/flow/reports/scan_chains.txt`` (position 0 takes ``scan_in``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 7
     - ``clk``
     - 570
     - same polarity
   * - 8 to 14
     - ``clk``
     - 569
     - inverted
   * - 15
     - ``ring_clk``
     - 206
     - same polarity

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns
and the scan ports take half the period, 5 ns, in and out. The four
reset-synchronizer flops have no scan version and stay out of the chains.
Every chain flushed on the final netlist of both levels (``checks/scan_shift.sh``).

Hand-off views
--------------

``make handoff`` builds every view of one routed level into
``build/handoff/LEVEL/views`` and checks them. ``LEVEL`` is ``frozen`` by
default, which takes ``build/flow/results/11_final.odb`` with its GDS and
netlist, so ``make gds`` must have run first. ``LEVEL=eco`` names the
kit-update ECO's database (``build/eco/results/eco_final.odb``, ``.gds`` and
``.v``) with the updated kit's Liberty files and extraction rules in
``build/eco/kit``; its views were
built from the same run and their checks pass (table under Constraints below). The
routed database itself stays in the flow's results. Each view is a stage that reruns only when
the content of its inputs changes. The times are those of the frozen level
of r41 at four threads, beside the build of the ECO level.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - built from
     - time
   * - GDS
     - ``sce.gds``
     - ``handoff_gds``
     - a copy of the level's GDS
     - 0.0 min
   * - netlist
     - ``sce.v``
     - ``handoff_netlist``
     - a copy of the level's netlist, without filler, decap and taps
     - 0.0 min
   * - abstract
     - ``sce.lef``
     - ``handoff_lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - 0.2 min
   * - parasitics
     - ``sce.spef``
     - ``handoff_spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
     - 0.4 min
   * - constraints
     - ``sce_func_ss.sdc`` and so on, one for each mode and corner
     - ``handoff_sdc``
     - ``handoff/arrival.tcl`` and ``handoff/sdc.py`` from ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - 0.9 min each
   * - timing views
     - ``sce_ss.lib``, ``sce_tt.lib``, ``sce_ff.lib``
     - ``handoff_liberty``
     - ``write_timing_model``, completed by ``handoff/liberty.py``
     - 0.7 to 0.8 min each
   * - checks
     - ``build/handoff/LEVEL/reports``
     - ``handoff_check``
     - ``handoff/check_timing.tcl`` and ``handoff/port_slack.py`` for each mode and corner, ``handoff/check_views.py``
     - 0.5 to 0.7 min each

The whole set took 12.0 minutes of stage time from a clean build folder. ``make
handoff_selftest`` shows each check passing on a small good case and failing
on a broken one (``tests/cases/handoff``).

**Abstract.** We block every occupied layer whole rather than writing the
block's own shapes as obstructions. The NPU must not route over the block
below M8, the block's extraction and sign-off assume no wire above it on
those layers, and a solid obstruction keeps the top's router from threading
wires between the block's own. The LEF is 103 kB. The SRAM macros' LEFs are written the same way.

**Parasitics.** ASAP7's extraction rules hold one process model, and there
are no minimum or maximum RC rules, so one extraction serves SS, TT and FF.
``sce.spef`` is the same as the level's final extraction apart from its
date line, on both levels. It annotates every net with a load: each of the
344 drivers without parasitics drives nothing.
The ECO level takes the copy of the rules with raised capacitance.

**Constraints.** Each SDC stands alone: it sets no variable, sources no file
and gives every port delay as a number. ``handoff/arrival.tcl`` reads the
mode's own SDC in a timing session of the routed database and its
extraction, at each corner, and writes the mean clock arrival and the early
and late arrival of the register that the SDC counts the budgets from.
``handoff/sdc.py`` then adds the late arrival to each maximum input delay and
the early one to each minimum input delay, and takes them from the output
delays alike; the file header names the register and its arrivals. There is
therefore one SDC for each mode and corner. Read on the netlist and
parasitics, every SDC leaves no clock, loop or generated-clock finding. In
``func`` no endpoint is unconstrained. In ``shift`` 9,539 endpoints are,
exactly as with the mode's own SDC, because OpenSTA passes no edge through a
clock gate whose test enable is held at 1.

Each check session also writes every port's worst setup and hold slack, and
``handoff/port_slack.py`` compares them with the slacks that the mode's own
SDC gives on the routed database: a port that differs by more than 0.2 ps, or
is timed with one SDC only, fails the check. Both levels pass at every mode
and corner, 654 ports each, with at most 0.05 ps between the two (the
rounding of the delays to 0.1 ps).

.. list-table:: Worst slack in ps, hand-off SDC on the netlist and SPEF against sign-off
   :header-rows: 1

   * - level, mode, corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
   * - frozen, ``func``, SS
     - +35.6
     - +35.6
     - +8.8
     - +8.8
   * - frozen, ``func``, TT
     - +87.9
     - +87.9
     - +5.3
     - +5.3
   * - frozen, ``func``, FF
     - +115.4
     - +115.4
     - +5.1
     - +5.1
   * - frozen, ``shift``, SS
     - +757.5
     - +757.5
     - +8.8
     - +8.8
   * - frozen, ``shift``, TT
     - +817.5
     - +817.5
     - +5.3
     - +5.3
   * - frozen, ``shift``, FF
     - +848.3
     - +848.4
     - +5.2
     - +5.1
   * - ECO, ``func``, SS
     - +25.8
     - +25.8
     - +10.5
     - +10.5
   * - ECO, ``func``, TT
     - +79.0
     - +79.1
     - +6.9
     - +6.9
   * - ECO, ``func``, FF
     - +107.1
     - +107.1
     - +5.1
     - +5.1
   * - ECO, ``shift``, SS
     - +754.7
     - +754.7
     - +10.5
     - +10.5
   * - ECO, ``shift``, TT
     - +816.4
     - +816.4
     - +6.9
     - +6.9
   * - ECO, ``shift``, FF
     - +847.5
     - +847.5
     - +5.2
     - +5.1

The sign-off figure is the least of its setup and output-setup items, or of
its hold and output-hold items, for the mode and corner. Setup and hold in
``func`` read the same with both SDCs, within 0.1 ps, and so does hold in
``shift``. The hand-off
check leaves the endpoints behind the clock gates untimed in ``shift``, which
sign-off times; which endpoints set sign-off's ``shift`` figures was not read.

**Timing views.** Each corner's view is written in an OpenROAD session that
holds that corner alone, from the ``func`` SDC without the driving cell,
since ``write_timing_model`` counts the clock pin's driver into every arc.
The SDC also leaves out the derates. ``write_timing_model`` ignores them (the
TT view came out the same with and without them), so the views are nominal
and the NPU's own derates apply to them. ``handoff/liberty.py`` then sets the
cell area to the outline (40,689 um2), states the corner's process, voltage
and temperature from the kit's Liberty files (SS 0.63 V and 100 C, TT 0.7 V
and 25 C, FF 0.77 V and 0 C), and turns VDD and VSS, which the model writes
as signal inputs, into supply pins.

Every port has an arc to its clock, except these:

.. list-table::
   :header-rows: 1

   * - ports
     - why
   * - ``scan_en``, ``scan_mode``
     - held at 0 by case analysis in ``func``
   * - ``wb_tdata[255:192]``
     - constant 0 at six lanes
   * - ``idx_data[63:48]``, ``idx_data[71:70]``
     - not read at six lanes
   * - ``clk``, ``ring_clk``
     - the clocks, with their clock tree paths

The views model ``func`` only, so the scan ports' shift timing at the top
comes from the netlist, the SPEF and the ``shift`` SDC. No path runs from an
input to an SRAM pin or from an SRAM to an output, so no arc of the views
rests on the SRAMs' typical-only models. Those models do set the SRAMs' clock
pin load, so the SRAM clock arrivals above are estimates at SS and FF.

**Checks.** ``handoff_check`` reads each view back: the Liberty files open in
``sta`` and have the netlist's 656 ports with 886 arcs to ``clk``, the LEF
has the outline, the 656 signal pins, VDD and VSS on M7 and M1 to M7
obstructed, the netlist holds no filler, decap or tap, and the SPEF and each
SDC read cleanly on the netlist as described above. All of them pass on
both levels.
