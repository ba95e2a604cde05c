# ==============================================================================
# layer_rc.tcl
# Layer parasitics fitted to the block's extraction
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Routing layers M2 to M7
# ------------------------------------------------------------------------------

# Written by scripts/rc_fit.py (make rc-fit, run record rcfit1) from the final
# database and extraction of release build closure16. Resistance in kohm per um
# or per cut, capacitance in fF per um. M1, V7 and V8 keep the platform values.
set_layer_rc -layer M2 -resistance 2.97400E-02 -capacitance 1.87699E-01
set_layer_rc -layer M3 -resistance 3.12984E-02 -capacitance 1.64937E-01
set_layer_rc -layer M4 -resistance 1.79923E-02 -capacitance 2.22870E-01
set_layer_rc -layer M5 -resistance 1.89757E-02 -capacitance 1.61979E-01
set_layer_rc -layer M6 -resistance 1.18735E-02 -capacitance 2.02086E-01
set_layer_rc -layer M7 -resistance 1.25052E-02 -capacitance 1.69935E-01
set_layer_rc -via V1 -resistance 1.74793E-02
set_layer_rc -via V2 -resistance 1.77173E-02
set_layer_rc -via V3 -resistance 1.77415E-02
set_layer_rc -via V4 -resistance 1.23475E-02
set_layer_rc -via V5 -resistance 1.21602E-02
set_layer_rc -via V6 -resistance 8.54450E-03

# Mix of the layers by the routed length of each class. The clock tree is
# still sized with the M5 values (cts_pre.tcl).
set_wire_rc -signal -resistance 2.26821E-02 -capacitance 1.88004E-01
set_wire_rc -clock  -resistance 2.40738E-02 -capacitance 1.82074E-01

# ------------------------------------------------------------------------------
# Power mesh layers
# ------------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# grid analysis (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
