# ==============================================================================
# csa_eco1.toml
# Sign-off configuration of the csa functional ECO 1
# ==============================================================================

include = "signoff/csa_eco1.limits.toml"
design  = "build/eco1/design.json"

[files]
synth = "build/flow/results/asap7/csa/eco1/1_synth.v"
odb   = "build/flow/results/asap7/csa/eco1/6_final.odb"
gds   = "build/flow/results/asap7/csa/eco1/6_final.gds"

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
reason = "lockup latch where a scan chain passes from clk_core to clk_fabric flops"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; only HTRANS[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each rail is fed by the chip's bumps on a 50 um grid, VDD from (25, 25) um
# and VSS from (50, 25) um, at the M9 strap of its net nearest each bump.
[power]
sources.VDD = [["M9", 23.16, 25.0], ["M9", 73.56, 25.0], ["M9", 123.96, 25.0], ["M9", 174.36, 25.0],
               ["M9", 23.16, 75.0], ["M9", 73.56, 75.0], ["M9", 123.96, 75.0], ["M9", 174.36, 75.0]]
sources.VSS = [["M9", 48.96, 25.0], ["M9", 99.36, 25.0], ["M9", 149.76, 25.0], ["M9", 200.16, 25.0],
               ["M9", 48.96, 75.0], ["M9", 99.36, 75.0], ["M9", 149.76, 75.0], ["M9", 200.16, 75.0]]


# ------------------------------------------------------------------------------
# Frozen release database
# ------------------------------------------------------------------------------

# The ECO starts from release 1.1's routed database. Every layer is routed
# again from the guides (runs/eco1_route.rst), so no layer is kept.
[frozen]
start  = "build/flow/results/asap7/csa/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["place9140", "place9155", "place9400", "_58934_", "_58935_", "_58939_",
          "_58940_", "_58941_", "_58942_", "_58945_", "_58946_", "_58947_",
          "_58948_", "_63572_", "_63573_", "_63577_", "_63579_", "_63580_",
          "_63581_", "_63586_", "_63587_", "_63588_", "_63589_", "_68088_",
          "_68089_", "_68092_", "_68093_", "_68094_", "_68095_", "_68096_",
          "_68097_", "_68100_", "_68103_", "_68104_", "_68105_", "_72610_",
          "_72613_", "_72617_", "_72618_", "_72619_", "_72621_", "_72624_",
          "_72628_", "_72629_", "_72630_"]
reason = "dead cells of the replaced cones, swept back from the rewired endpoints (runs/eco1.rst)"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# The patched cones need 78 new cells and free 45 (runs/eco1.rst), with 10%
# of margin
[[goal]]
figure = "cells_added"
max    = 86

[[goal]]
figure = "cells_removed"
max    = 50

# Setup and hold may lose no more than the spread between builds of release
# 1.1 (1.2 ps of setup and of hold at FF, 3.6 ps of hold at SS) against its
# release build: +11.0 ps setup at SS, +7.5 ps hold at FF, +28.6 ps hold at SS.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0098

[[goal]]
figure = "hold_slack_ns"
min    = 0.0063

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0250

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0250
