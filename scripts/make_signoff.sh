#!/bin/bash
# Rebuilds both levels to GDS, runs the sign-off command on each and the project's own checks.
# Every step leaves its log in build/make-signoff, and summary.txt holds the verdicts and times.
set -u
release=${RELEASE:-1.2}

out=build/make-signoff
summary=$out/summary.txt
rm -rf $out
mkdir -p $out
start=$(date +%s)
make_args=(--no-print-directory ${SIGNOFF_MAKE_ARGS:-})

# An own check that fails may stand only under a key of its own in the pending list.
pending_row() {
  awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

# STEPS
# step NAME KEY COMMAND...: KEY is the check's pending key, or '-' where only a pass will do.
step() {
  local name=$1 key=$2
  shift 2
  local begin=$(date +%s)
  "$@" > $out/$name.log 2>&1
  local status=$?
  local verdict=pass
  if [ $status -ne 0 ]; then
    if [ "$key" != - ] && pending_row "$key"; then
      verdict="open, listed as $key"
    else
      verdict=FAIL
      touch $out/failed
    fi
  fi
  local line
  line=$(grep -h -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $out/$name.log | tail -1)
  printf '%-18s %-32s %6d s  %s\n' "$name" "$verdict" $(( $(date +%s) - begin )) "$line" >> $summary
  return $status
}

# The command itself judges each level, and lets through only what signoff/pending lists. It runs
# outside make, so that no two makes check the same stamps at once.
signoff_level() {
  signoff run signoff/$1.toml -j $2 --out build/signoff/$1 ${SIGNOFF_ARGS---record}
}

# LEVELS
# The tile's sign-off runs beside the top's flow, and the top's sign-off beside the own checks. Flat
# timing reads the parasitics of both sign-off runs, so it comes last. Release 1.2 is the ECO on the
# rebuilt 1.1 top. That top's own sign-off is left out when its final layout and netlist are byte-identical
# to run 015's, which release 1.1 signed off, and runs otherwise.
frozen_as_signed() {
  grep -v '^#' runs/015-final.sha256 | sha256sum --check --strict
}

if [ "$release" = 1.1 ]; then
  top_config=pdm_top
  top_target=final-top
else
  top_config=pdm_top_eco
  top_target=eco-final
fi
check_args=("${make_args[@]}" RELEASE=$release)

if step tile-gds - make "${make_args[@]}" final-tile && step tile-views - make "${make_args[@]}" ci-tile-views; then
  step tile-signoff - signoff_level pdm_tile 4 &
  tile_job=$!
  step top-gds - make "${make_args[@]}" final-top && step sram-power - make "${make_args[@]}" sram-power-lib
  top_built=$?
  if [ $top_built -eq 0 ] && [ "$release" != 1.1 ]; then
    if frozen_as_signed > $out/frozen-top.log 2>&1; then
      printf '%-18s %s\n' frozen-signoff "left out: the rebuilt 1.1 top is byte-identical to run 015's" >> $summary
      frozen_job=
    else
      printf '%-18s %s\n' frozen-top "differs from run 015's, so its own sign-off runs" >> $summary
      step frozen-signoff - signoff_level pdm_top 4 &
      frozen_job=$!
    fi
    step eco - make "${make_args[@]}" $top_target
    top_built=$?
    [ -n "$frozen_job" ] && wait $frozen_job
  fi
  wait $tile_job
  if [ $top_built -eq 0 ]; then
    step top-signoff - signoff_level $top_config 4 &
    top_job=$!
  fi
  step tile-floorplan floorplan-tile make "${make_args[@]}" check-floorplan-tile
  step tile-vt vt-tile make "${make_args[@]}" check-vt-tile
  step tile-scan-shift scan-shift-tile make "${make_args[@]}" scan-shift-tile
  if [ $top_built -eq 0 ]; then
    step top-floorplan floorplan-top make "${check_args[@]}" check-floorplan-top
    step top-vt vt-top make "${check_args[@]}" check-vt-top
    step top-scan-shift scan-shift-top make "${check_args[@]}" scan-shift-top
    step four-state four-state-final make "${check_args[@]}" four-state-final
    if [ "$release" != 1.1 ]; then
      step eco-equiv eco-equiv make "${make_args[@]}" eco-equiv
      step eco-equiv-rtl eco-equiv-rtl make "${make_args[@]}" eco-equiv-rtl
    fi
    wait $top_job
    step top-clock clock-top make "${check_args[@]}" clock-report-top
    step flat-timing flat-timing make "${check_args[@]}" flat-timing
    step views - make "${check_args[@]}" views vt-report
    step check-views views make "${check_args[@]}" check-views
  fi
fi
step mutant-proof mutant-proof make "${make_args[@]}" mutant-proof
step mutant-sweep mutant-sweep make "${make_args[@]}" mutant-sweep
step mutant-tone-proof mutant-tone-proof make "${make_args[@]}" mutant-tone-proof

minutes=$(( ($(date +%s) - start + 59) / 60 ))
printf '\nmake signoff took %d minutes\n' $minutes >> $summary
cat $summary
if [ -e $out/failed ] || ! grep -q '^top-signoff' $summary; then
  echo "MAKE SIGNOFF FAILED"
  exit 1
fi
echo "MAKE SIGNOFF PASSED"
