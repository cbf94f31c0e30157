#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
partitions="hfu_bank hfu_fold"
corners="SS TT FF"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "HANDOFF CHECK FAILED: $*"
  exit 1
}

for tool in openroad sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for level in $partitions roslyn_hfu; do
  [ -s $build/flow/$level/final/final.odb ] || fail "missing input $build/flow/$level/final/final.odb"
  for corner in $corners; do
    [ -s $handoff/$level/${level}_$corner.spef ] || fail "missing input $handoff/$level/${level}_$corner.spef"
  done
done

# PINS
# Sign-off on the top compares each partition's LEF with the layout it was
# made from, and its Liberty and model with the LEF; the items are shown here.
python3 - $build/signoff/roslyn_hfu/report.json $partitions << 'EOF' || fail "pin items of the top's sign-off"
import json, sys

report = json.load(open(sys.argv[1]))
items = {item["name"]: item for item in report["checks"]["macros"]["items"]}
faults = 0
for partition in sys.argv[2:]:
    for kind in ("lef", "liberty", "model"):
        item = items.get(f"{kind}/{partition}")
        if item is None:
            print(f"{partition}: no sign-off item macros {kind}/{partition}")
            faults += 1
            continue
        print(f"{partition:10} pins   sign-off macros {kind}/{partition}: {item['status']}, {item['text']}")
        faults += item["status"] != "pass"
sys.exit(1 if faults else 0)
EOF

# CLOCK TREE AND PORT TIMING
# The partitions' abstracts are compared with their routed databases at each
# corner. The top has no abstract in the hand-off, and its tree figures are
# printed for the integration notes.
rm -rf $handoff/check
failed=0
for level in $partitions roslyn_hfu; do
  for corner in $corners; do
    directory=$handoff/check/${level}_$corner
    mkdir -p $directory
    parts=tree
    case " $partitions " in *" $level "*) parts="tree ports" ;; esac
    for part in $parts; do
      LEVEL=$level CORNER=$corner CHECK_PART=$part CHECK_DIR=$(realpath $directory) STAGE_DIR=$(realpath $directory) \
        HANDOFF_DIR=$(realpath $handoff) BUILD_DIR=$(realpath $build/flow) \
        openroad -threads 2 -no_splash -no_init -exit scripts/handoff_routed.tcl > $directory/$part.log 2>&1
      status=$?
      grep -E "^$level +$corner " $directory/$part.log
      if [ $status -ne 0 ]; then
        grep -E "Error|ERROR" $directory/$part.log | tail -3
        echo "$level $corner: routed $part session failed"
        failed=1
      fi
    done
    if [ "$parts" = "tree ports" ]; then
      LEVEL=$level CORNER=$corner CHECK_DIR=$directory HANDOFF_DIR=$handoff \
        sta -no_splash -no_init -exit scripts/handoff_model.tcl > $directory/model.log 2>&1
      status=$?
      grep -vE "^(Warning|$)" $directory/model.log
      [ $status -eq 0 ] || { echo "$level $corner: abstract session failed"; failed=1; }
    fi
  done
done

[ $failed -eq 0 ] || fail "see $handoff/check"
echo "HANDOFF CHECK PASSED"
