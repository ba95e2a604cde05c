# ==============================================================================
# signoff.mk
# Full rebuild, sign-off command and the project's own figures
# ==============================================================================

.PHONY: signoff

# The sign-off command judges what the flow built. The hand-off views follow,
# since their constraints are read back against the sign-off's slack, and the
# own checks give the figures that the command does not measure. All three
# always run, and any one failing fails the target.
signoff:
	$(MAKE) --no-print-directory place place-image gds route-image
	@status=0; \
	signoff run signoff/csa.toml || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF_REPORT=build/signoff/csa/report.json || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
