#!/usr/bin/env bash
# ==============================================================================
# proof_slice.sh
# Equivalence proof of a bank slice against the release
# ==============================================================================

set -uo pipefail

candidate=$1
reference=$2
work=$3
limit=${PROOF_TIMEOUT:-1800}
run_eqy=${PROOF_EQY:-1}
jobs=${PROOF_JOBS:-4}
banks="0 1 2 3"

fail() {
  echo "PROOF FAIL  $candidate: $*"
  exit 1
}

# Every tool gets what is left of one budget for the whole proof
run_limited() {
  local left=$((limit - SECONDS))
  if ((left <= 0)); then
    return 124
  fi
  timeout -k 30 "$left" "$@"
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in yosys yosys-abc sby eqy z3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work/inputs"
cp "$candidate" "$work/inputs/csa_bank_slice.sv" || fail "candidate not readable"
cp "$reference" "$work/inputs/csa_bank_slice_reference.sv" || fail "reference not readable"
cp rtl/csa_mem.sv rtl/csa_clock_gate.sv sim/fakeregfile_128x64.sv sim/ICGx2_ASAP7_75t_R.sv \
   proof/slice_models.f proof/prepare_slice.ys proof/csa_slice_miter.sv "$work/inputs/" ||
  fail "proof inputs missing"
cp proof/slice.sby "$work/" || fail "proof/slice.sby missing"
(cd "$work/inputs" && sha256sum csa_bank_slice.sv csa_bank_slice_reference.sv) > "$work/inputs.sha256"

# ------------------------------------------------------------------------------
# EQY, registers matched by name
# ------------------------------------------------------------------------------

# Both proofs run even when the first one fails, so that a fault shows in each
failed=""
eqy_result="EQY not run"
if [[ $run_eqy == 1 ]]; then
  start=$SECONDS
  for bank in $banks; do
    sed "s/@BANK@/$bank/g" proof/slice.eqy > "$work/eqy_bank$bank.eqy" || fail "proof/slice.eqy missing"
    (cd "$work" && run_limited eqy -f -j "$jobs" "eqy_bank$bank.eqy" > "eqy_bank$bank.log" 2>&1)
    status=$?
    if ((status == 124 || status == 137)); then
      fail "EQY bank $bank timed out, budget $limit s (see $work/eqy_bank$bank.log)"
    fi
    if ((status == 0)) && [[ -e $work/eqy_bank$bank/PASS ]]; then
      echo "eqy   bank $bank   PASS   $(grep -c 'Successfully proved equivalence of partition' "$work/eqy_bank$bank.log") partitions"
    else
      grep -h -E "Failed to prove equivalence of partition|ERROR" "$work/eqy_bank$bank.log" | head -n 5
      echo "eqy   bank $bank   FAIL   exit $status, see $work/eqy_bank$bank.log"
      failed="$failed EQY bank $bank,"
    fi
  done
  eqy_result="EQY $((SECONDS - start)) s"
fi

# ------------------------------------------------------------------------------
# SBY miter from reset
# ------------------------------------------------------------------------------

start=$SECONDS
(cd "$work" && run_limited sby -f -j "$jobs" slice.sby > sby.log 2>&1)
status=$?
if ((status == 124 || status == 137)); then
  fail "SBY timed out, budget $limit s (see $work/sby.log)"
fi

for bank in $banks; do
  log=$work/slice_bank$bank/logfile.txt
  result=$(awk '{print $1}' "$work/slice_bank$bank/status" 2> /dev/null)
  clock=$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$log" 2> /dev/null)
  if [[ $result == PASS ]]; then
    echo "sby   bank $bank   PASS   $clock s"
  else
    grep -h -E "failed assertion|ERROR" "$log" 2> /dev/null | head -n 5
    echo "sby   bank $bank   FAIL   status ${result:-missing}, see $log"
    failed="$failed SBY bank $bank,"
  fi
done
if ((status != 0)) && [[ -z $failed ]]; then
  failed=" SBY exit $status,"
fi
sby_result="SBY $((SECONDS - start)) s"

if [[ -n $failed ]]; then
  fail "not proved by${failed%,} ($eqy_result, $sby_result)"
fi
echo "PROOF PASS  $candidate equals the release slice for BANK 0 to 3 ($eqy_result, $sby_result)"
