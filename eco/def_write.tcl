# ==============================================================================
# def_write.tcl
# DEF written from a database
# ==============================================================================

read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
