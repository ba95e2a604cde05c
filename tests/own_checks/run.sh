#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Bad inputs that each own sign-off script must fail on
# ==============================================================================

set -uo pipefail

flow_home=${FLOW_HOME:-/opt/orfs/flow}
synth_odb=${OWN_TEST_SYNTH_ODB:-build/flow/results/asap7/csa/base/1_synth.odb}
work=build/own/tests
small_flow=build/own/small_flow
small=$small_flow/results/asap7/own_small/base
small_logs=$small_flow/logs/asap7/own_small/base

# Four cases run side by side with one thread each
jobs=4
export OWN_THREADS=1

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------------------------

# The small block is built once. Its flow stops at the final report on some
# runs, so the databases themselves are checked, not the flow's exit status.
small_make() {
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/tests/own_checks/small/config.mk" \
    WORK_HOME="$PWD/$small_flow" NUM_CORES=4 "$@"
}
if [[ ! -f $small/6_final.odb ]]; then
  echo "own tests: building the small block (about 10 minutes)"
  small_make > "$work/small_flow.log" 2>&1 || true
fi
for fixture in "$small/2_floorplan.odb" "$small/4_cts.odb" "$small/6_final.odb" "$small/1_2_yosys.v" "$synth_odb"; do
  if [[ ! -f $fixture ]]; then
    echo "own tests: fixture $fixture is missing"
    exit 1
  fi
done

# The corner lists name the register-file views of make macro-libs, as the
# block's own lists do. The kit's view and a list without the buffers are the
# bad lists.
if ! make --no-print-directory macro-libs > "$work/macro_libs.log" 2>&1; then
  echo "own tests: make macro-libs failed (see $work/macro_libs.log)"
  exit 1
fi
small_list() {
  small_make -s "print-$2"
  echo "MACRO_VIEW: $PWD/build/macro/fakeregfile_128x64_$1.lib"
}
small_list slow WC_NLDM_LIB_FILES > "$work/small_slow.txt"
small_list typical TC_NLDM_LIB_FILES > "$work/small_typical.txt"
small_list fast BC_NLDM_LIB_FILES > "$work/small_fast.txt"
small_make -s print-WC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > "$work/small_kit_view.txt"
sed -E 's# [^ ]*INVBUF[^ ]*##g' "$work/small_slow.txt" > "$work/small_no_buffers.txt"
small_make -s print-CORE_UTILIZATION print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
  print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y | sed 's/^CORE_UTILIZATION:/FLOORPLAN_UTILIZATION:/' > "$work/small_settings.txt"
small_corners=(--corner "slow=$work/small_slow.txt" --corner "fast=$work/small_fast.txt")
small_all_corners=("${small_corners[@]}" --corner "typical=$work/small_typical.txt")

sed -E 's/(_ASAP7_75t_)R\b/\1SL/g' "$small/1_2_yosys.v" > "$work/all_slvt.v"

{
  cat tests/own_checks/small/own_small.sdc
  echo "set_max_transition -clock_path 20 [all_clocks]"
} > "$work/tight_slew.sdc"
{
  cat tests/own_checks/small/own_small.sdc
  echo "set_max_transition -clock_path twenty [all_clocks]"
} > "$work/unparsed_slew.sdc"

RENAMED_ODB=$work/renamed_hold.odb openroad -no_init -exit -threads 1 -db "$small/6_final.odb" \
  tests/own_checks/rename_hold.tcl > "$work/rename_hold.log" 2>&1 || true
for fault in clock_as_data macro_unlinked; do
  FAULT=$fault FAULT_ODB=$work/$fault.odb openroad -no_init -exit -threads 1 -db "$small/6_final.odb" \
    tests/own_checks/clock_faults.tcl > "$work/$fault.log" 2>&1 || true
done

stitch() {
  FAULT=$1 SCAN_REPLACE=flow/scripts/scan_replace.tcl STITCHED_NETLIST=$work/$1.v \
    openroad -no_init -exit -threads 1 -db "$synth_odb" tests/own_checks/stitch_chains.tcl > "$work/stitch_$1.log" 2>&1
}
stitch scan_enable &
stitch unstitched &
wait
for fixture in "$work/renamed_hold.odb" "$work/clock_as_data.odb" "$work/macro_unlinked.odb" \
               "$work/scan_enable.v" "$work/unstitched.v"; do
  if [[ ! -f $fixture ]]; then
    echo "own tests: fixture $fixture could not be made (see the logs in $work)"
    exit 1
  fi
done

mkdir -p "$work/pending_input"
echo '{"figure": "x", "value": 12, "limit": 10, "pass": false, "detail": ["12 is over 10"]}' > "$work/pending_input/over.json"
echo '{"figure": "x", "value": 1, "limit": 10, "pass": true, "detail": ["fine"]}' > "$work/pending_input/fine.json"
echo '{"figure": "x", "value": ' > "$work/pending_input/broken.json"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# A case passes when the script exits with the expected status, its result
# file says it failed, and its output holds the expected text.
case_run() {
  local name=$1 status=$2 text=$3
  shift 3
  local log=$work/$name.log result=$work/$name.result code=0
  OWN_DIR=$work/$name "$@" > "$log" 2>&1 || code=$?
  if [[ $code -ne $status ]]; then
    echo "FAIL  $name: exit $code, expected $status (see $log)" > "$result"
  elif [[ $name != pending_* ]] && ! grep -lq '"pass": false' "$work/$name"/*.json 2>/dev/null; then
    echo "FAIL  $name: no result file with pass false (see $log)" > "$result"
  elif ! grep -qF -- "$text" "$log"; then
    echo "FAIL  $name: no line with '$text' (see $log)" > "$result"
  else
    echo "PASS  $name: exit $code with '$text'" > "$result"
  fi
}

throttle() {
  while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
}

script=scripts/signoff
cases=()
add() {
  cases+=("$1")
  case_run "$@" &
  throttle
}

add reset_unreset 1 "UNKNOWN" python3 $script/four_state_reset.py --files tests/own_checks/bad/csa_unreset.sv
add reset_no_files 2 "lists no source files" \
  python3 $script/four_state_reset.py --design "$work/pending_input/fine.json"
add scan_enable_tied 1 "chain 5:" python3 $script/scan_shift.py --netlist "$work/scan_enable.v"
add scan_unstitched 1 "is not stitched" python3 $script/scan_shift.py --netlist "$work/unstitched.v"
add skew_stock_tree 1 "is over the limit" python3 $script/clock_skew_latency.py --odb "$small/4_cts.odb" \
  "${small_corners[@]}" --sdc tests/own_checks/small/own_small.sdc
add skew_unknown_sink 2 "neither register nor macro: own_clock_as_data/A" python3 $script/clock_skew_latency.py \
  --odb "$work/clock_as_data.odb" "${small_corners[@]}" --sdc tests/own_checks/small/own_small.sdc
add table_one_corner 2 "needs the slow and fast corners" python3 $script/clock_arrival_table.py \
  --odb "$small/4_cts.odb" --corner "slow=$work/small_slow.txt" --sdc tests/own_checks/small/own_small.sdc
add table_kit_view 2 "not only fakeregfile_128x64_slow.lib" python3 $script/clock_arrival_table.py \
  --odb "$small/4_cts.odb" --corner "slow=$work/small_kit_view.txt" --corner "fast=$work/small_fast.txt" \
  --sdc tests/own_checks/small/own_small.sdc
add table_unlinked 2 "no flop launches into or captures from a macro" python3 $script/clock_arrival_table.py \
  --odb "$work/macro_unlinked.odb" "${small_corners[@]}" --sdc tests/own_checks/small/own_small.sdc
add slvt_all 1 "100.0" python3 $script/slvt_share.py --netlist "$work/all_slvt.v"
add hold_renamed 2 "none is recognised" python3 $script/hold_buffer_area.py --odb "$work/renamed_hold.odb" \
  --logs "$small_logs"
add utilization_small 1 "measured" python3 $script/utilization_floorplan.py --odb "$small/2_floorplan.odb" \
  --settings "$work/small_settings.txt"
add slew_tight 1 "clock-tree pins over the limit" python3 $script/clock_slew.py --sdc "$work/tight_slew.sdc" \
  --odb "$small/6_final.odb" "${small_all_corners[@]}"
add slew_unparsed 2 "unparsed line" python3 $script/clock_slew.py --sdc "$work/unparsed_slew.sdc" \
  --odb "$small/6_final.odb" "${small_all_corners[@]}"
add slew_no_limit 2 "own_small.sdc sets no set_max_transition -clock_path" python3 $script/clock_slew.py \
  --sdc "$work/tight_slew.sdc" tests/own_checks/small/own_small.sdc --odb "$small/6_final.odb" "${small_corners[@]}"
add slew_unread 2 "has no slew (none)" python3 $script/clock_slew.py --sdc "$work/tight_slew.sdc" \
  --odb "$small/6_final.odb" --corner "slow=$work/small_no_buffers.txt"
add slew_unknown_sink 2 "neither register nor macro: own_clock_as_data/A" python3 $script/clock_slew.py \
  --sdc "$work/tight_slew.sdc" --odb "$work/clock_as_data.odb" "${small_corners[@]}"
add pending_rows 1 "own_over  x is 12 against 10, 12 is over 10" python3 $script/pending_rows.py --dir "$work/pending_input"
wait

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

caught=0
missed=0
for name in "${cases[@]}"; do
  if [[ -f $work/$name.result ]]; then
    cat "$work/$name.result"
  else
    echo "FAIL  $name: no result"
  fi
  if grep -q '^PASS' "$work/$name.result" 2>/dev/null; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
echo "own tests: $caught of $((caught + missed)) bad inputs failed as expected"
[[ $missed -eq 0 ]]
