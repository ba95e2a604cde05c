# ==============================================================================
# csa.toml
# Sign-off configuration of the csa block
# ==============================================================================

include = "signoff/csa.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/csa/base/1_synth.v"
odb   = "build/flow/results/asap7/csa/base/6_final.odb"
gds   = "build/flow/results/asap7/csa/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL carries the ports with outputs tied low"
