"""Functional patch from two synthesized netlists, as edits for the routed database.

We compare the released netlist with the resynthesized one register by register. A register
has changed if it is new, if the leaves of any of its input cones differ, or if the list file
names it. Each changed register's cones are copied from the new netlist bottom-up, and a gate
is taken over from the old netlist wherever one of the same cell already has the same inputs.
Only register and macro names can be trusted between the two netlists, since synthesis renames
every gate and net.
"""
import argparse
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise PatchError(f"liberty: cannot read near '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if not stack:
                raise PatchError("liberty: unbalanced braces")
    return root


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open(path) as stream:
                root = liberty_groups(stream.read())
            for library in root[3]:
                for cell in library[3]:
                    if cell[0] == "cell":
                        self.add_cell(cell)

    def add_cell(self, cell):
        pins = {}
        functions = {}
        buses = set()
        clocks = set()
        kind = "logic"
        for child in cell[3]:
            if child[0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                kind = "register"
            if child[0] == "memory":
                kind = "macro"
            if child[0] in ("pin", "bus"):
                direction = child[2].get("direction")
                if direction is None:
                    continue
                pins[child[1]] = direction
                if "function" in child[2]:
                    functions[child[1]] = child[2]["function"]
                if child[0] == "bus":
                    buses.add(child[1])
                if child[2].get("clock") == "true":
                    clocks.add(child[1])
                for bit in child[3]:
                    if bit[0] == "pin" and "direction" in bit[2]:
                        pins[bit[1]] = bit[2]["direction"]
        inputs = [name for name, direction in pins.items() if direction == "input"]
        outputs = [name for name, direction in pins.items() if direction == "output"]
        if kind == "logic" and not inputs and len(outputs) == 1:
            kind = "tie"
        self.cells[cell[1]] = {"pins": pins, "functions": functions, "buses": buses, "clocks": clocks, "kind": kind}

    def cell(self, name):
        if name not in self.cells:
            raise PatchError(f"cell {name} is in no Liberty file given")
        return self.cells[name]

    def direction(self, cell, pin):
        pins = self.cell(cell)["pins"]
        if pin in pins:
            return pins[pin]
        bus = pin.split("[")[0]
        if bus in pins:
            return pins[bus]
        raise PatchError(f"cell {cell} has no pin {pin}")


COMPILED = {}


def compile_function(function):
    """Liberty function as a Python function of pin values and the all-ones mask."""
    if function in COMPILED:
        return COMPILED[function]
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'&*|+^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            code = f"(mask ^ {primary()})"
        elif token == "(":
            code = expression()
            if take() != ")":
                raise PatchError(f"function {function}: unbalanced parentheses")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "mask"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            code = f"values[{token!r}]"
        else:
            raise PatchError(f"function {function}: unexpected {token}")
        while peek() == "'":
            take()
            code = f"(mask ^ {code})"
        return code

    def term():
        code = primary()
        while peek() is not None and peek() not in (")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            code = f"({code} & {primary()})"
        return code

    def xor_term():
        code = term()
        while peek() == "^":
            take()
            code = f"({code} ^ {term()})"
        return code

    def expression():
        code = xor_term()
        while peek() in ("|", "+"):
            take()
            code = f"({code} | {xor_term()})"
        return code

    code = expression()
    if position != len(tokens):
        raise PatchError(f"function {function}: cannot read past {tokens[position]}")
    COMPILED[function] = eval(f"lambda values, mask: {code}")
    return COMPILED[function]


def cone_program(netlist, net, steps, leaf_nets, seen):
    """Gates of a cone in evaluation order, and the nets of its leaves."""
    if net in seen:
        return
    seen.add(net)
    driver = netlist.source(net)
    key = leaf_key(netlist, driver)
    if driver[0] == "port" or netlist.kind(driver[1]) != "logic":
        if key[0] == "tie":
            function = netlist.library.cell(key[1])["functions"].get(driver[2])
            if function not in ("0", "1"):
                raise PatchError(f"tie cell {key[1]} has no constant function")
            leaf_nets[net] = function
        else:
            leaf_nets[net] = key
        return
    name = driver[1]
    instance = netlist.instances[name]
    function = netlist.library.cell(instance["cell"])["functions"].get(driver[2])
    if function is None:
        raise PatchError(f"cell {instance['cell']} has no function on {driver[2]}")
    inputs = [(pin, instance["pins"][pin]) for pin in netlist.input_pins(name)]
    for _, input_net in inputs:
        cone_program(netlist, input_net, steps, leaf_nets, seen)
    steps.append((net, compile_function(function), inputs))


def run_program(steps, leaf_nets, leaf_values, mask):
    values = {}
    for net, leaf in leaf_nets.items():
        values[net] = mask if leaf == "1" else 0 if leaf == "0" else leaf_values[leaf]
    for net, function, inputs in steps:
        values[net] = function({pin: values[input_net] for pin, input_net in inputs}, mask)
    return values


def same_function(old, new, name, pin, leaves, table_bits=16):
    """True if the pin's cone computes the same function in both netlists, for every leaf value.
    The first table_bits leaves are held in truth tables, the others are enumerated."""
    variables = sorted(leaf for leaf in leaves if leaf[0] != "tie")
    table_count = min(len(variables), table_bits)
    tables, mask = variable_tables(table_count)
    programs = []
    for netlist in (old, new):
        steps, leaf_nets = [], {}
        root = netlist.instances[name]["pins"][pin]
        cone_program(netlist, root, steps, leaf_nets, set())
        programs.append((steps, leaf_nets, root))
    enumerated = variables[table_count:]
    for assignment in range(1 << len(enumerated)):
        leaf_values = dict(zip(variables[:table_count], tables))
        for index, leaf in enumerate(enumerated):
            leaf_values[leaf] = mask if assignment >> index & 1 else 0
        results = [run_program(steps, leaf_nets, leaf_values, mask)[root] for steps, leaf_nets, root in programs]
        if results[0] != results[1]:
            return False
    return True


def variable_tables(count):
    """Truth table of each of count variables over all 2**count assignments."""
    size = 1 << count
    mask = (1 << size) - 1
    tables = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = 2 * block
        while width < size:
            pattern |= pattern << width
            width *= 2
        tables.append(pattern & mask)
    return tables, mask


# Verilog netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def layout_instances(path):
    """Instance names of a routed netlist, read without its cells' views."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    names = {clean(match) for match in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M)}
    if not names:
        raise PatchError(f"{path}: no instance read")
    return names


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise PatchError(f"{path}: {len(modules)} modules, a flat netlist has one")
        body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)
        self.link()

    @staticmethod
    def statements(body):
        """Statements split at semicolons outside escaped names."""
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip():
            raise PatchError("netlist: text after the last statement")

    def read_statement(self, statement):
        if not statement:
            return
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in re.findall(IDENTIFIER, names):
                name = clean(name)
                bits = [name]
                if msb is not None:
                    self.buses[name] = (int(msb), int(lsb))
                    step = 1 if int(lsb) >= int(msb) else -1
                    bits = [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
                if kind == "inout":
                    raise PatchError(f"{self.path}: inout port {name} is not handled")
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        if statement.startswith("assign"):
            raise PatchError(f"{self.path}: assign statements are not handled ({statement[:60]})")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise PatchError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} twice")
        pins = {}
        for pin, expression in self.connections(connections):
            bits = self.expand(expression)
            if pin not in self.library.cell(cell)["buses"]:
                if len(bits) != 1:
                    raise PatchError(f"{self.path}: {len(bits)} nets on pin {pin} of {name}")
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        self.instances[name] = {"cell": cell, "pins": pins}

    @staticmethod
    def connections(text):
        index = 0
        while True:
            start = text.find(".", index)
            if start < 0:
                return
            open_at = text.index("(", start)
            pin = text[start + 1:open_at].strip()
            depth = 0
            end = open_at
            while True:
                char = text[end]
                if char == "\\":
                    while not text[end].isspace():
                        end += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            yield pin, text[open_at + 1:end].strip()
            index = end + 1

    def expand(self, expression):
        expression = expression.strip()
        if expression == "":
            return [None]
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for part in re.findall(r"\\\S+|[^,\s]+", inner):
                bits.extend(self.expand(part))
            return bits
        if re.match(r"\d*'[bhd]", expression):
            raise PatchError(f"{self.path}: constant {expression} on a pin; the netlist should use tie cells")
        name = clean(expression)
        if not expression.startswith("\\") and name in self.buses and "[" not in name:
            msb, lsb = self.buses[name]
            step = 1 if lsb >= msb else -1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def link(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, instance in sorted(self.instances.items()):
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                direction = self.library.direction(instance["cell"], pin)
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads[net].append(("pin", name, pin))

    def kind(self, name):
        return self.library.cell(self.instances[name]["cell"])["kind"]

    def input_pins(self, name):
        instance = self.instances[name]
        return sorted(pin for pin, net in instance["pins"].items()
                      if net is not None and self.library.direction(instance["cell"], pin) != "output")

    def clock_pins(self, name):
        cell = self.library.cell(self.instances[name]["cell"])
        return {pin for pin in self.input_pins(name) if pin in cell["clocks"] or pin.split("[")[0] in cell["clocks"]}

    def roots(self):
        """Registers and macros, whose inputs end the cones."""
        return sorted(name for name in self.instances if self.kind(name) in ("register", "macro"))

    def source(self, net):
        if net not in self.driver:
            raise PatchError(f"{self.path}: net {net} has no driver")
        return self.driver[net]


def leaf_key(netlist, driver):
    if driver[0] == "port":
        return ("port", driver[1])
    name, pin = driver[1], driver[2]
    kind = netlist.kind(name)
    if kind == "tie":
        return ("tie", netlist.instances[name]["cell"])
    return (kind, name, pin)


def cone_leaves(netlist, net, memo, active):
    """Registers, ports, macro pins and tie cells that a net's cone reaches."""
    if net in memo:
        return memo[net]
    if net in active:
        raise PatchError(f"{netlist.path}: combinational loop through net {net}")
    driver = netlist.source(net)
    if driver[0] == "port" or netlist.kind(driver[1]) != "logic":
        leaves = frozenset([leaf_key(netlist, driver)])
    else:
        active.add(net)
        leaves = set()
        for pin in netlist.input_pins(driver[1]):
            leaves |= cone_leaves(netlist, netlist.instances[driver[1]]["pins"][pin], memo, active)
        active.discard(net)
        leaves = frozenset(leaves)
    memo[net] = leaves
    return leaves


def pin_leaves(netlist, name, memo):
    pins = netlist.instances[name]["pins"]
    return {pin: cone_leaves(netlist, pins[pin], memo, set()) for pin in netlist.input_pins(name)}


def clock_port(netlist, net):
    """Port behind a clock net, through buffers only."""
    for _ in range(64):
        driver = netlist.source(net)
        if driver[0] == "port":
            return driver[1]
        instance = netlist.instances[driver[1]]
        inputs = netlist.input_pins(driver[1])
        if netlist.kind(driver[1]) != "logic" or len(inputs) != 1 or not instance["cell"].startswith("sg13g2_buf"):
            raise PatchError(f"clock net {net} comes from {instance['cell']} {driver[1]}, not from a port through buffers")
        net = instance["pins"][inputs[0]]
    raise PatchError(f"clock net {net}: no port within 64 buffers")


class Patch:
    def __init__(self, old, new, prefix, present=None, skip_buffers=False):
        self.skip_buffers = skip_buffers
        self.old = old
        self.new = new
        self.prefix = prefix
        self.net_of = {}
        self.new_cells = []
        self.cell_of = {}
        self.gate_count = 0
        self.net_count = 0
        self.reused = []
        self.old_gates = defaultdict(list)
        for name, instance in old.instances.items():
            if old.kind(name) == "logic" and (present is None or name in present):
                key = (instance["cell"], tuple((pin, instance["pins"][pin]) for pin in old.input_pins(name)))
                self.old_gates[key].append(name)

    def new_name(self):
        self.gate_count += 1
        return f"{self.prefix}{self.gate_count}"

    def new_tie_name(self):
        self.gate_count += 1
        return f"{self.prefix}tie_{self.gate_count}"

    def new_net(self):
        self.net_count += 1
        return f"{self.prefix}net_{self.net_count}"

    def add_cell(self, name, cell, role):
        entry = {"name": name, "cell": cell, "role": role, "inputs": {}, "outputs": {}, "clock": {}}
        self.new_cells.append(entry)
        self.cell_of[name] = entry
        return entry

    def map_net(self, net):
        """Reference of the signal that a new net carries: ('old', net) or ('new', cell, pin)."""
        if net in self.net_of:
            return self.net_of[net]
        driver = self.new.source(net)
        if driver[0] == "port":
            if self.old.ports.get(driver[1]) != "input":
                raise PatchError(f"input port {driver[1]} is not in the old netlist")
            reference = ("old", driver[1])
        else:
            name, pin = driver[1], driver[2]
            kind = self.new.kind(name)
            if kind in ("register", "macro"):
                if name in self.old.instances:
                    old_net = self.old.instances[name]["pins"].get(pin)
                    if old_net is None:
                        raise PatchError(f"{name}/{pin} drives nothing in the old netlist")
                    reference = ("old", old_net)
                elif kind == "register":
                    reference = ("new", self.copy_register(name), pin)
                else:
                    raise PatchError(f"macro {name} is new; macros cannot be added")
            elif kind == "tie":
                raise PatchError(f"tie net {net} reached as a gate input; ties are handled at their loads")
            else:
                reference = self.map_gate(name, pin)
        self.net_of[net] = reference
        return reference

    def map_input(self, name, pin, role):
        """Reference for one input pin, with a new tie cell where a tie drives it."""
        net = self.new.instances[name]["pins"][pin]
        driver = self.new.source(net)
        if driver[0] == "pin" and self.new.kind(driver[1]) == "tie":
            tie = self.add_cell(self.new_tie_name(), self.new.instances[driver[1]]["cell"], "tie")
            tie["outputs"][driver[2]] = self.new_net()
            return ("new", tie["name"], driver[2])
        return self.map_net(net)

    def map_gate(self, name, pin):
        instance = self.new.instances[name]
        inputs = {input_pin: self.map_input(name, input_pin, "gate") for input_pin in self.new.input_pins(name)}
        function = self.new.library.cell(instance["cell"])["functions"].get(pin)
        if self.skip_buffers and len(inputs) == 1 and function in inputs:
            return inputs[function]
        if all(reference[0] == "old" for reference in inputs.values()):
            key = (instance["cell"], tuple((input_pin, inputs[input_pin][1]) for input_pin in sorted(inputs)))
            if self.old_gates.get(key):
                old_name = sorted(self.old_gates[key])[0]
                old_net = self.old.instances[old_name]["pins"].get(pin)
                if old_net is not None:
                    self.reused.append((name, old_name))
                    return ("old", old_net)
        if name in self.cell_of:
            return ("new", self.cell_of[name]["name"], pin)
        copy_name = self.new_name()
        entry = self.add_cell(copy_name, instance["cell"], "gate")
        self.cell_of[name] = entry
        entry["source"] = name
        entry["inputs"] = inputs
        for output_pin, net in instance["pins"].items():
            if net is not None and self.new.library.direction(instance["cell"], output_pin) == "output":
                entry["outputs"][output_pin] = self.new_net()
        return ("new", copy_name, pin)

    def copy_register(self, name):
        if name in self.cell_of:
            return name
        instance = self.new.instances[name]
        entry = self.add_cell(name, instance["cell"], "register")
        for pin, net in instance["pins"].items():
            if net is not None and self.new.library.direction(instance["cell"], pin) == "output":
                entry["outputs"][pin] = self.new_net()
        clocks = self.new.clock_pins(name)
        for pin in clocks:
            entry["clock"][pin] = clock_port(self.new, instance["pins"][pin])
        for pin in self.new.input_pins(name):
            if pin not in clocks:
                entry["inputs"][pin] = self.map_input(name, pin, "register")
        return name


def dead_gates(old, released, added):
    """Old gates that the released loads leave without loads, repeated up their cones."""
    lost = defaultdict(int)
    for net, count in added.items():
        lost[net] -= count
    for net, count in released.items():
        lost[net] += count
    dead = []
    queue = sorted(lost)
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in old.ports or len(old.loads[net]) > lost[net]:
            continue
        driver = old.source(net)
        if driver[0] == "port" or old.kind(driver[1]) in ("register", "macro") or driver[1] in seen:
            continue
        name = driver[1]
        outputs = [output for pin, output in old.instances[name]["pins"].items()
                   if output is not None and old.library.direction(old.instances[name]["cell"], pin) == "output"]
        if any(output in old.ports or len(old.loads[output]) > lost[output] for output in outputs):
            continue
        seen.add(name)
        dead.append(name)
        for pin in old.input_pins(name):
            input_net = old.instances[name]["pins"][pin]
            lost[input_net] += 1
            queue.append(input_net)
    return dead


def tcl_word(name):
    if re.search(r"[\s{}\\\"]", name):
        raise PatchError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


def layout_driver(net, old, present):
    """Driver of an old net in the layout. A buffer that layout took out is passed through
    to the net at its input, since its loads then hang on that net."""
    driver = old.source(net)
    while present is not None and driver[0] == "pin" and driver[1] not in present:
        instance = old.instances[driver[1]]
        inputs = old.input_pins(driver[1])
        function = old.library.cell(instance["cell"])["functions"].get(driver[2])
        if old.kind(driver[1]) != "logic" or len(inputs) != 1 or function != inputs[0]:
            raise PatchError(f"{driver[1]} ({instance['cell']}) is not in the layout and is no buffer")
        driver = old.source(instance["pins"][inputs[0]])
    return driver


def reference_tcl(reference, old, present=None):
    """Tcl that yields the database net of a reference, found by its driver."""
    if reference[0] == "new":
        return f"[eco_output_net {tcl_word(reference[1])} {reference[2]}]"
    driver = layout_driver(reference[1], old, present)
    if driver[0] == "port":
        return f"[eco_port_net {tcl_word(driver[1])}]"
    return f"[eco_output_net {tcl_word(driver[1])} {driver[2]}]"


def reference_text(reference, old, present=None):
    if reference[0] == "new":
        return f"{reference[1]}/{reference[2]}"
    driver = layout_driver(reference[1], old, present)
    return driver[1] if driver[0] == "port" else f"{driver[1]}/{driver[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--registers", help="file of further register names, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--prove-leaves", type=int, default=28,
                        help="largest cone, in leaves, whose function is compared over all leaf values")
    parser.add_argument("--skip-buffers", action="store_true",
                        help="copy no buffer of the new netlist; the layout step buffers the new nets")
    parser.add_argument("--layout", help="netlist of the routed start, whose gates alone may be taken over")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--changes", required=True)
    options = parser.parse_args()

    try:
        library = Library(options.liberty)
        old = Netlist(options.old, library)
        new = Netlist(options.new, library)
        present = layout_instances(options.layout) if options.layout else None

        for name in list(old.instances) + list(new.instances):
            if name.startswith(options.prefix):
                raise PatchError(f"instance {name} already uses the prefix {options.prefix}")
        for port, direction in new.ports.items():
            if old.ports.get(port) != direction:
                raise PatchError(f"port {port} differs between the netlists")

        old_roots = set(old.roots())
        new_roots = new.roots()
        removed = sorted(old_roots - set(new_roots))
        if removed:
            raise PatchError(f"registers or macros gone from the new netlist: {', '.join(removed[:10])}")

        # Changed registers
        listed = []
        if options.registers:
            with open(options.registers) as stream:
                for line in stream:
                    line = line.split("#")[0].strip()
                    if line:
                        if line not in new.instances or new.kind(line) != "register":
                            raise PatchError(f"listed register {line} is not a register of the new netlist")
                        listed.append(line)
        old_memo = {}
        new_memo = {}
        changed = {}
        proved = []
        unproved = []
        for name in new_roots:
            if name not in old_roots:
                if new.kind(name) == "macro":
                    raise PatchError(f"macro {name} is new; macros cannot be added")
                changed[name] = "new"
                continue
            if old.instances[name]["cell"] != new.instances[name]["cell"]:
                raise PatchError(f"{name} is {old.instances[name]['cell']} in the old netlist and "
                                 f"{new.instances[name]['cell']} in the new one")
            old_leaves = pin_leaves(old, name, old_memo)
            new_leaves = pin_leaves(new, name, new_memo)
            if set(old_leaves) != set(new_leaves):
                raise PatchError(f"{name} has other pins connected in the two netlists")
            differing = []
            for pin in sorted(new_leaves):
                leaves = old_leaves[pin] | new_leaves[pin]
                if old_leaves[pin] == new_leaves[pin] and len(leaves) > options.prove_leaves:
                    unproved.append((name, pin))
                elif len(leaves) > options.prove_leaves:
                    differing.append(f"{pin} (leaves differ, {len(leaves)} too many to prove)")
                elif not same_function(old, new, name, pin, leaves):
                    differing.append(pin if old_leaves[pin] == new_leaves[pin] else f"{pin} (leaves differ)")
                elif old_leaves[pin] != new_leaves[pin]:
                    proved.append((name, pin, len(leaves)))
            if differing:
                changed[name] = "cone of " + ", ".join(differing)
            elif name in listed:
                changed[name] = "listed"
        for port, direction in sorted(new.ports.items()):
            if direction == "output":
                net_old = port
                if cone_leaves(old, net_old, old_memo, set()) != cone_leaves(new, port, new_memo, set()):
                    raise PatchError(f"output port {port} has a changed cone; only register and macro inputs are patched")
        if not changed:
            raise PatchError("no register has changed")

        # Cones, bottom-up from each changed register
        patch = Patch(old, new, options.prefix, present, options.skip_buffers)
        reconnections = []
        released = defaultdict(int)
        for name in sorted(changed):
            if changed[name] == "new":
                patch.copy_register(name)
                continue
            clocks = new.clock_pins(name)
            for pin in new.input_pins(name):
                old_net = old.instances[name]["pins"].get(pin)
                new_driver = new.source(new.instances[name]["pins"][pin])
                old_driver = old.source(old_net) if old_net is not None else None
                if (new_driver[0] == "pin" and new.kind(new_driver[1]) == "tie" and old_driver
                        and old_driver[0] == "pin" and old.kind(old_driver[1]) == "tie"
                        and leaf_key(new, new_driver) == leaf_key(old, old_driver)):
                    continue
                reference = patch.map_input(name, pin, "register")
                if reference == ("old", old_net):
                    continue
                if pin in clocks:
                    raise PatchError(f"clock pin {name}/{pin} changed; clock edits are not patched")
                reconnections.append((name, pin, old_net, reference))
                if old_net is not None:
                    released[old_net] += 1
        for entry in patch.new_cells:
            for reference in entry["inputs"].values():
                if reference[0] == "new" and reference[1] not in patch.cell_of:
                    raise PatchError(f"reference to unknown cell {reference[1]}")
        added = defaultdict(int)
        for entry in patch.new_cells:
            for reference in entry["inputs"].values():
                if reference[0] == "old":
                    added[reference[1]] += 1
        for name, pin, old_net, reference in reconnections:
            if reference[0] == "old":
                added[reference[1]] += 1
        dead = dead_gates(old, released, added)
        if present is not None:
            gone = [name for name in dead if name not in present]
            dead = [name for name in dead if name in present]
        else:
            gone = []
        input_lines = []
        for entry in patch.new_cells:
            for pin, reference in sorted(entry["inputs"].items()):
                input_lines.append(f"eco_connect {tcl_word(entry['name'])} {pin} {reference_tcl(reference, old, present)}")
        reconnect_lines = [f"eco_connect {tcl_word(name)} {pin} {reference_tcl(reference, old, present)}"
                           for name, pin, old_net, reference in reconnections]
    except PatchError as error:
        sys.exit(f"eco_cones: {error}")

    # Tcl edits
    lines = [
        f"# Edits of the functional patch, from {options.old} to {options.new}",
        "",
        "set eco_block [ord::get_db_block]",
        "set eco_new_cells {}",
        "set eco_new_registers {}",
        "set eco_clock_pins {}",
        "set eco_touched_nets {}",
        "set eco_released_nets {}",
        "",
        "# Names with brackets stand escaped in the database",
        "proc eco_inst {name} {",
        "  set inst [$::eco_block findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]]",
        "  if {$inst eq \"NULL\"} {",
        "    set inst [$::eco_block findInst $name]",
        "  }",
        "  if {$inst eq \"NULL\"} {",
        "    error \"eco: no instance $name in the database\"",
        "  }",
        "  return $inst",
        "}",
        "",
        "proc eco_iterm {name pin} {",
        "  set iterm [[eco_inst $name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} {",
        "    error \"eco: $name has no pin $pin\"",
        "  }",
        "  return $iterm",
        "}",
        "",
        "proc eco_add_cell {name master} {",
        "  set found [[ord::get_db] findMaster $master]",
        "  if {$found eq \"NULL\"} {",
        "    error \"eco: no master $master\"",
        "  }",
        "  set escaped [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]",
        "  if {[$::eco_block findInst $escaped] ne \"NULL\" || [$::eco_block findInst $name] ne \"NULL\"} {",
        "    error \"eco: instance $name already exists\"",
        "  }",
        "  lappend ::eco_new_cells [odb::dbInst_create $::eco_block $found $escaped]",
        "}",
        "",
        "# A driver pin without a net gets a new one",
        "proc eco_output_net {name pin} {",
        "  set iterm [eco_iterm $name $pin]",
        "  set net [$iterm getNet]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $::eco_block ${name}_$pin]",
        "    $iterm connect $net",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_port_net {name} {",
        "  set bterm [$::eco_block findBTerm $name]",
        "  if {$bterm eq \"NULL\" || [$bterm getNet] eq \"NULL\"} {",
        "    error \"eco: no port $name\"",
        "  }",
        "  return [$bterm getNet]",
        "}",
        "",
        "proc eco_new_net {name pin net_name} {",
        "  if {[$::eco_block findNet $net_name] ne \"NULL\"} {",
        "    error \"eco: net $net_name already exists\"",
        "  }",
        "  set net [odb::dbNet_create $::eco_block $net_name]",
        "  [eco_iterm $name $pin] connect $net",
        "  lappend ::eco_touched_nets $net",
        "}",
        "",
        "proc eco_connect {name pin net} {",
        "  set iterm [eco_iterm $name $pin]",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    $iterm disconnect",
        "    lappend ::eco_released_nets $old",
        "    lappend ::eco_touched_nets $old",
        "  }",
        "  $iterm connect $net",
        "  lappend ::eco_touched_nets $net",
        "}",
        "",
    ]
    lines.append("# New cells")
    for entry in patch.new_cells:
        lines.append(f"eco_add_cell {tcl_word(entry['name'])} {entry['cell']}")
        if entry["role"] == "register":
            lines.append(f"lappend eco_new_registers {tcl_word(entry['name'])}")
    lines.append("")
    lines.append("# Their outputs")
    for entry in patch.new_cells:
        for pin, net in sorted(entry["outputs"].items()):
            lines.append(f"eco_new_net {tcl_word(entry['name'])} {pin} {net}")
    lines.append("")
    lines.append("# Their inputs")
    lines.extend(input_lines)
    lines.append("")
    lines.append("# Clock pins, which the layout step hangs on a leaf of the tree")
    for entry in patch.new_cells:
        for pin, port in sorted(entry["clock"].items()):
            lines.append(f"lappend eco_clock_pins [list {tcl_word(entry['name'])} {pin} {port}]")
    lines.append("")
    lines.append("# Pins of changed registers")
    lines.extend(reconnect_lines)
    lines.append("")
    lines.append("set eco_expected_dead [list " + " ".join(tcl_word(name) for name in dead) + "]")
    with open(options.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Plain list
    report = [f"# Patch from {options.old} to {options.new}", ""]
    report.append("changed registers")
    for name in sorted(changed):
        report.append(f"  {name}  {changed[name]}")
    report.append("")
    report.append("cones with other leaves but the same function over all leaf values, kept")
    for name, pin, count in proved:
        report.append(f"  {name}/{pin}  {count} leaves")
    report.append("")
    report.append(f"cones with the same leaves, too large to compare ({len(unproved)}), taken as unchanged")
    report.append("")
    report.append("new cells")
    for entry in patch.new_cells:
        source = f"  from {entry['source']}" if "source" in entry else ""
        report.append(f"  {entry['name']}  {entry['cell']}  {entry['role']}{source}")
        for pin, reference in sorted(entry["inputs"].items()):
            report.append(f"    {pin} <- {reference_text(reference, old, present)}")
        for pin, port in sorted(entry["clock"].items()):
            report.append(f"    {pin} <- a leaf of {port}")
    report.append("")
    report.append("reconnected pins")
    for name, pin, old_net, reference in reconnections:
        report.append(f"  {name}/{pin}: {old_net} -> {reference_text(reference, old, present)}")
    report.append("")
    report.append("gates taken over from the old netlist")
    for new_name, old_name in sorted(set(patch.reused)):
        report.append(f"  {new_name} -> {old_name}")
    report.append("")
    if gone:
        report.append("dead gates that the layout had already taken out")
        for name in gone:
            report.append(f"  {name}")
        report.append("")
    report.append("expected dead gates")
    for name in dead:
        report.append(f"  {name}  {old.instances[name]['cell']}")
    report.append("")
    report.append(f"summary: {len(changed)} changed registers, {len(patch.new_cells)} new cells, "
                  f"{len(reconnections)} reconnected pins, {len(dead)} dead gates")
    with open(options.changes, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print(report[-1])


if __name__ == "__main__":
    main()
