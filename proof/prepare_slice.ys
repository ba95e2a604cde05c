# ============================================================================
# prepare_slice.ys
# Clock gates of a slice turned into flop enables
# ============================================================================

proc
opt_clean

# The kit's ICG model holds its latch through an x branch, which formalff
# would take into the enable. Folding that branch leaves ENA | SE, the value
# the latch holds at the rising edge.
opt_expr -mux_undef a:src=*ICGx2_ASAP7_75t_R.sv*
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
