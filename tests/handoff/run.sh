#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Bad inputs that the hand-off checks must fail on
# ==============================================================================

set -uo pipefail

handoff=${1:?usage: tests/handoff/run.sh HANDOFF_DIR FINAL.odb}
final_odb=${2:?usage: tests/handoff/run.sh HANDOFF_DIR FINAL.odb}
work=$handoff/work/tests
corner=slow
pin=${HANDOFF_TEST_PIN:-ev_valid}

for input in "$handoff/work/flow.txt" "$handoff/work/readback_func_$corner.ports" "$handoff/work/raw_func_$corner.ports" \
             "$handoff/csa_${corner}_late.lib" "$handoff/csa_${corner}_early.lib" "$handoff/csa.lef"; do
  if [[ ! -s $input ]]; then
    echo "hand-off tests: $input is missing, run make handoff first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

flow_list() {
  sed -n "s/^$1: //p" "$handoff/work/flow.txt"
}

# A fault counts as caught when the command exits non-zero and prints the
# expected line
results=()
judge() {
  local name=$1 status=$2 log=$3 text=$4
  if [[ $status -eq 0 ]]; then
    results+=("FAIL  $name: the check passed")
  elif ! grep -qF -- "$text" "$log"; then
    results+=("FAIL  $name: no line with '$text' (see $log)")
  else
    results+=("PASS  $name: $(grep -F -m 1 -- "$text" "$log")")
  fi
}

view_pairs() {
  local kind=$1 side=$2 chosen=$3
  for mode in func shift; do
    echo "$mode=$handoff/work/${kind}_${mode}_$chosen.$side"
  done
}

# ------------------------------------------------------------------------------
# View check on the raw view of write_timing_model
# ------------------------------------------------------------------------------

for chosen in slow typical fast; do
  status=0
  python3 scripts/handoff_model.py check --corner "$chosen" \
    --flat $(view_pairs readback ports "$chosen") --model $(view_pairs raw ports "$chosen") \
    > "$work/raw_$chosen.log" 2>&1 || status=$?
  judge "raw_view_$chosen" $status "$work/raw_$chosen.log" "more slack than the netlist"
done

# ------------------------------------------------------------------------------
# View check on views without the arcs of one input
# ------------------------------------------------------------------------------

status=0
for side in late early; do
  python3 tests/handoff/drop_arcs.py "$handoff/csa_${corner}_$side.lib" "$pin" "$work/dropped_$side.lib" \
    >> "$work/dropped.log" 2>&1 || status=$?
done
if [[ $status -ne 0 ]]; then
  results+=("FAIL  missing_arc: the fault could not be planted (see $work/dropped.log)")
else
  for mode in func shift; do
    HANDOFF_TECH_LEF=$(flow_list TECH_LEF) HANDOFF_LEF=$handoff/csa.lef \
    HANDOFF_CELL_LIBS="$(flow_list WC_NLDM_LIB_FILES)" \
    HANDOFF_LATE_LIB=$work/dropped_late.lib HANDOFF_EARLY_LIB=$work/dropped_early.lib \
    HANDOFF_SDC=$handoff/${mode}_$corner.sdc HANDOFF_TOP=$work/dropped_$mode.v \
    HANDOFF_PORTS=$work/dropped_${mode}_$corner.ports \
      openroad -no_init -no_splash -threads 1 -exit flow/scripts/handoff_model.tcl \
      > "$work/dropped_$mode.log" 2>&1 || status=$?
  done
  if [[ $status -ne 0 ]]; then
    results+=("FAIL  missing_arc: the views without arcs could not be timed (see $work/dropped_*.log)")
  else
    python3 scripts/handoff_model.py check --corner "$corner" \
      --flat $(view_pairs readback ports "$corner") \
      --model func="$work/dropped_func_$corner.ports" shift="$work/dropped_shift_$corner.ports" \
      > "$work/missing_arc.log" 2>&1 || status=$?
    judge missing_arc $status "$work/missing_arc.log" "at $pin: timed in the netlist, not in the view"
  fi
fi

# ------------------------------------------------------------------------------
# Generator on an unparsed port line
# ------------------------------------------------------------------------------

{ cat "$handoff/work/raw_func_$corner.ports"; echo "ev_valid input setup"; } > "$work/unparsed.ports"
status=0
python3 scripts/handoff_model.py scale --corner "$corner" --raw "$handoff/work/raw_$corner.lib" \
  --sdc "$handoff/func_$corner.sdc" --flat $(view_pairs readback ports "$corner") \
  --model func="$work/unparsed.ports" shift="$handoff/work/raw_shift_$corner.ports" \
  --late "$work/unparsed_late.lib" --early "$work/unparsed_early.lib" > "$work/unparsed.log" 2>&1 || status=$?
judge unparsed_ports $status "$work/unparsed.log" "unparsed line 'ev_valid input setup'"

# ------------------------------------------------------------------------------
# Read-back without a sign-off report
# ------------------------------------------------------------------------------

status=0
python3 scripts/handoff_compare.py --work "$handoff/work" --modes func shift --corners slow typical fast \
  --odb "$final_odb" > "$work/no_report.log" 2>&1 || status=$?
judge no_report $status "$work/no_report.log" "no sign-off report given"

# ------------------------------------------------------------------------------
# Register-file views without D
# ------------------------------------------------------------------------------

mkdir -p "$work/kit_views" "$work/no_views"
for chosen in slow typical fast; do
  cp "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" \
     "$work/kit_views/fakeregfile_128x64_$chosen.lib"
done
for fault in kit_views no_views; do
  status=0
  make --no-print-directory HANDOFF_DIR="$work/$fault" HANDOFF_MACRO_VIEWS="$work/$fault" \
    "$work/$fault/work/macro.txt" > "$work/$fault.log" 2>&1 || status=$?
  if [[ $fault == kit_views ]]; then
    judge $fault $status "$work/$fault.log" "lacks the macro clock delay D = 140 ps"
  else
    judge $fault $status "$work/$fault.log" "is missing: run make macro-libs"
  fi
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

printf '%s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
echo "hand-off tests: $((${#results[@]} - failed)) of ${#results[@]} faults caught"
[[ $failed -eq 0 ]]
