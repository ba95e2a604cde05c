#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Slice copies that the equivalence proof must fail or pass
# ==============================================================================

set -uo pipefail

work=build/proof_faults
source_slice=rtl/csa_bank_slice.sv

rm -rf "$work"
mkdir -p "$work"

failures=0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Writes $work/<name>.sv by sed and makes sure that the edit took
variant() {
  local name=$1
  shift
  sed "$@" "$source_slice" > "$work/$name.sv"
  if cmp -s "$source_slice" "$work/$name.sv"; then
    echo "FAIL  $name: the edit did not change the slice"
    failures=$((failures + 1))
    return 1
  fi
}

prove() {
  local name=$1
  shift
  make --no-print-directory proof PROOF_CANDIDATE="$work/$name.sv" PROOF_DIR="$work/$name" "$@" \
    > "$work/$name.log" 2>&1
}

# The proof must end in PROOF FAIL, and every pattern must be in its output
expect_failure() {
  local name=$1 pattern
  shift
  local args=()
  while [[ $# -gt 0 && $1 != -- ]]; do
    args+=("$1")
    shift
  done
  shift
  if prove "$name" "${args[@]}"; then
    echo "FAIL  $name: proved equal (see $work/$name.log)"
    failures=$((failures + 1))
    return
  fi
  if ! grep -q '^PROOF FAIL' "$work/$name.log"; then
    echo "FAIL  $name: no PROOF FAIL line (see $work/$name.log)"
    failures=$((failures + 1))
    return
  fi
  for pattern in "$@"; do
    if ! grep -Eq -- "$pattern" "$work/$name.log"; then
      echo "FAIL  $name: '$pattern' not in the output (see $work/$name.log)"
      failures=$((failures + 1))
      return
    fi
  done
  echo "PASS  $name: $(grep -m1 '^PROOF FAIL' "$work/$name.log")"
}

expect_pass() {
  local name=$1
  shift
  if prove "$name" "$@" && grep -q '^PROOF PASS' "$work/$name.log"; then
    echo "PASS  $name: $(grep -m1 '^PROOF PASS' "$work/$name.log")"
  else
    echo "FAIL  $name: not proved equal (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Rate mask bit 0 held high on a record high write: only a macro pin changes
if variant mask_bit -e 's/high_mask = {{40{1.b1}}, {24{rate_mask}}};/high_mask = {{40{1'"'"'b1}}, {23{rate_mask}}, 1'"'"'b1};/'; then
  expect_failure mask_bit -- \
    'eqy   bank 0   FAIL' 'eqy   bank 3   FAIL' 'sby   bank 0   FAIL' 'sby   bank 3   FAIL' \
    'same_record_high_write_mask'
fi

# Forward select of the low record word inverted
if variant forward_select -e 's/assign low_word  = stage_forward ? forward_low/assign low_word  = ~stage_forward ? forward_low/'; then
  expect_failure forward_select -- \
    'eqy   bank 0   FAIL' 'eqy   bank 3   FAIL' 'sby   bank 0   FAIL' 'sby   bank 3   FAIL'
fi

# A copy of stage_forward for the history words is a timing change only.
# EQY cannot match the new register by name, so the miter alone proves it.
if variant forward_copy \
     -e 's/^  logic        stage_forward;/&\n  logic        stage_forward_copy;/' \
     -e 's/^    stage_forward      <= same_row_next;/&\n    stage_forward_copy <= same_row_next;/' \
     -e 's/assign mark_word = stage_forward ?/assign mark_word = stage_forward_copy ?/' \
     -e 's/assign rtt_word  = stage_forward ?/assign rtt_word  = stage_forward_copy ?/'; then
  expect_pass forward_copy PROOF_EQY=0
fi

# A reference that is no longer the released slice
cp "$source_slice" "$work/reference_edit.sv"
sed 's/8.hFF : win_pkts + /8'"'"'hFE : win_pkts + /' proof/reference/csa_bank_slice.sv > "$work/reference_edit_copy.sv"
if cmp -s proof/reference/csa_bank_slice.sv "$work/reference_edit_copy.sv"; then
  echo "FAIL  reference_edit: the edit did not change the reference"
  failures=$((failures + 1))
else
  expect_failure reference_edit PROOF_REFERENCE="$work/reference_edit_copy.sv" -- 'differs from the slice of release'
fi

# A budget too short for the miter must fail, not pass
cp "$source_slice" "$work/short_budget.sv"
expect_failure short_budget PROOF_EQY=0 PROOF_TIMEOUT=20 -- 'SBY timed out'
sleep 2
for process in /proc/[0-9]*; do
  if [[ $(readlink "$process/cwd" 2> /dev/null) == "$(realpath "$work")/short_budget"* ]]; then
    echo "FAIL  short_budget: process ${process#/proc/} still running after the time-out"
    failures=$((failures + 1))
    break
  fi
done

echo "proof tests: $failures failure(s)"
exit $((failures > 0))
