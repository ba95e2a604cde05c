// ============================================================================
// slice_models.f
// Wrappers and cell models read with either slice
// ============================================================================

// The macros are proved through their ports, so csa_mem stays a blackbox
--blackboxed-module csa_mem
csa_mem.sv
csa_clock_gate.sv
fakeregfile_128x64.sv
ICGx2_ASAP7_75t_R.sv
