# ==============================================================================
# config.mk
# OpenROAD flow settings of the csa block
# ==============================================================================

PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))..)
export HOOK_DIR   := $(PROJECT_DIR)/flow/scripts
export MACRO_NAME := fakeregfile_128x64

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = csa
export DESIGN_NICKNAME = csa

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export GDS_ALLOW_EMPTY = fake.*

# The kit has one typical view of the macro, which synthesis reads. Timing
# reads a view per corner with the macro clock delay D inside, built by
# make macro-libs. At the slow corner the flow reads the macro's arcs scaled
# like the kit's flops, so that its repairs leave the slice loops the margin
# that such a register file needs (runs/loop1.rst).
export MACRO_VIEW_DIR    = $(PROJECT_DIR)/build/macro
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_VIEW_DIR)/$(MACRO_NAME)_slow_scaled.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_VIEW_DIR)/$(MACRO_NAME)_fast.lib
export HOLD_SLACK_MARGIN = 10

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export LAYER_PARASITICS_FILE = $(HOOK_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The timing repair after the tree reads the flow constraints again, by the
# name below, because the flow unsets SDC_FILE before it gets there.
export FLOW_SDC_FILE := $(SDC_FILE)

export CLOCK_WIRE_LAYER       = M5
export FABRIC_DELAY_CELL      = BUFx2_ASAP7_75t_L

# Macro clock delay D at the slow corner (ps), from the specification
export MACRO_CLOCK_DELAY_SLOW = 140
export CLOCK_VT               = SL
export CLOCK_BALANCE_CELL     = BUFx12_ASAP7_75t_SL
export MACRO_CLOCK_CELL       = BUFx24_ASAP7_75t_SL
export CLOCK_BALANCE_STEP     = 25
export CLOCK_BALANCE_WINDOW   = 40
export CLOCK_GATE_TILE        = 50
export CLOCK_LEAF_SLEW        = 55
export CLOCK_LEAF_TILE        = 25
# Register tree above its leaf buffers (floorplan document, section 8.1)
export CLOCK_TOP_FANOUT       = 4
export CLOCK_TOP_SPAN         = 40
export CLOCK_TOP_REACH        = 30
export CLOCK_TWIN_SLEW        = 54
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_max_diameter 25 -sink_clustering_size 12 \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
                                -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

export PRE_CTS_TCL  = $(HOOK_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(HOOK_DIR)/cts_post.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export CLOCK_ROUTING_LAYERS   = M5-M7
export ROUTE_SLEW_MARGIN      = 20
export ROUTE_WIDE_SLEW_MARGIN = 30
export ROUTE_SETUP_MARGIN     = 40
export ROUTE_HOLD_MARGIN      = 20
export CLOCK_GATE_SLEW        = 35

export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/route_timing.tcl

# ------------------------------------------------------------------------------
# Repair after routing
# ------------------------------------------------------------------------------

export PRE_FILLCELL_TCL = $(HOOK_DIR)/eco.tcl

# Setup margin of the threshold swaps (ps). The routed slack of one commit
# differed by up to 1.2 ps between machines (repeat9), and the queue's drain
# select reads close to zero after the slices are mapped apart (runs/loop1.rst).
export ROUTED_SETUP_MARGIN = 20

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(HOOK_DIR)/final_corners.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_CANONICALIZE_TCL = $(HOOK_DIR)/synth_keep.tcl
export SYNTH_SCRIPT           = $(HOOK_DIR)/synth.tcl
export SYNTH_MAP_APART        = csa_bank_slice*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at the RTL freeze, 2:1 at 53% starting utilization
export FLOORPLAN_UTILIZATION = 53
export DIE_AREA              = 0 0 210.06 105.03
export CORE_AREA             = 2.16 2.16 207.90 102.87
export MACRO_CHANNEL_WIDTH   = 14.0
export WEST_BAND_WIDTH       = 30.0
export EAST_BAND_WIDTH       = 50.0

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Spare-cell islands, fixed before global placement (floorplan document,
# section 11)
export SPARE_PITCH        = 30
export SPARE_CLEARANCE    = 6
export SPARE_CELL_SUFFIX  = ASAP7_75t_L
export SPARE_ISLAND_CELLS = NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 INVx1 INVx1 AOI21xp5 OAI21xp5 \
                            XNOR2xp5 AO22x1 BUFx4f SDFHx1 SDFHx1 TIEHIx1 TIELOx1

export PRE_FLOORPLAN_TCL    = $(HOOK_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(HOOK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOK_DIR)/blockages.tcl
export TAPCELL_TCL          = $(HOOK_DIR)/taps.tcl
export PDN_TCL              = $(HOOK_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(HOOK_DIR)/resize.tcl
