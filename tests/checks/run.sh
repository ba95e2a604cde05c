#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Planted faults that the flow and floorplan checks must catch
# ==============================================================================

set -euo pipefail

placed_odb=${1:?usage: tests/checks/run.sh PLACED.odb SETTINGS.txt}
settings=${2:?usage: tests/checks/run.sh PLACED.odb SETTINGS.txt}
work=build/checks/tests
jobs=4

for input in "$placed_odb" "$settings" constraints/flow.sdc; do
  if [[ ! -f $input ]]; then
    echo "check tests: $input is missing"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"
export CHECK_LIST_LIMIT=1000000

run_flow_check() {
  local odb=$1 sdc=$2 log=$3
  CHECK_SDC=$sdc openroad -no_init -exit -threads 1 -db "$odb" scripts/check_flow.tcl > "$log" 2>&1
}

run_floorplan_check() {
  local odb=$1 settings_file=$2 log=$3
  CHECK_SETTINGS=$settings_file openroad -no_init -exit -threads 1 -db "$odb" scripts/check_floorplan.tcl > "$log" 2>&1
}

# The detail lines that a check prints under one item
item_details() {
  awk -v item="$2" '/^(PASS|FAIL)  / {inside = ($2 == item)} inside && /^        / {print}' "$1"
}

# A fault counts as caught when the check exits non-zero, fails the named
# item, and prints under it a detail line with the expected text that the
# clean database does not give.
judge() {
  local name=$1 status=$2 log=$3 base=$4 item=$5 text=$6
  local verdict details base_details
  details=$(item_details "$log" "$item")
  base_details=$(item_details "$base" "$item")
  if [[ $status -eq 0 ]]; then
    verdict="FAIL  $name: the check passed"
  elif ! grep -q "^check_f[a-z]*: " "$log"; then
    verdict="FAIL  $name: the check gave no verdict (see $log)"
  elif ! grep -Eq "^FAIL  $item( |$)" "$log"; then
    verdict="FAIL  $name: item $item did not fail"
  elif ! grep -qF -- "$text" <<< "$details"; then
    verdict="FAIL  $name: no detail line of $item with '$text'"
  elif grep -qF -- "$text" <<< "$base_details"; then
    verdict="FAIL  $name: the clean database already gives '$text' under $item"
  else
    verdict="PASS  $name: $item fails with '$text'"
  fi
  echo "$verdict" > "$work/$name.result"
}

database_fault() {
  local check=$1 name=$2
  local odb=$work/$name.odb log=$work/$name.log base expectation status=0
  if ! FAULT=$name MUTATED_ODB=$odb openroad -no_init -exit -threads 1 -db "$placed_odb" \
         tests/checks/mutate.tcl > "$work/$name.mutate.log" 2>&1; then
    echo "FAIL  $name: the fault could not be planted (see $work/$name.mutate.log)" > "$work/$name.result"
    return
  fi
  expectation=$(grep '^EXPECT ' "$work/$name.mutate.log" | head -1 | cut -c8-)
  if [[ $check == flow ]]; then
    base=$work/clean_flow.log
    run_flow_check "$odb" constraints/flow.sdc "$log" || status=$?
  else
    base=$work/clean_floorplan.log
    run_floorplan_check "$odb" "$settings" "$log" || status=$?
  fi
  judge "$name" "$status" "$log" "$base" "${expectation%%|*}" "${expectation#*|}"
  rm -f "$odb"
}

sdc_fault() {
  local name=$1 sdc=$2 item=$3 text=$4 status=0
  run_flow_check "$placed_odb" "$sdc" "$work/$name.log" || status=$?
  judge "$name" "$status" "$work/$name.log" "$work/clean_flow.log" "$item" "$text"
}

settings_fault() {
  local name=$1 settings_file=$2 item=$3 text=$4 status=0
  run_floorplan_check "$placed_odb" "$settings_file" "$work/$name.log" || status=$?
  judge "$name" "$status" "$work/$name.log" "$work/clean_floorplan.log" "$item" "$text"
}

throttle() {
  while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
}

# ------------------------------------------------------------------------------
# Clean database
# ------------------------------------------------------------------------------

run_flow_check "$placed_odb" constraints/flow.sdc "$work/clean_flow.log" &
run_floorplan_check "$placed_odb" "$settings" "$work/clean_floorplan.log" &
wait || true

# ------------------------------------------------------------------------------
# Bad constraints and settings
# ------------------------------------------------------------------------------

{ cat constraints/flow.sdc; echo 'set_load 5 [get_ports ev_spare]'; } > "$work/unmatched.sdc"
grep -v 'wt_valid wt_ctx' constraints/flow.sdc > "$work/unconstrained.sdc"
grep -v '^MAX_ROUTING_LAYER:' "$settings" > "$work/unset.txt"
{ grep -v '^MAX_ROUTING_LAYER:' "$settings"; echo 'MAX_ROUTING_LAYER: M8'; } > "$work/high_layer.txt"
{ grep -v '^DIE_AREA:' "$settings"; echo 'DIE_AREA: 0 0 212.00 105.03'; } > "$work/moved_outline.txt"

sdc_fault unmatched_sdc "$work/unmatched.sdc" sdc_names "get_ports ev_spare" &
throttle
sdc_fault unconstrained_sdc "$work/unconstrained.sdc" constrained "unconstrained endpoints" &
throttle
settings_fault unset_setting "$work/unset.txt" settings "MAX_ROUTING_LAYER is not set" &
throttle
settings_fault high_layer "$work/high_layer.txt" layers "MAX_ROUTING_LAYER is M8" &
throttle
settings_fault moved_outline "$work/moved_outline.txt" outline "DIE_AREA is {0 0 212.00 105.03}" &
throttle

# ------------------------------------------------------------------------------
# Bad databases
# ------------------------------------------------------------------------------

flow_faults=(macro_outside macro_off_grid macro_overlap macro_unfixed macro_off_supply supply_open)
floorplan_faults=(utilization halo_row no_blockages pin_side pin_layer orientation plain_flop chain_break unstitched scan_enable)

for name in "${flow_faults[@]}"; do
  database_fault flow "$name" &
  throttle
done
for name in "${floorplan_faults[@]}"; do
  database_fault floorplan "$name" &
  throttle
done
wait || true

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

caught=0
missed=0
for name in unmatched_sdc unconstrained_sdc unset_setting high_layer moved_outline "${flow_faults[@]}" "${floorplan_faults[@]}"; do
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
echo "check tests: $caught of $((caught + missed)) faults caught"
[[ $missed -eq 0 ]]
