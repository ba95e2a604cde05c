# ==============================================================================
# config.mk
# Flow settings of the own_small test block
# ==============================================================================

SMALL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))

export PLATFORM        = asap7
export DESIGN_NAME     = own_small
export DESIGN_NICKNAME = own_small

export VERILOG_FILES = $(SMALL_DIR)/own_small.sv
export SDC_FILE      = $(SMALL_DIR)/own_small.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNER            = WC
export ASAP7_USE_VT      = RVT SLVT
export HOLD_SLACK_MARGIN = 60

export DIE_AREA          = 0 0 60 60
export CORE_AREA         = 2 2 58 58
export PDN_TCL           = $(PLATFORM_DIR)/openRoad/pdn/BLOCKS_grid_strategy.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PLACE_DENSITY     = 0.40

# The macros' supply pins are left off the grid, so the final report's
# grid analysis is skipped.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
