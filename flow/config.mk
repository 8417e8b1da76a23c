# Flow settings of sce, by stage

DESIGN ?= sce
LANES ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/flow
THREADS ?= 12
PYTHON_EXE ?= python3

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT RVT SLVT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS = fakeram_256x64 fakeram7_2048x39
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_SOURCE)/$(macro).lib)
KIT = $(BUILD)/kit
lib_names = $(foreach vt,$(VTS),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
              asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS = $(addprefix $(KIT)/,$(call lib_names,SS))
FF_LIBS = $(addprefix $(KIT)/,$(call lib_names,FF))
TT_LIBS = $(addprefix $(KIT)/,$(call lib_names,TT))

# The platform's list, written out, plus DFFHQx4, which has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis
DFF_LIB = $(KIT)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD = 3.898
# clock period less uncertainty, derate and the flop's own delays
ABC_DELAY = 800
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
MIN_BUFFER = BUFx2_ASAP7_75t_L A Y

# floorplan
UTILIZATION = 0.53
ASPECT = 1.5
SITE = asap7sc7p5t
DIE_MARGIN = 2.16
MACRO_HALO = 1.08
BANK_CHANNEL = 15.12
WEIGHT_CHANNEL = 10.8
EAST_STRIP = 15.12
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
WEST_PIN_LAYER = M6
EAST_PIN_LAYER = M4
NORTH_PIN_LAYER = M5
SOUTH_PIN_LAYER = M5

# placement
# Taps, hold buffers at the SRAM pins and the clock tree add several points after placement, and the
# kit-update ECO needs local density under 70%.
PLACE_DENSITY = 0.58
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# clock tree
CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# one step of the leaf balance, about 18 ps at SS
CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# Clock gates (flow/gate_clones.tcl): each clone clocks at most GATE_GROUP_SINKS registers within
# GATE_GROUP_SPAN um, which it drives directly, so it takes the stronger cell. The tree builder sees a
# stand-in flop in each gate's place.
GATE_GROUP_SINKS = 16
GATE_GROUP_SPAN = 20
GATE_CELL = ICGx4_ASAP7_75t_L
GATE_STAND_IN = DFFHQNx1_ASAP7_75t_L
# Hold slack that the SRAM clock hang gives the SRAM inputs at every corner before repair (flow/hang_macros.tcl):
# the repair's HOLD_MARGIN and 15 ps for the routed clock wire.
SRAM_CLOCK_HOLD = 25
# The kit-update ECO replaces four-input AOI and OAI cells by slower pairs, up to about 100 ps on a path
# (design review B3). Repair after the tree asks for this much setup slack, which SLVT cells mostly give.
SETUP_MARGIN = 50
# The SRAM inputs want about 50 ps of hold at every corner. The margin covers the difference between the
# flow's extraction and sign-off's.
HOLD_MARGIN = 10

# routing
ROUTING_ADJUSTMENT = 0.25
ROUTE_ITERATIONS = 12

# post-route ECO
# The hold margin covers the difference between the flow's extraction and sign-off's. The setup reserve
# of flow/eco_reserve.tcl already stands on the paths that the kit update lengthens.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 5
# Setup margin of the single-corner views, sign-off's constraints without the reserve. The reserve of
# flow/eco_reserve.tcl leaves out the writeback's output registers, and on run r13 the kit update's wire
# penalty on two of them (17.4 ps) exceeded their slack at SS (13.6 and 16.0 ps): the ECO-penalty check
# failed by 3.7 ps. Each endpoint under this margin gets its worst path a step faster.
ECO_VIEW_SETUP_MARGIN = 20
# The kit-update ECO's views keep no reserve for a later update, only the difference between the
# extraction that its repair reads (after replacement) and sign-off's of its final database: run r14
# listed no setup endpoint under 0 ps, and sign-off read idx_ready at -0.96 ps.
ECO_KIT_VIEW_SETUP_MARGIN = 5
# Setup buffer removal (flow/eco.tcl): on the worst path to an endpoint that the views time under
# ECO_UNBUFFER_MARGIN, a buffer between one driver and one load is removed, port and hold buffers kept,
# where the load's hold slack keeps ECO_HOLD_MARGIN and ECO_UNBUFFER_HOLD_ROOM. On its first try, on
# r09's database, the frozen design's ECO picked the two hold buffers in series before each of three
# writeback registers; hold buffers have stayed since. Until run r24 the frozen ECO removed none, and
# r19's ECO-penalty check then failed on idx_ready: 9.0 ps of setup slack at SS against a wire penalty
# of 11.0 ps. Its views listed idx_ready at 12.3 ps, every cell on its worst path SLVT already, so no
# swap could mend it. Read on r19's routed database, the worst paths of the 11 endpoints that its views
# listed under 20 ps hold one buffer that the rule removes: the BUFx6f between idx_ready's AND2x4 and
# its port buffer, whose removal in the kit-update ECO (r20) gained 12 ps. The single-load buffers on
# the writeback paths are hold buffers. So the frozen ECO removes under its views' setup margin, and the
# kit-update ECO under its own.
ECO_UNBUFFER_MARGIN = $(ECO_VIEW_SETUP_MARGIN)
ECO_KIT_UNBUFFER_MARGIN = 5
ECO_UNBUFFER_HOLD_ROOM = 15
ECO_PORT_BUFFERS = ^(input|output)[0-9]+$$
# about 11 ps at FF
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# repeater for a net whose slew an SLVT driver leaves over the limit
ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_SL
# The ECO's routing rounds (flow/eco_route.sh) and the vertical strips that check each round
ECO_ROUTE_ROUNDS = 6
ECO_CHECK_STRIPS = 6
# The kit-update ECO routes thousands of nets in its first round. In run r12 a second round of 36 minutes
# took the markers on its nets only from 1,043 to 929; the line-end patches below mend corner spacing.
ECO_KIT_ROUTE_ROUNDS = 1
# Line-end patches for the corner-spacing markers that the ECO's routing leaves (flow/eco_patch.sh): the
# overlaps along the track that the candidates make (nm), and the tiles of their check (um)
PATCH_OVERLAPS = 10 24
PATCH_TILE = 30
# The clean-up of the markers that the patches leave, in both levels (eco/kit_reroute.sh): its routing
# rounds, the box of the check that confirms each marker (um; in run r20's database, 3 um confirmed the
# 16 markers that sign-off found, and 6 um also 7 at the checker's tile edges), and the distance from a
# marker within which every signal net is routed again besides the nets that it names (um; in r20's
# database 1 um released 546 nets, whose new wires made about 300 corner-spacing markers, and 0 released
# 11).
ECO_KIT_REROUTE_ROUNDS = 3
REROUTE_BOX = 3
REROUTE_HALO = 0
# How far the clean-up may move the clock arrival at a sink below a clock net that it routes again (ps, at
# SS and FF, late and early). A shift moves the hold slack of the paths into the sink by as much, and the
# repair leaves each hold path ECO_HOLD_MARGIN (5 ps). Run r30's clean-up moved the 454 sinks below
# clknet_5_9_0_clk by up to +2.3 ps (eco/clock_arrivals.tcl on its databases before and after), and its
# kit-update ECO signed off with that (hold +5.0 ps at FF).
ECO_CLOCK_SHIFT_LIMIT = 4

# final
# Filler and decap of each threshold, since a filler has to match the implant of the rows it fills.
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
               DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(FILL_CELLS)
