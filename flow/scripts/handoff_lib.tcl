# ==============================================================================
# handoff_lib.tcl
# Timing view of the block at one corner
# ==============================================================================

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc  $::env(HANDOFF_SDC)

write_timing_model -library_name csa_$::env(HANDOFF_CORNER) -cell_name csa $::env(HANDOFF_LIB)
