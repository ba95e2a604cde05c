# ==============================================================================
# checks.mk
# Checks of the placed database and their planted faults
# ==============================================================================

CHECK_DIR        := build/checks
PLACED_ODB       ?= $(RESULTS_DIR)/3_3_place_gp.odb
FLOW_SETTINGS    := $(CHECK_DIR)/flow_settings.txt
CHECKED_SETTINGS := FLOORPLAN_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA

.PHONY: check-flow check-floorplan check-tests check-placed flow-settings placed-odb

check-placed:
	@test -f $(PLACED_ODB) || { echo "$(PLACED_ODB) is missing: run make ci-place first"; exit 1; }
	@mkdir -p $(CHECK_DIR)

# The settings come from the flow's own make, so that they are read exactly as
# the flow reads them.
flow-settings: check-placed
	$(ORFS) $(addprefix print-,$(CHECKED_SETTINGS)) > $(FLOW_SETTINGS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-flow: check-placed
	@status=0; \
	CHECK_SDC=constraints/flow.sdc openroad -no_init -exit -threads 4 -db $(PLACED_ODB) \
	    scripts/check_flow.tcl > $(CHECK_DIR)/check_flow.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|        |check_flow: )' $(CHECK_DIR)/check_flow.log || true; \
	if ! grep -q '^check_flow: ' $(CHECK_DIR)/check_flow.log; then \
	    tail -5 $(CHECK_DIR)/check_flow.log; echo "check-flow gave no verdict"; exit 1; \
	fi; \
	exit $$status

check-floorplan: flow-settings
	@status=0; \
	CHECK_SETTINGS=$(FLOW_SETTINGS) openroad -no_init -exit -threads 4 -db $(PLACED_ODB) \
	    scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|        |check_floorplan: )' $(CHECK_DIR)/check_floorplan.log || true; \
	if ! grep -q '^check_floorplan: ' $(CHECK_DIR)/check_floorplan.log; then \
	    tail -5 $(CHECK_DIR)/check_floorplan.log; echo "check-floorplan gave no verdict"; exit 1; \
	fi; \
	exit $$status

check-tests: flow-settings
	bash tests/checks/run.sh $(PLACED_ODB) $(FLOW_SETTINGS)

placed-odb:
	@echo $(PLACED_ODB)
