#!/usr/bin/env bash
set -uo pipefail

out=$1
threshold=${2:-991}
flip=${FLIP_ANGLE:-0}
split_bits=${SPLIT_BITS:-8}
workers=${PROOF_WORKERS:-4}
time_limit=${PROOF_TIME_LIMIT:-3600}
here=$(dirname "$0")
rtl=${PROOF_RTL:-rtl}

rm -rf "$out"
mkdir -p "$out"

# CORE AS LOGIC
sources="$rtl/pdm_pkg.sv $rtl/pdm_sine_table.sv $rtl/pdm_trig.sv $rtl/pdm_clock_gate.sv $rtl/pdm_cordic.sv
  $rtl/pdm_carrier.sv $here/../reset_stage/icg_blackbox.sv $here/tone_amplitude_core.sv"

PROOF_SOURCES="$sources" PROOF_SMT2="$out/core.smt2" PROOF_THRESHOLD="$threshold" PROOF_FLIP="$flip" \
  yosys -q -l "$out/prepare.log" -y "$here/prepare_core.py" || {
  tail -5 "$out/prepare.log"
  exit 2
}
grep -E "clock gates removed" "$out/prepare.log"

# CASES
start=$(date +%s)
timeout $(( time_limit + 60 )) python3 "$here/cases.py" "$out/core.smt2" "$split_bits" "$workers" "$time_limit" "$out/cases.log"
status=$?
echo "bound $threshold took $(( $(date +%s) - start )) s over $(( 1 << split_bits )) cases"
case $status in
  0|1) exit $status ;;
  *)   exit 2 ;;
esac
