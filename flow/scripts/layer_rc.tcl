# ==============================================================================
# layer_rc.tcl
# Layer parasitics with the power mesh layers added
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# grid analysis (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
