Flow of the sparse convolution engine
=====================================

The block is built by ``make`` from the RTL to GDS on ASAP7 with Yosys and
OpenROAD, in stages under ``build/flow/``, and the kit-update ECO is built on
the frozen database in stages under ``build/eco/``. Each stage saves its
database and runs again only when the content of its inputs (files, settings
and command) changes (``flow/stage.py``). Settings are in ``flow/config.mk``,
by stage. The runs that decided each step are in "Runs".

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``1_synth``
     - ``flow/synth.tcl``
     - flat synthesis with Yosys (``read_slang``) and ABC
       (``flow/abc_delay.script``) onto the ASAP7 cells at SS
   * - ``2_floorplan`` to ``5_taps``
     - ``flow/floorplan.py``, ``flow/scan_swap.py``, ``flow/pdn.tcl``, ``flow/taps.tcl``
     - outline, macros, pins by edge, scan flops, power grid, tap cells
   * - ``6_global_place``
     - ``flow/global_place.tcl``
     - timing- and routability-driven placement, port buffers, design
       repair
   * - ``6_scan_chains``
     - ``flow/scan_stitch.py``
     - 16 chains stitched by location, one clock each
   * - ``7_detail_place``
     - ``flow/detail_place.tcl``
     - legal placement, floorplan check, placement pictures
   * - ``8_1_tree``
     - ``flow/cts.tcl``, ``flow/gate_clones.tcl``, ``flow/hang_macros.tcl``, ``flow/balance_leaves.tcl``
     - one tree of ``clk`` with the clock gates cloned by register group
       and built in with the registers, leaf balance with delay buffers;
       each SRAM clock pin on a ``BUFx12`` of its own, fed from the tree net
       within 50 um that puts the pin inside its hold window at SS, TT and
       FF (``SRAM_CLOCK_HOLD``), with a tap buffer beyond 15 um; an SRAM
       that no such net serves, from a net within 80 um through a
       ``BUFx12`` at the tap point
   * - ``8_2_scan_reorder``
     - ``flow/scan_reorder.py``
     - chains ordered again so that neighbours share a clock leaf
   * - ``8_cts``
     - ``flow/cts_repair.tcl``
     - setup, hold and slew repair at SS, TT and FF, with the setup reserve
       for the kit update (``flow/eco_reserve.tcl``)
   * - ``9_global_route``, ``10_detail_route``
     - ``flow/global_route.tcl``, ``flow/detail_route.tcl``
     - routing, M2 to M7, 12 iterations at most
   * - ``10_eco``
     - ``flow/eco.tcl``, ``flow/eco_views.sh``, ``flow/eco_route.sh``
     - post-route repair on the routed database's own extraction
   * - ``10_patch``
     - ``flow/eco_patch.sh``
     - line-end patches for the markers that the repair's routing leaves
   * - ``10_reroute``
     - ``eco/kit_reroute.sh``
     - the markers that the patches leave: their nets routed again in rounds
   * - ``11_final``, ``12_gds``
     - ``flow/final.tcl``, ``flow/gds.sh``
     - filler, database, DEF, netlist, SPEF, timing reports, GDS and picture

The flow gives the registers whose paths hold cells that the kit update
bans 40 ps of setup reserve (``flow/eco_reserve.tcl``); sign-off's
constraints don't carry it.

Post-route repair
-----------------

``10_eco`` times SS, TT and FF on the routed database's own extraction, in
``func`` with the scan enable free, and lists the hold and setup misses of
``func`` and ``shift`` at each corner from a session of its own
(``flow/eco_views.sh``), since a port's budget counts from the clock arrival
of the corner timed. It swaps thresholds first, since a swap keeps a cell's
layout and the wires stand, then puts a buffer at each hold endpoint still
short, removes a setup buffer in series where the views call for one, and
legalizes the new cells with every other cell locked and a free site on each
side.

Only the nets of the new cells are routed, in rounds
(``flow/eco_route.sh``): each round is a session of its own, from a DEF, with
every other wire held as special wiring (``flow/eco_route.tcl``), and its
result is checked with every net regular in vertical strips
(``flow/eco_drc.tcl``), since the router's checks against special wiring
leave out corner spacing and end-of-line keep-out. The next round routes
again the nets that the markers name. The stage fails on an open net. A
repair that changes no cell's footprint or connection, such as threshold
swaps alone, routes nothing: the stage keeps its database and writes a
marker list with no marker.

The line-end patches (``flow/eco_patch.sh``) extend or move one of the two
line ends of each corner-spacing or end-of-line marker, each candidate
checked by the router's own check against the markers that stood before it.
The clean-up (``eco/kit_reroute.sh``) confirms each marker that the patches
leave by a check centred on it, routes again every signal net that a
confirmed marker names, and patches the new wires, in rounds. It ends when
no confirmed marker is left, when a round gains nothing, or when the
confirmed markers name no signal net; markers left are reported, and
sign-off judges them.

A clock net that a confirmed marker names is routed again too, and the
round's result is timed before it is kept. The clean-up's input and the
round's result are extracted as the ECO extracts (``flow/extract.tcl``, with
the updated rules and layer RC at the kit-update level) and timed at SS and
FF, one corner a session (``eco/clock_arrivals.tcl``). At every sink below
the clock nets routed so far (a register or macro clock pin, or an output
port, reached through the tree's buffers and clock gates) the rise
arrival, late and early, may move by ``ECO_CLOCK_SHIFT_LIMIT`` (4 ps) at
most (``eco/clock_shifts.py``); a larger shift fails the stage with the
net, the sink and the shift. We fail the stage rather than keep the round
before: that round's markers would fail sign-off's routing check anyway,
later and with less to go on. A round that routes no clock net extracts and
times nothing.

Kit-update ECO
--------------

``make kit_update`` builds the updated kit under ``build/eco/kit`` from the
installed platform (``flow/kit_update.py``). ``make eco_gds`` runs the ECO on
the frozen database (``build/flow/results/11_final.odb``):

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``eco_1_replace``
     - ``eco/kit_replace.tcl``
     - each banned instance becomes an AND-OR or OR-AND cell and an
       inverter at its place, legalized with every other cell locked, and
       routed as above
   * - ``eco_2_repair``
     - ``flow/eco.tcl``
     - the post-route repair on the updated Liberty and extraction, without
       the setup reserve
   * - ``eco_2_patch``, ``eco_2_reroute``
     - ``flow/eco_patch.sh``, ``eco/kit_reroute.sh``
     - line-end patches and clean-up
   * - ``eco_3_final``, ``eco_4_gds``
     - ``eco/kit_final.tcl``, ``flow/gds.sh``
     - filler, database, netlist, SPEF, GDS and picture

Checks and views
----------------

``make checks`` runs the own checks of the final layout (scan shift and
reset simulations on the netlist, the layout figures, the gather latency
bench). ``make eco_own_checks`` holds the ECO database to the frozen one
(``checks/eco_figures.py``) and runs every own check of the frozen design on
it. ``make eco_penalty`` holds each endpoint's setup loss after replacement
to the frozen design's estimate (``checks/penalty_compare.py``). ``make
handoff`` builds the hand-off views of a routed level (``LEVEL=frozen``, the
default, or ``LEVEL=eco``) under ``build/handoff/``, and checks each view by
timing the netlist with it; "Integration of the sparse convolution engine"
gives their conditions. ``make signoff`` builds both levels, runs the own
checks of each and then ``signoff run signoff/sce.toml`` and ``signoff run
signoff/sce_eco.toml``, with ``SIGNOFF_FLAGS=--record`` or ``--release``
(one at a time) passed to both.

Repeatability
-------------

At a fixed thread count (``THREADS``, 12 by default) every stage repeats
from the same inputs. Until commit 649234c the scan stitching and
reordering destroyed the cells that they left without loads in the order of
a Python set, which the string hash changes from one process to the next,
so each build gave some nets and cells other database ids, and detailed
routing, which takes the nets in id order, gave a new layout each build
("Runs", run r32). They now take the nets in name order, and the Python
stages run with a fixed hash seed.

Known weaknesses
----------------

The routing rounds hold each untouched net's wire with its patches (RECT),
which the wire path iterator leaves out; the check ``held`` of
``tests/marker_repair.py`` compares each held net's special wiring with its
wire, shape for shape, and fails on the patched CI case with the
iterator's shapes alone.

- The CI case of the line-end patches and the clean-up
  (``tests/marker_repair.py``) is a synthetic layout: its clean-up needs one
  round, so the step that hands a round's markers to the patches and the
  rejection of false markers at the checker's tile edges are not driven.
- The clean-up judges a clock net that it routes again by the clock
  arrival at the sinks below it, not by the slack of the paths through
  them: a round that moves no sink by more than ``ECO_CLOCK_SHIFT_LIMIT``
  (4 ps) is kept, and sign-off judges the paths. Leaving clock nets out is
  no way round: in r30 the clean-up routed again ``clknet_5_9_0_clk``,
  ``clock_delay13999_net`` and a gated clock clone, and a metal spacing
  marker on M4 between the last two, a kind that the patches do not take,
  went when they were routed again. The clean-up of commit c305324, run
  on r30's ``eco_2_patch`` database, routed the same 13 nets in its first
  round, these three among them, and timed the 478 sinks below them. The
  454 below ``clknet_5_9_0_clk`` moved by up to +2.26 ps at SS and +2.31
  ps at FF (late arrival), those of the other two by under 0.8 ps; the
  database that r30's own clean-up kept gives the same largest shifts,
  and r30's kit-update ECO signed off with it (hold +5.0 ps at FF). Under
  that commit's limit of 2 ps the clock check failed, naming the net, the
  sink and the shift (that run stopped out of memory beside a full build
  at the check of the round's result, and the check and the timing were
  run step by step as the stage runs them). With the limit of 4 ps, the
  clean-up of commit 269eeb2 ran to its end on the same database in 49
  minutes at four threads: the same largest shifts, no confirmed marker
  left after one round (699 in the strips, none confirmed by 175 centred
  checks), as in r30, and that round's result kept.
  ``tests/marker_repair.py`` drives both outcomes on its synthetic layout
  (checks ``reroute_clock``, ``clock_check_fails_on_zero_limit`` and
  ``clock_failure``); there the clock's one sink is an output port reached
  by the wire alone, so the walk through the tree's buffers and clock gates
  to register clock pins was driven only on r30's database. In runs r36
  and r39 neither level's clean-up routed a clock net again (the ECO
  levels' named six and eleven signal nets), so the clock timing did not
  run in those builds.
- The post-route repair's slew repeaters are judged before they are
  routed: their new nets have no parasitics then, so the stage's own report
  after the repair cannot show whether it worked, and sign-off's
  ``electrical`` check judges the result. In r38 the repeaters that the
  repair chained on one net read clean in the stage and 1.34 ns of slew at
  sign-off. No CI case drives the slew repair.
- The post-route repair removes a setup buffer on the views' slack alone
  and does not time the joined net before routing it; sign-off judges the
  result (r24: ``idx_ready`` from +11.3 to +23.8 ps at SS).
- The clean-up's path for confirmed markers that name no signal net was
  read, not driven by a case.
