#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_flush.sh LEVEL NETLIST [--fault swap|cut] [--partition NAME=NETLIST]..." >&2
  exit 2
}

fail() {
  echo "FAIL: $*"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 2 ] || usage
level=$1
netlist=$2
shift 2
fault=none
declare -A partition_netlist
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:-}; shift 2 ;;
    --partition) partition_netlist[${2%%=*}]=${2#*=}; shift 2 ;;
    *) usage ;;
  esac
done
case $fault in none|swap|cut) ;; *) usage ;; esac
case $level in
  hfu_bank|hfu_fold) partitions=() ;;
  roslyn_hfu) partitions=(hfu_bank hfu_fold) ;;
  *) fail "unknown level $level" ;;
esac

# TOOLS AND INPUTS
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

flow=build/flow
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mapfile -t liberty < <(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib* 2> /dev/null | grep -v 250407)
[ "${#liberty[@]}" -gt 0 ] || fail "no ASAP7 Liberty under $FLOW_HOME"

report=$flow/$level/place/scan_chains.txt
for file in "$netlist" "$report" macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# At the top the partitions are hard macros, so their own netlists from the
# same stage take their place and every chain is flushed end to end.
partition_arguments=()
netlists=("$netlist")
for partition in "${partitions[@]}"; do
  path=${partition_netlist[$partition]:-${netlist/\/$level\//\/$partition\/}}
  partition_report=$flow/$partition/place/scan_chains.txt
  for file in "$path" "$partition_report"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
  [ "$path" != "$netlist" ] || fail "no netlist for $partition, give --partition $partition=NETLIST"
  partition_arguments+=(--partition "$partition=$path,$partition_report")
  netlists+=("$path")
done

build=build/scan_flush/$level
[ "$fault" = none ] || build=$build-$fault
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# CELL MODELS
python3 tests/scan/liberty_models.py --liberty "${liberty[@]}" --netlist "${netlists[@]}" \
  --given macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
  --output "$build/cell_models.v" || fail "cell models"

# BENCH INSTANCE AND EXPECTED LENGTHS
python3 tests/scan/chains.py prepare --level "$level" --netlist "$netlist" --report "$report" \
  "${partition_arguments[@]}" --fault "$fault" --cut-netlist "$build/cut.v" \
  --instance "$build/dut_instance.svh" --expected "$build/expected.json" || fail "prepare"
[ "$fault" != cut ] || netlists[0]=$build/cut.v

longest=$(python3 -c 'import json, sys; print(max(json.load(open(sys.argv[1]))["lengths"]))' "$build/expected.json")
cycles=$((longest + longest / 4 + 512))

# BUILD
# Flops start from random values, so that a chain which passes nothing on
# cannot match the pattern by its reset state.
build_start=$SECONDS
if ! timeout 3600 verilator --binary --timing -j 4 --top-module scan_flush_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -I"$build" -Mdir "$build/obj" -o scan_flush \
    "$build/cell_models.v" tests/scan/gate_latch_models.v \
    macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
    "${netlists[@]}" tests/scan/scan_flush_tb.sv > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  fail "Verilator build, full log in $build/verilator.log"
fi
echo "build: $((SECONDS - build_start)) s"

# SHIFT
shift_start=$SECONDS
if ! (cd "$build" && timeout 1800 obj/scan_flush +cycles=$cycles +seed=7 \
    +verilator+rand+reset+2 +verilator+seed+7 > simulation.log 2>&1); then
  tail -20 "$build/simulation.log"
  fail "simulation, full log in $build/simulation.log"
fi
[ -s "$build/stream.txt" ] || fail "simulation wrote no stream"
echo "shift: $cycles cycles in $((SECONDS - shift_start)) s"

# CHECK
python3 tests/scan/chains.py check --expected "$build/expected.json" --stream "$build/stream.txt" \
  | tee "$build/result.txt"
status=${PIPESTATUS[0]}
echo "total: $((SECONDS - start)) s"
grep -qE '^[1-9][0-9]* passed, 0 failed$' "$build/result.txt" || status=1
exit "$status"
