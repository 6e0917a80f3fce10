#!/usr/bin/env python3
# ============================================================================
# patch_map.py  Functional ECO patch mapped onto spare cells
# ============================================================================

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
SCAN_PINS = ("SI", "SE")
SPARE_PREFIX = "spare_"
CONE_LIMIT = 4000

# A new term is first sought as a function of at most three cut nets, taken
# only if each combination of their values occurs on at least 64 patterns.
# Rarer combinations would leave the term to chance.
SUPPORT_LIMIT = 3
MINTERM_PATTERNS = 64

# Edit list functions and their spare stems (the mapper is given the first)
FUNCTIONS = {
    "INV":   ["INVx1", "INVx2"],
    "BUF":   ["BUFx2"],
    "NAND2": ["NAND2x1", "NAND2x2"],
    "NOR2":  ["NOR2x1", "NOR2x2"],
    "NAND3": ["NAND3x1"],
    "NOR3":  ["NOR3x1"],
    "AOI21": ["AOI21x1"],
    "OAI21": ["OAI21x1"],
    "XOR2":  ["XOR2x1"],
    "FLOP":  ["SDFHx1"],
}
STEMS = {stem: function for function, stems in FUNCTIONS.items() for stem in stems}


class Stop(Exception):
    pass


def stop(message):
    raise Stop(message)


# ----------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------------
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False,
                                                             "file": path})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell|statetable)\b", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
    return cells


# Liberty ranks XOR above AND, Python and Verilog below it, so a function
# with XOR stops here rather than be read wrongly. The kit's cells have none.
def function_tokens(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]|\s+|.", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_]\w*|[01]|[!*+()]|\s+", token):
            stop(f"unparsed Liberty function {text!r}")
    return [token for token in tokens if not token.isspace()]


def function_expression(text, names, negate, conjoin, disjoin, constants):
    out = []
    previous = None
    for token in function_tokens(text):
        operand_start = re.fullmatch(r"\w+", token) or token in ("(", "!")
        # Adjacent operands mean AND in Liberty
        if operand_start and previous is not None and (re.fullmatch(r"\w+", previous) or previous == ")"):
            out.append(conjoin)
        if token == "!":
            out.append(negate)
        elif token == "*":
            out.append(conjoin)
        elif token == "+":
            out.append(disjoin)
        elif token in ("(", ")"):
            out.append(f" {token} ")
        elif token in ("0", "1"):
            out.append(constants[int(token)])
        elif token in names:
            out.append(names[token])
        else:
            stop(f"Liberty function {text!r} names an unknown pin {token}")
        previous = token
    return "".join(out)


COMPILED = {}


def compiled(cells, cell, pin, inputs):
    key = (cell, pin, tuple(inputs))
    if key not in COMPILED:
        text = cells[cell]["functions"][pin]
        names = {name: f"v{index}" for index, name in enumerate(inputs)}
        expression = function_expression(text, names, " ~", " & ", " | ", ("0", "MASK"))
        arguments = ", ".join(names.values())
        COMPILED[key] = eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})
    return COMPILED[key]


# Spare cells only, with the header of the first file that holds one
def write_spare_liberty(cells, masters, path):
    groups = {}
    header = None
    for master in masters:
        if master not in cells:
            stop(f"no Liberty cell {master} for the spare mapping")
    files = sorted({cells[master]["file"] for master in masters})
    for source in files:
        with open_text(source) as handle:
            text = handle.read()
        start = text.find("cell (") if "cell (" in text else text.find("cell(")
        if header is None:
            header = text[:start]
        for master in masters:
            match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
            if not match or cells[master]["file"] != source:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        groups[master] = text[match.start():index + 1]
                        break
    missing = [master for master in masters if master not in groups]
    if missing:
        stop(f"cell groups not found for the spare mapping: {missing}")
    with open(path, "w") as handle:
        handle.write(header)
        for master in masters:
            handle.write(groups[master] + "\n")
        handle.write("}\n")


# ----------------------------------------------------------------------------
# Verilog netlist of one flat module
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if text.count("endmodule") != 1:
        stop(f"{path} must hold exactly one module")
    body = text[text.index("module"):text.index("endmodule")]
    widths = {}
    ports = {}
    instances = {}
    assigns = []
    statements = [statement.strip() for statement in re.split(r";(?=\s)", body)]
    for statement in statements[1:]:
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")", statement)
            if not match:
                stop(f"unparsed declaration in {path}: {statement[:80]}")
            name = plain(match.group(5))
            bits = [name]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                widths[name] = (high, low)
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            if words[0] == "inout":
                stop(f"inout port {name} in {path}")
            if words[0] != "wire":
                for bit in bits:
                    ports[bit] = words[0]
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(" + IDENTIFIER
                                 + r"(?:\[\d+\])?|\d+'[bh][01])", statement)
            if not match:
                stop(f"unparsed assign in {path}: {statement[:80]}")
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, flags=re.S)
        if not match:
            stop(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()\s]*)\s*\)", pins_text):
            nets = expand(value.strip(), widths, path)
            if len(nets) == 1 and not value.strip().startswith("{"):
                if nets[0]:
                    pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        connected = len(re.findall(r"\.\w+\s*\(", pins_text))
        if connected != len(re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()\s]*)\s*\)", pins_text)):
            stop(f"unparsed pin list of {plain(name)} in {path}")
        instances[plain(name)] = (plain(cell), pins)
    return ports, instances, assigns


def expand(value, widths, path):
    if not value:
        return [""]
    if value.startswith("{"):
        nets = []
        for item in value.strip("{}").split(","):
            nets.extend(expand(item.strip(), widths, path))
        return nets
    match = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(\d+):(\d+)\]", value)
    if match:
        name, high, low = plain(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"(" + IDENTIFIER + r")\s*(\[\d+\])?", value)
    if match:
        name = plain(match.group(1).strip())
        if match.group(2):
            return [name + match.group(2)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if re.fullmatch(r"\d+'[bh][01]", value):
        return [value]
    stop(f"unparsed connection {value!r} in {path}")


def random_word(key, salt):
    seed = hashlib.sha256(f"{salt} {key}".encode()).digest()
    return random.Random(int.from_bytes(seed, "little")).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, cells, hold, ports=None, instances=None, assigns=None):
        if path is not None:
            ports, instances, assigns = read_netlist(path)
        self.path = path
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.hold = hold
        self.alias = dict(assigns)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                stop(f"no Liberty cell {cell} (instance {name})")
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        stop(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.fixed = {}
        self.reset("first")

    def reset(self, salt):
        self.salt = salt
        self.values = dict(self.fixed)

    def direction(self, cell, pin):
        pins = self.cells[cell]["pins"]
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
        if direction is None:
            stop(f"no pin {cell}/{pin}")
        return direction

    def is_leaf(self, name):
        info = self.cells[self.instances[name][0]]
        return info["sequential"] or not info["functions"]

    def is_register(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(cell, pin) != "output"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(cell, pin) == "output"]

    # Constant, held port, free port or leaf cell output
    def source_value(self, current):
        if re.fullmatch(r"\d+'[bh][01]", current):
            return MASK if current.endswith("1") else 0
        if current not in self.driver:
            if current in self.hold:
                return MASK if self.hold[current] else 0
            if self.ports.get(current) != "input":
                stop(f"net {current} of {self.path or 'the patched base'} has no driver")
            return random_word("port " + current, self.salt)
        name, pin = self.driver[current]
        if self.is_leaf(name):
            return random_word(f"cell {name} {pin}", self.salt)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.alias.get(current)
            if source is not None:
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            value = self.source_value(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs(name)
            pending = [n for p, n in inputs if n not in self.values]
            if pending:
                if len(stack) > 10 * len(self.instances) + 10:
                    stop(f"combinational loop through {name}")
                stack.extend(pending)
                continue
            cell = self.instances[name][0]
            function = compiled(self.cells, cell, pin, [p for p, n in inputs])
            self.values[current] = function(*[self.values[n] for p, n in inputs])
            stack.pop()
        return self.values[net]


def register_name(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


def net_label(text):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", text)).strip("_")


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
# Spares of the base
# ----------------------------------------------------------------------------
def spare_cells(base):
    free = {}
    flavours = set()
    clocks = set()
    for name, (cell, pins) in sorted(base.instances.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = re.fullmatch(r"([A-Za-z0-9]+?)(_ASAP7\w+)", cell)
        if not match:
            stop(f"spare {name} has an unknown master {cell}")
        stem, flavour = match.groups()
        if stem.startswith("TIE"):
            continue
        if stem not in STEMS:
            stop(f"spare {name} has master {cell}, which is no spare function")
        flavours.add(flavour)
        used = False
        for pin, net in base.inputs(name):
            if pin in ("CLK", "SE", "SI"):
                continue
            if not net.startswith(SPARE_PREFIX) or not net.endswith("_tie"):
                used = True
        if used:
            continue
        function = STEMS[stem]
        free.setdefault(function, []).append(name)
        if function == "FLOP":
            clocks.add(base.value(pins["CLK"]))
    if len(flavours) > 1:
        stop(f"spares of several flavours: {sorted(flavours)}")
    return free, (flavours.pop() if flavours else None), clocks


# ----------------------------------------------------------------------------
# Comparison of the base and the new netlist
# ----------------------------------------------------------------------------
def compared_pins(netlist, name):
    return [(pin, net) for pin, net in netlist.inputs(name) if pin not in SCAN_PINS]


def compare(base, new):
    gone = [name for name in base.instances
            if base.is_leaf(name) and name not in new.instances and not name.startswith(SPARE_PREFIX)]
    if gone:
        stop(f"{len(gone)} registers or macros of the base are not in the new netlist: {gone[:5]}")
    added = []
    for name in sorted(new.instances):
        if not new.is_leaf(name) or name in base.instances:
            continue
        cell = new.instances[name][0]
        if not new.is_register(name) or "QN" not in dict(new.outputs(name)) or len(new.outputs(name)) != 1:
            stop(f"new leaf cell {name} ({cell}) is no register with a QN output only")
        added.append(name)
    if base.ports != new.ports:
        differ = sorted(set(base.ports.items()) ^ set(new.ports.items()))
        stop(f"the ports of the base and the new netlist differ: {differ[:5]}")
    changed = []
    for name in sorted(new.instances):
        if not new.is_leaf(name) or name in added:
            continue
        if base.is_leaf(name) != new.is_leaf(name):
            stop(f"{name} is a leaf cell in one netlist only")
        base_pins = base.instances[name][1]
        for pin, net in compared_pins(new, name):
            old_net = base_pins.get(pin)
            if old_net is None:
                stop(f"pin {name}/{pin} is not connected in the base")
            if base.value(old_net) != new.value(net):
                changed.append((name, pin, old_net, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if base.value(port) != new.value(port):
                stop(f"output port {port} changes function; a port change is not handled")
    return changed, added


# Base nets by value, ports and gate outputs before buffer outputs
def existing_nets(base, hold):
    spare_nets = set()
    for name in base.instances:
        if name.startswith(SPARE_PREFIX):
            spare_nets.update(net for pin, net in base.outputs(name))
    existing = {}
    for port, direction in base.ports.items():
        if direction == "input" and port not in hold:
            existing.setdefault(base.value(port), ("port", port, False))
    for net, (name, pin) in base.driver.items():
        if net in spare_nets or net.startswith(SPARE_PREFIX):
            continue
        value = base.value(net)
        if value in (0, MASK):
            continue
        cell = base.instances[name][0]
        buffer = cell.startswith(("BUF", "HB", "CKB"))
        best = existing.get(value)
        if best is None or (best[2] and not buffer):
            existing[value] = ("net", net, buffer)
    return existing


# ----------------------------------------------------------------------------
# Patch cones in the new netlist
# ----------------------------------------------------------------------------
class Cones:
    def __init__(self, new, existing, added):
        self.new = new
        self.existing = existing
        self.added = set(added)
        self.kinds = {}

    def kind(self, net):
        if net in self.kinds:
            return self.kinds[net]
        new = self.new
        net = new.alias.get(net, net)
        result = None
        if re.fullmatch(r"\d+'[bh][01]", net):
            result = ("const", 1 if net.endswith("1") else 0)
        elif net not in new.driver and net in new.hold:
            result = ("const", new.hold[net])
        else:
            value = new.value(net)
            if value in self.existing:
                result = ("base", self.existing[value], False)
            elif value ^ MASK in self.existing:
                result = ("base", self.existing[value ^ MASK], True)
            elif net not in new.driver:
                stop(f"input {net} of the new netlist has no net in the base")
            else:
                name, pin = new.driver[net]
                cell = new.instances[name][0]
                if name in self.added:
                    result = ("flop", name)
                elif new.is_leaf(name):
                    stop(f"{name}/{pin} carries a function that no net of the base carries")
                elif not new.inputs(name):
                    result = ("const", 1 if value == MASK else 0)
                else:
                    result = ("gate", name, pin, cell)
        self.kinds[net] = result
        return result

    # Gates between a root and the cut nets, in evaluation order
    def cone(self, root):
        order = []
        leaves = []
        seen = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            net = self.new.alias.get(net, net)
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            kind = self.kind(net)
            if kind[0] != "gate":
                leaves.append(net)
                continue
            stack.append((net, True))
            for pin, source in self.new.inputs(kind[1]):
                stack.append((source, False))
            if len(seen) > CONE_LIMIT:
                stop(f"the cone of {root} passes {CONE_LIMIT} nets; the change is not small")
        return order, leaves

    def leaf_value(self, net):
        kind = self.kind(net)
        if kind[0] == "const":
            return MASK if kind[1] else 0
        return self.new.value(net)

    def evaluate(self, root, order, leaves, forced):
        values = {}
        for net in leaves:
            values[net] = forced.get(net, self.leaf_value(net))
        for net in order:
            if net in forced:
                values[net] = forced[net]
                continue
            kind = self.kinds[net]
            name, pin, cell = kind[1], kind[2], kind[3]
            inputs = self.new.inputs(name)
            function = compiled(self.new.cells, cell, pin, [p for p, n in inputs])
            values[net] = function(*[values[self.new.alias.get(n, n)] for p, n in inputs])
        return values[self.new.alias.get(root, root)]


# Fewest cut nets of which the new term is a function. A combination that
# holds neither care set takes the default.
def small_support(cones, root, care_on, care_off, default):
    order, leaves = cones.cone(root)
    values = [(net, cones.leaf_value(net)) for net in leaves if cones.kind(net)[0] != "const"]
    for size in range(1, SUPPORT_LIMIT + 1):
        for chosen in itertools.combinations(values, size):
            table = []
            for minterm in range(1 << size):
                patterns = MASK
                for bit, (net, value) in enumerate(chosen):
                    patterns &= value if minterm >> bit & 1 else ~value & MASK
                if popcount(patterns) < MINTERM_PATTERNS:
                    break
                on = patterns & care_on
                off = patterns & care_off
                if on and off:
                    break
                table.append(1 if on else 0 if off else default)
            else:
                return [net for net, value in chosen], table
    return None, None


# Nets of the cone are held constant where the change's don't cares allow.
# They are tried from the root down, so that a branch of the old function
# goes at once.
def prune(cones, root, fits):
    order, leaves = cones.cone(root)
    forced = {}
    candidates = list(reversed(order)) + leaves
    for net in candidates:
        if net == cones.new.alias.get(root, root):
            continue
        for constant in (0, MASK):
            trial = dict(forced)
            trial[net] = constant
            if fits(cones.evaluate(root, order, leaves, trial)):
                forced = trial
                break
    return forced


# ----------------------------------------------------------------------------
# Patch module for the mapper
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, cones):
        self.cones = cones
        self.inputs = {}
        self.lines = []
        self.outputs = []
        self.count = 0

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"in{len(self.inputs)}"
        return self.inputs[key]

    def leaf(self, net):
        kind = self.cones.kind(net)
        if kind[0] == "const":
            return "1'b1" if kind[1] else "1'b0"
        if kind[0] == "base":
            where, name = kind[1][:2]
            wire = self.input((where, name))
            return f"~{wire}" if kind[2] else wire
        if kind[0] == "flop":
            # The new register's QN carries the inverted state, which the
            # spare flop's QN gives true.
            return f"~{self.input(('flop', kind[1]))}"
        stop(f"leaf {net} of unknown kind")

    def cone(self, root, forced):
        order, leaves = self.cones.cone(root)
        self.count += 1
        wires = {}
        for net in leaves:
            if net in forced:
                wires[net] = "1'b1" if forced[net] else "1'b0"
            else:
                wires[net] = self.leaf(net)
        new = self.cones.new
        for net in order:
            wire = f"c{self.count}_{len(wires)}"
            if net in forced:
                self.lines.append(f"  assign {wire} = {'1' if forced[net] else '0'};")
            else:
                kind = self.cones.kinds[net]
                name, pin, cell = kind[1], kind[2], kind[3]
                inputs = new.inputs(name)
                names = {p: f"({wires[new.alias.get(n, n)]})" for p, n in inputs}
                expression = function_expression(new.cells[cell]["functions"][pin], names, "~", " & ", " | ",
                                                 ("1'b0", "1'b1"))
                self.lines.append(f"  assign {wire} = {expression};")
            self.lines.append(f"  wire {wire};")
            wires[net] = wire
        return wires[new.alias.get(root, root)]

    def table(self, support, table):
        wires = [self.leaf(net) for net in support]
        rows = []
        for minterm, bit in enumerate(table):
            if bit:
                literals = [wire if minterm >> index & 1 else f"~({wire})" for index, wire in enumerate(wires)]
                rows.append("(" + " & ".join(literals) + ")")
        return " | ".join(rows) if rows else "1'b0"

    def output(self, key, expression):
        wire = f"out{len(self.outputs)}"
        self.outputs.append((key, wire))
        self.lines.append(f"  assign {wire} = {expression};")

    def write(self, path):
        ports = list(self.inputs.values()) + [wire for key, wire in self.outputs]
        with open(path, "w") as handle:
            handle.write(f"module eco_patch ({', '.join(ports)});\n")
            for wire in self.inputs.values():
                handle.write(f"  input {wire};\n")
            for key, wire in self.outputs:
                handle.write(f"  output {wire};\n")
            declarations = [line for line in self.lines if line.startswith("  wire")]
            assignments = [line for line in self.lines if not line.startswith("  wire")]
            handle.write("\n".join(declarations + assignments) + "\nendmodule\n")


# ----------------------------------------------------------------------------
# Mapped patch to edit list
# ----------------------------------------------------------------------------
def read_mapped(path, cells):
    ports, instances, assigns = read_netlist(path)
    mapped = Netlist(None, cells, {}, ports, instances, assigns)
    for name, (cell, pins) in instances.items():
        stem = re.sub(r"_ASAP7\w+$", "", cell)
        if stem not in STEMS:
            stop(f"mapped patch uses {cell}, which is no spare function")
    return mapped


# Gates on the longest path to each output of the mapped patch
def depths(mapped):
    depth = {}

    def level(net):
        stack = [net]
        while stack:
            current = mapped.alias.get(stack[-1], stack[-1])
            if current in depth:
                depth[stack.pop()] = depth[current]
                continue
            if current not in mapped.driver:
                depth[current] = 0
                continue
            name, pin = mapped.driver[current]
            pending = [n for p, n in mapped.inputs(name) if mapped.alias.get(n, n) not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max([depth[mapped.alias.get(n, n)] for p, n in mapped.inputs(name)] or [0])
        return depth[mapped.alias.get(net, net)]

    return {port: level(port) for port, direction in mapped.ports.items() if direction == "output"}


def topological(mapped):
    order = []
    done = set()
    for name in sorted(mapped.instances):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                if current not in done:
                    done.add(current)
                    order.append(current)
                continue
            if current in done:
                continue
            stack.append((current, True))
            for pin, net in mapped.inputs(current):
                net = mapped.alias.get(net, net)
                if net in mapped.driver and mapped.driver[net][0] not in done:
                    stack.append((mapped.driver[net][0], False))
    return order


def edit_list(mapped, patch, flop_ids, targets, generator):
    inputs = {wire: key for key, wire in patch.inputs.items()}
    output_names = {}
    for key, wire in patch.outputs:
        output_names[wire] = targets[key]

    def source(net):
        net = mapped.alias.get(net, net)
        if net in inputs:
            where, name = inputs[net][0], inputs[net][1]
            if where == "flop":
                return f"new {flop_ids[name][1]}"
            return f"{where} {name}"
        if re.fullmatch(r"\d+'[bh][01]", net):
            stop("the mapped patch needs a constant, which no spare gives")
        if net not in mapped.driver:
            stop(f"mapped net {net} has no driver")
        return f"new {net_names[net]}"

    net_names = {}
    count = 0
    for net, (name, pin) in sorted(mapped.driver.items()):
        if net in output_names:
            net_names[net] = output_names[net]
        else:
            count += 1
            net_names[net] = f"patch_{count}"
    lines = [f"# generated by {generator}"]
    gates = {}
    for index, name in enumerate(topological(mapped), 1):
        cell, pins = mapped.instances[name]
        function = STEMS[re.sub(r"_ASAP7\w+$", "", cell)]
        gate = f"g{index}"
        gates[function] = gates.get(function, 0) + 1
        lines.append(f"gate\t{gate}\t{function}")
        for pin, net in sorted(pins.items()):
            if mapped.direction(cell, pin) == "output":
                lines.append(f"pin\t{gate}\t{pin}\tnew {net_names[net]}")
            else:
                lines.append(f"pin\t{gate}\t{pin}\t{source(net)}")
    for register, (flop, q_name) in sorted(flop_ids.items(), key=lambda item: item[1][0]):
        wire = next(wire for key, wire in patch.outputs if key == ("flop", register))
        lines.append(f"gate\t{flop}\tFLOP")
        lines.append(f"pin\t{flop}\tD\t{source(wire)}")
        lines.append(f"pin\t{flop}\tQN\tnew {q_name}")
        gates["FLOP"] = gates.get("FLOP", 0) + 1
    reconnects = 0
    for key, wire in patch.outputs:
        if key[0] != "pin":
            continue
        lines.append(f"reconnect\t{key[1]}\t{key[2]}\t{source(wire)}")
        reconnects += 1
    return lines, gates, reconnects


# ----------------------------------------------------------------------------
# Edit list applied to the base, for the check
# ----------------------------------------------------------------------------
def read_edits(path):
    gates = {}
    pins = []
    reconnects = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "gate" and len(fields) == 3 and fields[2] in FUNCTIONS:
                if fields[1] in gates:
                    stop(f"{path}:{number}: gate {fields[1]} given twice")
                gates[fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 4:
                pins.append(fields[1:])
            elif fields[0] == "reconnect" and len(fields) == 4:
                reconnects.append(fields[1:])
            else:
                stop(f"{path}:{number}: unparsed edit {line!r}")
            if fields[0] in ("pin", "reconnect") and not re.fullmatch(r"(net|new|port) \S+", fields[3]):
                stop(f"{path}:{number}: unparsed source {fields[3]!r}")
    return gates, pins, reconnects


def patched_base(base, cells, edits_path, flavour, flop_values):
    gates, pins, reconnects = read_edits(edits_path)
    instances = {name: (cell, dict(connections)) for name, (cell, connections) in base.instances.items()}

    def net_of(source):
        where, name = source.split(" ", 1)
        if where == "new":
            return "eco_" + name
        if where == "port":
            if name not in base.ports:
                stop(f"edit names port {name}, which the base lacks")
            return name
        if name not in base.driver and base.ports.get(name) != "input":
            stop(f"edit names net {name}, which the base lacks")
        return name

    for gate, function in gates.items():
        cell = FUNCTIONS[function][0] + flavour
        if cell not in cells:
            stop(f"no Liberty cell {cell}")
        instances["eco_gate_" + gate] = (cell, {})
    for gate, pin, source in pins:
        if gate not in gates:
            stop(f"pin of unknown gate {gate}")
        cell = instances["eco_gate_" + gate][0]
        if pin not in cells[cell]["pins"]:
            stop(f"gate {gate} ({gates[gate]}) has no pin {pin}")
        instances["eco_gate_" + gate][1][pin] = net_of(source)
    for gate, function in gates.items():
        cell, connections = instances["eco_gate_" + gate]
        wanted = [pin for pin in cells[cell]["pins"] if pin not in ("CLK", "SE", "SI")]
        missing = [pin for pin in wanted if pin not in connections]
        if missing:
            stop(f"gate {gate} ({function}) lacks pins {missing}")
        for pin, net in connections.items():
            if cells[cell]["pins"][pin] == "output" and not net.startswith("eco_"):
                stop(f"gate {gate} drives {net}, which is no new net")
    for instance, pin, source in reconnects:
        if instance not in instances or pin not in instances[instance][1]:
            stop(f"reconnect of unknown pin {instance}/{pin}")
        if cells[instances[instance][0]]["pins"].get(pin.split("[")[0]) != "input":
            stop(f"reconnect of {instance}/{pin}, which is no input")
        instances[instance][1][pin] = net_of(source)
    patched = Netlist(None, cells, base.hold, dict(base.ports), instances, list(base.alias.items()))
    undriven = sorted({net for cell, connections in instances.values() for net in connections.values()
                       if net.startswith("eco_") and net not in patched.driver})
    if undriven:
        stop(f"new nets without a driver: {undriven[:5]}")
    # A spare flop gives the state of its new register, whose QN in the new
    # netlist is inverted
    for gate, function in gates.items():
        if function == "FLOP":
            if gate not in flop_values:
                stop(f"flop {gate} stands for no new register")
            patched.fixed[instances["eco_gate_" + gate][1]["QN"]] = flop_values[gate]
    return patched, gates


# Base with the edits against the new netlist
def check(base, new, cells, edits_path, flavour, flops, salt):
    for netlist in (base, new):
        netlist.reset(salt)
    flop_values = {}
    for register, (flop, q_name) in flops.items():
        flop_values[flop] = new.value(new.instances[register][1]["QN"]) ^ MASK
    patched, gates = patched_base(base, cells, edits_path, flavour, flop_values)
    patched.reset(salt)
    differ = []
    for name in sorted(new.instances):
        if not new.is_leaf(name):
            continue
        if name in flops:
            flop, q_name = flops[name]
            d_net = patched.instances["eco_gate_" + flop][1]["D"]
            if patched.value(d_net) != new.value(new.instances[name][1]["D"]) ^ MASK:
                differ.append(f"{flop}/D")
            continue
        for pin, net in compared_pins(new, name):
            if patched.value(patched.instances[name][1][pin]) != new.value(net):
                differ.append(f"{name}/{pin}")
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if patched.value(port) != new.value(port):
                differ.append(port)
    if differ:
        stop(f"the base with the edits differs from the new netlist at {len(differ)} pins: {differ[:5]}")
    return len(gates)


# ----------------------------------------------------------------------------
# Trial patch: two inverters in series in front of one register input
# ----------------------------------------------------------------------------
def trial(base, register, pin, free, generator):
    found = [name for name in base.instances
             if register_name(name) == register and base.is_register(name) and not name.startswith(SPARE_PREFIX)]
    if len(found) != 1:
        stop(f"register {register} matches {len(found)} cells of the base")
    instance = found[0]
    net = base.instances[instance][1].get(pin)
    if net is None:
        stop(f"{instance} has no connected pin {pin}")
    if len(free.get("INV", [])) < 2:
        stop(f"the base has {len(free.get('INV', []))} free spare inverters, and the trial needs 2")
    source = f"port {net}" if base.ports.get(net) == "input" else f"net {net}"
    lines = [f"# generated by {generator}",
             "gate\tg1\tINV", f"pin\tg1\tA\t{source}", "pin\tg1\tY\tnew trial_inverted",
             "gate\tg2\tINV", "pin\tg2\tA\tnew trial_inverted", "pin\tg2\tY\tnew trial_restored",
             f"reconnect\t{instance}\t{pin}\tnew trial_restored"]
    return instance, net, lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--mapper", help="command that maps PATCH LIBERTY MAPPED LOG onto the spare cells")
    parser.add_argument("--work", help="folder for the patch module, the spare Liberty and the mapped patch")
    parser.add_argument("--trial", nargs=2, metavar=("REGISTER", "PIN"),
                        help="two spare inverters in series in front of this register input")
    parser.add_argument("--edits", required=True)
    arguments = parser.parse_args()
    generator = "flow/eco/" + os.path.basename(sys.argv[0])
    # The list is written beside its place and moved there once checked, so
    # a failed run leaves no list that make would take as made.
    unchecked = arguments.edits + ".unchecked"
    if os.path.exists(arguments.edits):
        os.remove(arguments.edits)

    cells = read_liberty(arguments.liberty)
    hold = {}
    for item in arguments.hold:
        port, level = item.split("=")
        hold[port] = int(level)
    base = Netlist(arguments.base, cells, hold)
    free, flavour, spare_clocks = spare_cells(base)
    if not free:
        stop(f"{arguments.base} holds no free spare cells")
    print(f"patch_map: base {arguments.base}: {len(base.instances)} cells, "
          f"{sum(len(names) for names in free.values())} free spares")

    # Trial
    if arguments.trial:
        register, pin = arguments.trial
        instance, net, lines = trial(base, register, pin, free, generator)
        with open(unchecked, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        count = check(base, base, cells, unchecked, flavour, {}, "first")
        check(base, base, cells, unchecked, flavour, {}, "second")
        os.replace(unchecked, arguments.edits)
        print(f"patch_map: trial in front of {instance}/{pin} (net {net}): INV 2, reconnections 1")
        print(f"patch_map: the base with the {count} trial gates equals the base on two pattern sets")
        return

    if not (arguments.new and arguments.mapper and arguments.work):
        stop("--new, --mapper and --work are needed for a patch")
    new = Netlist(arguments.new, cells, hold)
    os.makedirs(arguments.work, exist_ok=True)

    # Changes and their kind
    changed, added = compare(base, new)
    if not changed and not added:
        stop("the new netlist equals the base; there is no patch")
    existing = existing_nets(base, hold)
    cones = Cones(new, existing, added)
    patch = Patch(cones)
    targets = {}
    for instance, pin, old_net, net in changed:
        old = base.value(old_net)
        value = new.value(net)
        if old & ~value & MASK == 0:
            kind, care_on, care_off = "OR", value & ~old & MASK, ~value & MASK
        elif value & ~old & MASK == 0:
            kind, care_on, care_off = "AND", value, old & ~value & MASK
        else:
            stop(f"{instance}/{pin} changes by more than an OR or an AND with the base net {old_net} "
                 f"({popcount(old & ~value & MASK)} patterns lose a 1, {popcount(value & ~old & MASK)} gain one)")

        def fits(candidate, care_on=care_on, care_off=care_off):
            return care_on & ~candidate & MASK == 0 and candidate & care_off == 0

        order, leaves = cones.cone(net)
        support, table = small_support(cones, net, care_on, care_off, 0 if kind == "OR" else 1)
        if support:
            term = patch.table(support, table)
            how = f"a function of {len(support)} cut nets"
        else:
            forced = prune(cones, net, fits)
            term = patch.cone(net, forced)
            how = f"cone of {len(order)} gates with {len(forced)} nets held constant"
        old_wire = patch.input(("port", old_net) if base.ports.get(old_net) == "input" else ("net", old_net))
        operator = "|" if kind == "OR" else "&"
        patch.output(("pin", instance, pin), f"{old_wire} {operator} ({term})")
        targets[("pin", instance, pin)] = net_label(f"{register_name(instance)}_{pin}")
        hits = popcount(value ^ old)
        print(f"patch_map: changed {instance}/{pin}: base net {old_net} {kind} a new term, "
              f"{hits} of {PATTERNS} patterns differ, new term {how}")

    # New registers go to spare flops, which store the inverted next state
    flops = {}
    for name in added:
        clock = new.instances[name][1].get("CLK")
        if clock is None or new.value(clock) not in spare_clocks:
            stop(f"no free spare flop shares the clock of the new register {name}")
        d_net = new.instances[name][1]["D"]
        term = patch.cone(d_net, {})
        patch.output(("flop", name), f"~({term})")
        flops[name] = (register_name(name), net_label(register_name(name)))
        targets[("flop", name)] = net_label(register_name(name)) + "_next_n"
        order, leaves = cones.cone(d_net)
        print(f"patch_map: new register {name}: spare flop {register_name(name)}, cone of {len(order)} gates")

    # Mapping onto the spare functions
    masters = [FUNCTIONS[function][0] + flavour for function in FUNCTIONS if function != "FLOP"]
    patch_file = os.path.join(arguments.work, "patch.v")
    liberty = os.path.join(arguments.work, "spares.lib")
    mapped_file = os.path.join(arguments.work, "mapped.v")
    log = os.path.join(arguments.work, "mapper.log")
    patch.write(patch_file)
    write_spare_liberty(cells, masters, liberty)
    if os.path.exists(mapped_file):
        os.remove(mapped_file)
    result = subprocess.run([*arguments.mapper.split(), patch_file, liberty, mapped_file, log])
    if result.returncode != 0 or not os.path.exists(mapped_file):
        stop(f"the mapper failed (exit {result.returncode}); see {log}")
    mapped = read_mapped(mapped_file, cells)
    wires = {wire for key, wire in patch.outputs}
    missing = [wire for wire in wires if mapped.ports.get(wire) != "output"]
    if missing:
        stop(f"the mapped patch lacks outputs {missing}")

    # Edit list and its check
    lines, gates, reconnects = edit_list(mapped, patch, {name: flops[name] for name in flops},
                                         targets, generator)
    with open(unchecked, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flop_ids = {name: flops[name] for name in flops}
    for salt in ("first", "second"):
        check(base, new, cells, unchecked, flavour, flop_ids, salt)
    short = {function: count for function, count in gates.items() if count > len(free.get(function, []))}
    if short:
        stop(f"the base has too few free spares for {short}: "
             f"{ {function: len(free.get(function, [])) for function in short} }")
    os.replace(unchecked, arguments.edits)

    # Summary
    logic = sum(count for function, count in gates.items() if function != "FLOP")
    listed = "  ".join(f"{function} {gates[function]}" for function in FUNCTIONS if gates.get(function))
    print(f"patch_map: gates by function: {listed}")
    levels = depths(mapped)
    print(f"patch_map: {logic} logic gates, {gates.get('FLOP', 0)} flops, {reconnects} reconnections, "
          f"logic depth {max(levels.values())} gates")
    for key, wire in patch.outputs:
        print(f"patch_map: depth {levels[wire]} to {targets[key]}")
    print(f"patch_map: free spares after the patch: "
          + "  ".join(f"{function} {len(free.get(function, [])) - gates.get(function, 0)}" for function in FUNCTIONS))
    print("patch_map: the base with the edits equals the new netlist at every register, macro and port input "
          "on two pattern sets")


if __name__ == "__main__":
    try:
        main()
    except Stop as error:
        print(f"patch_map: {error}", file=sys.stderr)
        sys.exit(1)
