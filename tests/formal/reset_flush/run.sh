#!/usr/bin/env bash
set -uo pipefail

out=$1
reset_edges=$2
window_edges=${3:-12}
time_limit=${PROOF_TIME_LIMIT:-1200}
here=$(realpath "$(dirname "$0")")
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

sources="$rtl/pdm_pkg.sv $rtl/pdm_sine_table.sv $rtl/pdm_trig.sv $rtl/pdm_clock_gate.sv
  $rtl/pdm_feeder.sv $rtl/pdm_tone_estimator.sv $rtl/pdm_cordic.sv $rtl/pdm_jones_tracker.sv
  $rtl/pdm_carrier.sv $rtl/pdm_delay_loop.sv $rtl/pdm_loops.sv $out/pdm_loops_mutant.sv
  $here/../reset_stage/icg_blackbox.sv $here/reset_flush_miter.sv"

# Unroll the miter for DEPTH steps, sweep the graph for equal nodes and prove that no check can fail.
# Prints the index of a failing check in the unrolled graph or nothing on a proof, and returns 2 when
# ABC gives neither answer.
unroll() {
  local dir=$1 depth=$2
  (cd "$dir" && timeout "$time_limit" yosys-abc -c \
    "read_aiger miter.aig; fold; strash; frames -F $depth -i; print_stats; iprove" \
    > "abc_$depth.log" 2>&1)
  if grep -q "^UNSATISFIABLE" "$dir/abc_$depth.log"; then
    return 0
  fi
  grep -oE "^SATISFIABLE \(output = [0-9]+\)" "$dir/abc_$depth.log" | grep -oE "[0-9]+" || return 2
}

# One bounded run: the miter prepared for START and checked for DEPTH steps. After a failure the
# depth is raised from 1 until a check fails, to name the first step and one check that fails there.
run() {
  local name=$1 start=$2 depth=$3 reassert=${4:-0}
  local dir="$out/$name"
  mkdir -p "$dir"
  PROOF_SOURCES="$sources" PROOF_NETLIST="$dir/miter.il" PROOF_RESET_EDGES="$reset_edges" \
    PROOF_WINDOW_EDGES="$window_edges" PROOF_START="$start" PROOF_REASSERT_STEP="$reassert" \
    yosys -q -l "$dir/prepare.log" -y "$here/prepare.py" || {
    tail -5 "$dir/prepare.log"
    return 2
  }
  grep -E "^[0-9]+ (operator|register|start)" "$dir/prepare.log"
  (cd "$dir" && yosys -q -l aiger.log "$here/aiger.ys" > /dev/null 2>&1) || { tail -3 "$dir/aiger.log"; return 2; }

  local began=$(date +%s) failed
  failed=$(unroll "$dir" "$depth") || { echo "$name: no result after $(( $(date +%s) - began )) s"; return 2; }
  echo "$name: $depth steps in $(( $(date +%s) - began )) s"
  if [ -z "$failed" ]; then
    echo "$name: PASS, no check fails in $depth steps"
    return 0
  fi

  local steps
  for (( steps = 1; steps <= depth; steps++ )); do
    failed=$(unroll "$dir" "$steps") || { echo "$name: FAIL, no result at $steps steps"; return 1; }
    [ -n "$failed" ] && break
  done
  python3 - "$dir/miter.ywa" "$failed" <<'NAME'
import json, sys
checks = json.load(open(sys.argv[1]))["asserts"]
index = int(sys.argv[2])
print(f"failed assertion {checks[index % len(checks)][-1].lstrip(chr(92))} at step {index // len(checks)}")
NAME
  echo "$name: FAIL"
  return 1
}

# ENTRY
# From one arbitrary state in both copies, the first reset edge leads to the window run's start.
run entry equal 2 || exit $?

# WINDOW
# Step 0 is one edge into the reset, and the last step comes WINDOW_EDGES edges after it.
depth=$(( reset_edges - 1 + window_edges + 1 ))
run window reset $depth || exit $?

# RESET AGAIN
# A reset that starts within the window, after one or more edges without rst, starts from a state in
# which the copies do not yet agree. Each such start is a run of its own, in which rst is a constant.
for (( again = reset_edges; again < depth - 1; again++ )); do
  run "again_$again" reset $depth $again || exit $?
done
