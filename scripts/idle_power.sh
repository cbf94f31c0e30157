#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/idle_power.sh [--stage final|place] [--limit-pct PCT]" >&2
  echo "       [--idle FIGURE FIGURE] [--busy FIGURE FIGURE] [--jobs N]" >&2
  exit 2
}

out=build/idle_power
report=$out/report.txt

fail() {
  jobs -p | xargs -r kill 2> /dev/null
  echo "FAIL: $*" | tee -a "$report"
  echo "IDLE POWER FAILED" | tee -a "$report"
  exit 1
}

stage=final
limit=15
idle_figures=(idle_start_ns idle_end_ns)
busy_figures=(busy_start_ns busy_end_ns)
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=${2:-}; shift 2 ;;
    --limit-pct) limit=${2:-}; shift 2 ;;
    --idle) idle_figures=("${2:-}" "${3:-}"); shift 3 ;;
    --busy) busy_figures=("${2:-}" "${3:-}"); shift 3 ;;
    --jobs) jobs=${2:-}; shift 2 ;;
    *) usage ;;
  esac
done
case $stage in final|place) ;; *) usage ;; esac
[[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage
[[ $jobs =~ ^[1-9][0-9]*$ ]] || usage

work=${IDLE_POWER_WORK:-$out/work}
mkdir -p "$out" "$work"
rm -f "$report"
start=$SECONDS

# TOOLS
for tool in verilator python3 sta timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

# INPUTS
# Final netlists come from the sign-off run when it has exported them with a
# typical SPEF, else from the flow. Parasitics always come from the same place
# as the netlist.
levels=(roslyn_hfu hfu_bank hfu_fold)
declare -A netlist spef
estimate=""
for level in "${levels[@]}"; do
  case $stage in
    final)
      mapfile -t typical < <(ls build/signoff/"$level"/parasitics/*.spef 2> /dev/null | grep -iE '/[^/]*(tt|typ)[^/]*\.spef$')
      [ "${#typical[@]}" -le 1 ] || fail "$level: more than one typical SPEF in build/signoff/$level/parasitics"
      if [ -s "build/signoff/$level/layout/final.v" ] && [ "${#typical[@]}" -eq 1 ]; then
        netlist[$level]=build/signoff/$level/layout/final.v
        spef[$level]=${typical[0]}
      elif [ -s "build/flow/$level/final/final.v" ]; then
        [ ! -s "build/signoff/$level/layout/final.v" ] || echo "note: build/signoff/$level has no typical SPEF, so the flow's final views are read"
        netlist[$level]=build/flow/$level/final/final.v
        spef[$level]=build/flow/$level/final/final.spef
      else
        fail "$level has no final netlist (build/signoff/$level/layout/final.v or build/flow/$level/final/final.v)"
      fi
      [ -s "${spef[$level]}" ] || fail "${spef[$level]} is missing or empty"
      ;;
    place)
      netlist[$level]=build/flow/$level/place/placed.v
      spef[$level]=""
      estimate="placed netlists without parasitics"
      ;;
  esac
  [ -s "${netlist[$level]}" ] || fail "${netlist[$level]} is missing or empty"
done

for file in macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tb/hfu_tb_pkg.sv tb/roslyn_hfu_tb.sv \
    constraints/roslyn_hfu.sdc "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
    "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

inputs=$out/inputs.txt
{
  for level in "${levels[@]}"; do
    echo "netlist     $level: ${netlist[$level]} ($(date -r "${netlist[$level]}" '+%F %T'))"
  done
  for level in "${levels[@]}"; do
    echo "parasitics  $level: ${spef[$level]:-none}"
  done
  echo "liberty     TT: build/flow/lib (LVT, RVT, SLVT) and the platform's fakeregfile views"
  echo "constraints constraints/roslyn_hfu.sdc, mode func"
} > "$inputs"
cat "$inputs"

# CELL MODELS
python3 scripts/idle_power.py cells --platform "$FLOW_HOME/platforms/asap7" --output "$work/cells.v" \
  || fail "cell models"

# BUILDS
# A build takes several minutes at this size, so each is kept while the
# content of its inputs and its command stay the same.
verilate() {
  local name=$1
  shift
  local stamp
  stamp=$( (verilator --version; echo "$@"; sha256sum "${sources[@]}" "${depends[@]}") | sha256sum | cut -d' ' -f1)
  if [ -x "$work/$name/$name" ] && [ "$(cat "$work/$name.sha" 2> /dev/null)" = "$stamp" ]; then
    echo "$name build: reused $work/$name/$name"
    return 0
  fi
  rm -rf "$work/$name" "$work/$name.sha"
  local build_start=$SECONDS
  if ! timeout 7200 verilator "$@" -Mdir "$work/$name" -o "$name" --build-jobs "$jobs" \
      -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
      --output-split 20000 --output-split-cfuncs 1000 "${sources[@]}" > "$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log"
    return 1
  fi
  echo "$stamp" > "$work/$name.sha"
  echo "$name build: $((SECONDS - build_start)) s"
}
warnings=(-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN)
netlists=("${netlist[roslyn_hfu]}" "${netlist[hfu_bank]}" "${netlist[hfu_fold]}")

# BENCH RUN
# The workload runs on the netlists under the bench, which checks it, and
# only the ports of the design are dumped. Verilator 5.046 stops with an
# internal error in V3Localize when the top netlist's cells are traced under
# this bench, so their activity comes from the replay below. The trace rules
# go by line because a rule on a whole file also reaches every instance that
# the file declares.
read -r instance_first instance_last < <(awk '/^ *roslyn_hfu +dut *\(/ { first = NR } first && /\);/ { print first, NR; exit }' tb/roslyn_hfu_tb.sv)
[ -n "${instance_last:-}" ] || fail "no instance dut of roslyn_hfu in tb/roslyn_hfu_tb.sv"
port_last=$(awk '/^ *endmodule/ { exit } /^ *(input|output) / { last = NR } END { print last }' "${netlist[roslyn_hfu]}")
[ -n "$port_last" ] || fail "no port declarations in ${netlist[roslyn_hfu]}"
cat > "$work/ports.vlt" <<VLT
\`verilator_config
tracing_off -file "tb/roslyn_hfu_tb.sv" -lines 1-$((instance_first - 1))
tracing_off -file "tb/roslyn_hfu_tb.sv" -lines $((instance_last + 1))-$(wc -l < tb/roslyn_hfu_tb.sv)
tracing_off -file "tb/hfu_tb_pkg.sv"
tracing_off -file "${netlist[roslyn_hfu]}" -lines $((port_last + 1))-$(wc -l < "${netlist[roslyn_hfu]}")
tracing_off -file "${netlist[hfu_bank]}"
tracing_off -file "${netlist[hfu_fold]}"
VLT
depends=()
sources=("$work/ports.vlt" "$work/cells.v" macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
  "${netlists[@]}" tb/hfu_tb_pkg.sv tb/roslyn_hfu_tb.sv scripts/idle_power.cpp)
verilate bench --cc --exe --build --timing --trace-vcd --timescale 1ns/1ps "${warnings[@]}" \
  --top-module roslyn_hfu_tb || fail "Verilator build of the bench, log in $work/bench.log"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
simulation_start=$SECONDS
timeout 3600 "$work/bench/bench" +test=workload +period_ns="$period" +vcd="$work/ports.vcd" \
  > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit status $status, log in $out/simulation.log"
grep -qx "BENCH PASS" "$out/simulation.log" || fail "the workload run did not pass, log in $out/simulation.log"
if grep -qE "BENCH FAIL|^ERROR|%Error|Assertion failed" "$out/simulation.log"; then
  fail "the workload run reported errors, log in $out/simulation.log"
fi
echo "simulation: $((SECONDS - simulation_start)) s"

# REPLAY
# The netlists alone take the bench's inputs at every time step, and every
# output must match what the bench saw. This run dumps every pin.
python3 scripts/idle_power.py stimulus --netlist "${netlist[roslyn_hfu]}" --top roslyn_hfu \
  --header "$work/idle_power_ports.h" --vcd "$work/ports.vcd" --scope TOP/roslyn_hfu_tb/dut \
  --output "$work/stimulus.txt" || fail "stimulus from the bench run"
depends=("$work/idle_power_ports.h")
sources=("$work/cells.v" macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv "${netlists[@]}"
  scripts/idle_power.cpp)
verilate replay --cc --exe --build --trace-vcd --trace-underscore --timescale 1ns/1ps "${warnings[@]}" \
  --top-module roslyn_hfu -CFLAGS "-I$(realpath "$work") -DIDLE_POWER_REPLAY" || fail "Verilator build of the replay, log in $work/replay.log"
replay_start=$SECONDS
timeout 3600 "$work/replay/replay" +stimulus="$work/stimulus.txt" +vcd="$work/activity.vcd" > "$out/replay.log" 2>&1
status=$?
cat "$out/replay.log"
[ $status -eq 0 ] || fail "the replay differs from the bench run or did not finish, log in $out/replay.log"
echo "replay: $((SECONDS - replay_start)) s"
echo "activity    bench run test=workload passed on the netlists; $(sed -n 's/^replay: //p' "$out/replay.log")" >> "$inputs"

# WINDOWS
figure() {
  local value
  value=$(sed -nE "s/^FIGURE $1 (-?[0-9]+)$/\1/p" "$out/simulation.log")
  [ "$(echo "$value" | wc -w)" -eq 1 ] || return 1
  echo "$value"
}
idle_from=$(figure "${idle_figures[0]}") || fail "the bench printed no single FIGURE ${idle_figures[0]}"
idle_to=$(figure "${idle_figures[1]}") || fail "the bench printed no single FIGURE ${idle_figures[1]}"
busy_from=$(figure "${busy_figures[0]}") || fail "the bench printed no single FIGURE ${busy_figures[0]}"
busy_to=$(figure "${busy_figures[1]}") || fail "the bench printed no single FIGURE ${busy_figures[1]}"
echo "idle window ${idle_figures[*]}: $idle_from to $idle_to ns"
echo "full-load window ${busy_figures[*]}: $busy_from to $busy_to ns"

scope=dut/roslyn_hfu
for window in idle busy; do
  from=${window}_from
  to=${window}_to
  rm -rf "${out:?}/$window"
  mkdir -p "$out/$window"
  python3 scripts/idle_power.py window --vcd "$work/activity.vcd" --scope "$scope" \
    --from-ns "${!from}" --to-ns "${!to}" --output "$work/$window.vcd" > "$out/$window/window.log" 2>&1 &
done
for window in idle busy; do
  wait -n || fail "cutting a window from the dump, logs in $out/idle and $out/busy"
done
cat "$out/idle/window.log" "$out/busy/window.log"

# POWER
# The two windows are analysed in separate sessions, so that neither sees
# the other's activity.
power_start=$SECONDS
for window in idle busy; do
  NETLISTS="${netlist[roslyn_hfu]} ${netlist[hfu_bank]} ${netlist[hfu_fold]}" \
    SPEF_TOP="${spef[roslyn_hfu]}" SPEF_BANK="${spef[hfu_bank]}" SPEF_FOLD="${spef[hfu_fold]}" \
    VCD="$work/$window.vcd" SCOPE="$scope" OUT_DIR="$out/$window" \
    timeout 3600 sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/$window/sta.log" 2>&1 &
done
for window in idle busy; do
  wait -n || fail "OpenSTA failed, logs in $out/idle/sta.log and $out/busy/sta.log"
done
echo "power: $((SECONDS - power_start)) s"

# Every line of the OpenSTA log must be one of the expected ones. Taps and
# fillers have no Liberty view and become empty black boxes.
for window in idle busy; do
  unexpected=$(grep -vE \
    -e '^Warning 1212: \S+\.lib line [0-9]+, timing group from output port\.$' \
    -e '^Warning 198: \S+ line [0-9]+, module (TAPCELL|FILLER|FILLERxp5|DECAP[a-z0-9]*)_ASAP7_75t_(L|R|SL) not found\. Creating black box for \S+\.$' \
    -e '^Annotated [0-9]+ pin activities\.$' \
    "$out/$window/sta.log")
  if [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20
    fail "unexpected OpenSTA output for the $window window, log in $out/$window/sta.log"
  fi
done

# REPORT
estimate_arguments=()
[ -z "$estimate" ] || estimate_arguments=(--estimate "$estimate")
python3 scripts/idle_power.py report --idle "$out/idle" --busy "$out/busy" \
  --windows "$idle_from $idle_to $busy_from $busy_to" --limit-pct "$limit" --inputs "$inputs" \
  "${estimate_arguments[@]}" --output "$report"
status=$?
echo "total: $((SECONDS - start)) s"
exit $status
