# ==============================================================================
# signoff.mk
# Full rebuild, sign-off command and the project's own figures
# ==============================================================================

.PHONY: signoff

# The release database is built first. Its sign-off runs beside functional
# ECO 1, which is made on that database and then signed off by its own
# configuration. The hand-off views and the own checks are those of the ECO
# database, since that is what is handed over. Every step always runs, and
# any one failing fails the target.
signoff:
	$(MAKE) --no-print-directory place place-image gds route-image
	@status=0; \
	signoff run signoff/csa.toml > build/signoff_csa.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco1-all || status=1; \
	wait $$base || status=1; \
	tail -n 40 build/signoff_csa.log; \
	signoff run signoff/csa_eco1.toml || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(abspath $(ECO1_RESULTS))/6_final \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/csa_eco1/report.json || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-whatif || status=1; \
	exit $$status
