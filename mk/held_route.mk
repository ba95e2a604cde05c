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

# Passes of the detailed router before held signal nets that a violation
# names are released, and how many may be released in all
HELD_ITERATIONS    ?= 20
HELD_RELEASE_LIMIT ?= 0

# Spacing of the changed nets' wires, as a multiple of each layer's
HELD_SPACING       ?= 1

HELD_FLOW := $(HELD_DIR)/flow.sh
HELD_LEFS  = $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: held-route held-route-db held-route-check held-route-test

held-route: $(HELD_DIR)/eco.odb held-route-check

held-route-db: $(HELD_DIR)/eco.odb

$(HELD_DIR)/inputs.txt: FORCE
	@test -n "$(HELD_ODB)" -a -n "$(HELD_NETS)" || { echo "FAIL  give HELD_ODB and HELD_NETS"; exit 1; }
	@test -s $(HELD_ODB) -a -s $(HELD_NETS) -a -s $(HELD_START) || { echo "FAIL  missing $(HELD_ODB), $(HELD_NETS) or $(HELD_START)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HELD_ODB) $(HELD_NETS) $(HELD_START) eco/route_held.tcl eco/route_check.tcl eco/def_splice.py eco/wire_copy.tcl > $@.new
	@echo "threads $(HELD_THREADS) layers $(HELD_ROUTE_LAYERS) passes $(HELD_ITERATIONS) release $(HELD_RELEASE_LIMIT) spacing $(HELD_SPACING)" >> $@.new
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

# Each round routes the changed nets among the held wires, splices their
# wiring into the patched DEF and copies it into the patched database, whose
# nets are all regular again, and there the router's checker reads the rules
# around them (eco/route_check.tcl). A round that stops names held signal
# nets to release and places obstructions at held wires that stay, and the
# next round takes them, up to HELD_RELEASE_LIMIT released nets and
# HELD_ROUNDS rounds. Each round's logs are kept. Rounds that end without a
# clean check leave the last spliced round as the ECO database, with its
# check's violations in route_open.txt, so that the sign-off's routing and
# DRC checks read them as failing items.
HELD_ROUNDS ?= 6

$(HELD_DIR)/eco.odb: $(HELD_DIR)/patched.def $(HELD_FLOW)
	rm -f $@ $(HELD_DIR)/released.txt $(HELD_DIR)/obstructions.txt $(HELD_DIR)/*_request.txt \
	  $(HELD_DIR)/route_held_*.log $(HELD_DIR)/route_check_*.* $(HELD_DIR)/round.odb $(HELD_DIR)/route_open.txt
	touch $(HELD_DIR)/released.txt $(HELD_DIR)/obstructions.txt
	. $(HELD_FLOW) && for round in $$(seq 0 $$(( $(HELD_ROUNDS) - 1 ))); do \
	  log=$(HELD_DIR)/route_held_$$round.log; \
	  if ECO_PATCHED_DEF=$< ECO_NETS=$(HELD_DIR)/changed_nets.txt ECO_RELEASED=$(HELD_DIR)/released.txt \
	     ECO_OBSTRUCTIONS=$(HELD_DIR)/obstructions.txt \
	     ECO_RELEASE_REQUEST=$(HELD_DIR)/release_request.txt ECO_REPORT_DIR=$(HELD_DIR) \
	     ECO_ROUTED_DEF=$(HELD_DIR)/routed.def ECO_ROUTED_NETS=$(HELD_DIR)/routed_nets.txt \
	     ECO_ROUTE_LAYERS=$(HELD_ROUTE_LAYERS) ECO_ROUTE_ITERATIONS=$(HELD_ITERATIONS) ECO_ROUTE_SPACING=$(HELD_SPACING) \
	     /usr/bin/time -f 'route_held elapsed %e s, peak %M kB' \
	     openroad -no_init -no_splash -threads $(HELD_THREADS) -exit eco/route_held.tcl > $$log 2>&1; then \
	    grep -E '^\[(INFO|WARNING) FLW|elapsed .* peak' $$log | tail -4 || true; \
	    python3 eco/def_splice.py --patched $(HELD_DIR)/patched.def --routed $(HELD_DIR)/routed.def \
	      --nets $(HELD_DIR)/routed_nets.txt --out $(HELD_DIR)/spliced.def; \
	    ECO_PATCHED_ODB=$(HELD_ODB) ECO_SPLICED_DEF=$(HELD_DIR)/spliced.def ECO_NETS=$(HELD_DIR)/routed_nets.txt \
	      ECO_ODB=$(HELD_DIR)/round.odb openroad -no_init -no_splash -exit eco/wire_copy.tcl > $(HELD_DIR)/eco_odb.log 2>&1 \
	      || { grep -E '^\[ERROR|^Error' $(HELD_DIR)/eco_odb.log; exit 1; }; \
	    grep 'FLW-0837' $(HELD_DIR)/eco_odb.log; \
	    if ECO_ODB=$(HELD_DIR)/round.odb ECO_NETS=$(HELD_DIR)/routed_nets.txt ECO_ROUTE_LAYERS=$(HELD_ROUTE_LAYERS) \
	       ECO_CHECK_REPORT=$(HELD_DIR)/route_check_$$round.rpt ECO_RELEASE_REQUEST=$(HELD_DIR)/release_request.txt \
	       ECO_OBSTRUCTION_REQUEST=$(HELD_DIR)/obstruction_request.txt \
	       openroad -no_init -no_splash -threads $(HELD_THREADS) -exit eco/route_check.tcl > $(HELD_DIR)/route_check_$$round.log 2>&1; then \
	      grep 'FLW-0822' $(HELD_DIR)/route_check_$$round.log; \
	      mv $(HELD_DIR)/round.odb $@; \
	      ECO_ODB=$@ ECO_DEF=$(HELD_DIR)/eco.def openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/eco_def.log 2>&1; \
	      exit 0; \
	    fi; \
	    grep -E '^\[(ERROR|INFO) FLW|^Error' $(HELD_DIR)/route_check_$$round.log | tail -3 || true; \
	  else \
	    grep -E '^\[(ERROR|WARNING) (FLW|DRT|GRT)|^Error' $$log | tail -3 || true; \
	  fi; \
	  test -s $(HELD_DIR)/release_request.txt -o -s $(HELD_DIR)/obstruction_request.txt || break; \
	  cat $(HELD_DIR)/release_request.txt >> $(HELD_DIR)/released.txt 2>/dev/null || true; \
	  cat $(HELD_DIR)/obstruction_request.txt >> $(HELD_DIR)/obstructions.txt 2>/dev/null || true; \
	  rm -f $(HELD_DIR)/*_request.txt; \
	  echo "round $$round: released $$(sort -u $(HELD_DIR)/released.txt | grep -c . || true), obstructions $$(grep -c . $(HELD_DIR)/obstructions.txt || true)"; \
	  test $$(sort -u $(HELD_DIR)/released.txt | grep -c . || true) -le $(HELD_RELEASE_LIMIT) || break; \
	done; \
	test -s $(HELD_DIR)/round.odb || exit 1; \
	mv $(HELD_DIR)/round.odb $@; \
	grep -h 'FLW-082' $$(ls -t $(HELD_DIR)/route_check_*.log | head -1) > $(HELD_DIR)/route_open.txt || true; \
	ECO_ODB=$@ ECO_DEF=$(HELD_DIR)/eco.def openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/eco_def.log 2>&1; \
	echo "ROUTE OPEN: the last round that was spliced is kept, with the violations of its check:"; \
	cat $(HELD_DIR)/route_open.txt

# ------------------------------------------------------------------------------
# Check against the start database
# ------------------------------------------------------------------------------

$(HELD_DIR)/start.def: $(HELD_DIR)/inputs.txt
	ECO_ODB=$(HELD_START) ECO_DEF=$@ openroad -no_init -no_splash -exit eco/def_write.tcl > $(HELD_DIR)/start_def.log 2>&1

held-route-check: $(HELD_DIR)/start.def $(HELD_DIR)/eco.odb $(HELD_FLOW)
	. $(HELD_FLOW) && python3 eco/def_compare.py --before $(HELD_DIR)/start.def --after $(HELD_DIR)/eco.def \
	  --lef $(HELD_LEFS) --expected $(HELD_DIR)/routed_nets.txt $(if $(HELD_KEEP_LAYERS),--hold-layers $(HELD_KEEP_LAYERS)) \
	  > $(HELD_DIR)/compare.rpt || { cat $(HELD_DIR)/compare.rpt; exit 1; }
	grep -Ev '^  (changed|added|removed) ' $(HELD_DIR)/compare.rpt

# The comparison on faulty copies of the ECO's DEF
held-route-test: held-route-check
	HELD_KEEP_LAYERS="$(HELD_KEEP_LAYERS)" bash tests/eco/run.sh $(HELD_DIR)
