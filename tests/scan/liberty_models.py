#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+&|^()])")
MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# LIBERTY CELLS
def parse_cells(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in read_text(path).splitlines():
            line = line.strip()
            if not line or line.startswith(("values", "index_", "\"")):
                continue
            group = GROUP.match(line)
            if group:
                kind = group.group(1)
                name = group.group(2).replace('"', "").strip()
                node = {"kind": kind, "name": name, "attributes": {}, "children": []}
                if stack:
                    stack[-1]["children"].append(node)
                stack.append(node)
                if kind == "cell":
                    cells[name] = node
                continue
            if line.startswith("}"):
                if stack:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2).strip())

            # The statetable closes on the line of its last row.
            if line.endswith("}") and stack:
                stack.pop()
    return cells


def verilog_expression(function):
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            raise ValueError(f"cannot read function '{function}'")
        tokens.append(match.group(1))
        position = match.end()

    # Liberty allows a space for AND between operands.
    out = []
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        previous = out[-1] if out else None
        if previous and operand_start and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        out.append(token)
    translate = {"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}
    return " ".join(translate.get(token, token) for token in out)


def cell_model(cell):
    pins = [child for child in cell["children"] if child["kind"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    storage = [child for child in cell["children"] if child["kind"] in ("ff", "latch", "statetable")]
    if not outputs:
        return None
    if any(child["kind"] != "ff" for child in storage):
        return ""

    body = []
    if storage:
        if len(storage) != 1:
            return None
        flop = storage[0]
        if "clear" in flop["attributes"] or "preset" in flop["attributes"]:
            return None
        state, inverse = [name.strip() for name in flop["name"].split(",")]
        clock = flop["attributes"]["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip()
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append(f"  always @({edge} {clock}) {state} <= {verilog_expression(flop['attributes']['next_state'])};")

    for pin in outputs:
        function = pin["attributes"].get("function")
        if function is None:
            return None
        body.append(f"  assign {pin['name']} = {verilog_expression(function)};")

    ports = [f"input {name}" for name in inputs] + [f"output {pin['name']}" for pin in outputs]
    header = f"module {cell['name']} ({', '.join(ports)});"
    return "\n".join([header] + body + ["endmodule", ""])


# NETLIST CELL TYPES
def netlist_types(paths):
    defined = set()
    used = {}
    for path in paths:
        text = read_text(path)
        defined.update(MODULE.findall(text))
        for match in INSTANCE.finditer(text):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            tail = text[match.end():match.end() + 2]
            used.setdefault(kind, set()).add(tail.startswith(")"))
    return defined, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--given", nargs="*", default=[], help="Verilog files whose modules need no generated model")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = parse_cells(arguments.liberty)
    defined, used = netlist_types(arguments.netlist)
    for path in arguments.given:
        defined.update(MODULE.findall(read_text(path)))

    # Clock gates and latches come from the hand-written models.
    models = []
    missing = []
    hand_written = []
    for kind in sorted(used):
        if kind in defined:
            continue
        if kind.startswith(PHYSICAL_PREFIXES) and used[kind] == {True}:
            models.append(f"module {kind} ();\nendmodule\n")
            continue
        model = cell_model(cells[kind]) if kind in cells else None
        if model is None:
            missing.append(kind)
        elif model:
            models.append(model)
        else:
            hand_written.append(kind)

    if missing:
        print(f"FAIL: no model for {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"{len(models)} cell models from {len(cells)} Liberty cells, hand-written: {' '.join(hand_written)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
