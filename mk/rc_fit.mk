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

# The estimate before the fit is that of the flow's own file. The clock tree
# was sized on the M5 layer values until run rcfit2, so the estimates before
# the fit can be timed that way too.
RC_FIT_BEFORE             ?= flow/scripts/layer_rc.tcl
RC_FIT_BEFORE_CLOCK_LAYER ?=

# Nets under 1 um of wire carry little but pin access. The condition number is
# that of the length-scaled least squares.
RC_FIT_OPTIONS ?= --min-length 1 --min-nets 100 --min-share 0.02 --max-condition 100

# The placement values are fitted on the nets that decide timing, since a
# single value per um cannot follow the vias of short nets.
RC_FIT_ESTIMATE_OPTIONS ?= --placement-length 25 --route-length 1 --min-share 0.01 --max-condition 100

RC_FIT_TOOL = /usr/bin/time -f 'elapsed %e s, peak memory %M KB' \
              openroad -no_init -no_splash -threads 4 -exit

RC_FIT_SESSIONS := extraction placement_platform placement_before placement_after \
                   global_routing_platform global_routing_before global_routing_after

.PHONY: rc-fit rc-compare rc-compare-report rc-fit-faults

rc-fit:
	rm -rf $(RC_FIT_DIR)
	@for input in $(RC_FIT_ODB) $(RC_FIT_SPEF) $(RC_FIT_SDC) $(RC_FIT_GRT_ODB); do \
	  test -s $$input || { echo "FAIL  rc fit input missing or empty: $$input"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j 2 $(RC_FIT_DIR)/layer_rc.tcl $(RC_FIT_DIR)/physical.tcl

# Every estimate is timed afresh against the fit just made, two sessions at a
# time.
rc-compare: rc-fit
	@test -s $(RC_FIT_BEFORE) || { echo "FAIL  rc compare input missing or empty: $(RC_FIT_BEFORE)"; exit 1; }
	$(MAKE) --no-print-directory -j 2 rc-compare-report

rc-compare-report: $(RC_FIT_DIR)/compare.rst
	@grep -H '^elapsed' $(RC_FIT_WORK)/*.log

# ------------------------------------------------------------------------------
# Routed wire
# ------------------------------------------------------------------------------

$(RC_FIT_WORK)/wires.tsv: scripts/rc_wires.tcl
	@mkdir -p $(@D)
	RC_FIT_ODB=$(RC_FIT_ODB) RC_FIT_WIRES=$@ \
	$(RC_FIT_TOOL) scripts/rc_wires.tcl > $(RC_FIT_WORK)/wires.log 2>&1 \
	  || { tail -3 $(RC_FIT_WORK)/wires.log; echo "FAIL  rc fit wire table, see $(RC_FIT_WORK)/wires.log"; exit 1; }
	@grep 'routed nets' $(RC_FIT_WORK)/wires.log

# Physical values of the routed wire, kept for reference
$(RC_FIT_DIR)/physical.tcl: $(RC_FIT_WORK)/wires.tsv scripts/rc_fit.py
	python3 scripts/rc_fit.py fit --wires $< --spef $(RC_FIT_SPEF) --odb $(RC_FIT_ODB) \
	  --platform $(RC_FIT_PLATFORM) $(RC_FIT_OPTIONS) --tcl $@ --report $(RC_FIT_DIR)/physical.rst

$(RC_FIT_WORK)/libs.txt:
	@mkdir -p $(@D)
	$(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p' > $@
	test -s $@

# ------------------------------------------------------------------------------
# Wire seen by the estimates
# ------------------------------------------------------------------------------

rc_fit_lengths_odb_placement      := $(RC_FIT_ODB)
rc_fit_lengths_odb_global_routing := $(RC_FIT_GRT_ODB)

$(RC_FIT_WORK)/%.tsv: scripts/rc_lengths.tcl scripts/rc_fit.py $(RC_FIT_WORK)/wires.tsv $(RC_FIT_WORK)/libs.txt $(RC_FIT_MACRO_VIEW)
	RC_LENGTHS_LIBS="$$(cat $(RC_FIT_WORK)/libs.txt) $(abspath $(RC_FIT_MACRO_VIEW))" \
	RC_LENGTHS_ODB=$(rc_fit_lengths_odb_$*) RC_LENGTHS_SDC=$(RC_FIT_SDC) \
	RC_LENGTHS_SOURCE=$* RC_LENGTHS_DIR=$(RC_FIT_WORK)/$*_probes \
	$(RC_FIT_TOOL) scripts/rc_lengths.tcl > $(RC_FIT_WORK)/$*_probes.log 2>&1 \
	  || { tail -3 $(RC_FIT_WORK)/$*_probes.log; echo "FAIL  rc fit probes of $*, see $(RC_FIT_WORK)/$*_probes.log"; exit 1; }
	python3 scripts/rc_fit.py lengths --source $* --probes $(RC_FIT_WORK)/$*_probes \
	  --wires $(RC_FIT_WORK)/wires.tsv --out $@
	rm -rf $(RC_FIT_WORK)/$*_probes

# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

# Totals of each net against the estimate's own wire, then the resistance of
# each estimate scaled to the extraction's wire delay. The route goes first,
# since the placement estimate takes its pin vias from the via values.
$(RC_FIT_WORK)/totals.tcl: $(RC_FIT_WORK)/placement.tsv $(RC_FIT_WORK)/global_routing.tsv scripts/rc_fit.py
	python3 scripts/rc_fit.py estimates --placement $(RC_FIT_WORK)/placement.tsv \
	  --route $(RC_FIT_WORK)/global_routing.tsv --spef $(RC_FIT_SPEF) --platform $(RC_FIT_PLATFORM) \
	  $(RC_FIT_ESTIMATE_OPTIONS) --tcl $@ --report $(RC_FIT_WORK)/totals.rst

$(RC_FIT_WORK)/route.tcl: $(RC_FIT_WORK)/global_routing_totals.pins $(RC_FIT_WORK)/extraction.pins
	python3 scripts/rc_fit.py calibrate --estimate global_routing --wires $(RC_FIT_WORK)/wires.tsv \
	  --pins $(RC_FIT_WORK)/extraction.pins --session $< --values $(RC_FIT_WORK)/totals.tcl \
	  --out $@ --report $(RC_FIT_WORK)/route.rst

$(RC_FIT_WORK)/placement.tcl: $(RC_FIT_WORK)/placement_totals.pins $(RC_FIT_WORK)/extraction.pins
	python3 scripts/rc_fit.py calibrate --estimate placement --wires $(RC_FIT_WORK)/wires.tsv \
	  --pins $(RC_FIT_WORK)/extraction.pins --session $< --values $(RC_FIT_WORK)/route.tcl \
	  --classes $(RC_FIT_WORK)/placement.tsv \
	  --out $@ --report $(RC_FIT_WORK)/placement.rst

# The placement estimate's wire delay does not follow its resistance exactly
# (on closure16 a signal factor of 1.469 gave 0.966 of the extraction), so a
# second pass takes the rest.
$(RC_FIT_DIR)/layer_rc.tcl: $(RC_FIT_WORK)/placement_check.pins $(RC_FIT_WORK)/extraction.pins
	python3 scripts/rc_fit.py calibrate --estimate placement --wires $(RC_FIT_WORK)/wires.tsv \
	  --pins $(RC_FIT_WORK)/extraction.pins --session $< --values $(RC_FIT_WORK)/placement.tcl \
	  --classes $(RC_FIT_WORK)/placement.tsv \
	  --out $@ --report $(RC_FIT_WORK)/placement_check.rst --title "Placement delay calibration, second pass"
	cat $(RC_FIT_WORK)/totals.rst $(RC_FIT_WORK)/route.rst $(RC_FIT_WORK)/placement.rst \
	  $(RC_FIT_WORK)/placement_check.rst > $(RC_FIT_DIR)/fit.rst

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------

# Each layer file is sourced after the one before the fit, as in the flow
$(RC_FIT_WORK)/totals_rc.tcl: $(RC_FIT_WORK)/totals.tcl
	printf 'source %s\nsource %s\n' $(abspath $(RC_FIT_BEFORE)) $(abspath $<) > $@

$(RC_FIT_WORK)/route_rc.tcl: $(RC_FIT_WORK)/route.tcl
	printf 'source %s\nsource %s\n' $(abspath $(RC_FIT_BEFORE)) $(abspath $<) > $@

$(RC_FIT_WORK)/placement_rc.tcl: $(RC_FIT_WORK)/placement.tcl
	printf 'source %s\nsource %s\n' $(abspath $(RC_FIT_BEFORE)) $(abspath $<) > $@

$(RC_FIT_WORK)/after.tcl: $(RC_FIT_DIR)/layer_rc.tcl
	printf 'source %s\nsource %s\n' $(abspath $(RC_FIT_BEFORE)) $(abspath $<) > $@

rc_fit_source = $(if $(filter extraction,$(1)),extraction,$(if $(filter placement_%,$(1)),placement,global_routing))
rc_fit_grt    = $(filter global_routing_%,$(1))
rc_fit_spef   = $(if $(filter extraction,$(1)),$(RC_FIT_SPEF),$(RC_FIT_WORK)/$(1).spef)
rc_fit_rc     = $(strip \
  $(if $(filter %_platform,$(1)),$(abspath $(RC_FIT_PLATFORM)), \
  $(if $(filter %_before,$(1)),$(abspath $(RC_FIT_BEFORE)), \
  $(if $(filter global_routing_totals,$(1)),$(RC_FIT_WORK)/totals_rc.tcl, \
  $(if $(filter placement_totals,$(1)),$(RC_FIT_WORK)/route_rc.tcl, \
  $(if $(filter placement_check,$(1)),$(RC_FIT_WORK)/placement_rc.tcl, \
  $(RC_FIT_WORK)/after.tcl))))))
rc_fit_clock  = $(if $(filter %_platform %_before,$(1)),$(RC_FIT_BEFORE_CLOCK_LAYER))

$(RC_FIT_WORK)/global_routing_totals.pins: $(RC_FIT_WORK)/totals_rc.tcl
$(RC_FIT_WORK)/placement_totals.pins: $(RC_FIT_WORK)/route_rc.tcl
$(RC_FIT_WORK)/placement_check.pins: $(RC_FIT_WORK)/placement_rc.tcl
$(RC_FIT_WORK)/placement_after.pins $(RC_FIT_WORK)/global_routing_after.pins: $(RC_FIT_WORK)/after.tcl

$(RC_FIT_WORK)/%.pins: scripts/rc_compare.tcl $(RC_FIT_WORK)/libs.txt $(RC_FIT_MACRO_VIEW)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	RC_COMPARE_LIBS="$$(cat $(RC_FIT_WORK)/libs.txt) $(abspath $(RC_FIT_MACRO_VIEW))" \
	RC_COMPARE_ODB=$(if $(call rc_fit_grt,$*),$(RC_FIT_GRT_ODB),$(RC_FIT_ODB)) RC_COMPARE_SDC=$(RC_FIT_SDC) \
	RC_COMPARE_SOURCE=$(call rc_fit_source,$*) RC_COMPARE_RC=$(call rc_fit_rc,$*) \
	RC_COMPARE_CLOCK_LAYER=$(call rc_fit_clock,$*) RC_COMPARE_SPEF=$(call rc_fit_spef,$*) \
	RC_COMPARE_PINS=$@ \
	$(RC_FIT_TOOL) scripts/rc_compare.tcl > $(RC_FIT_WORK)/$*.log 2>&1 \
	  || { tail -3 $(RC_FIT_WORK)/$*.log; echo "FAIL  rc compare session $*, see $(RC_FIT_WORK)/$*.log"; exit 1; }
	@grep 'load pins of' $(RC_FIT_WORK)/$*.log | sed 's/^/$* /'

.SECONDARY: $(RC_FIT_SESSIONS:%=$(RC_FIT_WORK)/%.pins) $(RC_FIT_WORK)/placement_totals.pins \
            $(RC_FIT_WORK)/placement_check.pins $(RC_FIT_WORK)/global_routing_totals.pins

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

rc_fit_label_placement_platform      := placement platform
rc_fit_label_placement_before        := placement before
rc_fit_label_placement_after         := placement after
rc_fit_label_global_routing_platform := global route platform
rc_fit_label_global_routing_before   := global route before
rc_fit_label_global_routing_after    := global route after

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
