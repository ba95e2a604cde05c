# ==============================================================================
# eco1.mk
# Functional ECO 1: patched copy, bench and layout change
# ==============================================================================

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO1_BENCH    = $(ECO1_SRC)/model/csa_model_pkg.sv $(ECO1_SRC)/tb/csa_tb.sv

.PHONY: eco1-src eco1-bench eco1-bench-base

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The release's sources stay as they are. The patches of eco/ apply to a copy,
# which is made afresh whenever a patch or a patched file changes.
eco1-src: $(ECO1_SRC)/patched.sha

$(ECO1_SRC)/patched.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) rtl/*.sv model/*.sv tb/*.sv | sha256sum > $@.new
	@if cmp -s $@.new $@; then \
	  rm $@.new; \
	else \
	  rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb; \
	  cp -r rtl model tb $(ECO1_SRC)/; \
	  for patch in $(ECO1_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	  done; \
	  mv $@.new $@; \
	fi
	@python3 eco/design_copy.py design.json $(ECO1_SRC) $(ECO1_DIR)/design.json

# The layout reads only the patched RTL, so a bench or model patch does not
# start the ECO's synthesis and route again
$(ECO1_SRC)/rtl.sha: $(ECO1_SRC)/patched.sha FORCE
	@sha256sum eco/eco1_rtl.patch rtl/*.sv | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patched RTL changed"; fi

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Every bench run on the patched copy
eco1-bench: eco1-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench \
	  RTL_FILES="$(ECO1_RTL)" BENCH_FILES="$(ECO1_BENCH)"

eco1-bench-%: eco1-src
	$(MAKE) --no-print-directory bench-$* BENCH_DIR=$(ECO1_DIR)/bench \
	  RTL_FILES="$(ECO1_RTL)" BENCH_FILES="$(ECO1_BENCH)"

# The patched bench on the release's RTL must fail the indirect run, and with
# the bench's own failure rather than a build error.
eco1-bench-base: eco1-src
	@rm -f $(ECO1_DIR)/bench_base/indirect.log
	-$(MAKE) --no-print-directory bench-indirect BENCH_DIR=$(ECO1_DIR)/bench_base \
	  RTL_FILES="$(sort $(wildcard rtl/*.sv))" BENCH_FILES="$(ECO1_BENCH)"
	@if grep -q 'BENCH FAIL' $(ECO1_DIR)/bench_base/indirect.log; then \
	  grep -m 5 -E 'FAIL|mismatch|expected' $(ECO1_DIR)/bench_base/indirect.log; \
	  echo "eco1 bench on the release RTL: fails as expected"; \
	else \
	  echo "FAIL  the patched bench does not fail on the release RTL"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The same synthesis as the release's, on the patched copy, in a flow variant
# of its own. Its netlist is the reference of the ECO's equivalence check.
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/csa/eco1
ECO1_REPORTS := $(FLOW_DIR)/reports/asap7/csa/eco1
ECO1_LOGS    := $(FLOW_DIR)/logs/asap7/csa/eco1

# The later assignments on the flow's command line take the place of the
# release's
ORFS_ECO1 = $(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(abspath $(ECO1_RTL))"

.PHONY: eco1-synth

eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_synth.v: $(ECO1_SRC)/rtl.sha $(STAMP_DIR)/synth.sha | macro-libs
	rm -f $(ECO1_RESULTS)/1_* $(ECO1_RESULTS)/clock_period.txt
	$(ORFS_ECO1) $(abspath $(ECO1_RESULTS))/clock_period.txt
	$(ORFS_ECO1) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $@
	grep -E 'Chip area|cells$$' $(ECO1_REPORTS)/synth_stat.txt | tail -3

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------

# The release's synthesized netlist, the patched one and the routed database
# are dumped as connectivity and compared (eco/netlist_diff.py). The edits
# that it writes copy the changed cones into the routed database.
ECO1_LIBERTY = $(shell $(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')

$(ECO1_RESULTS)/eco_edits.tcl: $(ECO1_RESULTS)/1_synth.v $(RESULTS_DIR)/1_synth.odb $(RESULTS_DIR)/6_final.odb \
                               $(STAMP_DIR)/eco1.sha
	mkdir -p $(ECO1_LOGS)
	for dump in base:$(RESULTS_DIR)/1_synth.odb patched:$(ECO1_RESULTS)/1_synth.odb routed:$(RESULTS_DIR)/6_final.odb; do \
	  DUMP_ODB=$${dump#*:} DUMP_FILE=$(ECO1_RESULTS)/netlist_$${dump%%:*}.txt \
	    openroad -no_init -exit eco/netlist_dump.tcl > $(ECO1_LOGS)/netlist_$${dump%%:*}.log 2>&1; \
	done
	python3 eco/netlist_diff.py --base $(ECO1_RESULTS)/netlist_base.txt \
	  --patched $(ECO1_RESULTS)/netlist_patched.txt --routed $(ECO1_RESULTS)/netlist_routed.txt \
	  --liberty $(ECO1_LIBERTY) --edits $@ --report $(ECO1_REPORTS)/eco_diff.rpt

# ------------------------------------------------------------------------------
# Layout change
# ------------------------------------------------------------------------------

.PHONY: eco1 eco1-gds

eco1: $(ECO1_RESULTS)/6_final.odb

eco1-gds: $(ECO1_RESULTS)/6_final.gds

# Setup margin of the new cones' repair on the placement estimate (ps). The
# detailed route read the new cones' wires up to 30 ps slower than the
# estimate (eco1-r6).
ECO1_SETUP_MARGIN := 30

# Slew and capacitance margin of that repair (%). On eco1-r7 the placement
# estimate read the new net eco1_net_57 at 207.9 ps and the routed database
# at 328.6 ps, 58% more, against the kit's limit of 320 ps.
ECO1_SLEW_MARGIN  := 60
ECO1_SLEW_LIMIT   := 320

# Margins of the threshold swaps after the route, on extraction (ps). The
# hold margin applies at the changed endpoints, where bank 0's new cone read
# 6.1 ps at FF on eco1-r7 against the release's 7.5 ps.
ECO1_SWAP_MARGIN  := 12
ECO1_HOLD_MARGIN  := 10

$(ECO1_RESULTS)/6_0_eco_route.odb: $(ECO1_RESULTS)/eco_edits.tcl
	rm -f $(ECO1_RESULTS)/6_*
	cp $(RESULTS_DIR)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_EDITS=$(abspath $<) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO1_SLEW_MARGIN) \
	  ECO_SLEW_LIMIT=$(ECO1_SLEW_LIMIT) > /dev/null
	grep -E '^\[(INFO|WARNING|ERROR) (FLW|DPL|GRT)' $(ECO1_LOGS)/6_0_eco_route.log | cut -c1-200

# Threshold swaps after the route: the plan run's database is dropped and
# the apply run makes the swaps with odb alone (eco/eco1_swap.tcl)
ECO1_SWAPS := $(abspath $(ECO1_RESULTS))/6_0_eco_swaps.tcl

$(ECO1_RESULTS)/6_0_eco_swap.odb: $(ECO1_RESULTS)/6_0_eco_route.odb
	rm -f $@ $(ECO1_SWAPS)
	for step in plan apply; do \
	  $(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/eco/eco1_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap_$$step \
	    ECO_STEP=$$step ECO_SWAPS=$(ECO1_SWAPS) ECO_SDC=$(abspath constraints/func.sdc) \
	    ECO_SETUP_MARGIN=$(ECO1_SWAP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	    ECO_DIFF=$(abspath $(ECO1_REPORTS))/eco_diff.rpt > /dev/null || exit 1; \
	done
	grep -h -E '^\[(INFO|WARNING|ERROR) (FLW|RSZ)' $(ECO1_LOGS)/6_0_eco_swap_plan.log $(ECO1_LOGS)/6_0_eco_swap_apply.log

# The sign-off's finishing steps of the flow, on the changed database
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_0_eco_swap.odb
	rm -f $(ECO1_RESULTS)/6_1_* $(ECO1_RESULTS)/6_final.*
	cp $< $(ECO1_RESULTS)/6_1_fill.odb
	cp $(RESULTS_DIR)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(RESULTS_DIR)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO1) do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ORFS_ECO1) do-gds
	@ls -l $@

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# Both sign-off modes at the slow and the fast corner, one session each, on
# the release database and on the changed one, with each database's own
# extracted parasitics. The record takes its before-and-after figures and
# the slack at the changed endpoints from here.
ECO1_TIMING   := $(ECO1_DIR)/timing
ECO1_SESSIONS := $(foreach db,base eco1,$(foreach mode,func shift,$(foreach corner,slow fast,$(db)_$(mode)_$(corner))))
eco1_part      = $(word $(2),$(subst _, ,$(1)))

.PHONY: eco1-timing

eco1-timing: $(ECO1_RESULTS)/6_final.odb
	rm -rf $(ECO1_TIMING)
	mkdir -p $(ECO1_TIMING)
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(ECO1_TIMING)/libs.txt
	sed -n 's/^  changed endpoint //p' $(ECO1_REPORTS)/eco_diff.rpt > $(ECO1_TIMING)/endpoints.txt
	$(MAKE) --no-print-directory -j 4 $(addprefix $(ECO1_TIMING)/,$(addsuffix .log,$(ECO1_SESSIONS)))
	@grep -h '^ECO_ERROR' $(ECO1_TIMING)/*.log && exit 1 || true
	@for session in $(ECO1_SESSIONS); do \
	  grep -q '^ECO_DONE' $(ECO1_TIMING)/$$session.log || { echo "FAIL  timing session $$session did not finish"; exit 1; }; \
	done
	@grep -h '^ECO_WORST' $(addprefix $(ECO1_TIMING)/,$(addsuffix .log,$(ECO1_SESSIONS)))

$(ECO1_TIMING)/%.log:
	ECO_ODB=$(if $(filter base,$(call eco1_part,$*,1)),$(RESULTS_DIR),$(ECO1_RESULTS))/6_final.odb \
	ECO_SPEF=$(if $(filter base,$(call eco1_part,$*,1)),$(RESULTS_DIR),$(ECO1_RESULTS))/6_final.spef \
	ECO_SDC=constraints/$(call eco1_part,$*,2).sdc \
	ECO_MODE="$(call eco1_part,$*,1) $(call eco1_part,$*,2)" ECO_CORNER=$(call eco1_part,$*,3) \
	ECO_LIBS="$$(sed -n 's/^$(if $(filter slow,$(call eco1_part,$*,3)),SLOW,FAST)_LIB_FILES: //p' $(ECO1_TIMING)/libs.txt)" \
	ECO_ENDPOINTS="$$(cat $(ECO1_TIMING)/endpoints.txt)" \
	openroad -no_init -no_splash -threads 2 -exit eco/eco1_timing.tcl > $@ 2>&1 || true

# ------------------------------------------------------------------------------
# Sign-off of the patched copy
# ------------------------------------------------------------------------------

.PHONY: eco1-function

eco1-function: eco1-src
	signoff run signoff/csa_eco1.toml --only lock,design,bench --out build/signoff_eco1_function

# ------------------------------------------------------------------------------
# Whole ECO, own checks and macro what-if on the ECO database
# ------------------------------------------------------------------------------

.PHONY: eco1-all eco1-compare eco1-image eco1-own-checks eco1-whatif

eco1-all: eco1-src
	$(MAKE) --no-print-directory eco1-gds eco1-compare eco1-image eco1-timing

# Nets and layers that the ECO route changed, from the two final DEF files
eco1-compare: $(ECO1_RESULTS)/6_final.odb
	python3 eco/def_compare.py --before $(RESULTS_DIR)/6_final.def --after $(ECO1_RESULTS)/6_final.def \
	  --lef $$($(ORFS) print-TECH_LEF | sed -n 's/^TECH_LEF: //p') > $(ECO1_REPORTS)/eco_route_compare.rpt
	grep -v '^  rerouted' $(ECO1_REPORTS)/eco_route_compare.rpt

eco1-image: $(ECO1_RESULTS)/6_final.odb
	IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath $(ECO1_DIR))/route.png \
	QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -exit flow/scripts/image.tcl \
	    > $(ECO1_LOGS)/route_image.log 2>&1
	@ls -l $(ECO1_DIR)/route.png

eco1-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_DESIGN=$(ECO1_DIR)/design.json \
	  OWN_FINAL_ODB=$(ECO1_RESULTS)/6_final.odb OWN_FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  OWN_SPEF=$(ECO1_RESULTS)/6_final.spef

eco1-whatif:
	$(MAKE) --no-print-directory macro-whatif WHATIF_FINAL=$(abspath $(ECO1_RESULTS))/6_final \
	  WHATIF_DIR=$(ECO1_DIR)/whatif
