#!/usr/bin/env python3
"""Edit list of a functional ECO, from two synthesized netlists and the routed netlist they change."""
import argparse
import collections
import hashlib
import itertools
import os
import pathlib
import random
import re
import subprocess
import tempfile

# The kit's fanout limit holds on clock, reset and scan enable nets too.
FANOUT_LIMIT = 8
# A clock gate drives its flops through one buffer, as the clock tree builder left the
# release's gates, so that the weak gate does not drive the flops' clock wires itself.
CLOCK_BUFFER = "sg13g2_buf_8"
PREFIX = "eco2_"
SIMULATION_BITS = 512


# cell library

def parse_function(text):
    """Liberty function as a callable of a dict of pin values, bit-parallel, with the mask of all ones under "!"."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: values["!"] ^ inner(values)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            value = inner
        elif token in ("0", "1"):
            value = lambda values, constant=int(token): values["!"] if constant else 0
        else:
            value = lambda values, name=token: values[name]
        if peek() == "'":
            take()
            inverted = value
            value = lambda values: values["!"] ^ inverted(values)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            left, right = value, primary()
            value = lambda values, left=left, right=right: left(values) ^ right(values)
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = value, exclusive()
            value = lambda values, left=left, right=right: left(values) & right(values)
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            left, right = value, conjunction()
            value = lambda values, left=left, right=right: left(values) | right(values)
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


class Library:
    """Pin directions and functions from Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        for line in pathlib.Path(path).read_text().splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = {"pins": {}, "functions": {}, "flop": False, "gate": False, "bus": {}}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                    cell["pins"].setdefault(pin, None)
                elif re.match(r"ff\s*\(", stripped):
                    cell["flop"] = True
                elif "clock_gating_integrated_cell" in stripped:
                    cell["gate"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def cell(self, master):
        if master not in self.cells:
            raise KeyError(f"no Liberty view of {master}")
        return self.cells[master]

    def is_output(self, master, pin):
        return self.cell(master)["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "output"


class CellKinds:
    """What each cell is, its function, and which of its inputs may be swapped."""

    def __init__(self, library):
        self.library = library
        self.cache = {}

    def describe(self, master):
        if master in self.cache:
            return self.cache[master]
        cell = self.library.cell(master)
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        description = {"inputs": inputs, "output": None, "function": None, "groups": [], "table": {}}
        if cell["gate"]:
            kind = "gate"
        elif cell["flop"]:
            kind = "flop"
        elif len(outputs) != 1 or outputs[0] not in cell["functions"]:
            kind = "macro"
        else:
            function = parse_function(cell["functions"][outputs[0]])
            table = {bits: function(dict(zip(inputs, bits), **{"!": 1}))
                     for bits in itertools.product((0, 1), repeat=len(inputs))}
            description.update(output=outputs[0], function=function, table=table,
                               groups=self.symmetric_groups(inputs, table))
            if not inputs:
                kind = "tie" + str(table[()])
            elif len(inputs) == 1 and table[(0,)] == 0 and table[(1,)] == 1:
                kind = "buffer"
            elif len(inputs) == 1 and table[(0,)] == 1 and table[(1,)] == 0:
                kind = "inverter"
            else:
                kind = "logic"
        description["kind"] = kind
        self.cache[master] = description
        return description

    def kind(self, master):
        return self.describe(master)["kind"]

    @staticmethod
    def symmetric_groups(inputs, table):
        """Input pins in groups whose members the function does not tell apart."""
        parent = list(range(len(inputs)))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first, second in itertools.combinations(range(len(inputs)), 2):
            def swapped(bits):
                bits = list(bits)
                bits[first], bits[second] = bits[second], bits[first]
                return tuple(bits)
            if all(table[bits] == table[swapped(bits)] for bits in table):
                parent[root(second)] = root(first)
        groups = collections.defaultdict(list)
        for index, pin in enumerate(inputs):
            groups[root(index)].append(pin)
        return sorted(groups.values())


# netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """A flat structural Verilog netlist: ports, cell instances and their pin nets."""

    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.escaped = set()
        self.parse(pathlib.Path(path).read_text())
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def parse(self, text):
        tokens = []
        for match in TOKEN.finditer(re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)):
            escaped, plain, constant, number, other = match.groups()
            if escaped is not None:
                self.escaped.add(escaped)
                tokens.append(("name", escaped))
            elif plain is not None:
                tokens.append(("name", plain))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("punct", other))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else (None, None)

        def reference():
            kind, value = take()
            if kind == "const":
                bits = re.sub(r"^\d+'[bB]", "", value)
                return ["1'b" + bit for bit in bits]
            if kind != "name":
                raise ValueError(f"{self.path}: unexpected {value}")
            if peek() == ("punct", "["):
                take()
                index = take()[1]
                if peek() == ("punct", ":"):
                    raise ValueError(f"{self.path}: part select of {value} is not read")
                take()
                return [f"{value}[{index}]"]
            return [value]

        def expression():
            if peek() == ("punct", "{"):
                take()
                nets = []
                while True:
                    nets += reference()
                    separator = take()
                    if separator == ("punct", "}"):
                        return nets
            if peek() == ("punct", ")"):
                return []
            return reference()

        while position < len(tokens):
            kind, value = take()
            if kind != "name":
                continue
            if value == "module":
                while take() != ("punct", ";"):
                    pass
            elif value in ("input", "output", "inout", "wire"):
                low = high = None
                if peek() == ("punct", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                while True:
                    name = take()[1]
                    if high is None:
                        names = [name]
                    else:
                        names = [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                    if value == "input":
                        self.inputs.update(names)
                    elif value == "output":
                        self.outputs.update(names)
                    if take() == ("punct", ";"):
                        break
            elif value == "assign":
                left = reference()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif value == "endmodule":
                break
            else:
                master = value
                name = take()[1]
                take()
                pins = {}
                while peek() != ("punct", ")"):
                    if take() != ("punct", "."):
                        raise ValueError(f"{self.path}: instance {name} has a connection by order")
                    pin = take()[1]
                    take()
                    nets = expression()
                    take()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if peek() == ("punct", ","):
                        take()
                take()
                take()
                self.instances[name] = (master, pins)

    def connect(self, library):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def register_name(instance):
    """The RTL register behind a flop instance, and its reset value."""
    match = re.match(r"^(.*?)\$_[A-Z]+_([PN]*)([01]?)[PN]?_$", instance)
    if not match:
        return instance, ""
    return match.group(1), match.group(3)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:24]


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(SIMULATION_BITS)


class Design:
    """A synthesized netlist with a structural signature and a simulated value on every net. Leaves are named by
    register, port and macro pin, so that two netlists of the same RTL compare net by net."""

    MASK = (1 << SIMULATION_BITS) - 1

    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.signature = {}
        self.value = {}
        self.leaf = {}
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            if kinds.kind(master) == "flop":
                register, reset_value = register_name(name)
                if register in self.registers:
                    raise ValueError(f"{netlist.path}: two flops of register {register}")
                self.registers[register] = (name, reset_value)
        self.inverse = {}

    def driver(self, net):
        """The instance, pin and cell description behind a net, or None at a port or an undriven net."""
        net = self.netlist.resolve(net)
        if net not in self.netlist.driver:
            return None
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        return name, pin, master, pins, self.kinds.describe(master)

    def sources(self, net):
        driver = self.driver(net)
        if driver is None:
            return []
        name, pin, master, pins, description = driver
        if description["kind"] in ("logic", "buffer", "inverter"):
            return [self.netlist.resolve(pins[input_pin]) for input_pin in description["inputs"] if input_pin in pins]
        return []

    def of(self, net):
        net = self.netlist.resolve(net)
        if net not in self.signature:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.signature:
                    stack.pop()
                    continue
                pending = [source for source in self.sources(current) if source not in self.signature]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                self.compute(current)
        return self.signature[net]

    def values(self, net):
        self.of(net)
        return self.value[self.netlist.resolve(net)]

    def set_leaf(self, net, key):
        self.leaf[net] = key
        self.signature[net] = digest(*key)
        if key[0] == "const":
            self.value[net] = self.MASK if key[1] == "1" else 0
        else:
            self.value[net] = leaf_value(key)

    def compute(self, net):
        if net.startswith("1'b"):
            return self.set_leaf(net, ("const", net[-1]))
        driver = self.driver(net)
        if driver is None:
            return self.set_leaf(net, ("port", net) if net in self.netlist.inputs else ("undriven", net))
        name, pin, master, pins, description = driver
        kind = description["kind"]
        if kind == "flop":
            register, reset_value = register_name(name)
            return self.set_leaf(net, ("register", register, pin, reset_value))
        if kind == "macro":
            return self.set_leaf(net, ("macro", name, pin))
        if kind == "gate":
            return self.set_leaf(net, ("clock", name))
        if kind.startswith("tie"):
            return self.set_leaf(net, ("const", kind[-1]))
        inputs = {input_pin: self.netlist.resolve(pins[input_pin]) for input_pin in description["inputs"]}
        if kind == "buffer":
            source = inputs[description["inputs"][0]]
            self.signature[net] = self.signature[source]
            self.value[net] = self.value[source]
            return None
        if kind == "inverter":
            source = self.signature[inputs[description["inputs"][0]]]
            if source in self.inverse:
                self.signature[net] = self.inverse[source]
            else:
                self.signature[net] = digest("not", source)
                self.inverse[self.signature[net]] = source
            self.value[net] = self.MASK ^ self.value[inputs[description["inputs"][0]]]
            return None
        groups = tuple(tuple(sorted(self.signature[inputs[p]] for p in group)) for group in description["groups"])
        self.signature[net] = digest("logic", re.sub(r"_\d+$", "", master), groups)
        values = {input_pin: self.value[source] for input_pin, source in inputs.items()}
        values["!"] = self.MASK
        self.value[net] = description["function"](values)
        return None

    def pin_net(self, instance, pin):
        return self.netlist.resolve(self.netlist.instances[instance][1][pin])

    def clock_path(self, net):
        """Clock gates from a clock pin up to its port: each gate's enable and test enable nets, the net where the
        path ends and the number of inversions on the way."""
        levels = []
        inversions = 0
        net = self.netlist.resolve(net)
        while True:
            driver = self.driver(net)
            if driver is None:
                return levels, net, inversions % 2
            name, pin, master, pins, description = driver
            kind = description["kind"]
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.netlist.resolve(pins[description["inputs"][0]])
            elif kind == "gate":
                levels.append((name, self.netlist.resolve(pins["GATE"]), self.netlist.resolve(pins["SCE"])))
                net = self.netlist.resolve(pins["CLK"])
            else:
                return levels, ("cell", name), inversions % 2

    def clock_key(self, net):
        """What identifies a clock across two netlists of the same RTL, up to the solver's proof."""
        levels, end, inversions = self.clock_path(net)
        return tuple((self.values(gate), self.values(test)) for _, gate, test in levels), end, inversions


class Solver:
    """Proves nets of two netlists equal, as functions of their named leaves. Pairs go to the logic optimizer's
    SAT sweeping as one miter, and a pair counts as equal only where its miter output became constant 0."""

    def __init__(self, command):
        self.command = command
        self.cache = {}
        self.calls = 0

    @staticmethod
    def key(first, first_net, second, second_net):
        return id(first), first.netlist.resolve(first_net), id(second), second.netlist.resolve(second_net)

    def prove(self, pairs):
        """Settle a list of (design, net, design, net) pairs with one run of the optimizer."""
        pending = []
        for pair in pairs:
            key = self.key(*pair)
            if key in self.cache:
                continue
            first, first_net, second, second_net = pair
            if first.of(first_net) == second.of(second_net):
                self.cache[key] = True
            elif first.values(first_net) != second.values(second_net):
                self.cache[key] = False
            else:
                self.cache[key] = None
                pending.append(pair)
        if not pending:
            return
        leaves = {}
        names = {}
        lines = []

        def node(design, net):
            """BLIF name of a net, with the cone below it written once."""
            stack = [design.netlist.resolve(net)]
            while stack:
                current = stack[-1]
                label = (id(design), current)
                if label in names:
                    stack.pop()
                    continue
                design.of(current)
                if current in design.leaf:
                    leaf = design.leaf[current]
                    if leaf not in leaves:
                        leaves[leaf] = f"l{len(leaves)}"
                        if leaf[0] == "const":
                            lines.append(f".names {leaves[leaf]}" + ("\n1" if leaf[1] == "1" else ""))
                    names[label] = leaves[leaf]
                    stack.pop()
                    continue
                name, pin, master, pins, description = design.driver(current)
                inputs = [design.netlist.resolve(pins[p]) for p in description["inputs"]]
                waiting = [source for source in inputs if (id(design), source) not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                names[label] = f"n{len(names)}"
                lines.append(".names " + " ".join([names[(id(design), source)] for source in inputs] + [names[label]]))
                lines.extend("".join(map(str, bits)) + " 1" for bits, result in description["table"].items() if result)
            return names[(id(design), design.netlist.resolve(net))]

        outputs = []
        for index, (first, first_net, second, second_net) in enumerate(pending):
            left, right = node(first, first_net), node(second, second_net)
            outputs.append(f"m{index}")
            lines += [f".names {left} {right} m{index}", "10 1", "01 1"]
        leaf_inputs = [name for leaf, name in leaves.items() if leaf[0] != "const"]
        with tempfile.TemporaryDirectory() as folder:
            miter = os.path.join(folder, "miter.blif")
            result = os.path.join(folder, "result.blif")
            with open(miter, "w") as channel:
                channel.write(".model miter\n.inputs " + " ".join(leaf_inputs) + "\n.outputs " + " ".join(outputs) + "\n")
                channel.write("\n".join(lines) + "\n.end\n")
            answer = subprocess.run(self.command + ["-c", f"read_blif {miter}; strash; dc2; fraig -C 20000; write_blif {result}"],
                                    capture_output=True, text=True, timeout=3600)
            self.calls += 1
            if answer.returncode != 0 or not os.path.exists(result):
                raise RuntimeError(f"the equivalence sweep failed: {answer.stdout[-300:]} {answer.stderr[-300:]}")
            text = pathlib.Path(result).read_text()
        constant = set(re.findall(r"^\.names (m\d+)\n(?: 0\n|(?=\.))", text, re.M))
        for index, pair in enumerate(pending):
            self.cache[self.key(*pair)] = f"m{index}" in constant

    def equal(self, first, first_net, second, second_net):
        key = self.key(first, first_net, second, second_net)
        if key not in self.cache:
            self.prove([(first, first_net, second, second_net)])
        return self.cache[key]

    def same_clock(self, first, first_net, second, second_net):
        """None where two clock pins see the same clock, else the first gate level whose enables differ."""
        first_levels, first_end, first_inversions = first.clock_path(first_net)
        second_levels, second_end, second_inversions = second.clock_path(second_net)
        if len(first_levels) != len(second_levels) or first_end != second_end or first_inversions != second_inversions:
            return -1
        for level, (one, other) in enumerate(zip(first_levels, second_levels)):
            if not (self.equal(first, one[1], second, other[1]) and self.equal(first, one[2], second, other[2])):
                return level
        return None


class Layout:
    """The routed netlist that the edits apply to, with cell positions from its DEF and its scan chains."""

    def __init__(self, netlist_path, def_path, chains_path, library):
        self.netlist = Netlist(netlist_path)
        self.netlist.connect(library)
        self.positions = {}
        self.read_positions(def_path)
        self.chains = self.read_chains(chains_path)
        self.loads = collections.Counter()
        for net, loads in self.netlist.loads.items():
            self.loads[self.name(net)] = len(loads) + (1 if net in self.netlist.outputs else 0)

    def name(self, name):
        """Database name: an escaped Verilog name keeps its brackets behind a backslash."""
        return escape(name) if name in self.netlist.escaped else name

    def read_positions(self, path):
        inside = False
        with open(path) as channel:
            for line in channel:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        self.positions[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    @staticmethod
    def read_chains(path):
        chains = []
        for line in pathlib.Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "domain": fields[2], "flops": []})
            else:
                chains[-1]["flops"].append(fields[0])
        return chains

    def position(self, instance):
        return self.positions.get(self.name(instance))

    def pin_net(self, instance, pin):
        if instance not in self.netlist.instances:
            raise KeyError(f"the routed netlist has no {instance}")
        net = self.netlist.instances[instance][1].get(pin)
        if net is None:
            raise KeyError(f"{instance}/{pin} has no net in the routed netlist")
        return self.name(self.netlist.resolve(net))


class Edits:
    """The functional ECO, worked out on the routed netlist. Every name it keeps is a database name."""

    def __init__(self, before, after, layout, solver):
        self.before = before
        self.after = after
        self.layout = layout
        self.solver = solver
        self.cells = {}
        self.nets = set()
        self.connections = []
        self.sinks = []
        self.built = {}
        self.reused = set()
        self.added_loads = collections.Counter()
        self.flop_outputs = {}
        self.taken_nets = set(layout.loads) | {layout.name(net) for net in layout.netlist.driver}
        self.taken_cells = {layout.name(name) for name in layout.netlist.instances}
        self.by_signature = {}
        self.by_value = collections.defaultdict(list)
        for net in before.netlist.driver:
            if net in layout.netlist.driver and before.driver(net)[4]["kind"] in ("logic", "buffer", "inverter"):
                self.by_signature.setdefault(before.of(net), net)
                self.by_value[before.values(net)].append(net)
        self.registers = {}
        for name, (master, pins) in layout.netlist.instances.items():
            if before.kinds.library.cells.get(master, {}).get("flop"):
                self.registers[register_name(name)[0]] = name

    def unique(self, base, taken, own):
        candidate = escape(base)
        count = 1
        while candidate in own or candidate in taken:
            count += 1
            candidate = escape(f"{base}_{count}")
        return candidate

    def new_net(self, name, prefix=PREFIX):
        net = self.unique(prefix + name, self.taken_nets, self.nets)
        self.nets.add(net)
        return net

    def new_cell(self, name, master, prefix=PREFIX):
        cell = self.unique(prefix + name, self.taken_cells, self.cells)
        self.cells[cell] = master
        return cell

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))
        self.added_loads[net] += 1

    def rewire(self, instance, pin, net):
        """An existing cell's input moves to another net."""
        self.sinks.append((self.layout.name(instance), pin, net, self.layout.pin_net(instance, pin)))
        self.added_loads[net] += 1

    def room(self, net):
        return self.layout.loads[net] + self.added_loads[net] < FANOUT_LIMIT

    def leaf_net(self, key):
        kind = key[0]
        if kind == "register":
            register, pin = key[1], key[2]
            if register in self.flop_outputs:
                return self.flop_outputs[register][pin]
            if register not in self.registers:
                raise KeyError(f"register {register} is not in the routed netlist")
            return self.layout.pin_net(self.registers[register], pin)
        if kind == "port":
            return self.layout.name(key[1])
        if kind == "macro":
            return self.layout.pin_net(key[1], key[2])
        raise KeyError(f"a cone reaches {key}, which the ECO cannot connect")

    def existing(self, net):
        """A net of the routed netlist with the function of a net of the patched netlist, if there is one."""
        signature = self.after.of(net)
        if signature in self.by_signature:
            return self.by_signature[signature]
        for candidate in self.by_value.get(self.after.values(net), [])[:3]:
            if self.solver.equal(self.before, candidate, self.after, net):
                return candidate
        return None

    def prepare(self, nets):
        """Prove at once which nodes of the cones behind these nets the routed netlist already has."""
        pairs = []
        seen = set()
        stack = [self.after.netlist.resolve(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            self.after.of(net)
            if net in self.after.leaf or self.after.of(net) in self.by_signature:
                continue
            pairs += [(self.before, candidate, self.after, net) for candidate in self.by_value.get(self.after.values(net), [])[:3]]
            stack.extend(self.after.sources(net))
        self.solver.prove(pairs)

    def build(self, net):
        """The routed netlist's net for a net of the patched netlist, with the gates it needs."""
        net = self.after.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.built:
                stack.pop()
                continue
            self.after.of(current)
            key = self.after.leaf.get(current)
            if key is not None and key[0] == "const":
                value = key[1]
                cell = self.new_cell(f"tie{value}", "sg13g2_tiehi" if value == "1" else "sg13g2_tielo")
                output = self.new_net(f"tie{value}")
                self.connect(cell, "L_HI" if value == "1" else "L_LO", output)
                self.built[current] = output
                stack.pop()
                continue
            if key is not None:
                self.built[current] = self.leaf_net(key)
                stack.pop()
                continue
            old = self.existing(current)
            if old is not None:
                self.built[current] = self.layout.name(old)
                self.reused.add(self.built[current])
                stack.pop()
                continue
            name, pin, master, pins, description = self.after.driver(current)
            if description["kind"] not in ("logic", "buffer", "inverter"):
                raise ValueError(f"a data cone of the patched netlist reaches {name} ({master})")
            inputs = {p: self.after.netlist.resolve(pins[p]) for p in description["inputs"]}
            pending = [source for source in inputs.values() if source not in self.built]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if description["kind"] == "buffer":
                self.built[current] = self.built[inputs[description["inputs"][0]]]
                continue
            cell = self.new_cell(name, master)
            output = self.new_net(current)
            self.connect(cell, pin, output)
            for input_pin, source in inputs.items():
                self.connect(cell, input_pin, self.built[source])
            self.built[current] = output
        return self.built[net]


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(first, second):
    if first is None or second is None:
        return 0.0
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unit(name):
    return name.split(".")[0] + "."


def compare(before, after, solver, layout):
    """Registers, clock gates and macro pins whose logic the patch changes, and the registers it adds."""
    if set(before.registers) - set(after.registers):
        missing = sorted(set(before.registers) - set(after.registers))
        raise SystemExit(f"eco: FAIL, the patch removes registers, which this ECO does not handle: {missing[:5]}")
    changes = {"added": sorted(set(after.registers) - set(before.registers)), "data": [], "gates": {}, "macro": []}
    pairs = []
    for register in sorted(before.registers):
        old, new = before.registers[register][0], after.registers[register][0]
        for pin in ("RESET_B", "D"):
            pairs.append((before, before.pin_net(old, pin), after, after.pin_net(new, pin)))
        old_levels = before.clock_path(before.pin_net(old, "CLK"))[0]
        new_levels = after.clock_path(after.pin_net(new, "CLK"))[0]
        for one, other in zip(old_levels, new_levels):
            pairs += [(before, one[1], after, other[1]), (before, one[2], after, other[2])]
    pairs += [(before, port, after, port) for port in sorted(before.netlist.outputs)]
    solver.prove(pairs)
    for register in sorted(before.registers):
        old, old_reset = before.registers[register]
        new, new_reset = after.registers[register]
        if old_reset != new_reset:
            raise SystemExit(f"eco: FAIL, register {register} changes its reset value")
        if not solver.equal(before, before.pin_net(old, "RESET_B"), after, after.pin_net(new, "RESET_B")):
            raise SystemExit(f"eco: FAIL, register {register} changes its reset")
        if not solver.equal(before, before.pin_net(old, "D"), after, after.pin_net(new, "D")):
            changes["data"].append(register)
        level = solver.same_clock(before, before.pin_net(old, "CLK"), after, after.pin_net(new, "CLK"))
        if level is None:
            continue
        old_levels = before.clock_path(before.pin_net(old, "CLK"))[0]
        new_levels = after.clock_path(after.pin_net(new, "CLK"))[0]
        if level != 0 or not solver.equal(before, old_levels[0][2], after, new_levels[0][2]):
            raise SystemExit(f"eco: FAIL, the clock of {register} changes other than by its own clock gate's enable")
        changes["gates"].setdefault(old_levels[0][0], []).append((register, new_levels[0][1]))

    # a clock gate takes a new enable only where every flop behind it takes the same one
    behind = collections.defaultdict(list)
    for register, (name, _) in before.registers.items():
        levels = before.clock_path(before.pin_net(name, "CLK"))[0]
        if levels:
            behind[levels[0][0]].append(register)
    for gate, entries in changes["gates"].items():
        if sorted(register for register, _ in entries) != sorted(behind[gate]):
            raise SystemExit(f"eco: FAIL, only some of the flops behind clock gate {gate} take a new enable")
        if not all(solver.equal(after, entries[0][1], after, enable) for _, enable in entries):
            raise SystemExit(f"eco: FAIL, the flops behind clock gate {gate} take different enables")
        if gate not in layout.netlist.instances:
            raise SystemExit(f"eco: FAIL, clock gate {gate} is not in the routed netlist")

    for port in sorted(before.netlist.outputs):
        if not solver.equal(before, port, after, port):
            raise SystemExit(f"eco: FAIL, the logic of output {port} changes, which this ECO does not handle")
    for name, (master, pins) in sorted(before.netlist.instances.items()):
        if before.kinds.kind(master) != "macro":
            continue
        new_pins = after.netlist.instances[name][1]
        for pin, net in sorted(pins.items()):
            if before.kinds.library.is_output(master, pin):
                continue
            if before.clock_path(net)[0]:
                if solver.same_clock(before, net, after, new_pins[pin]) is not None:
                    raise SystemExit(f"eco: FAIL, the clock of macro pin {name}/{pin} changes")
            elif not solver.equal(before, net, after, new_pins[pin]):
                changes["macro"].append((name, pin, new_pins[pin]))
    if not any(changes.values()):
        raise SystemExit("eco: FAIL, the patched netlist changes no register, clock gate or macro input")
    return changes


def leaf_positions(after, edits, net):
    """Mean position of the routed cells that drive the leaves of a cone of the patched netlist."""
    points = []
    seen = set()
    stack = [net]
    while stack:
        net = after.netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        after.of(net)
        key = after.leaf.get(net)
        if key is not None:
            if key[0] == "register" and key[1] in edits.registers:
                points.append(edits.layout.position(edits.registers[key[1]]))
            elif key[0] == "macro":
                points.append(edits.layout.position(key[1]))
            continue
        if after.of(net) in edits.by_signature:
            driver = edits.layout.netlist.driver.get(edits.by_signature[after.of(net)])
            if driver:
                points.append(edits.layout.position(driver[0]))
            continue
        stack.extend(after.sources(net))
    return centroid(points)


def add_flops(before, after, edits, changes, report):
    """New flops beside a flop of their unit in a CCLK chain, with its clock, reset and scan enable, and spliced
    into the chain behind it."""
    layout = edits.layout
    in_chain = {flop: chain for chain in layout.chains for flop in chain["flops"]}
    neighbours = []
    for register, (name, _) in sorted(before.registers.items()):
        flop = edits.registers.get(register)
        if flop is None or in_chain.get(flop, {}).get("domain") != "CCLK":
            continue
        if re.search(r"(^|[./])stage1($|[^0-9A-Za-z])", register):
            continue
        neighbours.append((register, name, flop, before.clock_key(before.pin_net(name, "CLK")),
                           before.values(before.pin_net(name, "RESET_B"))))
    gates = []
    for name, (master, pins) in sorted(before.netlist.instances.items()):
        if before.kinds.kind(master) == "gate" and name in layout.netlist.instances:
            clocked = [load for load, pin in before.netlist.loads[before.pin_net(name, "GCLK")] if pin == "CLK"]
            if clocked:
                gates.append((name, unit(clocked[0]), before.clock_key(before.pin_net(name, "CLK")),
                              before.values(before.pin_net(name, "SCE"))))

    def nearest(options, target):
        return sorted(options, key=lambda option: distance(layout.position(option[2]), target)
                      + sum(0 if edits.room(layout.pin_net(option[2], pin)) else 10 ** 6 for pin in ("RESET_B", "SCE")))

    new_gates = {}
    spliced = collections.defaultdict(list)
    added = []
    for register in changes["added"]:
        name = after.registers[register][0]
        master = after.netlist.instances[name][0]
        clock = after.pin_net(name, "CLK")
        reset = after.pin_net(name, "RESET_B")
        target = leaf_positions(after, edits, after.pin_net(name, "D"))
        same_unit = [option for option in neighbours if unit(option[0]) == unit(register)
                     and option[4] == after.values(reset)]
        choice = None
        for option in nearest([option for option in same_unit if option[3] == after.clock_key(clock)], target):
            if edits.room(layout.pin_net(option[2], "CLK")) and \
                    solver_checks(edits, option[1], name, clock=True):
                choice = option
                break
        if choice is not None:
            clock_net = layout.pin_net(choice[2], "CLK")
            report.append(f"new flop {register}: clock, reset and scan enable of {choice[0]}")
        else:
            levels = after.clock_path(clock)[0]
            if not levels or not levels[0][0].startswith("clockgate$"):
                raise SystemExit(f"eco: FAIL, no flop of {unit(register)} with the clock of {register} has room")
            gate = levels[0][0]
            if gate not in new_gates:
                gate_clock = after.pin_net(gate, "CLK")
                models = [option for option in gates if option[1] == unit(register)
                          and option[2] == after.clock_key(gate_clock)
                          and option[3] == after.values(after.pin_net(gate, "SCE"))
                          and edits.room(layout.pin_net(option[0], "CLK"))]
                models.sort(key=lambda option: distance(layout.position(option[0]), target))
                models = [option for option in models
                          if edits.solver.same_clock(before, before.pin_net(option[0], "CLK"), after, gate_clock) is None]
                if not models:
                    raise SystemExit(f"eco: FAIL, no clock gate of {unit(register)} has room on its clock net "
                                     f"for one beside it ({gate}, for {register})")
                model = models[0][0]
                cell = edits.new_cell(gate, after.netlist.instances[gate][0])
                gated = edits.new_net(after.pin_net(gate, "GCLK"))
                edits.connect(cell, "GCLK", gated)
                edits.connect(cell, "CLK", layout.pin_net(model, "CLK"))
                edits.connect(cell, "SCE", layout.pin_net(model, "SCE"))
                edits.connect(cell, "GATE", edits.build(after.pin_net(gate, "GATE")))
                buffer = edits.new_cell(f"clkbuf_{gate}", CLOCK_BUFFER)
                new_gates[gate] = edits.new_net(f"clknet_{gate}")
                edits.connect(buffer, "A", gated)
                edits.connect(buffer, "X", new_gates[gate])
                report.append(f"new clock gate {cell} for {gate}: clock and scan enable of {model}")
            clock_net = new_gates[gate]
            for option in nearest(same_unit, target):
                if solver_checks(edits, option[1], name, clock=False):
                    choice = option
                    break
            if choice is None:
                raise SystemExit(f"eco: FAIL, no flop of {unit(register)} shares the reset of {register}")
            report.append(f"new flop {register}: behind {gate}, reset and scan enable of {choice[0]}")
        scan_master = "sg13g2_s" + master[len("sg13g2_"):]
        if scan_master not in after.kinds.library.cells:
            raise SystemExit(f"eco: FAIL, {master} has no scan twin")
        flop = escape(name)
        edits.cells[flop] = scan_master
        for pin, net in edits.flop_outputs[register].items():
            edits.connect(flop, pin, net)
        edits.connect(flop, "CLK", clock_net)
        edits.connect(flop, "RESET_B", layout.pin_net(choice[2], "RESET_B"))
        edits.connect(flop, "SCE", layout.pin_net(choice[2], "SCE"))
        added.append((register, flop, name))
        spliced[choice[2]].append((register, flop, name))
    for register, flop, name in added:
        edits.connect(flop, "D", edits.build(after.pin_net(name, "D")))

    chains = []
    for chain in layout.chains:
        flops = []
        for position, old in enumerate(chain["flops"]):
            flops.append(old)
            if not spliced.get(old):
                continue
            if position + 1 < len(chain["flops"]):
                successor = (chain["flops"][position + 1], "SCD")
            else:
                successor = (f"scan_out_gate_{chain['index']}", "A")
            scan_input = layout.pin_net(*successor)
            for register, flop, name in spliced[old]:
                edits.connect(flop, "SCD", scan_input)
                scan_input = edits.flop_outputs[register]["Q"]
                flops.append(name)
            edits.rewire(successor[0], successor[1], scan_input)
        chains.append((chain, flops))
    return chains


def solver_checks(edits, old_flop, new_flop, clock):
    """The neighbour's reset, and its clock where it is shared, proved equal to the new flop's."""
    before, after, solver = edits.before, edits.after, edits.solver
    if not solver.equal(before, before.pin_net(old_flop, "RESET_B"), after, after.pin_net(new_flop, "RESET_B")):
        return False
    return not clock or solver.same_clock(before, before.pin_net(old_flop, "CLK"),
                                          after, after.pin_net(new_flop, "CLK")) is None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesized netlist of the release")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--routed-def", required=True, help="routed DEF of the release, for cell positions")
    parser.add_argument("--chains", required=True, help="scan chain file of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--optimizer", default="yosys-abc", help="logic optimizer that sweeps the miters")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--chains-out", required=True, help="scan chain file of the ECO to write")
    parser.add_argument("--report", required=True, help="text report of the patch to write")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    kinds = CellKinds(library)
    designs = []
    for path in (arguments.before, arguments.after):
        netlist = Netlist(path)
        netlist.connect(library)
        designs.append(Design(netlist, kinds))
    before, after = designs
    layout = Layout(arguments.routed, arguments.routed_def, arguments.chains, library)
    solver = Solver(arguments.optimizer.split())
    changes = compare(before, after, solver, layout)
    edits = Edits(before, after, layout, solver)
    report = [f"registers: {len(after.registers)} in the patched netlist, {len(changes['added'])} new, "
              f"{len(changes['data'])} with a new next state, "
              f"{sum(len(entries) for entries in changes['gates'].values())} with a new enable "
              f"({len(changes['gates'])} clock gates), {len(changes['macro'])} macro pins with new logic"]
    report += [f"changed next state: {register}" for register in changes["data"]]
    report += [f"changed enable: {gate} for {', '.join(register for register, _ in entries)}"
               for gate, entries in changes["gates"].items()]
    report += [f"changed macro input: {name}/{pin}" for name, pin, _ in changes["macro"]]

    for register in changes["added"]:
        name = after.registers[register][0]
        master, pins = after.netlist.instances[name]
        edits.flop_outputs[register] = {pin: edits.new_net(after.netlist.resolve(net), prefix="")
                                        for pin, net in pins.items() if library.is_output(master, pin)}
    cone_roots = [after.pin_net(after.registers[register][0], "D") for register in changes["data"] + changes["added"]]
    cone_roots += [entries[0][1] for entries in changes["gates"].values()] + [net for _, _, net in changes["macro"]]
    cone_roots += [levels[0][1] for levels, _, _ in (after.clock_path(after.pin_net(after.registers[register][0], "CLK"))
                                                      for register in changes["added"]) if levels]
    edits.prepare(cone_roots)
    for register in changes["data"]:
        edits.rewire(edits.registers[register], "D", edits.build(after.pin_net(after.registers[register][0], "D")))
    for gate, entries in changes["gates"].items():
        edits.rewire(gate, "GATE", edits.build(entries[0][1]))
    for name, pin, net in changes["macro"]:
        edits.rewire(name, pin, edits.build(net))
    chains = add_flops(before, after, edits, changes, report)

    lines = ["# functional ECO edit list, written by scripts/functional_eco.py", "set eco_cells {"]
    lines += [f"    {{{{{cell}}} {master}}}" for cell, master in sorted(edits.cells.items())]
    lines += ["}", "set eco_nets {"]
    lines += [f"    {{{net}}}" for net in sorted(edits.nets)]
    lines += ["}", "set eco_connections {"]
    lines += [f"    {{{{{instance}}} {pin} {{{net}}}}}" for instance, pin, net in edits.connections]
    lines += ["}", "set eco_sinks {"]
    lines += [f"    {{{{{instance}}} {pin} {{{net}}} {{{old}}}}}" for instance, pin, net, old in edits.sinks]
    lines += ["}"]
    pathlib.Path(arguments.edits).write_text("\n".join(lines) + "\n")

    with open(arguments.chains_out, "w") as channel:
        channel.write("# scan chains: chain, domain, length, then the flops from scan_in to scan_out\n")
        for chain, flops in chains:
            channel.write(f"chain {chain['index']} {chain['domain']} {len(flops)}\n")
            channel.writelines(f"  {flop}\n" for flop in flops)

    types = collections.Counter(edits.cells.values())
    report.append(f"cells to add: {len(edits.cells)}, nets to add: {len(edits.nets)}, existing nets read by the "
                  f"new logic: {len(edits.reused)}, cell inputs rewired: {len(edits.sinks)}, proofs: {solver.calls}")
    report += [f"  {master} {count}" for master, count in sorted(types.items())]
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(f"eco: {line}" for line in report if not line.startswith(("  ", "new ", "changed "))))


if __name__ == "__main__":
    main()
