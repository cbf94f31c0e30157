#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("R", "L", "SL")
UNIT_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CLOCKS = ("clk", "pclk")
NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]\d+)?|NaN)"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MINIMUM_ANNOTATION_PCT = 95.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# MODEL TEXT
# Timing sections and specify blocks are dropped, so that Verilator builds
# the whole unit in minutes. The delayed_* inputs that $setuphold drove are
# tied to their pins instead, which is what zero setup and hold limits give.
# Only the pins are traced, because the activity is read by pin.
def strip_timing(text, source):
    lines = []
    delayed = []
    in_timing = False
    in_function = False
    in_ports = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("`timescale"):
            continue
        if stripped.startswith("module "):
            in_timing = False
            in_function = False
            in_ports = True
            delayed = []
        elif in_ports and stripped and not re.match(r"(input|output)\b", stripped):
            lines.append("\t/* verilator tracing_off */")
            in_ports = False
        if stripped == "// Function":
            in_function = True
        if stripped == "// Timing":
            in_timing = True
            continue
        if stripped == "endmodule":
            if in_timing:
                lines.extend(f"\tassign delayed_{pin} = {pin};" for pin in delayed)
            if not in_ports:
                lines.append("\t/* verilator tracing_on */")
            in_timing = False
            in_ports = False
        if in_timing:
            continue
        declared = re.match(r"wire\s+(.*);$", stripped)
        if declared and not in_function:
            for name in (part.strip() for part in declared.group(1).split(",")):
                if name.startswith("delayed_"):
                    delayed.append(name[len("delayed_"):])
        lines.append(line)
    if in_timing:
        fail(f"{source}: a timing section runs past the end of its module")
    return "\n".join(lines) + "\n"


# STATE ELEMENTS
# Verilator evaluates a sequential UDP table as combinational logic, so a
# flip-flop can take the value that another one loads on the same edge, and a
# shift register passes data through several stages in one cycle. Each table
# instance is replaced by a process with the same function and non-blocking
# updates, written inside the cell. The *_err tables only produce X, which
# two-state simulation lacks.
def state_process(match):
    indent, table = match.group(1), match.group(2)
    pins = [pin.strip() for pin in match.group(3).split(",")]
    output = pins[0]
    state = f"{output}_state"
    if table in ("altos_dff_err", "altos_dff_sr_err"):
        return f"{indent}assign {output} = 1'b0;"
    if table == "altos_dff":
        clock, data = pins[2], pins[3]
        body = f"always @(posedge {clock}) {state} <= {data};"
    elif table == "altos_dff_sr_0":
        clock, data, set_pin, reset_pin = pins[2:6]
        body = (f"always @(posedge {clock} or posedge {set_pin} or posedge {reset_pin}) "
                f"{state} <= {reset_pin} ? 1'b0 : {set_pin} ? 1'b1 : {data};")
    elif table == "altos_latch":
        clock, data = pins[2], pins[3]
        body = f"always @({clock} or {data}) if ({clock}) {state} = {data};"
    else:
        return None
    return f"{indent}reg {state};\n{indent}{body}\n{indent}assign {output} = {state};"


def replace_tables(text, source):
    text = re.sub(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive.*?endprimitive\s*`endif",
                  "", text, flags=re.S)
    if "primitive" in text:
        fail(f"{source}: a UDP table is left after the known ones were removed")
    unknown = []

    def replace(match):
        process = state_process(match)
        if process is None:
            unknown.append(match.group(2))
            return match.group(0)
        return process

    text = re.sub(r"^(\s*)(altos_\w+)\s*\(([^;]*)\);", replace, text, flags=re.M)
    if unknown:
        fail(f"{source}: no state model for {', '.join(sorted(set(unknown)))}")
    return text


def cells_main(arguments):
    model_dir = Path(arguments.platform) / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_dir / "empty.v"]
    groups = {re.sub(r"_RVT_TT_\d+\.v$", "", path.name) for path in sources[:-1]}
    if groups != {f"asap7sc7p5t_{group}" for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")}:
        fail(f"unexpected model files in {model_dir}: {sorted(path.name for path in sources)}")

    # VT COPIES
    # The platform ships RVT models only. LVT and SLVT cells have the same
    # function, so the RVT text is repeated under their suffixes.
    modules = 0
    with open(arguments.output, "w") as output:
        for path in sources:
            if not path.is_file():
                fail(f"{path} is missing")
            text = replace_tables(strip_timing(path.read_text(), path), path)
            for suffix in VT_SUFFIXES:
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
                modules += len(re.findall(r"^module ", copy, re.M))
                output.write(copy)
    print(f"cell models: {modules} modules from {model_dir}")


# PORTS
def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            fail(f"port {name} of {top} does not start at bit 0")
        ports[name] = (direction, width)
    listed = [name.strip() for name in module.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        fail(f"the port list of {top} and its declarations differ")
    return ports


# Verilator names the C++ member of a port after the port, and sizes it by
# width: 8, 16, 32 and 64 bits, then 32-bit words.
def write_header(ports, path):
    lines = ["struct ReplayPort {", "  const char* name;", "  bool input;", "  int width;",
             "  void* data;", "  size_t bytes;", "};", "",
             "#define REPLAY_PORTS(model) { \\"]
    for name, (direction, width) in sorted(ports.items()):
        lines.append(f'  {{"{name}", {str(direction == "input").lower()}, {width}, '
                     f'&(model)->{name}, sizeof((model)->{name})}}, \\')
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


# STIMULUS
# One block per time stamp: clock inputs first, then the other inputs, then
# the outputs that the bench saw. The bench changes its inputs with
# non-blocking assignments at clock edges, so the design must see the clock
# edge before the new inputs.
def write_stimulus(vcd, scope, ports, path):
    target = scope.split("/")
    stack = []
    names = {}
    source = open(vcd)
    for line in source:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var" and stack == target:
            name = fields[4]
            if name in ports:
                if int(fields[2]) != ports[name][1]:
                    fail(f"port {name} is {fields[2]} bits in the dump and {ports[name][1]} in the netlist")
                names.setdefault(fields[3], []).append(name)
        elif fields[0] == "$enddefinitions":
            break
    found = {name for group in names.values() for name in group}
    if found != set(ports):
        fail(f"ports missing from the dump: {', '.join(sorted(set(ports) - found))}")

    output = open(path, "w")
    changes = {}
    time = None
    steps = 0

    def flush():
        nonlocal steps
        if time is None:
            return
        output.write(f"#{time}\n")
        for kind in ("c", "i", "o"):
            for name, value in changes.items():
                direction = ports[name][0]
                if (kind == "c") == (name in CLOCKS) and (kind == "o") == (direction == "output"):
                    output.write(f"{kind} {name} {value}\n")
        changes.clear()
        steps += 1

    for line in source:
        stripped = line.strip()
        if not stripped or stripped in ("$dumpvars", "$end", "$dumpall"):
            continue
        if stripped[0] == "#":
            flush()
            time = int(stripped[1:])
            continue
        if stripped[0] in "01":
            value, key = stripped[0], stripped[1:]
        elif stripped[0] == "b":
            value, key = stripped[1:].split()
        else:
            fail(f"unexpected value in the port dump: {stripped}")
        if re.search(r"[^01]", value):
            fail(f"unknown bits in the port dump: {stripped}")
        for name in names.get(key, []):
            changes[name] = format(int(value, 2), "x")
    flush()
    print(f"stimulus: {len(ports)} ports, {steps} time steps")


def stimulus_main(arguments):
    ports = read_ports(arguments.netlist, arguments.top)
    if arguments.header:
        write_header(ports, arguments.header)
    if arguments.vcd:
        write_stimulus(arguments.vcd, arguments.scope, ports, arguments.output)


# WINDOWS
def window_main(arguments):
    if arguments.to_ns <= arguments.from_ns:
        fail(f"empty window {arguments.from_ns} to {arguments.to_ns} ns")
    target = arguments.scope.split("/")

    source = open(arguments.vcd)
    output = open(arguments.output, "w")

    # HEADER
    # Only the scope of the design is kept. Netlist instance names such as
    # g_half[0].u_adder.sum[3]$_DFF_P_ are escaped identifiers. The dump gives
    # them bare, and OpenSTA finds them only with their brackets, dividers and
    # backslashes escaped.
    timescale = ""
    in_timescale = False
    stack = []
    kept = []
    ids = set()
    declared = set()
    found = False
    for line in source:
        stripped = line.strip()
        if in_timescale or stripped.startswith("$timescale"):
            in_timescale = "$end" not in stripped
            timescale += " " + stripped
            output.write(line)
        elif stripped.startswith("$scope"):
            fields = stripped.split()
            if len(fields) != 4 or fields[3] != "$end":
                fail(f"unparsed scope line: {stripped}")
            stack.append(fields[2])
            depth = min(len(stack), len(target))
            keep = stack[:depth] == target[:depth]
            kept.append(keep)
            if keep:
                found = found or len(stack) == len(target)
                name = re.sub(r"([\[\]/\\])", r"\\\1", fields[2])
                output.write(f"$scope {fields[1]} {name} $end\n")
        elif stripped.startswith("$upscope"):
            if not stack:
                fail("$upscope outside any scope")
            stack.pop()
            if kept.pop():
                output.write(line)
        elif stripped.startswith("$var"):
            fields = stripped.split()
            if len(fields) < 6 or fields[-1] != "$end":
                fail(f"unparsed variable line: {stripped}")
            declared.add(fields[3])
            if len(stack) >= len(target) and stack[:len(target)] == target:
                ids.add(fields[3])
                output.write(line)
        elif stripped.startswith("$enddefinitions"):
            output.write(line)
            break
        elif stripped.startswith(("$version", "$date", "$comment")) or not stripped:
            output.write(line)
        else:
            fail(f"unparsed header line: {stripped}")
    else:
        fail(f"{arguments.vcd} has no $enddefinitions")
    if not found:
        fail(f"no scope {arguments.scope} in {arguments.vcd}")
    scale = re.fullmatch(r"\s*\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", timescale)
    if not scale:
        fail(f"unparsed timescale: {timescale.strip()}")
    unit_ps = int(scale.group(1)) * UNIT_PS[scale.group(2)]
    start = round(arguments.from_ns * 1000.0 / unit_ps)
    end = round(arguments.to_ns * 1000.0 / unit_ps)

    # VALUE CHANGES
    # Values before the window become its initial state. Changes at the
    # first instant of the window count as transitions and changes at its
    # last instant do not, so a window of N clock cycles holds N edges of
    # each kind.
    state = {}
    time = None
    opened = False
    changes = 0
    for line in source:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped[0] == "#":
            if not stripped[1:].isdigit():
                fail(f"unparsed time: {stripped}")
            time = int(stripped[1:])
            if time >= end:
                break
            if time >= start and not opened:
                if len(state) != len(ids):
                    fail(f"{len(ids) - len(state)} variables have no value at the window start")
                output.write(f"#{start}\n$dumpvars\n")
                output.writelines(f"{value}\n" for value in state.values())
                output.write("$end\n")
                opened = True
            if opened and time > start:
                output.write(f"{stripped}\n")
            continue
        if stripped in ("$dumpvars", "$dumpall", "$end"):
            continue
        if stripped[0] in "01xzXZ":
            key = stripped[1:]
        elif stripped[0] in "bBrR":
            fields = stripped.split()
            if len(fields) != 2:
                fail(f"unparsed value: {stripped}")
            key = fields[1]
        else:
            fail(f"unparsed line: {stripped}")
        if time is None:
            fail("value change before the first time stamp")
        if key not in ids:
            if key not in declared:
                fail(f"value for an undeclared variable: {stripped}")
            continue
        if opened:
            output.write(f"{stripped}\n")
            changes += 1
        else:
            state[key] = stripped
    else:
        fail(f"the dump ends at {time} before the window ends at {end} (unit {unit_ps:g} ps)")
    if not opened:
        fail(f"the dump holds no time stamp inside the window {start} to {end}")
    output.write(f"#{end}\n")
    output.close()
    print(f"window {arguments.from_ns:g} to {arguments.to_ns:g} ns: {len(ids)} variables, {changes} changes")


# REPORT
class Unparsed(Exception):
    pass


def number(text):
    value = float(text)
    if value != value:
        raise Unparsed(f"NaN in a power figure: {text}")
    return value


# POWER REPORT
# Every line must be a known header, a rule or a row, so that a changed
# report format stops the check instead of losing a group.
def read_power(path):
    groups = {}
    row = re.compile(rf"(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+-?\d+\.\d%")
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped or re.fullmatch(r"-+", stripped):
            continue
        if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", stripped):
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power\s+\(Watts\)", stripped):
            continue
        if re.fullmatch(r"(-?\d+\.\d%\s*){3}", stripped):
            continue
        match = row.fullmatch(stripped)
        if not match or match.group(1) not in GROUPS or match.group(1) in groups:
            raise Unparsed(f"{path}: {line}")
        internal, switching, leakage, total = (number(match.group(k)) for k in range(2, 6))
        groups[match.group(1)] = {"internal": internal, "switching": switching,
                                  "leakage": leakage, "total": total}
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unparsed(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    instances = {}
    row = re.compile(rf"{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped or re.fullmatch(r"-+", stripped):
            continue
        if re.fullmatch(r"Internal\s+Switching\s+Leakage\s+Total", stripped):
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power\s+\(Watts\)", stripped):
            continue
        match = row.fullmatch(stripped)
        if not match:
            raise Unparsed(f"{path}: {line}")
        instances[match.group(5)] = number(match.group(4))
    if not instances:
        raise Unparsed(f"{path}: no instance rows")
    return instances


# ANNOTATION
# OpenSTA lists the pins annotated from each source and the rest as
# unannotated. The share counts every pin, clock pins included.
def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        match = re.fullmatch(r"(vcd|saif|input|unannotated)\s+(\d+)", stripped)
        if not match or match.group(1) in counts:
            raise Unparsed(f"{path}: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise Unparsed(f"{path}: no unannotated line")
    return counts, sum(counts.values())


def read_parasitics(path):
    if not Path(path).exists():
        return None
    counts = {}
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", stripped)
        if not match:
            raise Unparsed(f"{path}: {line}")
        counts[match.group(2)] = int(match.group(1))
    return counts


def report_main(arguments):
    windows = [float(value) for value in arguments.windows.split()]
    failures = []
    results = {}
    for name, directory in (("idle", arguments.idle), ("full load", arguments.busy)):
        try:
            power = read_power(Path(directory) / "power.txt")
            partitions = read_instances(Path(directory) / "partitions.txt")
            counts, total = read_annotation(Path(directory) / "annotation.txt")
            parasitics = read_parasitics(Path(directory) / "parasitics.txt")
        except (Unparsed, OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        annotated = counts.get("vcd", 0)
        share = 100.0 * annotated / total if total else 0.0
        if share < MINIMUM_ANNOTATION_PCT:
            failures.append(f"{name}: {annotated} of {total} pins ({share:.1f}%) annotated from the dump, "
                            f"below {MINIMUM_ANNOTATION_PCT:.0f}%")
        # A level whose SPEF did not match its netlist would leave whole nets
        # without wire load. A few drivers without parasitics are tolerated.
        if parasitics is not None and parasitics.get("unannotated", 0) > total / 100:
            failures.append(f"{name}: {parasitics['unannotated']} drivers have no parasitics, "
                            f"more than 1% of the {total} pins")
        stdcell = power["Total"]["total"] - power["Macro"]["total"] - power["Pad"]["total"]
        if stdcell <= 0.0:
            failures.append(f"{name}: standard-cell power {stdcell:.6e} W is not positive")
        results[name] = {"power": power, "partitions": partitions, "stdcell": stdcell,
                         "annotated": annotated, "pins": total, "share": share, "parasitics": parasitics}

    # TABLE
    lines = []
    if arguments.estimate:
        lines.append(f"ESTIMATE: {arguments.estimate}")
    lines.extend(Path(arguments.inputs).read_text().splitlines())
    lines.append("")
    lines.append(f"idle window       {windows[0]:.0f} to {windows[1]:.0f} ns ({windows[1] - windows[0]:.0f} ns)")
    lines.append(f"full-load window  {windows[2]:.0f} to {windows[3]:.0f} ns ({windows[3] - windows[2]:.0f} ns)")
    lines.append("")
    if len(results) == 2:
        idle = results["idle"]
        busy = results["full load"]
        lines.append(f"{'mW at TT':<28}{'idle':>12}{'full load':>12}")
        for group in ("Sequential", "Combinational", "Clock"):
            lines.append(f"{group.lower():<28}{idle['power'][group]['total'] * 1e3:>12.4f}"
                         f"{busy['power'][group]['total'] * 1e3:>12.4f}")
        lines.append(f"{'  of which leakage':<28}"
                     f"{(idle['power']['Total']['leakage'] - idle['power']['Macro']['leakage']) * 1e3:>12.4f}"
                     f"{(busy['power']['Total']['leakage'] - busy['power']['Macro']['leakage']) * 1e3:>12.4f}")
        lines.append(f"{'standard cells':<28}{idle['stdcell'] * 1e3:>12.4f}{busy['stdcell'] * 1e3:>12.4f}")
        lines.append(f"{'SRAM macros (not counted)':<28}{idle['power']['Macro']['total'] * 1e3:>12.4f}"
                     f"{busy['power']['Macro']['total'] * 1e3:>12.4f}")
        for instance in sorted(busy["partitions"]):
            lines.append(f"{'  ' + instance + ' (SRAMs included)':<28}{idle['partitions'].get(instance, float('nan')) * 1e3:>12.4f}"
                         f"{busy['partitions'][instance] * 1e3:>12.4f}")
        lines.append(f"{'pins annotated from the dump':<28}{idle['share']:>11.1f}%{busy['share']:>11.1f}%")
        if busy["parasitics"] is not None:
            lines.append(f"drivers without parasitics: {busy['parasitics'].get('unannotated', 0)}, "
                         f"partly without: {busy['parasitics'].get('partially unannotated', 0)}")
        lines.append("")
        if busy["stdcell"] > 0.0:
            ratio = 100.0 * idle["stdcell"] / busy["stdcell"]
            lines.append(f"idle / full load: {ratio:.2f}% (limit {arguments.limit_pct:g}%)")
            if ratio > arguments.limit_pct:
                failures.append(f"idle power is {ratio:.2f}% of full load, above {arguments.limit_pct:g}%")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    verdict = "IDLE POWER FAILED" if failures else "IDLE POWER PASSED"
    if arguments.estimate:
        verdict += " (estimate)"
    lines.append(verdict)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell models for Verilator from the platform's own")
    cells.add_argument("--platform", required=True)
    cells.add_argument("--output", required=True)

    stimulus = commands.add_parser("stimulus", help="port table and stimulus for the replay")
    stimulus.add_argument("--netlist", required=True)
    stimulus.add_argument("--top", required=True)
    stimulus.add_argument("--header")
    stimulus.add_argument("--vcd")
    stimulus.add_argument("--scope")
    stimulus.add_argument("--output")

    window = commands.add_parser("window", help="one time window of a dump")
    window.add_argument("--vcd", required=True)
    window.add_argument("--scope", required=True, help="instance to keep, as dut/roslyn_hfu")
    window.add_argument("--from-ns", type=float, required=True)
    window.add_argument("--to-ns", type=float, required=True)
    window.add_argument("--output", required=True)

    report = commands.add_parser("report", help="ratio and report from the two power runs")
    report.add_argument("--idle", required=True, help="power directory of the idle window")
    report.add_argument("--busy", required=True, help="power directory of the full-load window")
    report.add_argument("--windows", required=True, help="idle_from idle_to busy_from busy_to in ns")
    report.add_argument("--limit-pct", type=float, required=True)
    report.add_argument("--inputs", required=True, help="lines naming the inputs")
    report.add_argument("--estimate", default="")
    report.add_argument("--output", required=True)

    arguments = parser.parse_args()
    handlers = {"cells": cells_main, "stimulus": stimulus_main, "window": window_main, "report": report_main}
    handlers[arguments.command](arguments)


main()
