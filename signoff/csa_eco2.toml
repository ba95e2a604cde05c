# ==============================================================================
# csa_eco2.toml
# Sign-off configuration of the csa metal-only ECO 2
# ==============================================================================

include = "signoff/csa_eco2.limits.toml"
design  = "build/eco2/design.json"

[files]
synth = "build/flow/results/asap7/csa/eco2/1_synth.v"
odb   = "build/flow/results/asap7/csa/eco2/6_final.odb"
gds   = "build/flow/results/asap7/csa/eco2/6_final.gds"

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

# The kit has only a typical view, without the macro clock delay D. Each
# corner's view adds D to clock-to-output and hold and takes it from setup
# (make macro-libs).
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { slow = "build/macro/fakeregfile_128x64_slow.lib", typical = "build/macro/fakeregfile_128x64_typical.lib", fast = "build/macro/fakeregfile_128x64_fast.lib" }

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
reason = "lockup latch where a scan chain passes from clk_fabric to clk_core flops"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; only HTRANS[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each rail is fed by the chip's bumps on a 50 um grid, VDD from (25, 25) um
# and VSS from (50, 25) um, at the M9 strap of its net nearest each bump.
# The drop is measured at the slow corner (0.63 V, 100 C), where the 3% of
# the requirements is 18.9 mV.
[power]
corner = "SS"
sources.VDD = [["M9", 23.16, 25.0], ["M9", 73.56, 25.0], ["M9", 123.96, 25.0], ["M9", 174.36, 25.0],
               ["M9", 23.16, 75.0], ["M9", 73.56, 75.0], ["M9", 123.96, 75.0], ["M9", 174.36, 75.0]]
sources.VSS = [["M9", 48.96, 25.0], ["M9", 99.36, 25.0], ["M9", 149.76, 25.0], ["M9", 200.16, 25.0],
               ["M9", 48.96, 75.0], ["M9", 99.36, 75.0], ["M9", 149.76, 75.0], ["M9", 200.16, 75.0]]


# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# The ECO rewires spare cells of the base's routed database and routes only
# the nets whose connections change, on M2 to M4 with every other wire held
# (runs/eco2.rst). The masks of the change are M1 to M4 and V1 to V3.
[frozen]
start  = "build/flow/results/asap7/csa/base/6_final.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The edits change the connections of 25 nets (eco/eco2.tcl on the base).
# The route trial's one rewired input rerouted exactly its two nets, but the
# held route may release up to 30 held signal nets on M2 to M4 where a
# changed net cannot reach a pin or breaks a rule at them
# (CHANGE_RELEASE_LIMIT), as ECO 2's rounds on the first base asked for
# (runs/eco2.rst). No clock net is ever released.
[[goal]]
figure = "nets_rerouted"
max    = 55
