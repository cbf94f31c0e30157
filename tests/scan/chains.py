#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 8
BALANCE_LIMIT = 0.10
MATCH_WINDOW = 256

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"(^\s*SDFH\w+\s+(?:\\\S+|\S+)\s*\([^;]*?\.SI\()([^;]*?)(\s*\)[,)])", re.M | re.S)
REPORT_LINE = re.compile(r"^chain (\d+) own flops (\d+)(?: \+ (\d+) pclk)?$")


def module_text(text, name):
    start = re.search(rf"^module {name}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {name}")
    end = text.index("endmodule", start.end())
    return text[start.start():end]


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2)) + int(match.group(3) or 0)
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} does not list chains 0 to {CHAINS - 1}")
    return [lengths[i] for i in range(CHAINS)]


# PREPARE
def prepare(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    top = module_text(text, arguments.level)

    # Expected lengths
    own = read_report(arguments.report)
    expected = list(own)
    counts = [{"netlist": arguments.netlist, "flops": len(SCAN_FLOP.findall(top)), "report": sum(own)}]
    for entry in arguments.partition:
        name, paths = entry.split("=", 1)
        netlist, report = paths.split(",")
        copies = len(re.findall(rf"^\s*{name}\s+\S+\s*\(", top, re.M))
        if copies == 0:
            raise ValueError(f"{arguments.level} holds no instance of {name}")
        lengths = read_report(report)
        expected = [total + copies * length for total, length in zip(expected, lengths)]
        with open(netlist) as handle:
            partition_text = module_text(handle.read(), name)
        counts.append({"netlist": netlist, "flops": len(SCAN_FLOP.findall(partition_text)), "report": sum(lengths)})

    # Broken copy
    if arguments.fault == "cut":
        match = SCAN_INPUT.search(text)
        if not match:
            raise ValueError("no scan flop with an SI connection to cut")
        print(f"cut: SI of {match.group(1).split()[1]} tied low, was {match.group(2)}")
        text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
        with open(arguments.cut_netlist, "w") as handle:
            handle.write(text)

    # Instance under test
    connections = []
    for direction, msb, lsb, name in PORT.findall(top):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if name in ("clk", "pclk"):
            value = "clk"
        elif name == "scan_en" or name == "test_mode":
            value = "1'b1"
        elif name == "scan_in":
            value = "{scan_in[7:2], scan_in[0], scan_in[1]}" if arguments.fault == "swap" else "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    if arguments.fault == "swap":
        print("swap: scan_in[0] and scan_in[1] exchanged at the instance")
    with open(arguments.instance, "w") as handle:
        handle.write(f"  {arguments.level} dut (\n" + ",\n".join(connections) + "\n  );\n")

    with open(arguments.expected, "w") as handle:
        json.dump({"lengths": expected, "counts": counts}, handle, indent=1)
    print(f"{arguments.level}: expected chain lengths {' '.join(str(length) for length in expected)}")


# CHECK
def find_lag(inputs, output, limit):
    for lag in range(0, limit):
        for source in range(CHAINS):
            stream = inputs[source]
            for inversion in (0, 1):
                if all(output[t] == stream[t - lag] ^ inversion for t in range(lag, len(output))):
                    return lag, source, inversion
    return None


def check(arguments):
    with open(arguments.expected) as handle:
        expected = json.load(handle)
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(arguments.stream) as handle:
        for line in handle:
            out_word, in_word = (int(field, 16) for field in line.split())
            for i in range(CHAINS):
                outputs[i].append(out_word >> i & 1)
                inputs[i].append(in_word >> i & 1)
    cycles = len(outputs[0])

    passed = 0
    failed = 0

    # Flop counts
    for count in expected["counts"]:
        ok = count["flops"] == count["report"]
        print(f"{'PASS' if ok else 'FAIL'} scan flops in {count['netlist']}: {count['flops']}, chain report {count['report']}")
        passed += ok
        failed += not ok

    # Shift through every chain
    lengths = expected["lengths"]
    for i, length in enumerate(lengths):
        inversion = length % 2
        if cycles < length + MATCH_WINDOW:
            print(f"FAIL chain {i}: {cycles} cycles shifted, too few for length {length}")
            failed += 1
            continue
        found = find_lag(inputs, outputs[i], cycles - MATCH_WINDOW)
        ok = found == (length, i, inversion)
        if found is None:
            seen = "no delayed copy of any scan_in"
        else:
            lag, source, flipped = found
            seen = f"scan_in[{source}] after {lag} cycles{', inverted' if flipped else ''}"
        wanted = f"{length}{', inverted' if inversion else ''}"
        print(f"{'PASS' if ok else 'FAIL'} chain {i}: expected {wanted}, seen {seen}")
        passed += ok
        failed += not ok

    # Balance
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    ok = spread <= BALANCE_LIMIT
    print(f"{'PASS' if ok else 'FAIL'} balance: longest {max(lengths)}, shortest {min(lengths)}, "
          f"{100 * spread:.1f}% apart against {100 * BALANCE_LIMIT:.0f}%")
    passed += ok
    failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--report", required=True)
    setup.add_argument("--partition", action="append", default=[], help="NAME=NETLIST,REPORT")
    setup.add_argument("--fault", choices=("none", "swap", "cut"), default="none")
    setup.add_argument("--cut-netlist")
    setup.add_argument("--instance", required=True)
    setup.add_argument("--expected", required=True)
    verify = commands.add_parser("check")
    verify.add_argument("--expected", required=True)
    verify.add_argument("--stream", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
