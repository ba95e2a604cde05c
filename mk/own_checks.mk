# ==============================================================================
# own_checks.mk
# Project sign-off figures beyond the signoff command
# ==============================================================================

OWN_DIR    := build/own
OWN_SCRIPT := python3 scripts/signoff

OWN_FLOORPLAN_ODB ?= $(RESULTS_DIR)/2_floorplan.odb
OWN_FINAL_ODB     ?= $(RESULTS_DIR)/6_final.odb
OWN_CLOCK_ODB     ?= $(OWN_FINAL_ODB)
OWN_FINAL_NETLIST ?= $(RESULTS_DIR)/6_final.v
OWN_SCAN_NETLIST  ?= $(OWN_FINAL_NETLIST)
OWN_FLOW_LOGS     ?= $(LOGS_DIR)
OWN_DESIGN        ?= design.json

# Figures on the final layout read its extracted parasitics. An empty
# OWN_SPEF, with OWN_CLOCK_ODB at the clock-tree database, gives the
# placement estimate instead.
OWN_SPEF          ?= $(RESULTS_DIR)/6_final.spef

OWN_SETTINGS    := FLOORPLAN_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA
OWN_CORNERS     := --corner slow=$(OWN_DIR)/libs_slow.txt --corner fast=$(OWN_DIR)/libs_fast.txt
OWN_ALL_CORNERS := --corner slow=$(OWN_DIR)/libs_slow.txt --corner typical=$(OWN_DIR)/libs_typical.txt \
                   --corner fast=$(OWN_DIR)/libs_fast.txt
OWN_MODES       := constraints/func.sdc constraints/shift.sdc
OWN_PARASITICS   = $(if $(OWN_SPEF),--spef $(OWN_SPEF))

OWN_RESULTS := four_state_reset four_state_reset_netlist scan_shift clock_skew clock_insertion \
               clock_arrival_table slvt_share hold_buffer_area utilization_floorplan clock_slew
OWN_TARGETS := own-four-state-reset own-four-state-reset-netlist own-scan-shift \
               own-clock-skew-latency own-clock-arrival-table own-slvt-share \
               own-hold-buffer-area own-utilization-floorplan own-clock-slew

.PHONY: own-checks own-checks-tests own-pending own-flow-lists $(OWN_TARGETS)

# ------------------------------------------------------------------------------
# Flow settings and Liberty lists
# ------------------------------------------------------------------------------

# The kit's cells of each corner from the flow's own make, with the
# register-file views of make macro-libs as sign-off and the hand-off read
# them. The flow's slow list holds the scaled repair view of the macro in
# their place.
own-flow-lists: | macro-libs
	@mkdir -p $(OWN_DIR)
	$(ORFS) print-WC_NLDM_LIB_FILES > $(OWN_DIR)/libs_slow.txt
	echo "MACRO_VIEW: $(abspath $(MACRO_DIR))/fakeregfile_128x64_slow.lib" >> $(OWN_DIR)/libs_slow.txt
	$(ORFS) print-FAST_LIB_FILES > $(OWN_DIR)/libs_fast.txt
	$(ORFS) print-TC_NLDM_LIB_FILES > $(OWN_DIR)/libs_typical.txt
	echo "MACRO_VIEW: $(abspath $(MACRO_DIR))/fakeregfile_128x64_typical.lib" >> $(OWN_DIR)/libs_typical.txt
	$(ORFS) $(addprefix print-,$(OWN_SETTINGS)) > $(OWN_DIR)/flow_settings.txt

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

own-four-state-reset:
	$(OWN_SCRIPT)/four_state_reset.py --design $(OWN_DESIGN)

own-four-state-reset-netlist:
	$(OWN_SCRIPT)/four_state_reset.py --design $(OWN_DESIGN) --netlist $(OWN_FINAL_NETLIST)

own-scan-shift:
	$(OWN_SCRIPT)/scan_shift.py --netlist $(OWN_SCAN_NETLIST)

own-clock-skew-latency: own-flow-lists
	$(OWN_SCRIPT)/clock_skew_latency.py --odb $(OWN_CLOCK_ODB) $(OWN_CORNERS) $(OWN_PARASITICS)

own-clock-arrival-table: own-flow-lists
	$(OWN_SCRIPT)/clock_arrival_table.py --odb $(OWN_CLOCK_ODB) $(OWN_CORNERS) $(OWN_PARASITICS)

own-slvt-share:
	$(OWN_SCRIPT)/slvt_share.py --odb $(OWN_FINAL_ODB)

own-hold-buffer-area:
	$(OWN_SCRIPT)/hold_buffer_area.py --odb $(OWN_FINAL_ODB) --logs $(OWN_FLOW_LOGS)

own-utilization-floorplan: own-flow-lists
	$(OWN_SCRIPT)/utilization_floorplan.py --odb $(OWN_FLOORPLAN_ODB) --settings $(OWN_DIR)/flow_settings.txt

own-clock-slew: own-flow-lists
	$(OWN_SCRIPT)/clock_slew.py --odb $(OWN_FINAL_ODB) --sdc $(OWN_MODES) $(OWN_ALL_CORNERS) $(OWN_PARASITICS)

own-pending:
	@$(OWN_SCRIPT)/pending_rows.py --dir $(OWN_DIR) --expect $(OWN_RESULTS)

# ------------------------------------------------------------------------------
# All figures and the bad-input tests
# ------------------------------------------------------------------------------

# Every figure is run even when an earlier one fails, and results of an
# earlier run are removed first, so that a figure that did not run shows as
# missing rather than as an old pass.
own-checks:
	@rm -f $(OWN_DIR)/*.json
	@failed=0; \
	for target in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	echo "own checks: rows for tb/pending"; \
	$(OWN_SCRIPT)/pending_rows.py --dir $(OWN_DIR) --expect $(OWN_RESULTS) || failed=1; \
	exit $$failed

own-checks-tests:
	bash tests/own_checks/run.sh
