# ==============================================================================
# layer_rc.tcl
# Layer parasitics fitted to the block's extraction
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Global-route estimate
# ------------------------------------------------------------------------------

# Written by scripts/rc_fit.py (make rc-fit, run record rcfit2) from the final
# database, global route and extraction of release build closure16. Resistance
# in kohm per um or per cut, capacitance in fF per um. These are effective
# values of the estimate over the guides, not properties of the layers (V2 at
# 4.3 ohm, M2 at 58.4 ohm per um). M1, V7 and V8 keep the platform values.
set_layer_rc -layer M2 -resistance 5.83633E-02 -capacitance 1.37499E-01
set_layer_rc -layer M3 -resistance 5.23996E-02 -capacitance 1.61631E-01
set_layer_rc -layer M4 -resistance 2.89331E-02 -capacitance 2.29847E-01
set_layer_rc -layer M5 -resistance 2.37130E-02 -capacitance 1.58831E-01
set_layer_rc -layer M6 -resistance 1.48760E-02 -capacitance 2.01664E-01
set_layer_rc -layer M7 -resistance 1.49356E-02 -capacitance 1.63066E-01
set_layer_rc -via V1 -resistance 1.27989E-02
set_layer_rc -via V2 -resistance 4.30203E-03
set_layer_rc -via V3 -resistance 2.37411E-02
set_layer_rc -via V4 -resistance 1.79186E-02
set_layer_rc -via V5 -resistance 1.49811E-02
set_layer_rc -via V6 -resistance 1.04203E-02

# ------------------------------------------------------------------------------
# Placement estimate
# ------------------------------------------------------------------------------

# Per um of Steiner length, from the same run. The clock tree is sized with the
# clock values. The estimate adds the mean of V2 to V6 above at every pin.
set_wire_rc -signal -resistance 5.84551E-02 -capacitance 2.21361E-01
set_wire_rc -clock  -resistance 2.93922E-02 -capacitance 1.90143E-01

# ------------------------------------------------------------------------------
# Power mesh layers
# ------------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# grid analysis (PSM-0021). Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
