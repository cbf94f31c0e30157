#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

plusargs=()
case "${1:-}" in
  "") ;;
  --bad) plusargs=(+bad) ;;
  *) echo "usage: tests/reset_x/run.sh [--bad]" >&2; exit 2 ;;
esac

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

build=build/reset_x
mkdir -p "$build"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "FAIL: no RTL files in design.json"
  exit 1
fi

sources=(
  "${rtl[@]}"
  macros/fakeregfile_128x64.sv
  macros/fakeregfile_64x64.sv
  tests/reset_x/reset_x_icg_model.sv
  tests/reset_x/reset_x_tb.sv
)

# COMPILE
if ! iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  # Icarus prints a notice for every constant select in an always_* block, which buries the errors.
  grep -v "sorry: constant selects in always_\* processes" "$build/compile.log" || true
  echo "FAIL: compile, full log in $build/compile.log"
  exit 1
fi

# SIMULATE
status=0
timeout 60 vvp -n "$build/reset_x.vvp" "${plusargs[@]}" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"

if [ "$status" -ne 0 ]; then
  echo "FAIL: vvp exited with $status"
  exit 1
fi

# The closing line must be present and clean, so that a run cut short never passes.
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1 || true)
if ! [[ "$closing" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "FAIL: reset X check"
  exit 1
fi
