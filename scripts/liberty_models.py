#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

# Liberty lines that the models need
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
SEQUENTIAL = re.compile(r'^\s*(ff|latch)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*,\s*"?([A-Za-z0-9_]+)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {
    "direction", "function", "next_state", "clocked_on", "clear", "preset",
    "clear_preset_var1", "clear_preset_var2", "data_in", "enable",
    "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin",
    "clock_gate_clock_pin", "clock_gate_out_pin", "state_function",
}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Read the pins and state groups of every cell in one library
def read_cells(path):
    cells = {}
    cell = None
    group = None
    depth = 0
    with open_text(path) as lines:
        for line in lines:
            if depth == 1:
                match = CELL.match(line)
                if match:
                    cell = {"name": match.group(1), "pins": {}, "order": [], "sequential": [], "attributes": {}}
                    cells[cell["name"]] = cell
            elif cell is not None and depth == 2:
                pin = PIN.match(line)
                sequential = SEQUENTIAL.match(line)
                attribute = ATTRIBUTE.match(line)
                if pin:
                    group = {}
                    cell["pins"][pin.group(1)] = group
                    cell["order"].append(pin.group(1))
                elif sequential:
                    group = {"kind": sequential.group(1), "state": sequential.group(2),
                             "inverse": sequential.group(3)}
                    cell["sequential"].append(group)
                elif attribute and attribute.group(1) in KEPT:
                    cell["attributes"][attribute.group(1)] = attribute.group(2).strip()
            elif group is not None and depth == 3:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    group[attribute.group(1)] = attribute.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None
    return cells


# Convert a Liberty expression to SystemVerilog
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position] == " ":
                position += 1
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&") or self.starts_operand():
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        factors = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def starts_operand(self):
        token = self.peek()
        return token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token) is not None)

    def parse_unary(self):
        token = self.take()
        if token == "!":
            operand = "~" + self.parse_unary()
        elif token == "(":
            operand = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
            operand = "(" + operand + ")" if not operand.startswith("(") else operand
        elif token in ("0", "1"):
            operand = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            operand = token
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand


def verilog(text):
    return Expression(text).parse()


# Write one cell's module, or None for a cell without a function, such as a macro
def gate_model(cell):
    pins = cell["pins"]
    attributes = cell["attributes"]
    inputs = [name for name in cell["order"] if pins[name].get("direction") == "input"]
    outputs = [name for name in cell["order"] if pins[name].get("direction") == "output"]
    ports = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name in outputs]
    body = []

    # clock gate
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        clock = next(name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true")
        enable = next(name for name in inputs if pins[name].get("clock_gate_enable_pin") == "true")
        tests = [name for name in inputs if pins[name].get("clock_gate_test_pin") == "true"]
        gated = next(name for name in outputs if pins[name].get("clock_gate_out_pin") == "true")
        if gating == "latch_posedge":
            latched = enable
            opened = "enable_latched"
        elif gating == "latch_posedge_precontrol":
            latched = " | ".join([enable] + tests)
            opened = "enable_latched"
        elif gating == "latch_posedge_postcontrol":
            latched = enable
            opened = "(" + " | ".join(["enable_latched"] + tests) + ")"
        else:
            return None
        body.append("  logic enable_latched;")
        body.append("")
        body.append("  always_latch begin")
        body.append(f"    if (!{clock}) begin")
        body.append(f"      enable_latched = {latched};")
        body.append("    end")
        body.append("  end")
        body.append("")
        body.append(f"  assign {gated} = {clock} & {opened};")

    # flip-flops and latches
    for sequential in cell["sequential"]:
        state = sequential["state"]
        inverse = sequential["inverse"]
        body.append(f"  logic {state};")
        body.append(f"  logic {inverse};")
        clear = sequential.get("clear")
        preset = sequential.get("preset")
        if sequential["kind"] == "ff":
            clock = verilog(sequential["clocked_on"])
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
                events = [f"posedge {clock}"]
            else:
                events = ["posedge clock_edge"]
                body.append(f"  wire clock_edge = {clock};")
            if clear:
                body.append(f"  wire clear_active = {verilog(clear)};")
                events.append("posedge clear_active")
            if preset:
                body.append(f"  wire preset_active = {verilog(preset)};")
                events.append("posedge preset_active")
            body.append("")
            body.append(f"  always @({' or '.join(events)}) begin")
            branch = "if"
            if clear and preset:
                both = {"L": "1'b0", "H": "1'b1"}.get(sequential.get("clear_preset_var1", "L"), "1'bx")
                body.append(f"    if (clear_active && preset_active) {state} <= {both};")
                branch = "else if"
            if clear:
                body.append(f"    {branch} (clear_active) {state} <= 1'b0;")
                branch = "else if"
            if preset:
                body.append(f"    {branch} (preset_active) {state} <= 1'b1;")
                branch = "else if"
            next_state = verilog(sequential["next_state"])
            if branch == "if":
                body.append(f"    {state} <= {next_state};")
            else:
                body.append(f"    else {state} <= {next_state};")
            body.append("  end")
        else:
            if clear or preset:
                return None
            body.append("")
            body.append("  always_latch begin")
            body.append(f"    if ({verilog(sequential['enable'])}) begin")
            body.append(f"      {state} = {verilog(sequential['data_in'])};")
            body.append("    end")
            body.append("  end")
        body.append("")
        body.append(f"  assign {inverse} = ~{state};")

    # outputs
    for name in outputs:
        function = pins[name].get("function")
        if function:
            body.append(f"  assign {name} = {verilog(function)};")
        elif not gating:
            return None
    if not outputs:
        return None

    lines = [f"module {cell['name']} ("]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Tell for each cell of a netlist whether all its instances are without pins
def netlist_cells(path):
    used = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    with open_text(path) as lines:
        for line in lines:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                pinless = match.group(3).strip().startswith(");")
                used[match.group(1)] = used.get(match.group(1), True) and pinless
    return used


def main():
    parser = argparse.ArgumentParser(description="Write behavioural cell models from Liberty files")
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    parser.add_argument("--netlist", help="netlist whose cells must all have a model")
    parser.add_argument("--skip", action="append", default=[], help="a cell modelled elsewhere, such as a macro")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # read every library
    cells = {}
    for path in arguments.liberty:
        found = read_cells(path)
        print(f"models: {len(found):4d} cells in {path.split('/')[-1]}", flush=True)
        cells.update(found)

    # write the models
    written = []
    left_out = []
    text = [f"// Generated by scripts/liberty_models.py from {len(arguments.liberty)} Liberty files; do not edit\n"]
    for name in sorted(cells):
        if name in arguments.skip:
            continue
        model = gate_model(cells[name])
        if model is None:
            left_out.append(name)
            continue
        text.append(model)
        written.append(name)

    # Give physical-only cells of the netlist (taps, fill) an empty model, because Liberty leaves them out.
    missing = []
    if arguments.netlist:
        for name, pinless in sorted(netlist_cells(arguments.netlist).items()):
            if name in written or name in arguments.skip:
                continue
            if pinless:
                text.append(f"module {name};\nendmodule\n")
                written.append(name)
                print(f"models: {name} has no pins and gets an empty model", flush=True)
            else:
                missing.append(name)

    with open(arguments.out, "w") as output:
        output.write("\n".join(text))
    print(f"models: {len(written)} written to {arguments.out}, {len(left_out)} without a function left out",
          flush=True)
    if missing:
        print(f"models: no model for {len(missing)} cells of the netlist: {' '.join(missing)}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
