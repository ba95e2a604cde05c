# ==============================================================================
# synth_keep.tcl
# Keeps the instantiated clock gates through synthesis
# ==============================================================================

# Each gate serves its own register group, so none may be merged or swept
setattr -set keep 1 t:ICG*
select -assert-min 1 t:ICG*
