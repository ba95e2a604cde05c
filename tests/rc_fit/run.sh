#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Bad inputs that the layer RC fit must fail on
# ==============================================================================

set -uo pipefail

final=${RC_FIT_TEST_FINAL:-$PWD/build/flow/results/asap7/csa/base/6_final}
route=${RC_FIT_TEST_GRT_ODB:-$(dirname "$final")/5_1_grt.odb}
good=${RC_FIT_TEST_GOOD:-build/rc_fit}
work=build/rc_fit_tests

rm -rf "$work"
mkdir -p "$work"

for fixture in "$final.odb" "$final.spef" "$final.sdc" "$route" "$good/work/wires.tsv" "$good/work/placement.tsv" \
               "$good/work/global_routing.tsv" "$good/layer_rc.tcl"; do
  if [[ ! -s $fixture ]]; then
    echo "rc fit tests: fixture $fixture is missing; run make rc-fit first"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

failures=0

# Runs a command that must fail, and looks for the fault's name in its output
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL  $name: failed without naming the fault '$pattern' (see $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
  fi
}

fit_make() {
  make --no-print-directory rc-fit RC_FIT_DIR="$work/$1" RC_FIT_FINAL="$final" RC_FIT_GRT_ODB="$route" "${@:2}"
}

fit() {
  python3 scripts/rc_fit.py fit --wires "${2:-$good/work/wires.tsv}" --spef "$1" --odb "$final.odb" \
    --tcl "$work/layer_rc.tcl" --report "$work/fit.rst"
}

estimates() {
  python3 scripts/rc_fit.py estimates --placement "$good/work/placement.tsv" --route "$1" --spef "$final.spef" \
    --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/setRC.tcl" \
    --tcl "$work/totals.tcl" --report "$work/totals.rst"
}

# A copy of the extraction spoiled by an awk program, fitted, then removed,
# since each copy is as large as the extraction
spoiled_spef() {
  local name=$1 pattern=$2 program=$3
  awk "$program" "$final.spef" > "$work/$name.spef"
  expect_failure "$name" "$pattern" fit "$work/$name.spef"
  rm -f "$work/$name.spef"
}

# ------------------------------------------------------------------------------
# Inputs of the make target
# ------------------------------------------------------------------------------

expect_failure missing_spef "input missing or empty" \
  fit_make missing_spef RC_FIT_ODB="$final.odb" RC_FIT_SPEF="$PWD/$work/none.spef"

: > "$work/empty.odb"
expect_failure empty_database "input missing or empty" \
  fit_make empty_database RC_FIT_ODB="$PWD/$work/empty.odb" RC_FIT_SPEF="$final.spef"

expect_failure missing_route "input missing or empty" \
  fit_make missing_route RC_FIT_GRT_ODB="$PWD/$work/none.odb"

expect_failure missing_constraints "input missing or empty" \
  fit_make missing_constraints RC_FIT_SDC="$PWD/$work/none.sdc"

echo "not a database" > "$work/text.odb"
expect_failure foreign_database "^FAIL  rc fit wire table" \
  fit_make foreign_database RC_FIT_ODB="$PWD/$work/text.odb" RC_FIT_SPEF="$final.spef"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

lines=$(wc -l < "$final.spef")
spoiled_spef truncated "cut short" "NR <= int($lines / 2)"

# The first routed net of the wire table, taken out of the name map's net
net=$(awk -F'\t' 'NR > 1 && $1 ~ /^[A-Za-z0-9_]+$/ && $4 + $5 + $6 + $7 + $8 + $9 + $10 > 5 { print $1; exit }' \
        "$good/work/wires.tsv")
spoiled_spef missing_net "have no parasitics" "
  \$2 == \"$net\" && /^\\*[0-9]+ / { id = \$1 }
  /^\\*D_NET / && id != \"\" && \$2 == id { skip = 1 }
  !skip { print }
  skip && /^\\*END/ { skip = 0 }"

spoiled_spef unparsed_value "cannot parse" '
  /^\*RES/ && !done { print; getline; $NF = "x" $NF; done = 1 }
  { print }'

spoiled_spef short_capacitance "of its" '
  /^\*CAP/ && !done { print; getline; done = 1; next }
  { print }'

spoiled_spef pin_capacitance "PIN_CAP NONE" '{ sub(/"PIN_CAP NONE"/, "\"PIN_CAP C\"") } { print }'

# ------------------------------------------------------------------------------
# Wire table
# ------------------------------------------------------------------------------

# M6 copied from M5 on every net, so that the two cannot be told apart
awk -F'\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i } NR > 1 { $column["M6"] = $column["M5"] } { print }' \
  "$good/work/wires.tsv" > "$work/collinear.tsv"
expect_failure collinear_layers "ill-conditioned" fit "$final.spef" "$work/collinear.tsv"

head -n 60 "$good/work/wires.tsv" > "$work/few_nets.tsv"
expect_failure few_nets "fewer than" fit "$final.spef" "$work/few_nets.tsv"

# ------------------------------------------------------------------------------
# Wire of the global-route estimate
# ------------------------------------------------------------------------------

awk -F'\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i } NR > 1 { $column["M6"] = $column["M5"] } { print }' \
  "$good/work/global_routing.tsv" > "$work/collinear_route.tsv"
expect_failure collinear_route "ill-conditioned" estimates "$work/collinear_route.tsv"

head -n 30 "$good/work/global_routing.tsv" > "$work/few_routes.tsv"
expect_failure few_routes "fewer than" estimates "$work/few_routes.tsv"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if ((failures)); then
  echo "rc fit tests: $failures cases did not fail as they must"
  exit 1
fi
echo "rc fit tests: every bad input failed"
