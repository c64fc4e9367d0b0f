#!/bin/bash
# Rebuilds both levels to GDS, runs the sign-off command on each and the project's own checks.
# Every step leaves its log in build/make-signoff, and summary.txt holds the verdicts and times.
set -u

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

# MUTANT PROOF
# It reads only the RTL, so it runs beside the levels on cores of its own.
step mutant-proof mutant-proof make "${make_args[@]}" FORMAL_CPUS=12-14 mutant-proof &
proof_job=$!

# LEVELS
# The tile's sign-off runs beside the top's flow, and the top's sign-off beside the own checks. Flat
# timing reads the parasitics of both sign-off runs, so it comes last.
if step tile-gds - make "${make_args[@]}" final-tile && step tile-views - make "${make_args[@]}" ci-tile-views; then
  step tile-signoff - signoff_level pdm_tile 4 &
  tile_job=$!
  step tile-pins pins-tile make "${make_args[@]}" check-pins-tile
  step top-gds - make "${make_args[@]}" final-top && step sram-power - make "${make_args[@]}" sram-power-lib
  top_built=$?
  wait $tile_job
  if [ $top_built -eq 0 ]; then
    step top-signoff - signoff_level pdm_top 4 &
    top_job=$!
  fi
  step tile-floorplan floorplan-tile make "${make_args[@]}" check-floorplan-tile
  step tile-vt vt-tile make "${make_args[@]}" check-vt-tile
  step tile-spares spares-tile make "${make_args[@]}" check-spares-tile
  step tile-scan-shift scan-shift-tile make "${make_args[@]}" scan-shift-tile
  step equiv-final-tile equiv-final-tile make "${make_args[@]}" equiv-final-tile
  if [ $top_built -eq 0 ]; then
    step equiv-final-top equiv-final-top make "${make_args[@]}" equiv-final-top
    step gds-dates gds-dates make "${make_args[@]}" check-gds-dates
    step top-floorplan floorplan-top make "${make_args[@]}" check-floorplan-top
    step top-pins pins-top make "${make_args[@]}" check-pins-top
    step top-vt vt-top make "${make_args[@]}" check-vt-top
    step top-spares spares-top make "${make_args[@]}" check-spares-top
    step top-scan-shift scan-shift-top make "${make_args[@]}" scan-shift-top
    step four-state four-state-final make "${make_args[@]}" four-state-final
    wait $top_job
    step least-feed least-feed make "${make_args[@]}" drop-least-feed &
    feed_job=$!
    step top-clock clock-top make "${make_args[@]}" clock-report-top
    step flat-timing flat-timing make "${make_args[@]}" flat-timing
    step views - make "${make_args[@]}" views vt-report
    step check-views views make "${make_args[@]}" check-views
    wait $feed_job
  fi
fi
wait $proof_job
step mutant-sweep mutant-sweep make "${make_args[@]}" mutant-sweep
step residual-sweep residual-sweep make "${make_args[@]}" residual-sweep
step coef-width coef-width make "${make_args[@]}" coef-width
step mutant-tone-proof mutant-tone-proof make "${make_args[@]}" mutant-tone-proof

minutes=$(( ($(date +%s) - start + 59) / 60 ))
printf '\nmake signoff took %d minutes\n' $minutes >> $summary
cat $summary
if [ -e $out/failed ] || ! grep -q '^top-signoff' $summary; then
  echo "MAKE SIGNOFF FAILED"
  exit 1
fi
echo "MAKE SIGNOFF PASSED"
