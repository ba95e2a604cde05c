# ==============================================================================
# change.mk
# Functional ECO on the routed database: copy, bench, layout
# ==============================================================================

# A functional ECO is named on the command line (make change-all
# CHANGE_NAME=eco2). Its patches are eco/NAME_*.patch, its sign-off
# configuration signoff/csa_NAME.toml, and its flow variant takes the name.
CHANGE_NAME    ?= eco
CHANGE_DIR     := build/$(CHANGE_NAME)
CHANGE_SRC     := $(CHANGE_DIR)/src
CHANGE_PATCHES := $(sort $(wildcard eco/$(CHANGE_NAME)_*.patch))
CHANGE_RTL     := $(patsubst rtl/%,$(CHANGE_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
CHANGE_BENCH    = $(CHANGE_SRC)/model/csa_model_pkg.sv $(CHANGE_SRC)/tb/csa_tb.sv

.PHONY: change-src change-bench change-bench-base

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The release's sources stay as they are. The patches of eco/ apply to a copy,
# which is made afresh whenever a patch or a patched file changes.
change-src: $(CHANGE_SRC)/patched.sha

$(CHANGE_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CHANGE_PATCHES) rtl/*.sv model/*.sv tb/*.sv | sha256sum > $@.new
	@if cmp -s $@.new $@; then \
	  rm $@.new; \
	else \
	  rm -rf $(CHANGE_SRC)/rtl $(CHANGE_SRC)/model $(CHANGE_SRC)/tb; \
	  cp -r rtl model tb $(CHANGE_SRC)/; \
	  for patch in $(CHANGE_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(CHANGE_SRC) < $$patch || exit 1; \
	  done; \
	  mv $@.new $@; \
	fi
	@python3 eco/design_copy.py design.json $(CHANGE_SRC) $(CHANGE_DIR)/design.json

# The layout reads only the patched RTL, so a bench or model patch does not
# start the ECO's synthesis and route again
$(CHANGE_SRC)/rtl.sha: $(CHANGE_SRC)/patched.sha FORCE
	@sha256sum eco/$(CHANGE_NAME)_rtl.patch rtl/*.sv | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patched RTL changed"; fi

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Every bench run on the patched copy
change-bench: change-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(CHANGE_DIR)/bench \
	  RTL_FILES="$(CHANGE_RTL)" BENCH_FILES="$(CHANGE_BENCH)"

change-bench-%: change-src
	$(MAKE) --no-print-directory bench-$* BENCH_DIR=$(CHANGE_DIR)/bench \
	  RTL_FILES="$(CHANGE_RTL)" BENCH_FILES="$(CHANGE_BENCH)"

# The patched bench on the release's RTL must fail the run that covers the
# change, and with the bench's own failure rather than a build error. A
# change names its run in CHANGE_BASE_RUN_name, and indirect is taken
# otherwise.
CHANGE_BASE_RUN_eco2 := hot_context

CHANGE_BASE_RUN ?= $(or $(CHANGE_BASE_RUN_$(CHANGE_NAME)),indirect)

change-bench-base: change-src
	@rm -f $(CHANGE_DIR)/bench_base/$(CHANGE_BASE_RUN).log
	-$(MAKE) --no-print-directory bench-$(CHANGE_BASE_RUN) BENCH_DIR=$(CHANGE_DIR)/bench_base \
	  RTL_FILES="$(sort $(wildcard rtl/*.sv))" BENCH_FILES="$(CHANGE_BENCH)"
	@if grep -q 'BENCH FAIL' $(CHANGE_DIR)/bench_base/$(CHANGE_BASE_RUN).log; then \
	  grep -m 5 -E 'FAIL|mismatch|expected' $(CHANGE_DIR)/bench_base/$(CHANGE_BASE_RUN).log; \
	  echo "patched bench on the release RTL: fails as expected"; \
	else \
	  echo "FAIL  the patched bench does not fail on the release RTL"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same synthesis as the release's, on the patched copy, in a flow variant
# of its own. Its netlist is the reference of the ECO's equivalence check.
CHANGE_RESULTS := $(FLOW_DIR)/results/asap7/csa/$(CHANGE_NAME)
CHANGE_REPORTS := $(FLOW_DIR)/reports/asap7/csa/$(CHANGE_NAME)
CHANGE_LOGS    := $(FLOW_DIR)/logs/asap7/csa/$(CHANGE_NAME)

# The later assignments on the flow's command line take the place of the
# release's
ORFS_CHANGE = $(ORFS) FLOW_VARIANT=$(CHANGE_NAME) VERILOG_FILES="$(abspath $(CHANGE_RTL))"

.PHONY: change-synth

change-synth: $(CHANGE_RESULTS)/1_synth.v

$(CHANGE_RESULTS)/1_synth.v: $(CHANGE_SRC)/rtl.sha $(STAMP_DIR)/synth.sha | macro-libs
	rm -f $(CHANGE_RESULTS)/1_* $(CHANGE_RESULTS)/clock_period.txt
	$(ORFS_CHANGE) $(abspath $(CHANGE_RESULTS))/clock_period.txt
	$(ORFS_CHANGE) do-yosys-canonicalize do-yosys do-1_synth
	cp $(CHANGE_RESULTS)/1_2_yosys.v $@
	grep -E 'Chip area|cells$$' $(CHANGE_REPORTS)/synth_stat.txt | tail -3

# ------------------------------------------------------------------------------
# Metal-only change on spare cells
# ------------------------------------------------------------------------------

# A change with a script of its own (eco/NAME.tcl) rewires spare cells of the
# release database and adds none. Only the nets whose connections change are
# routed again, with every other wire held (mk/held_route.mk). New wires stay
# on M2 to M4, so the masks from M5 up are those of the release, and the
# comparison of the two final DEF files fails on any change there or on any
# clock net.
CHANGE_SCRIPT       := $(wildcard eco/$(CHANGE_NAME).tcl)
CHANGE_KIND         := $(if $(CHANGE_SCRIPT),spare,cells)
CHANGE_ROUTE_LAYERS := M2-M4
CHANGE_HELD_LAYERS  := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
CHANGE_NETS         := $(CHANGE_RESULTS)/eco_nets.txt
CHANGE_ROUTED_NETS  := $(CHANGE_DIR)/route/routed_nets.txt

# Held signal nets that the route may release where it cannot reach a
# spare's pin among the held wires or breaks a rule at a held wire. The
# trial's one rewired input needed none, but ECO 2's rounds on base1 asked
# for 14 after two rounds (runs/eco2.rst).
CHANGE_RELEASE_LIMIT := 30

# The changed nets are routed at each layer's own spacing. Wider spacing
# (1.25 and 2 times, as a rule on the changed nets) left over 1,300
# violations among the held wires of the register block on base1, so the
# corner and end-of-line rules at held wires are checked after each round
# instead (mk/held_route.mk).
CHANGE_ROUTE_SPACING := 1
CHANGE_ENDPOINTS    := $(CHANGE_RESULTS)/eco_endpoints.txt

$(CHANGE_RESULTS)/6_0_eco_edit.odb: $(RESULTS_DIR)/6_final.odb $(STAMP_DIR)/change.sha
	rm -f $(CHANGE_RESULTS)/6_*
	mkdir -p $(CHANGE_RESULTS) $(CHANGE_REPORTS) $(CHANGE_LOGS)
	ECO_START_ODB=$< ECO_EDITED_ODB=$@ ECO_NETS=$(CHANGE_NETS) ECO_ENDPOINTS=$(CHANGE_ENDPOINTS) \
	ECO_REPORT=$(CHANGE_REPORTS)/eco_edit.rpt ECO_TOP_LEVEL=$(subst M,,$(lastword $(subst -, ,$(CHANGE_ROUTE_LAYERS)))) \
	  openroad -no_init -no_splash -exit $(CHANGE_SCRIPT) > $(CHANGE_LOGS)/6_0_eco_edit.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(CHANGE_LOGS)/6_0_eco_edit.log; exit 1; }
	grep 'FLW-0987' $(CHANGE_LOGS)/6_0_eco_edit.log

# The comparison with the release runs on the final DEF files (change-compare),
# after the rest of the change is built, so that a database that breaks a
# held layer is still signed off and its failing items are named.
$(CHANGE_RESULTS)/6_0_eco_held.odb: $(CHANGE_RESULTS)/6_0_eco_edit.odb
	$(MAKE) --no-print-directory held-route-db HELD_ODB=$< HELD_NETS=$(CHANGE_NETS) \
	  HELD_START=$(RESULTS_DIR)/6_final.odb HELD_DIR=$(CHANGE_DIR)/route HELD_THREADS=$(NUM_CORES) \
	  HELD_ROUTE_LAYERS=$(CHANGE_ROUTE_LAYERS) HELD_KEEP_LAYERS="$(CHANGE_HELD_LAYERS)" \
	  HELD_RELEASE_LIMIT=$(CHANGE_RELEASE_LIMIT) HELD_SPACING=$(CHANGE_ROUTE_SPACING)
	cp $(CHANGE_DIR)/route/eco.odb $@

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------

# The release's synthesized netlist, the patched one and the routed database
# are dumped as connectivity and compared (eco/netlist_diff.py). The edits
# that it writes copy the changed cones into the routed database.
CHANGE_LIBERTY = $(shell $(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')

$(CHANGE_RESULTS)/eco_edits.tcl: $(CHANGE_RESULTS)/1_synth.v $(RESULTS_DIR)/1_synth.odb $(RESULTS_DIR)/6_final.odb \
                               $(STAMP_DIR)/change.sha
	mkdir -p $(CHANGE_LOGS)
	for dump in base:$(RESULTS_DIR)/1_synth.odb patched:$(CHANGE_RESULTS)/1_synth.odb routed:$(RESULTS_DIR)/6_final.odb; do \
	  DUMP_ODB=$${dump#*:} DUMP_FILE=$(CHANGE_RESULTS)/netlist_$${dump%%:*}.txt \
	    openroad -no_init -exit eco/netlist_dump.tcl > $(CHANGE_LOGS)/netlist_$${dump%%:*}.log 2>&1; \
	done
	python3 eco/netlist_diff.py --base $(CHANGE_RESULTS)/netlist_base.txt \
	  --patched $(CHANGE_RESULTS)/netlist_patched.txt --routed $(CHANGE_RESULTS)/netlist_routed.txt \
	  --liberty $(CHANGE_LIBERTY) --prefix $(CHANGE_NAME) --edits $@ --report $(CHANGE_REPORTS)/eco_diff.rpt

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

.PHONY: change change-gds

change: $(CHANGE_RESULTS)/6_final.odb

change-gds: $(CHANGE_RESULTS)/6_final.gds

# Setup margin of the new cones' repair on the placement estimate (ps). A
# detailed route has read new cones' wires up to 30 ps slower than the
# estimate.
CHANGE_SETUP_MARGIN := 30

# Slew and capacitance margin of that repair (%). A new net has routed 58%
# slower than its placement estimate, against the kit's limit of 320 ps.
CHANGE_SLEW_MARGIN  := 60
CHANGE_SLEW_LIMIT   := 320

# Margins of the threshold swaps after the route, on extraction (ps). The
# hold margin applies at the changed endpoints.
CHANGE_SWAP_MARGIN  := 12
CHANGE_HOLD_MARGIN  := 10

$(CHANGE_RESULTS)/6_0_eco_route.odb: $(CHANGE_RESULTS)/eco_edits.tcl
	rm -f $(CHANGE_RESULTS)/6_*
	cp $(RESULTS_DIR)/6_final.odb $(CHANGE_RESULTS)/6_0_start.odb
	cp $(RESULTS_DIR)/6_final.sdc $(CHANGE_RESULTS)/6_0_start.sdc
	$(ORFS_CHANGE) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_EDITS=$(abspath $<) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_SETUP_MARGIN=$(CHANGE_SETUP_MARGIN) ECO_SLEW_MARGIN=$(CHANGE_SLEW_MARGIN) \
	  ECO_SLEW_LIMIT=$(CHANGE_SLEW_LIMIT) > /dev/null
	grep -E '^\[(INFO|WARNING|ERROR) (FLW|DPL|GRT)' $(CHANGE_LOGS)/6_0_eco_route.log | cut -c1-200

# Threshold swaps after the route: the plan run's database is dropped and
# the apply run makes the swaps with odb alone (eco/swap.tcl)
CHANGE_SWAPS := $(abspath $(CHANGE_RESULTS))/6_0_eco_swaps.tcl

$(CHANGE_RESULTS)/6_0_eco_swap.odb: $(CHANGE_RESULTS)/6_0_eco_route.odb
	rm -f $@ $(CHANGE_SWAPS)
	for step in plan apply; do \
	  $(ORFS_CHANGE) run RUN_SCRIPT=$(CURDIR)/eco/swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap_$$step \
	    ECO_STEP=$$step ECO_SWAPS=$(CHANGE_SWAPS) ECO_SDC=$(abspath constraints/func.sdc) \
	    ECO_SETUP_MARGIN=$(CHANGE_SWAP_MARGIN) ECO_HOLD_MARGIN=$(CHANGE_HOLD_MARGIN) \
	    ECO_DIFF=$(abspath $(CHANGE_REPORTS))/eco_diff.rpt > /dev/null || exit 1; \
	done
	grep -h -E '^\[(INFO|WARNING|ERROR) (FLW|RSZ)' $(CHANGE_LOGS)/6_0_eco_swap_plan.log $(CHANGE_LOGS)/6_0_eco_swap_apply.log

# The sign-off's finishing steps of the flow, on the changed database
CHANGE_ROUTED := $(CHANGE_RESULTS)/$(if $(filter spare,$(CHANGE_KIND)),6_0_eco_held.odb,6_0_eco_swap.odb)

$(CHANGE_RESULTS)/6_final.odb: $(CHANGE_ROUTED)
	rm -f $(CHANGE_RESULTS)/6_1_* $(CHANGE_RESULTS)/6_final.*
	cp $< $(CHANGE_RESULTS)/6_1_fill.odb
	cp $(RESULTS_DIR)/5_route.sdc $(CHANGE_RESULTS)/5_route.sdc
	cp $(RESULTS_DIR)/6_1_fill.sdc $(CHANGE_RESULTS)/6_1_fill.sdc
	$(ORFS_CHANGE) do-6_final.sdc do-6_report

$(CHANGE_RESULTS)/6_final.gds: $(CHANGE_RESULTS)/6_final.odb
	$(ORFS_CHANGE) do-gds
	@ls -l $@

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# Both sign-off modes at the slow and the fast corner, one session each, on
# the release database and on the changed one, with each database's own
# extracted parasitics. The record takes its before-and-after figures and
# the slack at the changed endpoints from here.
CHANGE_TIMING   := $(CHANGE_DIR)/timing
CHANGE_SESSIONS := $(foreach db,base change,$(foreach mode,func shift,$(foreach corner,slow fast,$(db)_$(mode)_$(corner))))
change_part      = $(word $(2),$(subst _, ,$(1)))

.PHONY: change-timing

change-timing: $(CHANGE_RESULTS)/6_final.odb
	rm -rf $(CHANGE_TIMING)
	mkdir -p $(CHANGE_TIMING)
	{ echo "SLOW_LIB_FILES: $$($(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p') $(abspath $(MACRO_DIR))/fakeregfile_128x64_slow.lib"; \
	  $(ORFS) print-FAST_LIB_FILES; } > $(CHANGE_TIMING)/libs.txt
	$(if $(filter spare,$(CHANGE_KIND)),cp $(CHANGE_ENDPOINTS),sed -n 's/^  changed endpoint //p' $(CHANGE_REPORTS)/eco_diff.rpt >) \
	  $(CHANGE_TIMING)/endpoints.txt
	$(MAKE) --no-print-directory -j 4 $(addprefix $(CHANGE_TIMING)/,$(addsuffix .log,$(CHANGE_SESSIONS)))
	@grep -h '^ECO_ERROR' $(CHANGE_TIMING)/*.log && exit 1 || true
	@for session in $(CHANGE_SESSIONS); do \
	  grep -q '^ECO_DONE' $(CHANGE_TIMING)/$$session.log || { echo "FAIL  timing session $$session did not finish"; exit 1; }; \
	done
	@grep -h '^ECO_WORST' $(addprefix $(CHANGE_TIMING)/,$(addsuffix .log,$(CHANGE_SESSIONS)))

$(CHANGE_TIMING)/%.log:
	ECO_ODB=$(if $(filter base,$(call change_part,$*,1)),$(RESULTS_DIR),$(CHANGE_RESULTS))/6_final.odb \
	ECO_SPEF=$(if $(filter base,$(call change_part,$*,1)),$(RESULTS_DIR),$(CHANGE_RESULTS))/6_final.spef \
	ECO_SDC=constraints/$(call change_part,$*,2).sdc \
	ECO_MODE="$(call change_part,$*,1) $(call change_part,$*,2)" ECO_CORNER=$(call change_part,$*,3) \
	ECO_LIBS="$$(sed -n 's/^$(if $(filter slow,$(call change_part,$*,3)),SLOW,FAST)_LIB_FILES: //p' $(CHANGE_TIMING)/libs.txt)" \
	ECO_ENDPOINTS="$$(cat $(CHANGE_TIMING)/endpoints.txt)" \
	openroad -no_init -no_splash -threads 2 -exit eco/timing.tcl > $@ 2>&1 || true

# ------------------------------------------------------------------------------
# Sign-off of the patched copy
# ------------------------------------------------------------------------------

.PHONY: change-function

change-function: change-src
	signoff run signoff/csa_$(CHANGE_NAME).toml --only lock,design,bench --out build/signoff_$(CHANGE_NAME)_function

# ------------------------------------------------------------------------------
# Whole ECO, own checks and macro what-if on the ECO database
# ------------------------------------------------------------------------------

.PHONY: change-all change-compare change-image change-own-checks change-whatif

change-all: change-src
	$(MAKE) --no-print-directory change-synth change-gds change-image change-timing change-compare

# Nets and layers that the ECO route changed, from the two final DEF files.
# A metal-only change fails here on a clock net, a held layer or a net that
# neither the edits nor the route's releases name; the whole-block route of
# a change with new cells is only reported.
CHANGE_COMPARE = $(if $(filter spare,$(CHANGE_KIND)),--expected $(CHANGE_ROUTED_NETS) --hold-layers $(CHANGE_HELD_LAYERS),--report)

change-compare: $(CHANGE_RESULTS)/6_final.odb
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p' > $(CHANGE_REPORTS)/lefs.txt
	python3 eco/def_compare.py --before $(RESULTS_DIR)/6_final.def --after $(CHANGE_RESULTS)/6_final.def \
	  --lef $$(cat $(CHANGE_REPORTS)/lefs.txt) $(CHANGE_COMPARE) > $(CHANGE_REPORTS)/eco_route_compare.rpt \
	  || { cat $(CHANGE_REPORTS)/eco_route_compare.rpt; exit 1; }
	grep -Ev '^  (changed|added|removed) ' $(CHANGE_REPORTS)/eco_route_compare.rpt
	$(if $(filter spare,$(CHANGE_KIND)),HELD_KEEP_LAYERS="$(CHANGE_HELD_LAYERS)" bash tests/eco/run.sh $(CHANGE_DIR)/route)

change-image: $(CHANGE_RESULTS)/6_final.odb
	IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath $(CHANGE_DIR))/route.png \
	QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -exit flow/scripts/image.tcl \
	    > $(CHANGE_LOGS)/route_image.log 2>&1
	@ls -l $(CHANGE_DIR)/route.png

change-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(CHANGE_DIR)/own OWN_DESIGN=$(CHANGE_DIR)/design.json \
	  OWN_FINAL_ODB=$(CHANGE_RESULTS)/6_final.odb OWN_FINAL_NETLIST=$(CHANGE_RESULTS)/6_final.v \
	  OWN_SPEF=$(CHANGE_RESULTS)/6_final.spef

change-whatif:
	$(MAKE) --no-print-directory macro-whatif WHATIF_FINAL=$(abspath $(CHANGE_RESULTS))/6_final \
	  WHATIF_DIR=$(CHANGE_DIR)/whatif

# ------------------------------------------------------------------------------
# Route trial on spares
# ------------------------------------------------------------------------------

# One free spare input takes a register's output (eco/spare_trial.tcl), and
# the held route runs as for a change. Its count of rerouted nets against the
# two whose connections change sets the allowance of a change's goal.
TRIAL_DIR      := build/spare_trial
TRIAL_REGISTER := ^u_rate_engine[.]g_stage.{1,2}16.{1,2}[.]trim[$$]

.PHONY: spare-trial

spare-trial: $(RESULTS_DIR)/6_final.odb
	mkdir -p $(TRIAL_DIR)
	ECO_START_ODB=$< ECO_EDITED_ODB=$(TRIAL_DIR)/edited.odb ECO_NETS=$(TRIAL_DIR)/nets.txt \
	TRIAL_REGISTER='$(TRIAL_REGISTER)' \
	  openroad -no_init -no_splash -exit eco/spare_trial.tcl > $(TRIAL_DIR)/edit.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(TRIAL_DIR)/edit.log; exit 1; }
	grep 'FLW-0992' $(TRIAL_DIR)/edit.log
	$(MAKE) --no-print-directory held-route HELD_ODB=$(TRIAL_DIR)/edited.odb HELD_NETS=$(TRIAL_DIR)/nets.txt \
	  HELD_START=$< HELD_DIR=$(TRIAL_DIR)/route HELD_THREADS=$(NUM_CORES) \
	  HELD_ROUTE_LAYERS=$(CHANGE_ROUTE_LAYERS) HELD_KEEP_LAYERS="$(CHANGE_HELD_LAYERS)"
