#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-6}
export STEP_LOGS=build/signoff/logs
mkdir -p $STEP_LOGS
source scripts/steps.sh

# SIGNOFF
# Only a PASS verdict counts here. The top's levels check reads the
# partitions' runs, so they go first, side by side.
run_signoff() {
  signoff run "signoff/$1.toml" -j "$jobs" --record --out "build/signoff/$1" > "$STEP_LOGS/run_$1.log" 2>&1
}

verdict() {
  tail -30 "$STEP_LOGS/run_$1.log"
  grep -q "^SIGNOFF PASS" "$STEP_LOGS/run_$1.log"
}

run_signoff hfu_bank &
run_signoff hfu_fold &
wait
step signoff_hfu_bank verdict hfu_bank
step signoff_hfu_fold verdict hfu_fold
run_signoff roslyn_hfu
step signoff_roslyn_hfu verdict roslyn_hfu

# OWN CHECKS
final=build/flow
step scan_flush_hfu_bank scripts/scan_flush.sh hfu_bank $final/hfu_bank/final/final.v
step scan_flush_hfu_fold scripts/scan_flush.sh hfu_fold $final/hfu_fold/final/final.v
step scan_flush_roslyn_hfu scripts/scan_flush.sh roslyn_hfu $final/roslyn_hfu/final/final.v \
  --partition hfu_bank=$final/hfu_bank/final/final.v --partition hfu_fold=$final/hfu_fold/final/final.v
step reset_x tests/reset_x/run.sh
for level in hfu_bank hfu_fold roslyn_hfu; do
  step vt_share_$level env DB=$final/$level/final/final.odb \
    openroad -no_splash -no_init -exit -threads 4 scripts/vt_share.tcl
  step floorplan_$level env LEVEL=$level DB=$final/$level/final/final.odb \
    openroad -no_splash -no_init -exit -threads 4 scripts/check_floorplan.tcl
done
step flat_timing scripts/flat_timing.sh
step idle_power scripts/idle_power.sh

summary
