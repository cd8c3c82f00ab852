#!/usr/bin/env python3
"""Scan chains of a level: list them from a netlist, and shift a pattern through them in simulation."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402


# Netlist reading

def bit_name(text):
    """Net bit without the escape, so that '\\bus [3]' and 'bus[3]' name the same bit."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit_name(part) for part in expression[1:-1].split(",")]
    return [bit_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = Module(header.split("(")[0].strip())
            modules[module.name] = module
            for statement in rest.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                word = statement.split()[0]
                if word in ("input", "output", "inout"):
                    match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                    width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                    for name in match.group(4).split(","):
                        module.ports[bit_name(name)] = (word, width)
                elif word in ("wire", "reg", "supply0", "supply1"):
                    continue
                elif word == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.aliases[bit_name(left)] = bit_name(right)
                else:
                    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                    if not match:
                        raise ValueError(f"{path}: can't read statement: {statement[:80]}")
                    connections = {}
                    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", match.group(3)):
                        connections[pin] = split_connection(expression)
                    module.instances[bit_name(match.group(2))] = (match.group(1), connections)
    return modules


class Level:
    """Connectivity of one module: loads of every net bit, and the net of every pin bit."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for instance, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                for index, net in enumerate(bits):
                    net = self.resolve(net)
                    self.loads.setdefault(net, []).append((instance, pin, index, len(bits)))
                    if master in cells and cells[master].direction(pin) == "output":
                        self.drivers[net] = (instance, pin)
        for left, right in module.aliases.items():
            self.loads.setdefault(self.resolve(right), []).append((None, left, 0, 1))

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def pin_net(self, instance, pin, index=0):
        return self.resolve(self.module.instances[instance][1][pin][index])

    def constant(self, net):
        """Value of a net that a tie cell or a literal holds, else None."""
        literal = re.fullmatch(r"\d*'[bB]([01])", net)
        if literal:
            return literal.group(1)
        if net not in self.drivers:
            return None
        instance, pin = self.drivers[net]
        cell = self.cells[self.module.instances[instance][0]]
        function = cell.functions.get(pin, "").strip()
        if not cell.inputs() and function in ("0", "1"):
            return function
        return None


def pin_bit_index(module, port, position):
    """Index of a port bit from its place in a connection, MSB first."""
    direction, width = module.ports[port]
    if width is None:
        return None
    high, low = width
    return high - position if high >= low else high + position


def next_link(levels, stack, net, scan_in, scan_out):
    """Where a chain goes from a net: through buffers and inverters to one scan input,
    a partition's scan input, or a scan output port. Returns (kind, data, inverted)."""
    level = levels[stack[-1][1]]
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        if re.fullmatch(rf"{scan_out}\[\d+\]", current) and current in level.module.port_bits(scan_out):
            found.append(("out", current, inverted))
        for instance, pin, position, count in level.loads.get(current, []):
            if instance is None:
                if re.fullmatch(rf"{scan_out}\[\d+\]", pin):
                    found.append(("out", pin, inverted))
                continue
            master, _ = level.module.instances[instance]
            if master in level.cells:
                cell = level.cells[master]
                if cell.direction(pin) != "input":
                    continue
                if cell.is_scan_flop() and pin == "SCD":
                    found.append(("flop", instance, inverted))
                    continue
                passing = cell.passes(pin)
                if passing:
                    output, flips = passing
                    pending.append((level.pin_net(instance, output), inverted != flips))
            elif master in levels and pin == scan_in:
                index = pin_bit_index(levels[master].module, pin, position)
                found.append(("enter", (instance, master, index), inverted))
    if len(found) != 1:
        places = ", ".join(f"{kind} {data}" for kind, data, _ in found) or "nothing"
        raise ChainError(f"net {net} in {stack[-1][0] or 'the top'} leads to {places}")
    return found[0]


class ChainError(Exception):
    pass


def trace_chain(levels, top, index, scan_in, scan_out):
    """Flops of one chain in shift order, each with the polarity of its scan input."""
    stack = [("", top, None)]
    net = levels[top].resolve(f"{scan_in}[{index}]")
    flops = []
    inverted = False
    while True:
        kind, data, flips = next_link(levels, stack, net, scan_in, scan_out)
        inverted = inverted != flips
        prefix, module, parent = stack[-1]
        level = levels[module]
        if kind == "flop":
            flops.append((prefix + data, inverted))
            net = level.pin_net(data, "Q")
        elif kind == "enter":
            instance, master, bit = data
            stack.append((f"{prefix}{instance}/", master, instance))
            net = levels[master].resolve(f"{scan_in}[{bit}]")
        elif kind == "out":
            if len(stack) == 1:
                if data != f"{scan_out}[{index}]":
                    raise ChainError(f"chain {index} leaves at {data}")
                return flops
            instance = parent
            stack.pop()
            outer = levels[stack[-1][1]]
            bit = int(re.search(r"\[(\d+)\]", data).group(1))
            connection = outer.module.instances[instance][1][scan_out]
            width = levels[module].module.ports[scan_out][1]
            position = width[0] - bit if width[0] >= width[1] else bit - width[0]
            net = outer.resolve(connection[position])
        if len(flops) > 100000:
            raise ChainError(f"chain {index} loops")


def load_levels(netlists, liberty_paths):
    modules = read_netlists(netlists)
    cells = liberty_cells.read_cells(liberty_paths)
    return {name: Level(module, modules, cells) for name, module in modules.items()}


def read_chain_list(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if not line:
                continue
            chain, position, inverted, flop = line.split()
            chains.setdefault(int(chain), []).append((int(position), flop, inverted == "1"))
    result = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _, _ in entries] != list(range(len(entries))):
            raise ChainError(f"chain list: positions of chain {chain} are not 0 to {len(entries) - 1}")
        result[chain] = [(flop, inverted) for _, flop, inverted in entries]
    return result


# Flops off the chains
# A spare flop for metal-only ECOs stands off the chains. It is known by its name, and
# every input of it, clock and reset included, must be held by a tie cell; any other
# flop that no chain holds fails.

def flops_under(levels, module, prefix=""):
    """Every flip-flop of a level and of the partitions in it: full name, level, instance."""
    level = levels[module]
    for instance, (master, _) in level.module.instances.items():
        if master in level.cells:
            flop = level.cells[master].flop
            if flop is not None and flop.kind == "ff":
                yield prefix + instance, level, instance
        elif master in levels:
            yield from flops_under(levels, master, f"{prefix}{instance}/")


def is_spare_name(name):
    leaf = name.split("/")[-1]
    return leaf.startswith("spare_") and not leaf.startswith("spare_tie_")


def check_off_chain(levels, top, chains):
    chained = {flop for flops in chains.values() for flop, _ in flops}
    spares = []
    faults = []
    for name, level, instance in flops_under(levels, top):
        if name in chained:
            continue
        if not is_spare_name(name):
            faults.append(f"flop {name} is on no chain")
            continue
        master, connections = level.module.instances[instance]
        loose = []
        for pin in level.cells[master].inputs():
            if pin not in connections:
                loose.append(f"{pin} open")
                continue
            net = level.resolve(connections[pin][0])
            if level.constant(net) is None:
                loose.append(f"{pin} on {net}")
        if loose:
            faults.append(f"spare flop {name} is not held by tie cells: {', '.join(loose)}")
        else:
            spares.append(name)
    spares.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    print(f"scan: {len(spares)} spare flops off the chains: {' '.join(spares) or 'none'}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more flops off the chains")
    return 1 if faults else 0


# Chain list

def command_chains(options):
    levels = load_levels(options.netlist, options.liberty)
    top = levels[options.top].module
    count = len(top.port_bits(options.scan_in))
    lines = ["# chain position inverted flop, from the scan input"]
    lengths = {}
    for index in range(count):
        flops = trace_chain(levels, options.top, index, options.scan_in, options.scan_out)
        lengths[index] = len(flops)
        for position, (flop, inverted) in enumerate(flops):
            lines.append(f"{index} {position} {int(inverted)} {flop}")
    status = 0
    # The stitching step logs each chain it builds
    for log in options.flow_log:
        with open(log) as stream:
            for chain, length in re.findall(r"^scan: chain (\d+) on \S+, (\d+) flops", stream.read(), re.M):
                chain = int(chain)
                if lengths.get(chain) != int(length):
                    print(f"FAIL chain {chain}: {lengths.get(chain)} flops traced, {length} stitched")
                    status = 1
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for index in range(count):
        print(f"chain {index:2d}: {lengths[index]} flops")
    return status


# Shift simulation

def command_shift(options):
    levels = load_levels(options.netlist, options.liberty)
    chains = read_chain_list(options.chains)
    top = levels[options.top].module
    count = len(top.port_bits(options.scan_in))
    if sorted(chains) != list(range(count)):
        print(f"FAIL chain list names chains {sorted(chains)}, the netlist has {count}")
        return 1
    off_chain = check_off_chain(levels, options.top, chains)
    longest = max(len(flops) for flops in chains.values())
    cycles = longest + options.extra_cycles

    work = options.work
    os.makedirs(work, exist_ok=True)
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    with open(os.path.join(work, "scan_in.mem"), "w") as stream:
        for vector in pattern:
            stream.write("".join(str(vector[chain]) for chain in reversed(range(count))) + "\n")

    # Every clock runs at 25 MHz in phase; scan mode holds the resets off, and
    # active-low inputs are held high so that no reset acts through another path
    clocks = set(options.clock)
    ties = []
    for port, (direction, width) in top.ports.items():
        if direction != "input":
            continue
        if port in clocks:
            value = "clock"
        elif port in (options.scan_in,):
            value = "scan_in"
        elif port in ("scan_en", "scan_mode") or port.endswith("_n"):
            value = "'1" if width else "1'b1"
        else:
            value = "'0" if width else "1'b0"
        ties.append(f"    .{port}({value}),")
    ties.append(f"    .{options.scan_out}(scan_out)")
    outputs = [port for port, (direction, _) in top.ports.items() if direction == "output" and port != options.scan_out]
    ties[-1] += "," if outputs else ""
    for position, port in enumerate(outputs):
        ties.append(f"    .{port}()" + ("," if position < len(outputs) - 1 else ""))

    snapshot = []
    for chain in range(count):
        for flop, _ in chains[chain]:
            path = ".".join(f"\\{part} " for part in flop.split("/"))
            snapshot.append(f"      $fwrite(dump, \"%b\", dut.{path}.Q);")
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{count - 1}:0] scan_in = '0;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer dump;

  {options.top} dut (
{chr(10).join(ties)}
  );

  always #20 clock = ~clock;

  task dump_state;
    begin
{chr(10).join(snapshot)}
      $fwrite(dump, "\\n");
    end
  endtask

  initial begin
    $readmemb("scan_in.mem", pattern);
    dump = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #10;
      $fwrite(dump, "%b\\n", scan_out);
    end
    $fclose(dump);
    dump = $fopen("scan_state.txt", "w");
    for (cycle = 0; cycle < {options.snapshots}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      #10;
      dump_state;
    end
    $fclose(dump);
    $finish;
  end
endmodule
"""
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as stream:
        stream.write(bench)

    sources = [os.path.abspath(path) for path in [options.models] + options.extra_model + options.netlist]
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources + ["scan_shift_tb.v"]
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode:
        print(f"FAIL the simulator could not compile the netlist (see {work}/compile.log)")
        print(result.stderr[-2000:])
        return 1
    result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "simulate.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode:
        print(f"FAIL the simulation ended with status {result.returncode} (see {work}/simulate.log)")
        return 1

    with open(os.path.join(work, "scan_out.txt")) as stream:
        samples = stream.read().split()
    with open(os.path.join(work, "scan_state.txt")) as stream:
        states = stream.read().split()
    flop_count = sum(len(flops) for flops in chains.values())
    if len(samples) != cycles or len(states) != options.snapshots or any(len(state) != flop_count for state in states):
        print("FAIL the simulation wrote an incomplete record")
        return 1

    # After the edge of cycle t the flop at position i holds the bit shifted in at t - i,
    # and the scan output shows the bit shifted in at t - length + 1. The state is read
    # at several cycles, so that two swapped flops differ in at least one of them.
    shifted = pattern + pattern[:options.snapshots]
    status = off_chain
    offset = 0
    print(f"{'chain':>5} {'flops':>6} {'output':>8} {'order':>8}")
    for chain in range(count):
        flops = chains[chain]
        length = len(flops)
        bit = count - 1 - chain
        output_errors = 0
        first_output_error = None
        final_inverted = flops[-1][1] if flops else False
        for cycle in range(max(length - 1, 0), cycles):
            expected = shifted[cycle - length + 1][chain] ^ final_inverted
            if samples[cycle][bit] != str(expected):
                output_errors += 1
                if first_output_error is None:
                    first_output_error = cycle
        order_errors = []
        for position, (flop, inverted) in enumerate(flops):
            for snapshot, state in enumerate(states):
                expected = shifted[cycles + snapshot - position][chain] ^ inverted
                seen = state[offset + position]
                if seen != str(expected):
                    order_errors.append((position, flop, snapshot, seen, expected))
                    break
        offset += length
        verdict_output = "ok" if not output_errors else f"{output_errors} bad"
        verdict_order = "ok" if not order_errors else f"{len(order_errors)} bad"
        print(f"{chain:5d} {length:6d} {verdict_output:>8} {verdict_order:>8}")
        if output_errors:
            status = 1
            print(f"FAIL chain {chain}: scan output differs from the pattern {length} cycles earlier, first at cycle {first_output_error}")
        if order_errors:
            status = 1
            for position, flop, snapshot, seen, expected in order_errors[:4]:
                print(f"FAIL chain {chain} position {position} ({flop}): holds {seen} at read {snapshot}, expected {expected}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("chains", "shift"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", action="append", required=True)
        command.add_argument("--liberty", action="append", required=True)
        command.add_argument("--scan-in", default="scan_in")
        command.add_argument("--scan-out", default="scan_out")
    chains = commands.choices["chains"]
    chains.add_argument("--out", required=True)
    chains.add_argument("--flow-log", action="append", default=[], help="log of the stitching step, whose chain lengths must match")
    shift = commands.choices["shift"]
    shift.add_argument("--chains", required=True)
    shift.add_argument("--models", required=True)
    shift.add_argument("--extra-model", action="append", default=[])
    shift.add_argument("--clock", action="append", required=True)
    shift.add_argument("--work", required=True)
    shift.add_argument("--seed", type=int, default=1)
    shift.add_argument("--extra-cycles", type=int, default=32)
    shift.add_argument("--snapshots", type=int, default=16)
    options = parser.parse_args()

    try:
        if options.command == "chains":
            status = command_chains(options)
        else:
            status = command_shift(options)
    except (ChainError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        status = 1
    print(f"scan_{options.command}: {'PASS' if status == 0 else 'FAIL'} ({options.top})")
    return status


if __name__ == "__main__":
    sys.exit(main())
