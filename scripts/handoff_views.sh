#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
flow=$build/flow
signoff=$build/signoff
partitions="hfu_bank hfu_fold"
levels="$partitions roslyn_hfu"
corners="SS TT FF"
modes="func shift"

fail() {
  echo "HANDOFF FAILED: $*" >&2
  exit 1
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

for tool in yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# INPUTS
# Every view comes from a level's final stage or from the sign-off run on
# it, and nothing is built here.
for level in $levels; do
  [ -f $flow/$level/final/done ] || fail "missing input $flow/$level/final/done (the level's final stage has not finished)"
  need $signoff/$level/report.json $signoff/$level/layout/final.v
  for corner in $corners; do
    need $signoff/$level/parasitics/$corner.spef
  done
  for mode in $modes; do
    for corner in $corners; do
      need $signoff/$level/timing/$mode/$corner/effective.sdc
    done
  done
done
for level in $partitions; do
  need $flow/$level/final/$level.lef
  for corner in $corners; do
    need $flow/$level/final/${level}_$corner.lib
  done
done
need $flow/roslyn_hfu/final/final.gds
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$(echo $(ls $build/flow/lib/*_TT_*.lib $flow_home/platforms/asap7/lib/NLDM/fakeregfile_{128x64,64x64}.lib 2> /dev/null))
[ $(echo $libraries | wc -w) -eq 17 ] || fail "missing input: the 15 TT standard-cell and 2 SRAM Liberty files"

# ONE SIGNED-OFF BUILD
# Each level's sign-off report must say PASS, and every file of the build
# that a report hashed must still be the one it hashed. The top's report
# hashes the partitions' GDS, LEF and Liberty that the top was built on,
# so the three levels are known to come from one build.
python3 - "$build" $levels << 'EOF' || fail "the sign-off reports do not cover this build"
import hashlib, json, os, sys

build = sys.argv[1]
faults = 0
for level in sys.argv[2:]:
    path = os.path.join(build, "signoff", level, "report.json")
    report = json.load(open(path))
    if report.get("verdict") != "PASS" or report.get("name") != level:
        print(f"{path}: verdict {report.get('verdict')} for {report.get('name')}, not PASS for {level}")
        faults += 1
    hashed = {name: digest for name, digest in report["inputs"].items() if name.startswith("build/flow/")}
    if not any(name.startswith(f"build/flow/{level}/final/") for name in hashed):
        print(f"{path}: hashes no file of {level}'s final stage")
        faults += 1
    for name, digest in sorted(hashed.items()):
        local = os.path.join(build, name[len("build/"):])
        if not os.path.isfile(local):
            print(f"{level}: {local} is missing")
            faults += 1
            continue
        sha = hashlib.sha256()
        with open(local, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            print(f"{level}: {local} changed after its sign-off run")
            faults += 1
    print(f"{level}: sign-off PASS, {len(hashed)} files of the build as hashed")
sys.exit(1 if faults else 0)
EOF

# VIEWS
rm -rf "$handoff"
mkdir -p "$handoff"
cp $flow/roslyn_hfu/final/final.gds $handoff/roslyn_hfu.gds || fail "copy of the top GDS"
for level in $levels; do
  mkdir -p $handoff/$level
  cp $signoff/$level/layout/final.v $handoff/$level/$level.v || fail "copy of $level's netlist"
  for corner in $corners; do
    cp $signoff/$level/parasitics/$corner.spef $handoff/$level/${level}_$corner.spef || fail "copy of $level's $corner SPEF"
    for mode in $modes; do
      cp $signoff/$level/timing/$mode/$corner/effective.sdc $handoff/$level/${level}_${mode}_$corner.sdc \
        || fail "copy of $level's $mode SDC at $corner"
    done
  done
done
for level in $partitions; do
  cp $flow/$level/final/$level.lef $handoff/$level/ || fail "copy of $level's LEF"
  for corner in $corners; do
    cp $flow/$level/final/${level}_$corner.lib $handoff/$level/ || fail "copy of $level's $corner Liberty"
  done
done

# SPEF AGAINST ITS LEVEL
for level in $levels; do
  for corner in $corners; do
    grep -m1 -q "^\*DESIGN \"$level\"$" $handoff/$level/${level}_$corner.spef || fail "$level's $corner SPEF is not of $level"
  done
done

# FLAT NETLIST
# Built from the sign-off netlists, which leave out taps and fillers.
yosys -q -l $handoff/flatten.log -p "read_liberty -lib $libraries; \
  read_verilog $(for level in $levels; do echo -n "$handoff/$level/$level.v "; done); \
  hierarchy -check -top roslyn_hfu; flatten -noscopeinfo; select -assert-none t:hfu_bank t:hfu_fold; \
  stat; write_verilog -noattr $handoff/roslyn_hfu_flat.v" > /dev/null || fail "flattening, see $handoff/flatten.log"
cells=$(grep -E "^ +[0-9]+ +[0-9.]* *cells$|Number of cells:" $handoff/flatten.log | tail -1 | grep -oE "[0-9]+" | head -1)
[ -n "$cells" ] || fail "no cell count in $handoff/flatten.log"
echo "roslyn_hfu_flat.v: $cells cells"
