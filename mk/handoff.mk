# ==============================================================================
# handoff.mk
# Views handed to chip integration
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# Sign-off report that the constraints' read-back is compared with. make
# signoff names it, since the sign-off runs after the flow and before the
# hand-off there. Without it the read-back figures stand alone.
HANDOFF_SIGNOFF_REPORT ?=

# The final results are named by absolute path, which no rule of the flow
# matches, so that the hand-off never rebuilds the layout. make all runs the
# flow ahead of it.
HANDOFF_FINAL := $(abspath $(RESULTS_DIR))/6_final

# Register-file views of each corner for every step, as the flow and sign-off
# time the macros. Those of make macro-libs are taken where they exist, the
# kit's typical view otherwise or with HANDOFF_MACRO_VIEWS empty.
HANDOFF_MACRO_VIEWS ?= build/macro
HANDOFF_MACRO_KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
handoff_macro_view   = $(or $(wildcard $(HANDOFF_MACRO_VIEWS)/fakeregfile_128x64_$(1).lib),$(HANDOFF_MACRO_KIT))

# Kit cell libraries of each corner
handoff_cells_slow    := WC_NLDM_LIB_FILES
handoff_cells_typical := TC_NLDM_LIB_FILES
handoff_cells_fast    := BC_NLDM_LIB_FILES

# A list that the flow's own make printed, expanded by the shell of a recipe
handoff_list = $$(sed -n 's/^$(1): //p' $(HANDOFF_WORK)/flow.txt)

# Each session takes one thread and about 1 GB (closure1), so four run side
# by side.
HANDOFF_JOBS ?= 4

HANDOFF_TOOL = /usr/bin/time -f 'elapsed %e s, peak memory %M KB' \
               openroad -no_init -no_splash -threads 1 -exit

HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/csa_$(corner).lib)
HANDOFF_COPIES  := $(HANDOFF_DIR)/csa.gds $(HANDOFF_DIR)/csa.v $(HANDOFF_DIR)/csa.spef
HANDOFF_VIEWS   := $(HANDOFF_DIR)/csa.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
                   $(HANDOFF_DIR)/clock_arrival_table.csv $(HANDOFF_DIR)/clock_arrival_table.rst
HANDOFF_CHECKS  := $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_WORK)/readback_%.slack,$(HANDOFF_SDCS)) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(corner).slack) \
                   $(HANDOFF_WORK)/gds.txt

.PHONY: handoff handoff-views

# Every view is built afresh, so that none stays from another layout. Under
# make all the views wait for the layout. Called alone, the hand-off reads
# what the flow has finished and never starts the flow.
handoff: | $(if $(filter-out handoff,$(or $(MAKECMDGOALS),all)),$(RESULTS_DIR)/6_final.gds)
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "FAIL  hand-off view missing or empty: $$view"; exit 1; }; \
	done
	python3 scripts/handoff_compare.py --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --odb $(HANDOFF_FINAL).odb --report $(HANDOFF_SIGNOFF_REPORT) \
	  | tee $(HANDOFF_WORK)/compare.txt
	@grep -H '^gap_' $(HANDOFF_WORK)/views_*.slack
	@grep -H '^elapsed' $(HANDOFF_WORK)/*.log
	ls -l $(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Flow lists and copies
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/flow.txt:
	@mkdir -p $(@D)
	@echo "register-file views: $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_view,$(corner)))"
	$(ORFS) $(addprefix print-,WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
	  TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER) > $@

$(HANDOFF_DIR)/csa.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/csa.v: $(HANDOFF_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/csa.spef: $(HANDOFF_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Constraints of each mode and corner
# ------------------------------------------------------------------------------

# A file holds one corner, because its port delays carry that corner's clock
# arrival inside the block. The stem is MODE_CORNER.
$(HANDOFF_DIR)/%.sdc: flow/scripts/handoff_sdc.tcl $(HANDOFF_MODES:%=constraints/%.sdc) \
                      $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef $(HANDOFF_WORK)/flow.txt
	HANDOFF_LIBS="$(call handoff_list,$(handoff_cells_$(lastword $(subst _, ,$*)))) $(call handoff_macro_view,$(lastword $(subst _, ,$*)))" \
	HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	HANDOFF_MODE_SDC=constraints/$(firstword $(subst _, ,$*)).sdc \
	HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$@ \
	$(HANDOFF_TOOL) $< > $(HANDOFF_WORK)/sdc_$*.log 2>&1
	grep -E '^(worst|reference|[0-9]+ clocks)' $(HANDOFF_WORK)/sdc_$*.log

# Read back in a fresh session on the hand-off netlist and parasitics
$(HANDOFF_WORK)/readback_%.slack: $(HANDOFF_DIR)/%.sdc flow/scripts/handoff_readback.tcl \
                                  $(HANDOFF_DIR)/csa.v $(HANDOFF_DIR)/csa.spef
	test -s $<
	HANDOFF_LEFS="$(call handoff_list,TECH_LEF) $(call handoff_list,SC_LEF) $(call handoff_list,ADDITIONAL_LEFS)" \
	HANDOFF_LIBS="$(call handoff_list,$(handoff_cells_$(lastword $(subst _, ,$*)))) $(call handoff_macro_view,$(lastword $(subst _, ,$*)))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/csa.v HANDOFF_SPEF=$(HANDOFF_DIR)/csa.spef HANDOFF_SDC=$< \
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_SLACK=$@ HANDOFF_PORTS=$(HANDOFF_WORK)/readback_$*.ports \
	$(HANDOFF_TOOL) flow/scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback_$*.log 2>&1
	test -s $@

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/csa.lef: flow/scripts/handoff_lef.tcl $(HANDOFF_FINAL).odb $(HANDOFF_WORK)/flow.txt
	HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_LEF=$@ \
	HANDOFF_MAX_ROUTING_LAYER=$(call handoff_list,MAX_ROUTING_LAYER) \
	$(HANDOFF_TOOL) $< > $(HANDOFF_WORK)/lef.log 2>&1
	grep -E '^(layers|VDD|VSS)' $(HANDOFF_WORK)/lef.log

# The view is written from the func constraints of its corner without the
# input drivers, because write_timing_model counts a clock port's driver into
# every arc.
$(HANDOFF_DIR)/csa_%.lib: $(HANDOFF_DIR)/func_%.sdc flow/scripts/handoff_lib.tcl \
                          $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef
	grep -v '^set_driving_cell' $< > $(HANDOFF_WORK)/model_$*.sdc
	HANDOFF_LIBS="$(call handoff_list,$(handoff_cells_$*)) $(call handoff_macro_view,$*)" \
	HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	HANDOFF_SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	$(HANDOFF_TOOL) flow/scripts/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1

# LEF and Liberty read back by OpenROAD, with the Liberty timed in a top
# against the flat netlist's port slack
$(HANDOFF_WORK)/views_%.slack: $(HANDOFF_DIR)/csa.lef $(HANDOFF_DIR)/csa_%.lib $(HANDOFF_WORK)/readback_func_%.slack \
                               flow/scripts/handoff_views.tcl
	HANDOFF_CORNER=$* HANDOFF_CELL_LIBS="$(call handoff_list,$(handoff_cells_$*))" \
	HANDOFF_LIB=$(HANDOFF_DIR)/csa_$*.lib HANDOFF_TECH_LEF=$(call handoff_list,TECH_LEF) \
	HANDOFF_LEF=$(HANDOFF_DIR)/csa.lef HANDOFF_MAX_ROUTING_LAYER=$(call handoff_list,MAX_ROUTING_LAYER) \
	HANDOFF_TOP=$(HANDOFF_WORK)/top_$*.v HANDOFF_SDC=$(HANDOFF_DIR)/func_$*.sdc \
	HANDOFF_FLAT_PORTS=$(HANDOFF_WORK)/readback_func_$*.ports HANDOFF_SLACK=$@ \
	$(HANDOFF_TOOL) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1
	grep -E '^(abstract|liberty|view|PASS|FAIL)' $(HANDOFF_WORK)/views_$*.log

# The kit has no layout of the register file, so its cell stays empty
$(HANDOFF_WORK)/gds.txt: $(HANDOFF_DIR)/csa.gds $(HANDOFF_DIR)/csa.lef scripts/handoff_gds.py
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $< --lef $(HANDOFF_DIR)/csa.lef \
	  --empty fakeregfile_128x64 | tee $@

# ------------------------------------------------------------------------------
# Clock arrival table
# ------------------------------------------------------------------------------

# Its sessions run four threads each, so the table starts after every other
# step has ended.
$(HANDOFF_DIR)/clock_arrival_table.csv $(HANDOFF_DIR)/clock_arrival_table.rst &: \
    | $(filter-out $(HANDOFF_DIR)/clock_arrival_table.%,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS)
	@mkdir -p $(HANDOFF_WORK)/own
	OWN_DIR=$(HANDOFF_WORK)/own $(MAKE) --no-print-directory own-clock-arrival-table \
	  OWN_DIR=$(HANDOFF_WORK)/own
	cp $(HANDOFF_WORK)/own/clock_arrival_table.csv $(HANDOFF_WORK)/own/clock_arrival_table.rst $(HANDOFF_DIR)/
