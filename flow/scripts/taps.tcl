# ==============================================================================
# taps.tcl
# Well taps and end caps on every row
# ==============================================================================

# Rows are cut around each macro and its halo, which leaves rows of about 10 um
# in the pin channels. Every row segment, however short, gets a tap cell at
# both ends as its end cap, so no cell is farther than 30 um from a tap.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

source $::env(HOOK_DIR)/spares.tcl
