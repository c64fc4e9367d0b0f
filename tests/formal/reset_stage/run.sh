#!/usr/bin/env bash
set -uo pipefail

out=$1
reset_cycles=$2
settle_cycles=${SETTLE_CYCLES:-12}
time_limit=${PROOF_TIME_LIMIT:-3600}
here=$(dirname "$0")
rtl=${PROOF_RTL:-rtl}

rm -rf "$out"
mkdir -p "$out"

# MUTANT
# The committed RTL with the compute reset of the update pipeline stuck at 0, as drawn by sign-off.
perl -0pe '
  $renamed = s/^module pdm_loops\b/module pdm_loops_mutant/m;
  $mutated = s/if \(rst\) begin(\s*stage <= \x270;)/if (1\x27b0) begin$1/;
  die "the stage reset was not found once in pdm_loops\n" unless $renamed == 1 && $mutated == 1;
' "$rtl/pdm_loops.sv" > "$out/pdm_loops_mutant.sv" || exit 2

# MITER
sources="$rtl/pdm_pkg.sv $rtl/pdm_sine_table.sv $rtl/pdm_trig.sv $rtl/pdm_clock_gate.sv
  $rtl/pdm_feeder.sv $rtl/pdm_tone_estimator.sv $rtl/pdm_cordic.sv $rtl/pdm_jones_tracker.sv
  $rtl/pdm_carrier.sv $rtl/pdm_delay_loop.sv $rtl/pdm_loops.sv $out/pdm_loops_mutant.sv
  $here/icg_blackbox.sv $here/reset_stage_miter.sv"

PROOF_SOURCES="$sources" PROOF_NETLIST="$out/miter.il" PROOF_RESET_CYCLES="$reset_cycles" \
  PROOF_SETTLE_CYCLES="$settle_cycles" yosys -q -l "$out/prepare.log" -y "$here/prepare.py" || {
  tail -5 "$out/prepare.log"
  exit 2
}
grep -E "^[0-9]+ (clock gates|register|registers) " "$out/prepare.log"

# PROOF
cp "$here/reset_stage.sby" "$out/"
start=$(date +%s)
(cd "$out" && timeout "$time_limit" sby -f reset_stage.sby > sby.log 2>&1)
echo "proof took $(( $(date +%s) - start )) s with a reset of $reset_cycles cycles"
grep -E "summary|DONE" "$out/sby.log"

status=$(cut -d' ' -f1 "$out/reset_stage/status" 2>/dev/null)
case "$status" in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *)    echo "no proof: status '${status:-missing}'"; exit 2 ;;
esac
