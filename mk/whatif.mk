# ==============================================================================
# whatif.mk
# Macro paths with register-file views scaled per corner
# ==============================================================================

WHATIF_DIR     ?= build/whatif
WHATIF_WORK    := $(WHATIF_DIR)/work
WHATIF_MODES   := func shift
WHATIF_CORNERS := slow fast
WHATIF_MACRO   := fakeregfile_128x64
WHATIF_JOBS    ?= 3

# The final results are named by absolute path, so that no rule of the flow
# rebuilds the layout for an analysis.
WHATIF_FINAL ?= $(abspath $(RESULTS_DIR))/6_final
WHATIF_ODB   := $(WHATIF_FINAL).odb
WHATIF_SPEF  := $(WHATIF_FINAL).spef

whatif_cells_slow := WC_NLDM_LIB_FILES
whatif_cells_fast := BC_NLDM_LIB_FILES
whatif_list        = $$(sed -n 's/^$(1): //p' $(WHATIF_WORK)/flow.txt)
whatif_mode        = $(firstword $(subst _, ,$(1)))
whatif_corner      = $(lastword $(subst _, ,$(1)))

WHATIF_TOOL = /usr/bin/time -f 'elapsed %e s, peak memory %M KB' \
              openroad -no_init -no_splash -threads 1 -exit

WHATIF_SESSIONS := $(foreach mode,$(WHATIF_MODES),$(foreach corner,$(WHATIF_CORNERS),$(mode)_$(corner)))
WHATIF_REPORT   := $(WHATIF_DIR)/macro_whatif.rst

.PHONY: macro-whatif macro-whatif-report macro-whatif-faults

# Every report is written afresh, so that none stays from another layout
macro-whatif: macro-libs
	rm -rf $(WHATIF_DIR)
	@for input in $(WHATIF_ODB) $(WHATIF_SPEF); do \
	  test -s $$input || { echo "FAIL  macro what-if input missing or empty: $$input"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(WHATIF_JOBS) macro-whatif-report

macro-whatif-report: $(WHATIF_REPORT)
	@grep -H '^elapsed' $(WHATIF_WORK)/*.log

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(WHATIF_WORK)/flow.txt:
	@mkdir -p $(@D)
	$(ORFS) $(addprefix print-,$(whatif_cells_slow) $(whatif_cells_fast)) > $@

$(WHATIF_DIR)/ratio.txt: scripts/macro_whatif.py
	python3 scripts/macro_whatif.py ratio $(dir $(MACRO_KIT_VIEW)) $@

$(WHATIF_DIR)/$(WHATIF_MACRO)_%.lib: $(WHATIF_DIR)/ratio.txt $(MACRO_KIT_VIEW) mk/macro.mk
	python3 scripts/macro_whatif.py view $(MACRO_KIT_VIEW) $< $* $(macro_delay_$*) $@

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

# The stem is MODE_CORNER. The session with the sign-off views times the
# what-if's paths again between the same pins.
$(WHATIF_WORK)/whatif_%.paths: scripts/macro_whatif.tcl $(WHATIF_WORK)/flow.txt \
                               $(WHATIF_CORNERS:%=$(WHATIF_DIR)/$(WHATIF_MACRO)_%.lib)
	WHATIF_LIBS="$(call whatif_list,$(whatif_cells_$(call whatif_corner,$*))) $(WHATIF_DIR)/$(WHATIF_MACRO)_$(call whatif_corner,$*).lib" \
	WHATIF_VIEW=whatif WHATIF_SAME= \
	WHATIF_ODB=$(WHATIF_ODB) WHATIF_SPEF=$(WHATIF_SPEF) WHATIF_MODE_SDC=constraints/$(call whatif_mode,$*).sdc \
	WHATIF_MACRO=$(WHATIF_MACRO) WHATIF_PATHS=$@ \
	$(WHATIF_TOOL) scripts/macro_whatif.tcl > $(WHATIF_WORK)/whatif_$*.log 2>&1
	grep -E '^(launched|captured|[0-9]+ (macros|drivers))' $(WHATIF_WORK)/whatif_$*.log | sed 's/^/whatif $* /'

# Kept for the report and the fault tests, though make builds them on the way
.SECONDARY: $(WHATIF_SESSIONS:%=$(WHATIF_WORK)/whatif_%.paths)

$(WHATIF_WORK)/signoff_%.paths: $(WHATIF_WORK)/whatif_%.paths $(MACRO_VIEWS)
	WHATIF_LIBS="$(call whatif_list,$(whatif_cells_$(call whatif_corner,$*))) $(MACRO_DIR)/$(WHATIF_MACRO)_$(call whatif_corner,$*).lib" \
	WHATIF_VIEW=signoff WHATIF_SAME=$< \
	WHATIF_ODB=$(WHATIF_ODB) WHATIF_SPEF=$(WHATIF_SPEF) WHATIF_MODE_SDC=constraints/$(call whatif_mode,$*).sdc \
	WHATIF_MACRO=$(WHATIF_MACRO) WHATIF_PATHS=$@ \
	$(WHATIF_TOOL) scripts/macro_whatif.tcl > $(WHATIF_WORK)/signoff_$*.log 2>&1
	grep -E '^(launched|captured|[0-9]+ paths)' $(WHATIF_WORK)/signoff_$*.log | sed 's/^/signoff $* /'

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

$(WHATIF_REPORT): $(WHATIF_SESSIONS:%=$(WHATIF_WORK)/signoff_%.paths) scripts/macro_whatif.py
	python3 scripts/macro_whatif.py report --dir $(WHATIF_WORK) --modes $(WHATIF_MODES) \
	  --corners $(WHATIF_CORNERS) --delays $(foreach corner,$(WHATIF_CORNERS),$(corner)=$(macro_delay_$(corner))) \
	  --ratio $(WHATIF_DIR)/ratio.txt --kit-view $(MACRO_KIT_VIEW) --odb $(WHATIF_ODB) --spef $(WHATIF_SPEF) \
	  --output $@

# ------------------------------------------------------------------------------
# Fault tests
# ------------------------------------------------------------------------------

# Bad inputs next to the reports of a good run of make macro-whatif
macro-whatif-faults:
	bash tests/whatif/run.sh

# ------------------------------------------------------------------------------
# Placement estimate
# ------------------------------------------------------------------------------

# The worst macro path of each kind on a placed database at the slow corner,
# with the sign-off view and with the what-if view, from placement parasitics
# and ideal clocks. An estimate to judge a change of the slice before the
# route; make macro-whatif stays the measure on the final layout.
PATHS_DIR ?= build/macro_paths
PATHS_ODB ?= $(RESULTS_DIR)/3_place.odb

.PHONY: macro-paths

macro-paths: macro-libs
	@test -s $(PATHS_ODB) || { echo "FAIL  placed database missing or empty: $(PATHS_ODB)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	$(MAKE) --no-print-directory WHATIF_DIR=$(PATHS_DIR) $(PATHS_DIR)/work/flow.txt $(PATHS_DIR)/$(WHATIF_MACRO)_slow.lib
	@for view in signoff whatif; do \
	  macro_lib=$(MACRO_DIR)/$(WHATIF_MACRO)_slow.lib; \
	  if [ $$view = whatif ]; then macro_lib=$(PATHS_DIR)/$(WHATIF_MACRO)_slow.lib; fi; \
	  PATHS_LIBS="$$(sed -n 's/^WC_NLDM_LIB_FILES: //p' $(PATHS_DIR)/work/flow.txt) $$macro_lib" \
	  PATHS_ODB=$(PATHS_ODB) PATHS_SDC=constraints/func.sdc PATHS_TAG=$$view \
	  PATHS_LAYER_RC=flow/scripts/layer_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/macro_paths.tcl > $(PATHS_DIR)/$$view.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/$$view.log; echo "FAIL  macro paths, $$view view"; exit 1; }; \
	  grep '^PATHS' $(PATHS_DIR)/$$view.log; \
	done
