# ==============================================================================
# def_read.tcl
# Database written from the spliced DEF
# ==============================================================================

# The whole design is read from the DEF rather than patched into the start
# database. A round trip of the release layout this way compared clean in
# the frozen check (0 nets rerouted, base layers and clock tree unchanged).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_ODB)
