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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_core to clk_fabric flops"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; only HTRANS[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"
