# ==============================================================================
# synth.tcl
# Synthesis with each bank slice mapped on its own
# ==============================================================================

# The flow's own script maps the flattened block in one run of ABC, whose
# area recovery relaxes every path up to the deepest one in the block. The
# slice loop starts at the macro read data, about 400 ps into the cycle,
# which ABC cannot see, so it turned the slice's compares and sums into ripple
# chains (runs/loop1.rst). Each slice is therefore kept apart until mapped,
# so that its loop is the deepest path of its own ABC run.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

setattr -mod -set keep_hierarchy 1 $::env(SYNTH_MAP_APART)
select -assert-mod-count 4 A:keep_hierarchy

# ------------------------------------------------------------------------------
# Coarse and fine synthesis
# ------------------------------------------------------------------------------

set operator_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$::env(SYNTH_ARGS) {*}$operator_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$operator_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Cell mapping
# ------------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Slices first, then the rest of the block
log_cmd abc {*}$abc_args $::env(SYNTH_MAP_APART)
log_cmd abc {*}$abc_args $::env(DESIGN_NAME)

setattr -mod -unset keep_hierarchy $::env(SYNTH_MAP_APART)
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
