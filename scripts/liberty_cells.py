#!/usr/bin/env python3
"""Verilog models of the cells that a netlist uses, written from their Liberty functions."""

import argparse
import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


HEADER = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;$')


def read_liberty(path):
    """Groups and simple attributes, line by line; tables and complex attributes are skipped."""
    root = Group("root", "")
    stack = [root]
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("/*") or line.startswith("*"):
                continue
            if line.endswith("{"):
                match = HEADER.match(line)
                if not match:
                    raise ValueError(f"{path}: can't read group header: {line}")
                group = Group(match.group(1), match.group(2).strip().strip('"'))
                stack[-1].children.append(group)
                stack.append(group)
            elif line.startswith("}"):
                stack.pop()
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
            else:
                match = ATTRIBUTE.match(line)
                if match:
                    stack[-1].attrs[match.group(1)] = match.group(2).strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


class Cell:
    def __init__(self, group, bus_types):
        self.name = group.args
        self.ports = []
        self.functions = {}
        self.flop = None
        for child in group.children:
            if child.kind == "pin":
                direction = child.attrs.get("direction", "input")
                self.ports.append((child.args, direction, None))
                if "function" in child.attrs:
                    self.functions[child.args] = child.attrs["function"]
            elif child.kind == "bus":
                direction = child.attrs.get("direction", "input")
                for pin in child.find("pin"):
                    direction = pin.attrs.get("direction", direction)
                width = bus_types[child.attrs["bus_type"]]
                self.ports.append((child.args, direction, width))
            elif child.kind in ("ff", "latch", "statetable"):
                self.flop = child

    def direction(self, pin):
        for name, direction, _ in self.ports:
            if name == pin:
                return direction
        raise KeyError(f"{self.name} has no pin {pin}")

    def inputs(self):
        return [name for name, direction, _ in self.ports if direction == "input"]

    def outputs(self):
        return [name for name, direction, _ in self.ports if direction == "output"]

    def is_scan_flop(self):
        return (self.flop is not None and self.flop.kind == "ff"
                and "SCD" in self.flop.attrs.get("next_state", ""))

    def passes(self, pin):
        """Output and polarity of a buffer or inverter fed at pin, else None."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.flop is not None:
            return None
        output = self.outputs()[0]
        function = self.functions.get(output, "").replace(" ", "")
        if function in (pin, f"({pin})"):
            return output, False
        if function in (f"!{pin}", f"!({pin})"):
            return output, True
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        for library in root.find("library"):
            bus_types = {}
            for bus_type in library.find("type"):
                bus_types[bus_type.args] = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
            for group in library.find("cell"):
                cells[group.args] = Cell(group, bus_types)
    return cells


def verilog_expression(function):
    if "'" in function:
        raise ValueError(f"postfix negation is not handled: {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def port_declarations(cell):
    lines = []
    for name, direction, width in cell.ports:
        kind = {"input": "input", "output": "output", "inout": "inout"}[direction]
        if width:
            lines.append(f"  {kind} [{width[0]}:{width[1]}] {name};")
        else:
            lines.append(f"  {kind} {name};")
    return lines


def model(cell, macro):
    names = ", ".join(name for name, _, _ in cell.ports)
    lines = [f"module {cell.name} ({names});"]
    lines += port_declarations(cell)
    if macro:
        # A macro is never on a chain; its outputs are held at 0
        for name, direction, width in cell.ports:
            if direction == "output":
                lines.append(f"  assign {name} = 0;")
    elif cell.flop is not None:
        flop = cell.flop
        if flop.kind != "ff":
            raise ValueError(f"{cell.name}: no model for a {flop.kind} group")
        # The state changes 1 ns after the clock edge, so that a clock tree modelled
        # without delay can't race the data that it clocks
        state, inverse = [name.strip() for name in flop.args.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clocked = {verilog_expression(flop.attrs['clocked_on'])};")
        lines.append(f"  wire next_state = {verilog_expression(flop.attrs['next_state'])};")
        events = ["posedge clocked"]
        actions = []
        for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if attribute in flop.attrs:
                lines.append(f"  wire {attribute} = {verilog_expression(flop.attrs[attribute])};")
                events.append(f"posedge {attribute}")
                actions.append(f"if ({attribute}) {state} <= #1 {value};")
        actions.append(f"{state} <= #1 next_state;")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + " else ".join(actions))
        for output, function in cell.functions.items():
            lines.append(f"  assign {output} = {verilog_expression(function)};")
    else:
        for output, function in cell.functions.items():
            lines.append(f"  assign {output} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    used = set()
    statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(', re.M)
    for path in netlists:
        with open(path) as stream:
            for match in statement.finditer(stream.read()):
                used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the cells that netlists use")
    parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty, modelled as a stub")
    parser.add_argument("--skip", action="append", default=[], help="cell with a model of its own")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    cells = read_cells(options.liberty)
    macros = read_cells(options.macro_liberty)
    modules = used_cells(options.netlists)
    text = ["`timescale 1ns/1ps", ""]
    missing = []
    for name in sorted(modules):
        if name in options.skip or name in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if name in cells:
            text.append(model(cells[name], False))
        elif name in macros:
            text.append(model(macros[name], True))
        else:
            missing.append(name)
        text.append("")
    # Modules of the design itself (a partition in the top) are defined by the netlists
    defined = set()
    for path in options.netlists:
        with open(path) as stream:
            defined.update(re.findall(r'^\s*module\s+(\w+)', stream.read(), re.M))
    missing = [name for name in missing if name not in defined]
    if missing:
        print("no Liberty cell for: " + " ".join(missing), file=sys.stderr)
        return 1
    with open(options.out, "w") as stream:
        stream.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
