#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Bad inputs that the macro what-if must fail on
# ==============================================================================

set -uo pipefail

good=${WHATIF_TEST_GOOD:-build/whatif}
final=${WHATIF_TEST_FINAL:-build/flow/results/asap7/csa/base/6_final}
kit_view=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
work=build/whatif_tests

rm -rf "$work"
mkdir -p "$work"

for fixture in "$final.odb" "$final.spef" "$good/ratio.txt" "$good/macro_whatif.rst" "$kit_view"; do
  if [[ ! -s $fixture ]]; then
    echo "what-if tests: fixture $fixture is missing; run make macro-whatif first"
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

# One session is enough for a bad database or parasitics. The session logs
# follow make's output, since the fault is named there.
whatif_make() {
  local folder=$1
  shift
  make --no-print-directory macro-whatif WHATIF_DIR="$folder" WHATIF_MODES=func WHATIF_CORNERS=slow "$@"
  local status=$?
  cat "$folder"/work/*.log 2> /dev/null
  return $status
}

report() {
  python3 scripts/macro_whatif.py report --dir "$1" --modes func shift --corners slow fast \
    --delays slow=140 fast=81 --ratio "${2:-$good/ratio.txt}" --kit-view "$kit_view" \
    --odb "$final.odb" --spef "$final.spef" --output "$1/macro_whatif.rst"
}

# A copy of the good run's session files, to spoil one of them
sessions() {
  mkdir -p "$work/$1"
  cp "$good"/work/*.paths "$work/$1/"
  echo "$work/$1"
}

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

expect_failure missing_database "input missing or empty" \
  whatif_make "$work/missing_database" WHATIF_FINAL="$PWD/$work/none/6_final"

mkdir -p "$work/empty_spef_input"
ln -s "$(realpath "$final.odb")" "$work/empty_spef_input/6_final.odb"
: > "$work/empty_spef_input/6_final.spef"
expect_failure empty_spef "input missing or empty" \
  whatif_make "$work/empty_spef" WHATIF_FINAL="$PWD/$work/empty_spef_input/6_final"

# Parasitics of the first thousand nets only, as a layout that differs
mkdir -p "$work/foreign_spef_input"
ln -s "$(realpath "$final.odb")" "$work/foreign_spef_input/6_final.odb"
awk '/^\*D_NET/ { nets++ } nets <= 1000' "$final.spef" > "$work/foreign_spef_input/6_final.spef"
expect_failure foreign_spef "loaded nets and" \
  whatif_make "$work/foreign_spef" WHATIF_FINAL="$PWD/$work/foreign_spef_input/6_final"

expect_failure missing_view "is missing or empty" \
  env WHATIF_LIBS="$work/none.lib" WHATIF_ODB="$final.odb" WHATIF_SPEF="$final.spef" \
  WHATIF_MODE_SDC=constraints/func.sdc WHATIF_MACRO=fakeregfile_128x64 WHATIF_VIEW=whatif \
  WHATIF_PATHS="$work/missing_view.paths" openroad -no_init -no_splash -exit scripts/macro_whatif.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

sed '0,/cell_rise(/s//ocv_sigma_cell_rise(/' "$kit_view" > "$work/unknown_table.lib"
expect_failure unknown_table "is not scaled" \
  python3 scripts/macro_whatif.py view "$work/unknown_table.lib" "$good/ratio.txt" slow 140 "$work/unknown_table_slow.lib"

expect_failure missing_kit_view "cannot read the kit view" \
  python3 scripts/macro_whatif.py view "$work/none.lib" "$good/ratio.txt" slow 140 "$work/missing_kit_view_slow.lib"

grep -v '^ratio_fast' "$good/ratio.txt" > "$work/no_ratio.txt"
expect_failure missing_ratio "holds no ratio for fast" \
  python3 scripts/macro_whatif.py view "$kit_view" "$work/no_ratio.txt" fast 81 "$work/missing_ratio_fast.lib"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

folder=$(sessions empty_paths)
: > "$folder/whatif_func_slow.paths"
expect_failure empty_paths "is empty" report "$folder"

folder=$(sessions missing_session)
rm "$folder/signoff_shift_fast.paths"
expect_failure missing_session "cannot read" report "$folder"

folder=$(sessions short_list)
sed -i '0,/^worst launched setup /{/^worst launched setup /d}' "$folder/whatif_func_slow.paths"
expect_failure short_list "19 launched setup paths" report "$folder"

folder=$(sessions unparsed_line)
echo "worst launched setup twenty" >> "$folder/signoff_func_fast.paths"
expect_failure unparsed_line "is not a path" report "$folder"

folder=$(sessions missing_same)
sed -i '0,/^same captured hold /{/^same captured hold /d}' "$folder/signoff_shift_slow.paths"
expect_failure missing_same "does not time" report "$folder"

# A ratio other than the one the views were written with
folder=$(sessions wrong_ratio)
sed 's/^ratio_slow .*/ratio_slow 1.300/' "$good/ratio.txt" > "$folder/ratio.txt"
expect_failure wrong_ratio "outside the whatif view" report "$folder" "$folder/ratio.txt"

# The 10% derate left on the macro in the what-if session
folder=$(sessions sign_off_derate)
cp "$folder/signoff_func_fast.paths" "$folder/whatif_func_fast.paths"
expect_failure sign_off_derate "outside the whatif view" report "$folder"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if ((failures)); then
  echo "what-if tests: $failures cases did not fail as they must"
  exit 1
fi
echo "what-if tests: every bad input failed"
