# ==============================================================================
# held_route.mk
# Metal-only ECO route with every other wire held
# ==============================================================================

# A patched database (edits made, old wires left in place) and its list of
# changed nets go in; only those nets are routed again. For example:
#   make held-route HELD_ODB=build/eco/patched.odb HELD_NETS=build/eco/changed_nets.txt
HELD_ODB          ?=
HELD_NETS         ?=
HELD_START        ?= $(RESULTS_DIR)/6_final.odb
HELD_DIR          ?= build/held_route
HELD_THREADS      ?= 4
HELD_ROUTE_LAYERS ?=
HELD_KEEP_LAYERS  ?=

HELD_FLOW := $(HELD_DIR)/flow.sh
HELD_LEFS  = $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: held-route held-route-check held-route-test

held-route: $(HELD_DIR)/eco.odb held-route-check

$(HELD_DIR)/inputs.txt: FORCE
	@test -n "$(HELD_ODB)" -a -n "$(HELD_NETS)" || { echo "FAIL  give HELD_ODB and HELD_NETS"; exit 1; }
	@test -s $(HELD_ODB) -a -s $(HELD_NETS) -a -s $(HELD_START) || { echo "FAIL  missing $(HELD_ODB), $(HELD_NETS) or $(HELD_START)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HELD_ODB) $(HELD_NETS) $(HELD_START) eco/route_held.tcl eco/def_splice.py eco/wire_copy.tcl > $@.new
	@echo "threads $(HELD_THREADS) layers $(HELD_ROUTE_LAYERS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cp $(HELD_NETS) $(HELD_DIR)/changed_nets.txt; fi

# Platform LEFs and routing layers, as the flow loads them
$(HELD_FLOW): $(HELD_DIR)/inputs.txt
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)/export \1='\2'/p" > $@
	test $$(wc -l < $@) -eq 5

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

$(HELD_DIR)/patched.def: $(HELD_DIR)/inputs.txt
	ECO_ODB=$(HELD_ODB) ECO_DEF=$@ openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/patched_def.log 2>&1

$(HELD_DIR)/routed.def: $(HELD_DIR)/patched.def $(HELD_FLOW)
	rm -f $@
	. $(HELD_FLOW) && ECO_PATCHED_DEF=$< ECO_NETS=$(HELD_DIR)/changed_nets.txt ECO_REPORT_DIR=$(HELD_DIR) ECO_ROUTED_DEF=$@ \
	  ECO_ROUTE_LAYERS=$(HELD_ROUTE_LAYERS) \
	  /usr/bin/time -f 'route_held elapsed %e s, peak %M kB' \
	  openroad -no_init -no_splash -threads $(HELD_THREADS) -exit eco/route_held.tcl > $(HELD_DIR)/route_held.log 2>&1 \
	  || { grep -E '^\[(ERROR|WARNING) (FLW|DRT|GRT)|^Error' $(HELD_DIR)/route_held.log | tail -20; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW|DRT-0199|elapsed .* peak' $(HELD_DIR)/route_held.log | tail -6

$(HELD_DIR)/spliced.def: $(HELD_DIR)/routed.def
	python3 eco/def_splice.py --patched $(HELD_DIR)/patched.def --routed $< --nets $(HELD_DIR)/changed_nets.txt --out $@

$(HELD_DIR)/eco.odb: $(HELD_DIR)/spliced.def
	. $(HELD_FLOW) && ECO_PATCHED_ODB=$(HELD_ODB) ECO_SPLICED_DEF=$< ECO_NETS=$(HELD_DIR)/changed_nets.txt ECO_ODB=$@ \
	  openroad -no_init -no_splash -exit eco/wire_copy.tcl > $(HELD_DIR)/eco_odb.log 2>&1 \
	  || { grep -E '^\[ERROR|^Error' $(HELD_DIR)/eco_odb.log; exit 1; }
	grep 'FLW-0837' $(HELD_DIR)/eco_odb.log
	ECO_ODB=$@ ECO_DEF=$(HELD_DIR)/eco.def openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/eco_def.log 2>&1

# ------------------------------------------------------------------------------
# Check against the start database
# ------------------------------------------------------------------------------

$(HELD_DIR)/start.def: $(HELD_DIR)/inputs.txt
	ECO_ODB=$(HELD_START) ECO_DEF=$@ openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/start_def.log 2>&1

held-route-check: $(HELD_DIR)/start.def $(HELD_DIR)/eco.odb $(HELD_FLOW)
	. $(HELD_FLOW) && python3 eco/def_compare.py --before $(HELD_DIR)/start.def --after $(HELD_DIR)/eco.def \
	  --lef $(HELD_LEFS) --expected $(HELD_DIR)/changed_nets.txt $(if $(HELD_KEEP_LAYERS),--hold-layers $(HELD_KEEP_LAYERS)) \
	  > $(HELD_DIR)/compare.rpt || { cat $(HELD_DIR)/compare.rpt; exit 1; }
	grep -Ev '^  (changed|added|removed) ' $(HELD_DIR)/compare.rpt

# The comparison on faulty copies of the ECO's DEF
held-route-test: held-route-check
	HELD_KEEP_LAYERS="$(HELD_KEEP_LAYERS)" bash tests/eco/run.sh $(HELD_DIR)
