# ==============================================================================
# macro.mk
# Register-file timing views with the macro clock delay
# ==============================================================================

MACRO_DIR      := build/macro
MACRO_KIT_VIEW := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
MACRO_CORNERS  := slow typical fast
MACRO_VIEWS    := $(foreach corner,$(MACRO_CORNERS),$(MACRO_DIR)/fakeregfile_128x64_$(corner).lib)

# Macro clock delay D of each corner (ps), from the specification
macro_delay_slow    := 140
macro_delay_typical := 103
macro_delay_fast    := 81

.PHONY: macro-libs

macro-libs: $(MACRO_VIEWS)

$(MACRO_DIR)/fakeregfile_128x64_%.lib: scripts/macro_lib.py $(MACRO_KIT_VIEW) mk/macro.mk
	python3 scripts/macro_lib.py $(MACRO_KIT_VIEW) $* $(macro_delay_$*) $@
