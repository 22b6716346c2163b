# ----------------------------------------------------------------------
# config.mk  Layout settings of jinju_hws for the ORFS flow
# ----------------------------------------------------------------------
# Read by the ORFS Makefile; flow/flow.mk sets the netlist, the RTL list
# and the build folder.

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_ROOT

# ======================================================================
# Design
# ======================================================================
export DESIGN_NAME         = jinju_hws
export DESIGN_NICKNAME     = jinju_hws
export PLATFORM            = asap7
export VERILOG_FILES       = $(HWS_RTL_FILES)
export SYNTH_NETLIST_FILES = $(HWS_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/jinju_hws_flow.sdc
export HWS_SDC_FILE        = $(PROJECT_ROOT)/constraints/jinju_hws_flow.sdc

# ======================================================================
# Libraries and corners
# ======================================================================
# LVT first (registers, clock tree, fill), SLVT for paths that need it.
# Setup is repaired at SS, hold at FF. The SRAMs have one typical view,
# used at both corners under a 10% derate.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast

HWS_MACROS            = fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
HWS_MACRO_LEFS        = $(foreach m,$(HWS_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
HWS_MACRO_LIBS        = $(foreach m,$(HWS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS += $(HWS_MACRO_LEFS)
export ADDITIONAL_LIBS += $(HWS_MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(HWS_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(HWS_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# ======================================================================
# Floorplan
# ======================================================================
# The floorplan hook sizes core and die from the netlist: 54% utilization
# after scan insertion and global placement, both 2:1, with the x margin
# twice the y margin. Global placement adds lockup latches, port buffers
# and timing repair, so the standard cells of the netlist after the scan
# swap, taps included, grow by HWS_CELL_GROWTH. Release 1.0 set it:
# 11,147 um2 estimated against 11,536 um2 measured in 3_3_place_gp.odb.
# Setting HWS_CORE_ROWS, HWS_CORE_SITES, HWS_MARGIN_X and HWS_MARGIN_Y
# freezes the outline. Release 2.0 kept release 1.1's outline (438 rows
# of 4380 sites, die 245.16 x 122.58 um) while utilization stayed within
# 54 +- 2%. The release-order RTL took it to 56.3% after global
# placement, so the outline was derived again from that netlist and
# frozen: 447 rows of 4470 sites make a core of 241.38 x 120.69 um, and
# margins of 4.32 and 2.16 um a die of 250.02 x 125.01 um. Emptying
# HWS_CORE_ROWS alone derives the outline again from the netlist's area,
# and the floorplan stops if that die leaves the chip's slot for the
# block (release 1.0's outline). HWS_WEST_STRIP is the free strip
# between the west core edge and the kernel descriptor pair and the
# north pins.
export HWS_SLOT_WIDTH       = 252.18
export HWS_SLOT_HEIGHT      = 126.09
export HWS_UTILIZATION      = 54
export HWS_ASPECT           = 2
export HWS_CELL_GROWTH      = 1.035
export HWS_CORE_MARGIN      = 2.16
export HWS_CORE_ROWS        = 447
export HWS_CORE_SITES       = 4470
export HWS_MARGIN_X         = 4.32
export HWS_MARGIN_Y         = 2.16
export HWS_WEST_STRIP       = 20
export PRE_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/pdn_free.tcl

# ======================================================================
# Placement
# ======================================================================
# The floorplan's fences take most of the core, and the flow's lower
# bound on density would count only the cells outside them, so the
# density is set: 0.61, what that bound gave release 1.0. regions.tcl
# releases the fences' groups before detailed placement, and keeps
# HWS_PORT_REGISTER_PAD sites free beside each port register for the
# clock tree's leaf buffers (a BUFx4 takes 7 sites).
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_ROOT)/flow/regions.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/place_checks.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PLACE_PINS_ARGS               = -exclude right:*
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.61
export TNS_END_PERCENT               = 100
export HWS_PORT_REGISTER_PAD         = 4
export HOLD_SLACK_MARGIN             = 6

# ======================================================================
# Clock tree
# ======================================================================
# The tree is built without repair. Repair follows in the post hook once
# the SRAMs hang on the tree, clk_ring has its root delay and the port
# budgets count from the tree. Hold is padded to 6 ps over the 8 ps of
# hold uncertainty, and the stage fails below HWS_HOLD_FLOOR (ps),
# since legalization after the repair takes up to a picosecond back. The
# SRAM clocks leave the tree two stages above the register leaves, and
# clk_ring arrives up to 15 ps ahead of clk_core. No delay cells follow
# the tree: a port register more than HWS_PORT_LEAF_LIMIT ps from the
# mean arrival moves to a leaf within HWS_PORT_LEAF_REACH um instead, and
# any other register more than HWS_CORE_LEAF_LIMIT ps from it to one
# within HWS_CORE_LEAF_REACH um, in HWS_LEAF_PASSES passes with at most
# HWS_LEAF_TAKE registers added to a leaf in each. Once the clock cells
# stand at strap feeds, a leaf buffer or clock gate whose registers arrive
# more than HWS_EARLY_LIMIT ps ahead of the mean, or whose earliest port
# register arrives more than HWS_PORT_EARLY_LIMIT ps ahead of it, gets a
# clock buffer of its own in front of it, in HWS_EARLY_PASSES passes.
# Every clock cell is centred within HWS_CLOCK_FEED_DISTANCE (um) of the
# rail via stacks of an M5 VDD and VSS strap, which keeps its own drop in
# the M1 and M2 rails to 0.16% of the supply (Block specification,
# Section 10).
export PRE_CTS_TCL             = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export HWS_SRAM_CLOCK_LEVELS   = 3
export HWS_RING_LATENCY_GAP    = 15
export HWS_CLOCK_FEED_DISTANCE = 1.0
export HWS_HOLD_FLOOR          = 5
export HWS_PORT_LEAF_LIMIT     = 15
export HWS_PORT_LEAF_REACH     = 30
export HWS_CORE_LEAF_LIMIT     = 30
export HWS_CORE_LEAF_REACH     = 30
export HWS_LEAF_TAKE           = 2
export HWS_LEAF_PASSES         = 1
export HWS_EARLY_LIMIT         = 30
export HWS_PORT_EARLY_LIMIT    = 20
export HWS_EARLY_PASSES        = 2

# ======================================================================
# Routing layers
# ======================================================================
# Signals and clocks stay on M2 to M7; M1 holds the cell pins and rails.
# M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ======================================================================
# Routing
# ======================================================================
# Global routing first draws the left-out M5 pair at the row end of each
# pin channel whose last pair stands more than a pitch from it, and M5
# pairs at half pitch over the SRAMs of HWS_DENSE_STRAP_SRAMS, the two
# packet buffers, whose nodes read the worst drop of the SRAMs. Its hold
# repair takes on only the ends that miss HOLD_SLACK_MARGIN.
# Detailed routing starts only from a global route without overflow and
# with setup met to within HWS_ROUTE_SETUP_LIMIT (ps) at the slow corner,
# and the stage fails on any router violation left. Hold is then repaired
# on extracted wires to HWS_ROUTED_HOLD_MARGIN (ps), and the stage fails
# on any router marker or hold miss left.
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/grt_post.tcl
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/drt_post.tcl
export HWS_ROUTE_SETUP_LIMIT  = -10
export HWS_ROUTED_HOLD_MARGIN = 3
export HWS_DENSE_STRAP_SRAMS  = u_pktbuf_lo.u_ram u_pktbuf_hi.u_ram

# ======================================================================
# Reports
# ======================================================================
# The final report's drop analysis needs M8 and M9 resistances.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/layer_rc.tcl
