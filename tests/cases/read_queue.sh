#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/cases/read_queue.sh [--rtl DIR] [--out DIR]" >&2
  exit 2
}

rtl_dir=rtl
build=build/read_queue
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    *) usage ;;
  esac
done

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "FAIL: no RTL files in design.json"
  exit 1
fi
sources=()
for file in "${rtl[@]}"; do
  if [ ! -f "$rtl_dir/$(basename "$file")" ]; then
    echo "FAIL: $rtl_dir/$(basename "$file") not found"
    exit 1
  fi
  sources+=("$rtl_dir/$(basename "$file")")
done
sources+=(
  macros/fakeregfile_128x64.sv
  macros/fakeregfile_64x64.sv
  tests/reset_x/reset_x_icg_model.sv
  tb/hfu_tb_pkg.sv
  tb/roslyn_hfu_tb.sv
)

# COMPILE
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module roslyn_hfu_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2 \
    --Mdir "$build/obj" -o sim "${sources[@]}" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "FAIL: compile, full log in $build/compile.log"
  exit 1
fi

# SIMULATE
failed=0
for seed in 1 2 3; do
  log=$build/seed_$seed.log
  status=0
  timeout 600 "$build/obj/sim" +test=read_queue +seed=$seed +period_ns=0.909 > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  echo "seed $seed: ${verdict:-no verdict} (exit $status)"
  if [ "$status" -ne 0 ] || [[ "$verdict" != "BENCH PASS"* ]]; then
    grep -m 5 "ERROR" "$log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: read queue"
  exit 1
fi
echo "PASS: read queue"
