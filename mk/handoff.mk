# ==============================================================================
# handoff.mk
# Views handed to chip integration
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# Sign-off report that the constraints' read-back is compared with. The
# read-back fails without it, so the hand-off follows the sign-off in make
# signoff and is not part of make all.
HANDOFF_SIGNOFF_REPORT ?= build/signoff/csa/report.json

# The final results are named by absolute path, which no rule of the flow
# matches, so that the hand-off never rebuilds the layout. make signoff runs
# the flow ahead of it.
HANDOFF_FINAL := $(abspath $(RESULTS_DIR))/6_final

# Register-file views with the macro clock delay D, for every step, as the
# flow and sign-off time the macros. The kit's view lacks D, and a hand-off
# timed with it agrees with itself, so there is no fallback: each step waits
# for the check of the views below.
HANDOFF_MACRO_VIEWS ?= $(MACRO_DIR)
handoff_macro_view   = $(HANDOFF_MACRO_VIEWS)/fakeregfile_128x64_$(1).lib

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
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/csa_$(corner)_late.lib $(HANDOFF_DIR)/csa_$(corner)_early.lib)
HANDOFF_COPIES  := $(HANDOFF_DIR)/csa.gds $(HANDOFF_DIR)/csa.v $(HANDOFF_DIR)/csa.spef
HANDOFF_VIEWS   := $(HANDOFF_DIR)/csa.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
                   $(HANDOFF_DIR)/clock_arrival_table.csv $(HANDOFF_DIR)/clock_arrival_table.rst
HANDOFF_CHECKS  := $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_WORK)/readback_%.slack,$(HANDOFF_SDCS)) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(corner).txt) \
                   $(HANDOFF_WORK)/gds.txt

# View check tolerance (ps)
HANDOFF_VIEW_TOLERANCE ?= 1.0

.PHONY: handoff handoff-views handoff-tests

# Every view is built afresh, so that none stays from another layout. Beside
# other goals the views wait for the layout. Called alone, the hand-off reads
# what the flow has finished and never starts the flow.
handoff: macro-libs | $(if $(filter-out handoff,$(or $(MAKECMDGOALS),all)),$(RESULTS_DIR)/6_final.gds)
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "FAIL  hand-off view missing or empty: $$view"; exit 1; }; \
	done
	python3 scripts/handoff_compare.py --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --odb $(HANDOFF_FINAL).odb --report "$(HANDOFF_SIGNOFF_REPORT)" \
	  | tee $(HANDOFF_WORK)/compare.txt
	@grep -h '^view check' $(HANDOFF_WORK)/views_*.txt
	@grep -H '^elapsed' $(HANDOFF_WORK)/*.log
	ls -l $(HANDOFF_DIR)

# Faults that the view check, the read-back and the register-file check must
# catch, on the views of the last make handoff
handoff-tests:
	bash tests/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_FINAL).odb

# ------------------------------------------------------------------------------
# Flow lists and copies
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/flow.txt: $(HANDOFF_WORK)/macro.txt
	@mkdir -p $(@D)
	$(ORFS) $(addprefix print-,WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
	  TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER) > $@

# Every step reads flow.txt, so none runs before the register-file views pass
$(HANDOFF_WORK)/macro.txt:
	@mkdir -p $(@D)
	@rm -f $@.partial
	@$(foreach corner,$(HANDOFF_CORNERS),view=$(call handoff_macro_view,$(corner)); delay=$(macro_delay_$(corner)); \
	  test -n "$$delay" || { echo "FAIL  mk/macro.mk gives no macro clock delay at $(corner)"; exit 1; }; \
	  test -s $$view || { echo "FAIL  register-file view $$view is missing: run make macro-libs"; exit 1; }; \
	  grep -q "macro clock delay D = $$delay ps" $$view || \
	    { echo "FAIL  register-file view $$view lacks the macro clock delay D = $$delay ps: run make macro-libs"; exit 1; }; \
	  echo "register-file view $$view: D = $$delay ps" >> $@.partial;)
	@mv $@.partial $@
	@cat $@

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

# The raw view is written from the func constraints of its corner without the
# input drivers, because write_timing_model counts a clock port's driver into
# every arc, and without the case analysis of scan_en, so that it holds the
# shift paths too. The stem is CORNER.
$(HANDOFF_WORK)/raw_%.lib: $(HANDOFF_DIR)/func_%.sdc flow/scripts/handoff_lib.tcl \
                           $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*scan_en' $< > $(HANDOFF_WORK)/raw_$*.sdc
	HANDOFF_LIBS="$(call handoff_list,$(handoff_cells_$*)) $(call handoff_macro_view,$*)" \
	HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	HANDOFF_SDC=$(HANDOFF_WORK)/raw_$*.sdc HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	$(HANDOFF_TOOL) flow/scripts/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1

# A view timed in a one-instance top with the hand-off constraints of a mode
# and corner: raw_MODE_CORNER.ports for the raw view, view_MODE_CORNER.ports
# for the late and early views
define handoff_view_timing
$(HANDOFF_WORK)/$(1)_$(2)_$(3).ports: $(HANDOFF_DIR)/$(2)_$(3).sdc $(4) $(5) $(HANDOFF_DIR)/csa.lef \
    flow/scripts/handoff_model.tcl flow/scripts/handoff_ports.tcl
	HANDOFF_TECH_LEF=$$(call handoff_list,TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/csa.lef \
	HANDOFF_CELL_LIBS="$$(call handoff_list,$(handoff_cells_$(3)))" \
	HANDOFF_LATE_LIB=$(4) HANDOFF_EARLY_LIB=$(5) HANDOFF_SDC=$(HANDOFF_DIR)/$(2)_$(3).sdc \
	HANDOFF_TOP=$(HANDOFF_WORK)/$(1)_$(2)_$(3).v HANDOFF_PORTS=$$@ \
	$$(HANDOFF_TOOL) flow/scripts/handoff_model.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1
	grep '^view timed' $(HANDOFF_WORK)/$(1)_$(2)_$(3).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view_timing,raw,$(mode),$(corner),$(HANDOFF_WORK)/raw_$(corner).lib,$(HANDOFF_WORK)/raw_$(corner).lib)) \
  $(eval $(call handoff_view_timing,view,$(mode),$(corner),$(HANDOFF_DIR)/csa_$(corner)_late.lib,$(HANDOFF_DIR)/csa_$(corner)_early.lib))))

# The raw view leaves out the OCV of the constraints, so each table takes the
# largest slack that the view shows beyond the netlist in either mode
$(HANDOFF_DIR)/csa_%_late.lib $(HANDOFF_DIR)/csa_%_early.lib &: $(HANDOFF_WORK)/raw_%.lib scripts/handoff_model.py \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/raw_$(mode)_%.ports $(HANDOFF_WORK)/readback_$(mode)_%.slack)
	python3 scripts/handoff_model.py scale --corner $* --raw $< --sdc $(HANDOFF_DIR)/func_$*.sdc \
	  --flat $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/readback_$(mode)_$*.ports) \
	  --model $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/raw_$(mode)_$*.ports) \
	  --late $(HANDOFF_DIR)/csa_$*_late.lib --early $(HANDOFF_DIR)/csa_$*_early.lib \
	  | tee $(HANDOFF_WORK)/scale_$*.txt

# Abstract and Liberty read back by OpenROAD, then the views' port slack in
# both modes against the flat netlist's
$(HANDOFF_WORK)/views_%.txt: $(HANDOFF_DIR)/csa.lef $(HANDOFF_DIR)/csa_%_late.lib flow/scripts/handoff_views.tcl \
                             $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/view_$(mode)_%.ports)
	HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_DIR)/csa_$*_late.lib HANDOFF_TECH_LEF=$(call handoff_list,TECH_LEF) \
	HANDOFF_LEF=$(HANDOFF_DIR)/csa.lef HANDOFF_MAX_ROUTING_LAYER=$(call handoff_list,MAX_ROUTING_LAYER) \
	$(HANDOFF_TOOL) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1
	grep -E '^(abstract|liberty|PASS|FAIL)' $(HANDOFF_WORK)/views_$*.log
	python3 scripts/handoff_model.py check --corner $* --tolerance $(HANDOFF_VIEW_TOLERANCE) \
	  --flat $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/readback_$(mode)_$*.ports) \
	  --model $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_WORK)/view_$(mode)_$*.ports) > $@.partial \
	  || { cat $@.partial; exit 1; }
	mv $@.partial $@
	cat $@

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
	  OWN_DIR=$(HANDOFF_WORK)/own OWN_FINAL_ODB=$(HANDOFF_FINAL).odb OWN_SPEF=$(HANDOFF_FINAL).spef
	cp $(HANDOFF_WORK)/own/clock_arrival_table.csv $(HANDOFF_WORK)/own/clock_arrival_table.rst $(HANDOFF_DIR)/
