# ==============================================================================
# Makefile
# Build targets of the Timberline-CSA block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_SDC  ?= constraints/flow.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

FLOW_DIR    ?= build/flow
STAMP_DIR   := $(FLOW_DIR)/stamps
RESULTS_DIR := $(FLOW_DIR)/results/asap7/csa/base
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/csa/base
LOGS_DIR    := $(FLOW_DIR)/logs/asap7/csa/base

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
        FLOW_VARIANT=base \
        NUM_CORES=$(NUM_CORES) \
        VERILOG_FILES="$(abspath $(RTL_FILES))" \
        SDC_FILE=$(abspath $(FLOW_SDC)) \
        DONT_USE_CELLS="$(DONT_USE_CELLS)"

.DEFAULT_GOAL := all

.PHONY: all synth floorplan ci-place place place-image route-image cts route eco final gds flow-clean FORCE

all: place place-image gds route-image

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its stage's input files and settings, and is
# rewritten only when that hash changes. Stages depend on stamps rather than on
# the inputs themselves, so a checkout that only touches dates reruns nothing.
# A section runs to the next title, and the last one to the end of the file,
# so the sections of the later stages stand ahead of Synthesis in config.mk.

config_section = awk '/^\# [A-Z][a-z]+( [a-z]+)*$$/ {keep = (substr($$0, 3) == "$(1)")} keep' flow/config.mk

SYNTH_INPUTS     = $(RTL_FILES) $(FLOW_SDC) flow/scripts/synth_keep.tcl flow/scripts/synth.tcl
FLOORPLAN_INPUTS = scripts/macro_lib.py scripts/macro_whatif.py mk/macro.mk \
                   flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl \
                   flow/scripts/pins.tcl flow/scripts/macros.tcl \
                   flow/scripts/blockages.tcl flow/scripts/taps.tcl \
                   flow/scripts/spares.tcl flow/scripts/pdn.tcl flow/scripts/layer_rc.tcl
PLACE_INPUTS     = flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/resize.tcl \
                   flow/scripts/timing_report.tcl
CTS_INPUTS       = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/cts_balance.tcl \
                   flow/scripts/cts_fabric.tcl flow/scripts/clock_sinks.tcl flow/scripts/timing_report.tcl \
                   $(FLOW_SDC)
ROUTE_INPUTS     = flow/scripts/route_global.tcl flow/scripts/route_timing.tcl flow/scripts/route_clock.tcl \
                   flow/scripts/clock_sinks.tcl flow/scripts/route_report.tcl
ECO_INPUTS       = flow/scripts/eco.tcl flow/scripts/route_report.tcl $(FLOW_SDC)
FINAL_INPUTS     = flow/scripts/final_corners.tcl flow/scripts/route_report.tcl
CHANGE_INPUTS    = $(sort $(wildcard eco/*.tcl eco/*.py eco/$(CHANGE_NAME)_rtl.patch)) \
                   mk/change.mk mk/held_route.mk constraints/func.sdc constraints/shift.sdc

SYNTH_SETTINGS     = $(DONT_USE_CELLS) | $(shell yosys -V)
FLOORPLAN_SETTINGS = $(shell openroad -version)
PLACE_SETTINGS     = $(shell openroad -version)
CTS_SETTINGS       = $(shell openroad -version)
ROUTE_SETTINGS     = $(shell openroad -version)
ECO_SETTINGS       = $(shell openroad -version)
FINAL_SETTINGS     = $(shell openroad -version) | $(shell klayout -v)
CHANGE_SETTINGS    = $(shell openroad -version) | $(shell klayout -v)

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(STAGE)_INPUTS); \
	   $(call config_section,Design); \
	   $(call config_section,$(SECTION)); \
	   echo '$($(STAGE)_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMP_DIR)/synth.sha:     STAGE = SYNTH
$(STAMP_DIR)/synth.sha:     SECTION = Synthesis
$(STAMP_DIR)/floorplan.sha: STAGE = FLOORPLAN
$(STAMP_DIR)/floorplan.sha: SECTION = Floorplan
$(STAMP_DIR)/place.sha:     STAGE = PLACE
$(STAMP_DIR)/place.sha:     SECTION = Placement
$(STAMP_DIR)/cts.sha:       STAGE = CTS
$(STAMP_DIR)/cts.sha:       SECTION = Clock tree
$(STAMP_DIR)/route.sha:     STAGE = ROUTE
$(STAMP_DIR)/route.sha:     SECTION = Routing
$(STAMP_DIR)/eco.sha:       STAGE = ECO
$(STAMP_DIR)/eco.sha:       SECTION = Repair after routing
$(STAMP_DIR)/final.sha:     STAGE = FINAL
$(STAMP_DIR)/final.sha:     SECTION = Finishing
$(STAMP_DIR)/change.sha:    STAGE = CHANGE
$(STAMP_DIR)/change.sha:    SECTION = Finishing

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(RESULTS_DIR)/1_synth.odb

# Every stage from the synthesized database on reads the macro views with D
$(RESULTS_DIR)/1_synth.odb: $(STAMP_DIR)/synth.sha | macro-libs
	rm -f $(RESULTS_DIR)/1_* $(RESULTS_DIR)/clock_period.txt
	$(ORFS) $(abspath $(RESULTS_DIR))/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v
	grep -E 'Chip area|cells$$' $(REPORTS_DIR)/synth_stat.txt | tail -3

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.odb $(STAMP_DIR)/floorplan.sha | macro-libs
	rm -f $(RESULTS_DIR)/2_*
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# CI stops after global placement
ci-place: $(RESULTS_DIR)/3_3_place_gp.odb

place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_3_place_gp.odb: $(RESULTS_DIR)/2_floorplan.odb $(STAMP_DIR)/place.sha
	rm -f $(RESULTS_DIR)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_3_place_gp.odb
	rm -f $(RESULTS_DIR)/3_4_* $(RESULTS_DIR)/3_5_* $(RESULTS_DIR)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place-image: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(RESULTS_DIR)/3_place.odb flow/scripts/image.tcl
	IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -exit flow/scripts/image.tcl \
	    > $(LOGS_DIR)/place_image.log 2>&1
	@grep '^IMAGE_UNIT' $(LOGS_DIR)/place_image.log
	@ls -l $@

route-image: $(FLOW_DIR)/route.png

$(FLOW_DIR)/route.png: $(RESULTS_DIR)/6_final.odb flow/scripts/image.tcl
	IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -exit flow/scripts/image.tcl \
	    > $(LOGS_DIR)/route_image.log 2>&1
	@grep '^IMAGE_UNIT' $(LOGS_DIR)/route_image.log
	@ls -l $@

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(STAMP_DIR)/cts.sha
	rm -f $(RESULTS_DIR)/4_*
	$(ORFS) do-4_1_cts do-4_cts

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(RESULTS_DIR)/5_2_route.odb

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/4_cts.odb $(STAMP_DIR)/route.sha
	rm -f $(RESULTS_DIR)/5_*
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route

# ------------------------------------------------------------------------------
# Repair after routing
# ------------------------------------------------------------------------------

# The repair runs on the routed database, with extracted parasitics, in the
# hook ahead of the filler cells (flow/scripts/eco.tcl). The first run plans
# the swaps, and its database is dropped; the second makes them.
ECO_SWAPS := $(abspath $(RESULTS_DIR))/5_3_eco_swaps.tcl

eco: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_2_route.odb $(STAMP_DIR)/eco.sha
	rm -f $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	ECO_STEP=plan ECO_SWAPS=$(ECO_SWAPS) $(ORFS) do-5_3_fillcell
	rm -f $(RESULTS_DIR)/5_3_fillcell.odb
	ECO_STEP=apply ECO_SWAPS=$(ECO_SWAPS) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

final: $(RESULTS_DIR)/6_final.odb

gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb $(STAMP_DIR)/final.sha
	rm -f $(RESULTS_DIR)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb
	$(ORFS) do-gds
	@ls -l $@

flow-clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports \
	       $(FLOW_DIR)/objects $(STAMP_DIR)

FORCE:

# ------------------------------------------------------------------------------
# Other stages and checks
# ------------------------------------------------------------------------------

-include mk/*.mk
