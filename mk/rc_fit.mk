# ==============================================================================
# rc_fit.mk
# Layer RC fitted to the extraction of a routed layout
# ==============================================================================

RC_FIT_DIR  ?= build/rc_fit
RC_FIT_WORK := $(RC_FIT_DIR)/work

# Inputs are named by absolute path, so that no rule of the flow rebuilds the
# layout for an analysis.
RC_FIT_FINAL    ?= $(abspath $(RESULTS_DIR))/6_final
RC_FIT_ODB      ?= $(RC_FIT_FINAL).odb
RC_FIT_SPEF     ?= $(RC_FIT_FINAL).spef
RC_FIT_SDC      ?= $(RC_FIT_FINAL).sdc
RC_FIT_GRT_ODB  ?= $(abspath $(RESULTS_DIR))/5_1_grt.odb
RC_FIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimates are timed at the slow corner
RC_FIT_MACRO_VIEW := $(MACRO_DIR)/fakeregfile_128x64_slow.lib

# The estimate before the fit is that of the flow's own file, with the clock
# wire layer that the tree is built with.
RC_FIT_BEFORE      ?= flow/scripts/layer_rc.tcl
RC_FIT_CLOCK_LAYER ?= $(shell sed -n 's/^export CLOCK_WIRE_LAYER *= *//p' flow/config.mk)

# Nets under 1 um of wire carry little but pin access. The condition number is
# that of the length-scaled least squares.
RC_FIT_OPTIONS ?= --min-length 1 --min-nets 100 --min-share 0.02 --max-condition 100

RC_FIT_TOOL = /usr/bin/time -f 'elapsed %e s, peak memory %M KB' \
              openroad -no_init -no_splash -threads 4 -exit

RC_FIT_SESSIONS := extraction placement_before placement_after global_routing_before global_routing_after

.PHONY: rc-fit rc-compare rc-compare-report rc-fit-faults

rc-fit:
	rm -rf $(RC_FIT_DIR)
	@for input in $(RC_FIT_ODB) $(RC_FIT_SPEF); do \
	  test -s $$input || { echo "FAIL  rc fit input missing or empty: $$input"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(RC_FIT_DIR)/layer_rc.tcl

# Every estimate is timed afresh against the fit just made, two sessions at a
# time.
rc-compare: rc-fit
	@for input in $(RC_FIT_SDC) $(RC_FIT_GRT_ODB) $(RC_FIT_BEFORE); do \
	  test -s $$input || { echo "FAIL  rc compare input missing or empty: $$input"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j 2 rc-compare-report

rc-compare-report: $(RC_FIT_DIR)/compare.rst
	@grep -H '^elapsed' $(RC_FIT_WORK)/*.log

# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

$(RC_FIT_WORK)/wires.tsv: scripts/rc_wires.tcl
	@mkdir -p $(@D)
	RC_FIT_ODB=$(RC_FIT_ODB) RC_FIT_WIRES=$@ \
	$(RC_FIT_TOOL) scripts/rc_wires.tcl > $(RC_FIT_WORK)/wires.log 2>&1 \
	  || { tail -3 $(RC_FIT_WORK)/wires.log; echo "FAIL  rc fit wire table, see $(RC_FIT_WORK)/wires.log"; exit 1; }
	@grep 'routed nets' $(RC_FIT_WORK)/wires.log

$(RC_FIT_DIR)/layer_rc.tcl: $(RC_FIT_WORK)/wires.tsv scripts/rc_fit.py
	python3 scripts/rc_fit.py fit --wires $< --spef $(RC_FIT_SPEF) --odb $(RC_FIT_ODB) \
	  --platform $(RC_FIT_PLATFORM) $(RC_FIT_OPTIONS) --tcl $@ --report $(RC_FIT_DIR)/fit.rst

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------

$(RC_FIT_WORK)/libs.txt:
	@mkdir -p $(@D)
	$(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p' > $@
	test -s $@

# The fitted values override the file before the fit, as in the flow
$(RC_FIT_WORK)/after.tcl: $(RC_FIT_DIR)/layer_rc.tcl
	printf 'source %s\nsource %s\n' $(abspath $(RC_FIT_BEFORE)) $(abspath $<) > $@

rc_fit_source_extraction            := extraction
rc_fit_source_placement_before      := placement
rc_fit_source_placement_after       := placement
rc_fit_source_global_routing_before := global_routing
rc_fit_source_global_routing_after  := global_routing
rc_fit_odb_global_routing_before    := $(RC_FIT_GRT_ODB)
rc_fit_odb_global_routing_after     := $(RC_FIT_GRT_ODB)
rc_fit_rc                            = $(if $(filter %_after,$(1)),$(RC_FIT_WORK)/after.tcl,$(abspath $(RC_FIT_BEFORE)))
rc_fit_spef                          = $(if $(filter extraction,$(1)),$(RC_FIT_SPEF),$(RC_FIT_WORK)/$(1).spef)

$(RC_FIT_WORK)/%.pins: scripts/rc_compare.tcl $(RC_FIT_WORK)/libs.txt $(RC_FIT_WORK)/after.tcl $(RC_FIT_MACRO_VIEW)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	RC_COMPARE_LIBS="$$(cat $(RC_FIT_WORK)/libs.txt) $(abspath $(RC_FIT_MACRO_VIEW))" \
	RC_COMPARE_ODB=$(or $(rc_fit_odb_$*),$(RC_FIT_ODB)) RC_COMPARE_SDC=$(RC_FIT_SDC) \
	RC_COMPARE_SOURCE=$(rc_fit_source_$*) RC_COMPARE_RC=$(call rc_fit_rc,$*) \
	RC_COMPARE_CLOCK_LAYER=$(RC_FIT_CLOCK_LAYER) RC_COMPARE_SPEF=$(call rc_fit_spef,$*) \
	RC_COMPARE_PINS=$@ \
	$(RC_FIT_TOOL) scripts/rc_compare.tcl > $(RC_FIT_WORK)/$*.log 2>&1 \
	  || { tail -3 $(RC_FIT_WORK)/$*.log; echo "FAIL  rc compare session $*, see $(RC_FIT_WORK)/$*.log"; exit 1; }
	@grep 'load pins of' $(RC_FIT_WORK)/$*.log | sed 's/^/$* /'

.SECONDARY: $(RC_FIT_SESSIONS:%=$(RC_FIT_WORK)/%.pins)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

rc_fit_label_placement_before      := placement before
rc_fit_label_placement_after       := placement after
rc_fit_label_global_routing_before := global route before
rc_fit_label_global_routing_after  := global route after

$(RC_FIT_DIR)/compare.rst: $(RC_FIT_SESSIONS:%=$(RC_FIT_WORK)/%.pins) scripts/rc_fit.py
	python3 scripts/rc_fit.py compare --wires $(RC_FIT_WORK)/wires.tsv --spef $(RC_FIT_SPEF) \
	  --pins $(RC_FIT_WORK)/extraction.pins \
	  $(foreach session,$(filter-out extraction,$(RC_FIT_SESSIONS)),\
	    --session "$(rc_fit_label_$(session))=$(RC_FIT_WORK)/$(session).pins,$(RC_FIT_WORK)/$(session).spef") \
	  --report $@

# ------------------------------------------------------------------------------
# Fault tests
# ------------------------------------------------------------------------------

rc-fit-faults:
	bash tests/rc_fit/run.sh
