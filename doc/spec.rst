Specification of the sparse convolution engine
==============================================

The sparse convolution engine ``sce`` is one of the four convolution engines
of the lidar NPU. It is output stationary. For a tile of ``LANES`` output
voxels it walks the 27 offsets of a 3x3x3 kernel, gathers each voxel's
neighbour features from eight feature banks, multiplies them by one
output-channel group of four weights and accumulates in registers. After the
last offset the tile group is requantized to INT8 and leaves as one 256-bit
beat. ``LANES`` is 6 (see Budgets). The block is closed flat on ASAP7 at 938 ps (1066 MHz)
at SS, 0.63 V, 100 C, with full scan and clock gating, and the late kit
update is taken as an ECO on the frozen database.

What is seen at the ports and registers is specified in "Interface of the
sparse convolution engine". This document covers how the block is built.

Function and throughput
-----------------------

The lanes work in lockstep on the same offset and input channel. In each
cycle one weight word (four INT8 weights, one per output channel) is broadcast
to every lane, and each lane multiplies one input-channel byte by it. A lane
therefore does 4 MACs a cycle, and six lanes do 6 x 4 = 24 MACs a cycle (32 at
the planned eight lanes).

A tile group with every offset valid takes 27 offsets x 64 input channels =
1,728 cycles whatever the lane count. It computes 6 x 4 x 1,728 = 41,472 MACs,
which is the 24 MACs a cycle above with no bubble. The workload run prints this count as
``FIGURE tile_group_cycles``.

A bank word is 64 bits, eight input channels of one voxel. A lane uses one
word for eight cycles, so each lane needs one bank word every eight cycles,
and six lanes together need three words every four cycles from eight banks. A feature
load writes four banks a cycle, which still leaves the banks four times the
bandwidth that gathers need on average. Conflicts are local, though, and the
lane buffers below absorb them.

A full weight group is 27 x 64 = 1,728 words. The idle buffer takes one word
a cycle, so a full load of 216 beats takes 1,728 cycles, as long as one dense
tile group, and the load for the next output-channel group runs alongside
the tile groups of the current one.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - index port
     - ``sce_index_port``
     - skid register at the north pins, ``idx_ready`` straight from a flop
   * - index FIFO
     - ``sce_index_fifo``
     - four entries, so the sequencer sees the next offset early
   * - tile sequencer
     - ``sce_sequencer``
     - pops offsets, skips empty words with their flags, walks eight channel words per offset, issues lane fetches and channel steps, marks the first and last offset of a tile group, keeps the feature set's full flag
   * - bank arbiter
     - ``sce_bank_arbiter``
     - one grant per bank and cycle, round robin over the lanes, fill writes first
   * - feature banks
     - ``sce_feature_bank`` x 8
     - voxel v in bank v mod 8 at address ``{v[7:3], word}``, registered address, enable and write data at the macro, registered read data
   * - gather crossbar
     - ``sce_gather_xbar``
     - 8 x 8 at 64 bits, select pipelined beside the data, into each lane's three-word buffer
   * - weight buffers
     - ``sce_weight_buffer``
     - two macros in ping-pong, address offset x 64 + channel, registered output, then broadcast registers for each lane pair
   * - MAC lanes
     - ``sce_mac_lane`` x ``LANES``
     - byte select, 8 x 8 signed multiply, four 32-bit accumulators, shadow copy
   * - requantize
     - ``sce_requant``
     - four units, one lane a cycle, with the scale set that the shadow recorded
   * - writeback
     - ``sce_writeback``
     - assembles the beat, output flops at the east pins, skid register on ``wb_tready``
   * - fill
     - ``sce_fill``
     - skid register at the west pins, header decode, bank, weight and scale writes, full and busy flags
   * - register ring node
     - ``sce_ring_node``
     - ``ring_clk`` domain, frame forwarding and answers, registers and counters
   * - crossings
     - ``sce_cdc_handshake``, ``sce_sync``, ``sce_reset_sync``
     - request and acknowledge handshakes, two-flop synchronizers, reset synchronizers
   * - wrappers
     - ``sce_sram_feature``, ``sce_sram_weight``, ``sce_clock_gate``
     - the only places where macros, clock gates and synchronizer cells are instantiated

Pipeline
--------

An index word enters through the skid register and the FIFO. The sequencer
pops it, drops it if its offset is out of range, and skips it if every lane is
invalid. A skipped word still passes its ``last``, ``group`` and
``layer_end`` flags down the pipeline, so a tile group closes and a swap
happens in pipeline order. For a word that is not skipped, each valid lane
fetches the eight bank words of its neighbour row, and the sequencer issues 64
channel steps. A channel step is a weight address and a byte select in every
lane.

**Stall at issue.** The sequencer issues a channel step only when every
valid lane holds, or has been granted, the word that the step needs. This is
the only place where the array stalls. Everything after issue, the weight
macro included, is a fixed pipeline that never holds. We need this because the
macro cannot hold its read data (its model drives X when ``ce_in`` is low), so
a stall found after the weight read would lose a word (Design review of the
plan, finding O3).

**Lane buffers.** Each lane has three word slots. A lane asks for its next
word as soon as a slot frees, which happens when it starts a word, so the
request for word k+2 goes out 2 x 8 = 16 cycles before the lane needs it. An
eight-way conflict on one bank delays the last grant by seven cycles, so
conflicts in steady traffic cost no stall. Feature loads never run beside
gathers (see Feature sets below), so only the lanes compete for a bank.
``GATHER_STALLS`` also counts the wait for the first words after the FIFO has
run empty or a new feature set has arrived, since those cannot be fetched
ahead.

**Gather latency.** We count clock edges from the edge that transfers the
index word, with an empty FIFO, a full feature set and no conflict:

.. list-table::
   :header-rows: 1

   * - edge
     - register that captures
   * - E0
     - index port register
   * - E1
     - FIFO head
   * - E2
     - request and grant, registered at the bank
   * - E3
     - SRAM read (address into the macro)
   * - E4
     - bank output register
   * - E5
     - lane buffer

The first word lands five edges after the transfer, against the limit of six.
The spare cycle is kept for a repeater stage in the crossbar, which spans from
the west band to the centre band.

**MAC and shadow.** The first processed offset of a tile group loads the
accumulators instead of adding, and an invalid lane adds zero. When the tile
group's last MAC lands, the accumulators are copied to the shadow registers in
pipeline order, and the next tile group starts without a bubble. The shadow
records which scale set it needs.

**Requantize and writeback.** The four requantize units take one lane a
cycle. Each unit has four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - selects the lane's accumulator
   * - 1
     - reduces the 16 product rows, the sign-correction row and the rounding row to four rows in carry-save form
   * - 2
     - reduces the four rows to two and adds their low 16 bits
   * - 3
     - adds the high 33 bits with the carry of the low ones
   * - beat register
     - takes the shifted and saturated byte

The product and its sum take three stages so that each holds about half a
clock period of logic, which leaves setup slack for the kit-update ECO
(finding B3). When a shadow starts, the units copy its scale set, whose
shift fields fill has already limited to 47. The beat goes to the output flops and waits there for
``wb_tready``. The requantizer starts on a shadow only when the beat register
behind the output flops is free and the previous shadow has left the four
stages, and only then frees the shadow. A closing step, which is a tile
group's last channel step or the end of a tile group of empty words, is issued
only when the shadow is free and no other closing step is among the seven
pipeline stages. At most one tile group is therefore on its way to the shadow,
and a second one waits at issue however long ``wb_tready`` stays low. Empty
tile groups, which can end every cycle, wait the same way.

**Ping-pong buffers and scale sets.** There are two weight buffers and two
scale sets. The running computation reads the active ones, and fill writes
only the idle ones. Each buffer and set has a full flag, set when its fill
packet ends and cleared when a swap releases it. A scale set is also busy from
the swap that releases it until its last shadow has been requantized, and fill
never writes a set that is full or busy (findings O1 and O2). A word with
``group`` set swaps buffers and sets before its first channel step, and the
swap waits until the idle buffer and the idle set are both full.

**Feature sets.** There is one set of feature banks, so a load for the next
layer and the gathers of the current one must not overlap (finding R1). The
sequencer keeps a full flag for the feature set. The fill sets it at the end
of a feature packet whose header has ``set_end`` (bit 2), and the sequencer
clears it when it issues the closing step of a tile group whose ``last``
word has ``layer_end``, or passes that word when the tile group is empty.

- While the flag is clear, the sequencer starts nothing: no step, no swap, no
  pass or merge of an empty word, no lane fetch.
- Lanes do not fetch ahead past the layer's closing word, because the word
  behind it belongs to the next set.
- The fill holds every feature header at the pins as it holds weight and
  scale headers, and releases it only while the flag is clear.

The flag rises at the edge at which the last beat's write is registered at
the macro pins, so the first gather reaches a macro one cycle after that
write. When the flag falls, the layer's last bank word landed at least seven
cycles before, because the step that starts a bank word waits until the word
is in the lane buffer. Fill writes and gathers therefore never meet on a
bank. The arbiter still gives a fill write priority over a gather, which no
longer matters in operation. A core reset clears the flag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - area (um2)
     - use
   * - feature bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.00
     - 702.24 each
     - 32 voxels x 8 words of 64 bits
   * - weight buffer
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.60
     - 3,386.98 each
     - 1,728 words used, bits [31:0] used

The macros together take 8 x 16.72 x 42.00 + 2 x 20.33 x 166.6 = 12,392 um2.
The areas are the LEF outlines. The Liberty files state slightly smaller
areas, which we do not use.

Both macros have every signal pin on the west side in R0, on M4, and
obstructions on M1 to M4, so M5 to M7 can cross them. The feature bank has read data in
its lower 18 um, write data above it and address and controls in the top
4 um. The weight buffer has read data in its lower 68 um, write data in the
middle and address, enables and clock in the top 26 um. Their supply stripes
run on M4 along the macro.

Each macro has only a typical Liberty view (TT, 0.7 V, 25 C), with a clock to
output of 218 ps and 50 ps setup and hold. We use it at every corner with a
10% derate, so a read gives 240 ps at the late edge and 196 ps at the early
one, and setup becomes 55 ps. Every figure in this document that uses these
numbers is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - source
     - load
   * - ``clk``
     - ``func``
     - 938 ps
     - middle of the south edge
     - about 8,500 flops, the clock gates and the ten macro clock pins
   * - ``ring_clk``
     - ``func``
     - 5 ns, asynchronous to ``clk``
     - south edge
     - the ring node, on its own small tree
   * - both
     - ``shift``
     - 10 ns
     - the same ports
     - every scan flop

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. The macro
clock pins take their clock from the register tree and not from a macro tree
of their own. Each pin has a ``BUFx12`` of its own beside it, fed from the
tree net that puts the pin early enough for its inputs to keep 25 ps of hold
at TT and FF (``SRAM_CLOCK_HOLD``) and late enough for its read data to keep
25 ps of hold at SS, with 5% on the clock path that launch and capture do not
share ("Run r34: SRAM clock skew by script, trials at the tree and repair
stages", section "Targets by SRAM"). The macro inputs keep 410 ps or more of
setup slack at SS (416.2 ps at the least in run r41), so the early clock costs
them nothing that binds, and the read data, launched earlier, gain setup time
on the gather and weight paths.

**Clock gating.** Clock gates are ICG cells behind ``sce_clock_gate``. A
register on a port path is never gated. Its enable is a mux, and it hangs on
the balanced main tree, because the port registers must sit within max(5% of
938, 30) = 46.9 ps of the mean arrival and an ICGx1 alone adds 37 to 66 ps
(finding B5). Every clock-gate enable is forced on while its domain is in
reset, so gated flops see reset edges. In ``shift`` every gate is open.

**Crossings.** The only crossings are the ring node's control and counter
handshakes and the two resets. Each has a bounded delay of one core period
(938 ps) in every mode. The handshakes are four-phase. The sending side
raises its request only when request and acknowledge are both low, and holds
it until it sees the acknowledge. The receiving side's acknowledge follows
the synchronized request in every cycle out of reset, also right after its
own reset, so a sender never waits on a reset side for longer than that
reset lasts. What the receiving side waits for after its reset is only the
right to take a word: it takes words again once it has seen the request low,
because a request still high may carry a word that it took before the reset.
A word cut that way is lost, and the ring node sends CONTROL again when it
sees the core leave reset and after its own reset, while a new snapshot
follows as soon as the handshake is idle.

**Resets.** ``rst_n`` resets the core domain and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Logic flops have synchronous resets, because
ASAP7 has no scan flop with an asynchronous reset. For the same reason the
four handshake outputs (``idx_ready``, ``fill_tready``, ``wb_tvalid`` and
``ring_out_frame``) are each gated by their domain's asynchronous reset, so
they fall with the reset pin and not at the next edge (finding E1). The four
synchronizer flops need an asynchronous reset, so they have no scan version
and stay out of the chains.

A core reset returns the fill and the index path to their start states. The
fill's pin and skid registers are emptied and it expects a header, the index
port and FIFO are emptied, and the sequencer, the lane buffers and the step
pipeline start a new tile group with the next word. The DMA and the
kernel-map unit must restart in step with them (finding R2).

**Minimum reset length.** Each reset must stay low for four rising edges of
``clk`` and four of ``ring_clk``. The other domain has to see the reset too,
through its own two-flop synchronizer, and its handshake side has to register
that this side is idle. A level that arrives just after an edge misses that
edge, two more edges carry it through the synchronizer, and a fourth lets the
handshake see it. In ``func`` the ring clock binds, so either reset lasts at
least 4 x 5 ns = 20 ns. A core reset of two core cycles is too short for the
ring side to see and breaks the handshake (finding E2).

**Shift mode.** ``scan_en`` and ``scan_mode`` are 1 by case analysis.
``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` opens every
clock gate through its test enable, so capture with ``scan_en`` low sees the
functional gating. There are 16 chains. Chains 0 to 14 hold the core flops,
cut into strips of equal count from west to east, and chain 15 holds the ring
flops, so no chain crosses clocks. Both ends of each chain sit near the scan
ports on the south edge. No chain ends on a synchronizer's first stage. The
chains are stitched by an OpenDB script after global placement, and run r04
gave 526 or 527 flops in each core chain and 205 in the ring chain. Flops are swapped to SDFH cells by an OpenDB script
after the floorplan, because ``scan_replace`` fails on ASAP7.

Floorplan
---------

The outline is a 3:2 rectangle with the long side north to south, 2 wide and
3 tall. It is fixed at RTL freeze.

**Size.** The starting utilization is the synthesized cell area, with every
flop counted as its scan version, plus the macro area, over the core area.
Counting flops as SDFHx1 (0.365 um2) instead of DFFHQNx1 (0.292 um2) adds
8,500 x 0.073 = 620 um2, nearly two points of utilization, which we would
otherwise find only after scan insertion. With about 5,900 um2 of cells and
12,392 um2 of macros, 53% needs (5,900 + 12,392) / 0.53 = 34,500 um2. At 3:2
that is a core of about 152 x 228 um (34,656 um2).

**Why upright.** The weight buffers are 166.6 um tall and a column of four
banks is 4 x 42 = 168 um, or 171.3 um with the 1.104 um gaps that keep each
bank's lowest pin clear of the bank below it. With the long side north to
south the core is 228 um tall and both fit with about 57 um to spare. Lying on its side the same core
is only 152 um tall, and neither fits unless the macros turn by 90 degrees.
A turned macro puts its M4 pins and M4 supply stripes across M4's horizontal
preferred direction, so macros are placed in R0, MX, MY or R180 only
(finding B4).

.. list-table::
   :header-rows: 1

   * - band
     - width
     - content
   * - west
     - about 50 um
     - feature banks in two columns of four, facing each other across one channel that holds their wrappers and the fill's write registers (west column MY, east column R0)
   * - north centre
     - 
     - index port and FIFO at the pins, sequencer and arbiter below them
   * - centre
     - about 47 um
     - crossbar, the lanes stacked north to south, accumulators and shadows
   * - east
     - about 55 um
     - weight buffers in two columns with pins facing west, read data at the lanes' mid height, then requantize and the writeback output flops between them and the east edge
   * - south
     - 
     - ring node, crossings, reset synchronizers, scan ports and the clock entry

The west band is two bank columns of 16.72 um plus the channel, and the east
band two buffers of 20.33 um with a channel between them plus the writeback
flops. Both weight buffers stand in R0 with their tops at the north edge of
the core, so their read pins, in the lower 68 um of the pin edge, face the
lanes in the middle third of the core's height. The south third of the core
below the macros holds the requantizer, the writeback and the ring node.

The first synthesis at six lanes gave 8,060 um2 of cells with flops counted as
scan flops, so 53% gives a core of (8,060 + 12,392) / 0.53 = 38,600 um2. The
outline fixed at RTL freeze is 164.70 x 247.05 um (40,689 um2), exactly 2:3,
and the starting utilization is 52.9% (run r41). The starting utilization must
lie within 0.5 points of 53%, and the die's height over its width within 0.001
of 1.5.

**Pins.** Fill pins sit on the west edge and cross the west bank column on
M5 and M6. Writeback pins sit on the east edge and cross the weight buffers
on M5 to M7. West and east pins use M4 or M6, north and south pins M5 or M7,
which are the horizontal and vertical layers that reach those edges. The west
and east edges each carry 259 pins along 228 um and the north edge 82 along
152 um, so pin pitch does not limit the floorplan.

**Routing layers.** Signals route on M2 to M7. M8 and M9 belong to the NPU's
power grid.

**Power grid.** The grid uses M1 and M2 rails, M5 and M6 straps, and M7
straps as the block's supply pins, which the NPU's M8 straps cross. The macros' M4 stripes
connect up to the M5 straps. The feed model is in "Integration of the sparse
convolution engine".

Timing plan
-----------

Port budgets count from the mean clock arrival at the port registers. Every
input is driven by ``BUFx4_ASAP7_75t_R``, every output drives 10 fF and
minimum delays are 0 ps. Of each period we set aside the setup uncertainty
and 5% for the early and late derates, and what is left is the time for the
path inside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget in and out
     - left inside the block
   * - neighbour index (north)
     - ``clk``
     - 610 ps
     - 938 - 610 - 28 - 47 = 253 ps
   * - fill (west)
     - ``clk``
     - 420 ps
     - 938 - 420 - 28 - 47 = 443 ps
   * - writeback (east)
     - ``clk``
     - 375 ps
     - 938 - 375 - 28 - 47 = 488 ps
   * - register ring (south)
     - ``ring_clk``
     - 2.5 ns
     - 5,000 - 2,500 - 28 - 250 = 2,222 ps
   * - scan (south)
     - both, ``shift``
     - half the period
     - 10,000 - 5,000 - 28 - 500 = 4,472 ps

The index leaves 253 ps for an input to reach its first register, or for an
output to leave its flop and reach the pin, so the index registers sit at the
north pins. Every output leaves straight from a flop.

Inside the block each stage between macros has one job:

- macro to the register beside its pins. With the derated read of 240 ps this
  leaves 938 - 240 - 28 = 670 ps for the wire and the register's setup
  (estimate).
- register to register across the crossbar.
- weight output register to broadcast register, then to the MAC operand. The
  weight word fans out from two 167 um tall macros to 24 MACs, so it takes two
  stages.

Hold is met at FF (0.77 V, 0 C) with the 8 ps uncertainty. Synthesis uses LVT
as the primary threshold, for flops and clock buffers, with RVT and SLVT for
repair. SLVT stays at or under 32% of cells, and we aim for 20% at the
freeze to leave room for the ECO.

Kit-update ECO
--------------

The kit update is built by script from the installed kit into the build
tree. It bans every cell below x1 drive and the four-input AOI and OAI
families in all three thresholds, and raises capacitance per unit length on
M1 to M7 by 12% in the layer RC set-up and in the extraction rules.

The frozen design is built on the kit as installed. Its dont-use list is the
platform's, which already bars every cell below x1, and the flow writes it
out. Scan flops and clock gates are placed by script, and the adder map is
empty, because the stock map instantiates HAxp5 whatever the dont-use list
says (finding E5). From the first synthesis on, the flow counts the instances
that the update would ban.

Of the banned four-input families only AOI22x1, AOI211x1 and OAI22x1 exist at
x1, so these are the only banned cells that the frozen design can hold. The
ECO replaces each at its place by a same-function pair, for example AOI22x1
(0.540 um2) by AO22x1 and INVx1 (0.648 um2), so each replacement needs about
0.1 um2 more room where it stands. To leave that room, local placement density
stays below 70% in the frozen design (finding B2).

The ECO runs on the frozen routed database. Banned instances are replaced in
place, timing is repaired, and changed nets are rerouted. The outline, the
macro placement and the pins stay. Apart from the in-place replacements, at
most 10% of the instances change by name and location, about 5,000 of 50,000,
counting every neighbour that moves. The changed-instance report lists the
replacements apart from the other changes.

Each replaced AOI22 level adds 14 to 46 ps and the added capacitance about
12 ps on a 200 um crossbar route (finding B3). The frozen design's setup
slack at SS must therefore cover each endpoint's estimated ECO penalty. The
script ``checks/layout_figures.py`` estimates it in two ways and keeps the
larger.

- Along the five worst paths to each endpoint, each banned cell is replaced by
  its pair (AOI22x1 by AO22x1 and INVx1, OAI22x1 by OA22x2 and INVx1,
  AOI211x1 by AO211x2 and INVx1). The Liberty tables at the cell's own input
  slew and load give the pair's extra delay, together with what the pair's
  input capacitance changes in the stage before it and its output slew in the
  stage after it. Every net on the path adds 12% of its own delay, and its
  driver adds the delay that 12% more wire capacitance costs it. Both parts
  carry the late cell derate of 1.05.
- As a trial, every banned instance is replaced by its pair in memory, the
  wire capacitance is raised by 12%, and the whole design is timed again on
  placement estimates. The loss of slack at each endpoint is its penalty.

The path estimate reads the routed database's SPEF, and before routing both
run on placement estimates. The ECO has its own sign-off configuration with
the same limits.

``make eco_penalty`` measures what the estimates predict. It times the frozen
database and the ECO's database after replacement, before repair, each at SS
alone in a session of its own, and lists each endpoint's loss of setup slack
against both estimates, by unit, in ``build/eco/reports/penalty_compare.txt``.

Kit update
~~~~~~~~~~

``make kit_update`` runs ``flow/kit_update.py``, which reads the installed
platform in place and writes the updated kit to ``build/eco/kit``: the
Liberty files of the flow (five libraries in each of LVT, RVT and SLVT at
SS, TT and FF), ``setRC.tcl`` and ``rcx_patterns.rules``. A banned cell keeps
its group in the Liberty file with ``dont_use : true;`` added, so the frozen
netlist still reads and times against the updated kit while the tools place
no new instance of it.

A cell is below x1 drive when its drive is written ``xp``, that is xp2, xp25,
xp33, xp5, xp67 and xp75. Drives such as x1p5, x2p67 and x5p33 are above x1
and stay. The four-input AOI and OAI families are the AND-OR-invert and
OR-AND-invert families whose function has exactly four inputs. They are
banned at every drive.

.. list-table::
   :header-rows: 1

   * - family
     - function
     - drives in the kit
   * - AOI22
     - !(A1 A2 + B1 B2)
     - x1, xp33, xp5
   * - AOI211
     - !(A1 A2 + B + C)
     - x1, xp5
   * - AOI31
     - !(A1 A2 A3 + B)
     - xp33, xp67
   * - OAI22
     - !((A1 + A2)(B1 + B2))
     - x1, xp33, xp5
   * - OAI211
     - !((A1 + A2) B C)
     - xp5
   * - OAI31
     - !((A1 + A2 + A3) B)
     - xp33, xp67
   * - A2O1A1I
     - !((A1 A2 + B) C)
     - xp33
   * - O2A1O1I
     - !((A1 + A2) B + C)
     - xp33, xp5

Each threshold and corner then has 64 banned cells: 61 below x1 and AOI22x1,
AOI211x1 and OAI22x1. Families with five or more inputs (AOI221, AOI32,
AOI33, AOI222, AOI311 and the like) are not four-input families and stay
allowed where their drive allows. Of them only AOI221x1 is at x1, and the
frozen design of run r07 holds 14 instances of it. The script stops with an
error when a library lacks a cell of the table, when a cell of the table does
not have four inputs, or when another AOI or OAI cell has four inputs, so the
ban cannot silently drift from the kit.

Capacitance per unit length rises by 12% on M1 to M7, and resistance stays.
In ``setRC.tcl`` that is the ``-capacitance`` of each ``set_layer_rc -layer``
line of M1 to M7 and of the two ``set_wire_rc`` lines, whose averages stand
for wires on those layers. The extraction rules of OpenRCX hold, for each
layer, tables of wire patterns (OVER, UNDER, OVERUNDER and DIAGUNDER) whose
rows give spacing, coupling capacitance, fringe capacitance and resistance,
and RESOVER tables that give resistance alone. The script raises the
coupling and fringe columns of every table of a wire on M1 to M7 and keeps
the resistance column and the RESOVER tables. Tables of M8 and above stay,
including their capacitance down to M7. Extracted with both sets of rules,
the routed wires of ``tests/cases/eco/wires.def`` (two neighbours on each of
M2 to M7) show 1.12 times the capacitance on every net and the same
resistors. The ECO's sign-off (``signoff/sce_eco.toml``) gives the corners
the updated Liberty and rules, and the ECO's own sessions source the updated
``setRC.tcl``.

Changed instances
~~~~~~~~~~~~~~~~~

The ECO names every instance that it adds by its cause, so that the
changed-instance report can be read from the database alone.

.. list-table::
   :header-rows: 1

   * - name
     - cause
   * - ``eco_ban_<banned instance>_a``, ``_b``
     - the pair that replaces a banned instance
   * - ``eco_setup_*``
     - setup repair
   * - ``eco_hold_*``
     - hold repair
   * - ``eco_slew_*``
     - slew, capacitance and fanout repair

A resize or a removal keeps no new name, so the ECO writes each one that is
not a banned instance to ``build/eco/results/eco_causes.tsv``, one instance
and its cause (ban, setup, hold, slew or displaced) a line. An instance that
only moved, with no line there, was displaced by legalization.

``checks/eco_figures.py`` compares the ECO's database with the frozen one by
instance name, master, location and orientation. Filler, tap and decap cells
carry no logic and are left out, and fill is removed and inserted again
around every change anyway. A banned instance counts as replaced in place
when it is removed and at least one of its ``eco_ban_`` cells stands within
5 um of its origin, or when it keeps its name, gets an allowed master and
stays within 5 um. Those cells are listed apart. Every other added, removed, resized or moved
instance counts once against the 10%, which is taken of the frozen standard
cells outside the ban. The check also fails on a banned instance left in the
database, on a changed macro (name, master, location, orientation, status)
or pin (name, layer and shape), and on a change without a cause.
``checks/eco_selftest.py`` shows each failure on the layouts in
``tests/cases/eco``.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - limit
   * - placed cells
     - about 50,000 at eight lanes in the plan (synthesis near 39,000, then scan, tree and repair); the first mapping gave 67,828 cells at eight lanes and 57,872 at six, so ``LANES`` is 6, the count nearest 50,000 placed cells (runs record r01)
     - 100,000
   * - flops
     - about 8,500
     - 
   * - cell area at synthesis
     - about 5,900 um2
     - 
   * - core
     - about 152 x 228 um at 53% starting utilization
     - 3:2
   * - throughput
     - 1,728 cycles per tile group, every offset valid, no stall
     - 1,728
   * - gather latency
     - 5 cycles
     - 6
   * - port-register skew
     - ungated, main tree
     - 46.9 ps
   * - SLVT share
     - 20% at freeze
     - 32%
   * - static IR drop per rail
     - see below (estimate)
     - 3%
   * - ECO changes beyond replacements
     - local density below 70%
     - 10%

The IR budget of 3% counts from the feed points where the NPU's M8 straps
cross the block's M7 pins. At SS it is 3% of 0.63 V = 18.9 mV. The sign-off
IR analysis runs at the typical corner, whose supply is 0.7 V, so its limit
is 3% of 0.7 V = 21.0 mV. We size the grid for the tighter 18.9 mV so that the
drop holds against either supply. The macros alone draw 8 x 4 + 2 x 6 = 44 mW
(estimate), which is 44 mW / 0.0347 mm2 = 1.27 W/mm2 over the core.

Implementation results
----------------------

Measured figures are kept in the run records under runs/ and in the README.
