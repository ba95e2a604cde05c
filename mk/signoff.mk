# ==============================================================================
# signoff.mk
# Full rebuild, sign-off command and the project's own figures
# ==============================================================================

.PHONY: signoff

RELEASE_CHANGE := eco2

# The base database is built first. Its sign-off runs beside ECO 2, which is
# made on that database as a metal-only change and then signed off by its
# own configuration. The own checks and the macro what-if run on both
# databases. The hand-off views and the clock arrival table are those of the
# ECO database, since that is what is handed over. Every step always runs,
# and any one failing fails the target.
signoff:
	$(MAKE) --no-print-directory place place-image gds route-image
	@status=0; \
	signoff run signoff/csa.toml > build/signoff_csa.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory change-all CHANGE_NAME=$(RELEASE_CHANGE) || status=1; \
	wait $$base || status=1; \
	tail -n 40 build/signoff_csa.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory macro-whatif || status=1; \
	signoff run signoff/csa_$(RELEASE_CHANGE).toml || status=1; \
	$(MAKE) --no-print-directory handoff CHANGE_NAME=$(RELEASE_CHANGE) \
	  HANDOFF_FINAL=$(abspath $(FLOW_DIR))/results/asap7/csa/$(RELEASE_CHANGE)/6_final \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/csa_$(RELEASE_CHANGE)/report.json || status=1; \
	$(MAKE) --no-print-directory change-own-checks CHANGE_NAME=$(RELEASE_CHANGE) || status=1; \
	$(MAKE) --no-print-directory change-whatif CHANGE_NAME=$(RELEASE_CHANGE) || status=1; \
	exit $$status
