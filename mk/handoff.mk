# ==============================================================================
# handoff.mk
# Views handed to chip integration
# ==============================================================================

HANDOFF_DIR := build/handoff

.PHONY: handoff

# With several corners in one session the fast timing view gets the slow
# clock-to-output, so each corner's view is written in a session of its own.
handoff: $(RESULTS_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner do-generate_abstract; \
	  cp $(RESULTS_DIR)/csa_$$corner.lib $(HANDOFF_DIR)/csa_$$corner.lib; \
	done
	cp $(RESULTS_DIR)/csa.lef         $(HANDOFF_DIR)/csa.lef
	cp $(RESULTS_DIR)/6_final.gds     $(HANDOFF_DIR)/csa.gds
	cp $(RESULTS_DIR)/6_final.v       $(HANDOFF_DIR)/csa.v
	cp $(RESULTS_DIR)/6_final.spef    $(HANDOFF_DIR)/csa.spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory own-clock-arrival-table
	cp $(OWN_DIR)/clock_arrival_table.csv $(OWN_DIR)/clock_arrival_table.rst $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
