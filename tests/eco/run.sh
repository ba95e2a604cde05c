#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Faulty ECO layouts that the route comparison must fail on
# ==============================================================================

set -uo pipefail

held=${1:-build/held_route}
keep_layers=${HELD_KEEP_LAYERS:-M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
work=$held/tests

nets=$held/changed_nets.txt
for input in "$held/start.def" "$held/eco.def" "$held/flow.sh" "$nets"; do
  if [[ ! -s $input ]]; then
    echo "ECO tests: $input is missing, run make held-route first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
source "$held/flow.sh"

compare() {
  python3 eco/def_compare.py --before "$held/start.def" --after "$1" \
    --lef $TECH_LEF $SC_LEF $ADDITIONAL_LEFS --expected "$nets" --hold-layers $keep_layers
}

# A case passes when the comparison exits with the expected status and
# prints the expected line
results=()
judge() {
  local name=$1 want=$2 status=$3 log=$4 text=$5
  if [[ $status -ne $want ]]; then
    results+=("FAIL  $name: exit $status, expected $want (see $log)")
  elif ! grep -qF -- "$text" "$log"; then
    results+=("FAIL  $name: no line with '$text' (see $log)")
  else
    results+=("PASS  $name: $(grep -F -m 1 -- "$text" "$log")")
  fi
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

status=0
compare "$held/eco.def" > "$work/good.log" 2>&1 || status=$?
judge good 0 $status "$work/good.log" "PASS  def_compare"

for fault in clock_moved held_layer stray_net truncated; do
  python3 tests/eco/mutate.py $fault --def "$held/eco.def" --nets "$nets" --out "$work/$fault.def" \
    > "$work/$fault.log" 2>&1 || { results+=("FAIL  $fault: no faulty copy (see $work/$fault.log)"); continue; }
  status=0
  compare "$work/$fault.def" >> "$work/$fault.log" 2>&1 || status=$?
  case $fault in
    clock_moved) judge $fault 1 $status "$work/$fault.log" "clock nets changed;" ;;
    held_layer)  judge $fault 1 $status "$work/$fault.log" "held layers changed: M6" ;;
    stray_net)   judge $fault 1 $status "$work/$fault.log" "nets changed outside the expected list" ;;
    truncated)   judge $fault 2 $status "$work/$fault.log" "could not run" ;;
  esac
  rm -f "$work/$fault.def"
done

status=0
compare "$work/missing.def" > "$work/missing.log" 2>&1 || status=$?
judge missing_file 2 $status "$work/missing.log" "could not run"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

printf '%s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
if [[ $failed -gt 0 ]]; then
  echo "ECO TESTS FAIL: $failed of ${#results[@]}"
  exit 1
fi
echo "ECO TESTS PASS: ${#results[@]} of ${#results[@]}"
