#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Faulty ECO layouts that the route comparison must fail on
# ==============================================================================

set -uo pipefail

held=${1:-build/held_route}
keep_layers=${HELD_KEEP_LAYERS:-M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
work=$held/tests

nets=$held/routed_nets.txt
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

# Each case leaves its exit status beside its log
run_case() {
  local name=$1 input=$2
  local status=0
  if [[ $name != good && $name != missing_file ]]; then
    python3 tests/eco/mutate.py $name --def "$held/eco.def" --nets "$nets" --out "$input" \
      > "$work/$name.log" 2>&1 || { echo mutate > "$work/$name.status"; return; }
  fi
  compare "$input" >> "$work/$name.log" 2>&1 || status=$?
  echo $status > "$work/$name.status"
  [[ $input == "$work"/* ]] && rm -f "$input"
}

# Four at a time, to stay within four threads
run_case good "$held/eco.def" &
for fault in clock_moved held_layer stray_net; do
  run_case $fault "$work/$fault.def" &
done
wait
run_case truncated "$work/truncated.def" &
run_case missing_file "$work/missing.def" &
wait

for name in good clock_moved held_layer stray_net truncated missing_file; do
  status=$(cat "$work/$name.status" 2>/dev/null || echo none)
  if [[ $status == mutate || $status == none ]]; then
    results+=("FAIL  $name: the case did not run (see $work/$name.log)")
    continue
  fi
  case $name in
    good)         judge $name 0 $status "$work/$name.log" "PASS  def_compare" ;;
    clock_moved)  judge $name 1 $status "$work/$name.log" "clock nets changed;" ;;
    held_layer)   judge $name 1 $status "$work/$name.log" "held layers changed: M6" ;;
    stray_net)    judge $name 1 $status "$work/$name.log" "nets changed outside the expected list" ;;
    truncated)    judge $name 2 $status "$work/$name.log" "could not run" ;;
    missing_file) judge $name 2 $status "$work/$name.log" "could not run" ;;
  esac
done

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
