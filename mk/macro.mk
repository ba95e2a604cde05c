# ==============================================================================
# macro.mk
# Register-file timing views with the macro clock delay
# ==============================================================================

MACRO_DIR      := build/macro
MACRO_KIT_VIEW := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
MACRO_CORNERS  := slow typical fast
MACRO_VIEWS    := $(foreach corner,$(MACRO_CORNERS),$(MACRO_DIR)/fakeregfile_128x64_$(corner).lib)
MACRO_REPAIR   := $(MACRO_DIR)/fakeregfile_128x64_slow_scaled.lib

# Macro clock delay D of each corner (ps), from the specification
macro_delay_slow    := 140
macro_delay_typical := 103
macro_delay_fast    := 81

.PHONY: macro-libs

macro-libs: $(MACRO_VIEWS) $(MACRO_REPAIR)

$(MACRO_DIR)/fakeregfile_128x64_%.lib: scripts/macro_lib.py $(MACRO_KIT_VIEW) mk/macro.mk
	python3 scripts/macro_lib.py $(MACRO_KIT_VIEW) $* $(macro_delay_$*) $@

# The flow repairs at the slow corner against the macro's arcs scaled like the
# kit's flops, D added, as make macro-whatif times them. A register file that
# is only as fast at SS as the kit's own logic then still meets the slice
# loops (design review, X1). Sign-off and the hand-off read the views above.
$(MACRO_DIR)/ratio.txt: scripts/macro_whatif.py
	@mkdir -p $(@D)
	python3 scripts/macro_whatif.py ratio $(dir $(MACRO_KIT_VIEW)) $@

$(MACRO_REPAIR): $(MACRO_DIR)/ratio.txt $(MACRO_KIT_VIEW) mk/macro.mk
	python3 scripts/macro_whatif.py view $(MACRO_KIT_VIEW) $< slow $(macro_delay_slow) $@
