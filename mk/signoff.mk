# ==============================================================================
# signoff.mk
# Full rebuild, sign-off command and the project's own figures
# ==============================================================================

.PHONY: signoff

# The sign-off command judges what the flow built. The hand-off views follow,
# since their constraints are read back against the sign-off's slack, then
# the own checks and the macro what-if on the final layout. Every step always
# runs, and any one failing fails the target.
signoff:
	$(MAKE) --no-print-directory place place-image gds route-image
	@status=0; \
	signoff run signoff/csa.toml || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF_REPORT=build/signoff/csa/report.json || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory macro-whatif || status=1; \
	exit $$status
