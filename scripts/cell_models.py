#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_PATTERN = re.compile(r"^fakeram")
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE_PATTERN = re.compile(r"^\s*(\\?[\w$]+)\s+\\?\S+\s*\(")
ZERO = "1'b0"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class LibertyError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def used_cells(netlist):
    cells = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE_PATTERN.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def read_ports(netlist):
    """Direction, width and name of each top port, in netlist order."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(4)))
            elif re.match(r"^\s*assign\b|^\s*\S+\s+\S+\s*\(\.", line):
                break
    return ports


def read_groups(path, wanted):
    """Cell groups of a Liberty file as nested dictionaries, for the wanted cells only."""
    cells = {}
    stack = None
    pending = ""
    with open_text(path) as handle:
        for raw in handle:
            if stack is None:
                match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", raw)
                if match and match.group(1) in wanted:
                    root = {"kind": "cell", "name": match.group(1), "attrs": {}, "groups": []}
                    cells[root["name"]] = root
                    stack = [root]
                continue
            line = pending + raw.strip()
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            while line:
                group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{(.*)$", line)
                attribute = re.match(r"^(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*(?:;|$)(.*)$", line)
                complex_attribute = re.match(r"^(\w+)\s*\(([^)]*)\)\s*(?:;|$)(.*)$", line)
                if group:
                    node = {"kind": group.group(1), "name": group.group(2).strip().strip('"'),
                            "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(node)
                    stack.append(node)
                    line = group.group(3).strip()
                elif attribute:
                    stack[-1]["attrs"][attribute.group(1)] = attribute.group(2).strip('"')
                    line = attribute.group(3).strip()
                elif complex_attribute:
                    line = complex_attribute.group(3).strip()
                elif line.startswith("}"):
                    stack.pop()
                    line = line[1:].strip()
                    if not stack:
                        stack = None
                        break
                elif line.startswith("/*") or line.startswith("//"):
                    break
                else:
                    raise LibertyError(f"{path}: cannot read '{line[:60]}'")
    return cells


def children(node, kind):
    return [group for group in node["groups"] if group["kind"] == kind]


class Expression:
    """Liberty boolean function to a Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise LibertyError(f"function '{text}' has unknown characters")
        self.position = 0

    def verilog(self):
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"function {''.join(self.tokens)} ends early")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        inverted = False
        while self.peek() == "!":
            self.take()
            inverted = not inverted
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parentheses")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"^[A-Za-z_]\w*$", token):
            result = token
        else:
            raise LibertyError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            inverted = not inverted
        return f"~{result}" if inverted else result


def verilog(text):
    return Expression(text).verilog()


def level(value):
    return {"L": "1'b0", "H": "1'b1"}.get(value, "1'bx")


def flop_body(group):
    state, inverse = [name.strip() for name in group["name"].split(",")]
    attrs = group["attrs"]
    lines = [f"  reg {state}, {inverse};", f"  wire clocked_on = {verilog(attrs['clocked_on'])};",
             f"  wire next_state = {verilog(attrs['next_state'])};"]
    events = ["posedge clocked_on"]
    branches = []
    controls = [control for control in ("clear", "preset") if control in attrs]
    for control in controls:
        lines.append(f"  wire {control} = {verilog(attrs[control])};")
        events.append(f"posedge {control}")
    if len(controls) == 2:
        both = (level(attrs.get("clear_preset_var1", "X")), level(attrs.get("clear_preset_var2", "X")))
        branches.append(f"if (clear === 1'b1 && preset === 1'b1) begin {state} <= {both[0]}; {inverse} <= {both[1]}; end")
    if "clear" in controls:
        branches.append(f"if (clear === 1'b1) begin {state} <= 1'b0; {inverse} <= 1'b1; end")
    if "preset" in controls:
        branches.append(f"if (preset === 1'b1) begin {state} <= 1'b1; {inverse} <= 1'b0; end")
    if controls:
        unknown = " || ".join(f"{control} !== 1'b0" for control in controls)
        branches.append(f"if ({unknown}) begin {state} <= 1'bx; {inverse} <= 1'bx; end")
    branches.append(f"if (clocked_on === 1'b1) begin {state} <= next_state; {inverse} <= ~next_state; end")

    # Keep the state on an unknown clock edge only where the data would not change it
    branches.append(f"begin {state} <= ({state} === next_state) ? {state} : 1'bx; {inverse} <= ~{state}; end")
    lines.append(f"  always @({' or '.join(events)})")
    lines += [f"    {'' if k == 0 else 'else '}{branch}" for k, branch in enumerate(branches)]
    return lines


def latch_body(group):
    state, inverse = [name.strip() for name in group["name"].split(",")]
    attrs = group["attrs"]
    lines = [f"  reg {state}, {inverse};", f"  wire enable = {verilog(attrs['enable'])};",
             f"  wire data_in = {verilog(attrs['data_in'])};"]
    for control in ("clear", "preset"):
        lines.append(f"  wire {control} = {verilog(attrs[control]) if control in attrs else ZERO};")
    lines += [
        "  always @(*)",
        f"    if (clear === 1'b1) begin {state} <= 1'b0; {inverse} <= 1'b1; end",
        f"    else if (preset === 1'b1) begin {state} <= 1'b1; {inverse} <= 1'b0; end",
        f"    else if (clear !== 1'b0 || preset !== 1'b0) begin {state} <= 1'bx; {inverse} <= 1'bx; end",
        f"    else if (enable === 1'b1) begin {state} <= data_in; {inverse} <= ~data_in; end",
        f"    else if (enable !== 1'b0) begin {state} <= 1'bx; {inverse} <= 1'bx; end",
    ]
    return lines


def statetable_body(group, table):
    inputs_text, state_text = [part.strip().strip('"') for part in group["name"].split(",")]
    inputs, states = inputs_text.split(), state_text.split()
    if len(states) != 1:
        raise LibertyError(f"statetable with {len(states)} states")
    state = states[0]
    lines = [f"  reg {state};", f"  always @({' or '.join(inputs)})"]
    keyword = "if"
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise LibertyError(f"statetable row '{row.strip()}'")
        terms = []
        for name, value in zip(inputs, fields[0]):
            if value in ("L", "H"):
                terms.append(f"{name} === {level(value)}")
            elif value != "-":
                raise LibertyError(f"statetable input '{value}' is not a level")
        if fields[1] != ["-"]:
            raise LibertyError(f"statetable row depends on the state: '{row.strip()}'")
        action = {"L": f"{state} <= 1'b0;", "H": f"{state} <= 1'b1;", "N": ";", "X": f"{state} <= 1'bx;"}
        if fields[2][0] not in action:
            raise LibertyError(f"statetable output '{fields[2][0]}'")
        lines.append(f"    {keyword} ({' && '.join(terms) or '1'}) {action[fields[2][0]]}")
        keyword = "else if"
    lines.append(f"    else {state} <= 1'bx;")
    return lines


def cell_model(cell):
    ports = []
    body = []
    for pin in children(cell, "pin"):
        direction = pin["attrs"].get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise LibertyError(f"{cell['name']}/{pin['name']} has direction {direction}")
        ports.append(f"{direction} {pin['name']}")
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if direction == "output":
            if function is None:
                raise LibertyError(f"{cell['name']}/{pin['name']} has no function")
            body.append(f"  assign {pin['name']} = {verilog(function)};")
    for group in children(cell, "ff"):
        body = flop_body(group) + body
    for group in children(cell, "latch"):
        body = latch_body(group) + body
    for group in children(cell, "statetable"):
        body = statetable_body(group, group["attrs"].get("table", "")) + body
    if len(children(cell, "ff")) + len(children(cell, "latch")) + len(children(cell, "statetable")) > 1:
        raise LibertyError(f"{cell['name']} holds more than one state group")
    return [f"module {cell['name']} ({', '.join(ports)});"] + body + ["endmodule", ""]


def macro_stub(cell):
    types = {}
    for group in cell.get("types", []):
        types[group["name"]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
    ports, body = [], []
    for group in cell["groups"]:
        if group["kind"] not in ("pin", "bus"):
            continue
        direction = group["attrs"].get("direction")
        if direction not in ("input", "output"):
            raise LibertyError(f"{cell['name']}/{group['name']} has direction {direction}")
        width = ""
        if group["kind"] == "bus":
            high, low = types[group["attrs"]["bus_type"]]
            width = f"[{high}:{low}] "
        ports.append(f"{direction} {width}{group['name']}")
        if direction == "output":
            body.append(f"  assign {group['name']} = 'x;")
    return [f"module {cell['name']} ({', '.join(ports)});"] + body + ["endmodule", ""]


def read_macro(path, name):
    cells = read_groups(path, {name})
    if name not in cells:
        raise LibertyError(f"{path} holds no cell {name}")
    cell = cells[name]
    with open_text(path) as handle:
        text = handle.read()
    cell["types"] = []
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        attrs = dict(re.findall(r"(\w+)\s*:\s*([^;]+?)\s*;", match.group(2)))
        cell["types"].append({"name": match.group(1), "attrs": attrs})
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    options = parser.parse_args()

    # Collect the masters the netlist instantiates
    cells = used_cells(options.netlist)
    macros = sorted(cell for cell in cells if MACRO_PATTERN.match(cell))
    standard = {}
    for cell in sorted(set(cells) - set(macros)):
        match = CELL_PATTERN.match(cell)
        if not match:
            print(f"no library for cell {cell}", file=sys.stderr)
            return 1
        standard.setdefault(FLAVOURS[match.group(2)], set()).add(cell)
    print(f"{options.netlist}: {len(cells) - len(macros)} standard cells, macros {', '.join(macros) or 'none'}",
          flush=True)

    # Read the functions of the typical-corner Liberty
    library = os.path.join(options.platform, "lib/NLDM")
    found = {}
    for flavour, wanted in sorted(standard.items()):
        for path in sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))):
            if "FAKE" in path:
                continue
            found.update(read_groups(path, wanted - set(found)))
        missing = sorted(wanted - set(found))
        if missing:
            print(f"no Liberty cell for {', '.join(missing)}", file=sys.stderr)
            return 1
    lines = [f"// Models of {os.path.basename(options.netlist)} from {library}", "`timescale 1ns/1ps", ""]
    for name in sorted(found):
        lines += cell_model(found[name])

    # Stub each memory macro with unknown read data
    for name in macros:
        lines += macro_stub(read_macro(os.path.join(library, f"{name}.lib"), name))

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {len(found)} cell models and {len(macros)} macro stubs to {options.output}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"cell models: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
