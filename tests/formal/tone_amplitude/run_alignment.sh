#!/usr/bin/env bash
set -uo pipefail

out=$1
scan_from=${2:-0}
time_limit=${PROOF_TIME_LIMIT:-3600}
here=$(dirname "$0")
rtl=${PROOF_RTL:-rtl}

rm -rf "$out"
mkdir -p "$out"

# LOOPS WITH SHADOWS
sources="$rtl/pdm_pkg.sv $rtl/pdm_sine_table.sv $rtl/pdm_trig.sv $rtl/pdm_clock_gate.sv
  $rtl/pdm_feeder.sv $rtl/pdm_tone_estimator.sv $rtl/pdm_cordic.sv $rtl/pdm_jones_tracker.sv
  $rtl/pdm_carrier.sv $rtl/pdm_delay_loop.sv $rtl/pdm_loops.sv
  $here/../reset_stage/icg_blackbox.sv $here/tone_alignment.sv"

PROOF_SOURCES="$sources" PROOF_NETLIST="$out/alignment.il" PROOF_SCAN_FROM="$scan_from" \
  yosys -q -l "$out/prepare.log" -y "$here/prepare_alignment.py" || {
  tail -5 "$out/prepare.log"
  exit 2
}
grep -E "^[0-9]+ (clock gates|vector registers)" "$out/prepare.log"

# PROOF
cp "$here/tone_alignment.sby" "$out/"
start=$(date +%s)
(cd "$out" && timeout "$time_limit" sby -f tone_alignment.sby > sby.log 2>&1)
echo "alignment took $(( $(date +%s) - start )) s $([ "$scan_from" = 0 ] && echo "in functional mode" || echo "with scan_en from cycle $scan_from")"
grep -E "summary|DONE" "$out/sby.log"

status=$(cut -d' ' -f1 "$out/tone_alignment/status" 2>/dev/null)
case "$status" in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *)    echo "no proof: status '${status:-missing}'"; exit 2 ;;
esac
