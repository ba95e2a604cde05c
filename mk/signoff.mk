# ==============================================================================
# signoff.mk
# Full rebuild, sign-off command and the project's own figures
# ==============================================================================

.PHONY: signoff

# The sign-off command judges what the flow built; the own checks then give
# the figures it does not measure. Both always run, and either one failing
# fails the target.
signoff:
	$(MAKE) --no-print-directory all
	@status=0; \
	signoff run signoff/csa.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
