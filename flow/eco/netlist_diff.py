#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py  Functional patch from a routed netlist to a new one
# ============================================================================
import argparse
import gzip
import hashlib
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
SCAN_PINS = ("SI", "SE")


# ----------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line)
                if match:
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


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "0":
        expression = "0"
    elif expression.strip() == "1":
        expression = "MASK"
    arguments = ", ".join(inputs) if inputs else ""
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})


# ----------------------------------------------------------------------------
# Verilog netlist of one flat module
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
            if not match:
                sys.exit(f"netlist_diff: unparsed assign in {path}: {statement[:80]}")
            assigns.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"netlist_diff: unparsed statement in {path}: {statement[:80]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins_text):
            value = value.strip()
            if value.startswith("{"):
                bits = [b.strip().lstrip("\\") for b in value.strip("{} ").split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, cells, hold):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.hold = hold
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                sys.exit(f"netlist_diff: no Liberty cell {cell}")
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def direction(self, cell, pin):
        pins = self.cells[cell]["pins"]
        direction = pins.get(pin, pins.get(pin.split("[")[0]))
        if direction is None:
            sys.exit(f"netlist_diff: no pin {cell}/{pin}")
        return direction

    def is_leaf_cell(self, name):
        cell = self.instances[name][0]
        info = self.cells[cell]
        return info["sequential"] or not info["functions"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(p, n) for p, n in sorted(pins.items()) if self.direction(cell, p) != "output"]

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
            if re.match(r"\d+'[hb]", current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.driver:
                held = self.hold.get(current)
                self.values[current] = (MASK if held else 0) if held is not None else random_word("port " + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.is_leaf_cell(name):
                self.values[current] = random_word(f"cell {name} {pin}")
                stack.pop()
                continue
            inputs = self.inputs(name)
            pending = [n for p, n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell = self.instances[name][0]
            function = compiled(self.cells, cell, pin, [p for p, n in inputs])
            self.values[current] = function(*[self.values[n] for p, n in inputs])
            stack.pop()
        return self.values[net]


def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    while len(words) * 32 < PATTERNS:
        seed = hashlib.sha256(seed).digest()
        words.append(seed)
    return int.from_bytes(b"".join(words), "little") & MASK


COMPILED = {}


def compiled(cells, cell, pin, inputs):
    key = (cell, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(cells[cell]["functions"][pin], inputs)
    return COMPILED[key]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--edits", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    hold = {}
    for item in arguments.hold:
        port, level = item.split("=")
        hold[port] = int(level)
    routed = Netlist(arguments.routed, cells, hold)
    new = Netlist(arguments.new, cells, hold)

    # Existing nets by value, nearest the source first
    existing = {}
    for net, (name, pin) in routed.driver.items():
        value = routed.value(net)
        if value in (0, MASK):
            continue
        cell = routed.instances[name][0]
        buffer = cell.startswith(("BUF", "HB"))
        best = existing.get(value)
        if best is None or (best[1] and not buffer):
            existing[value] = (net, buffer)
    for port, direction in routed.ports.items():
        if direction == "input" and port not in hold:
            existing.setdefault(routed.value(port), (port, False))

    # Pins of leaf cells (registers, gates, blocks, macros) whose source changed
    reconnect = []
    added = []
    for name in sorted(new.instances):
        if not new.is_leaf_cell(name):
            continue
        if name not in routed.instances:
            added.append(name)
            continue
        for pin, net in new.inputs(name):
            if pin in SCAN_PINS:
                continue
            old_net = routed.instances[name][1].get(pin)
            if old_net is None or routed.value(old_net) != new.value(net):
                reconnect.append((name, pin, net))
    for name in routed.instances:
        if routed.is_leaf_cell(name) and name not in new.instances and routed.cells[routed.instances[name][0]]["sequential"]:
            if not name.startswith(("clkbuf", "clkload", "eco_")) and "ICG" not in routed.instances[name][0]:
                sys.exit(f"netlist_diff: register {name} is gone from the new netlist; removal is not handled")
    ports_changed = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if routed.value(port) != new.value(port):
                ports_changed.append(port)
    if ports_changed:
        sys.exit(f"netlist_diff: output ports changed, not handled: {ports_changed[:5]}")

    # New gates for every net that no existing net carries
    gates = {}
    nets = {}

    def source(net):
        value = new.value(net)
        if net in new.ports and new.ports[net] == "input":
            return "port " + net
        if value in existing:
            return "net " + existing[value][0]
        if value == 0 and re.match(r"\d+'[hb]", net):
            return "tie 0"
        if value == MASK and re.match(r"\d+'[hb]", net):
            return "tie 1"
        if net not in new.driver:
            sys.exit(f"netlist_diff: undriven net {net} in the new netlist")
        name, pin = new.driver[net]
        if new.is_leaf_cell(name):
            if name in added:
                return f"new {net}"
            sys.exit(f"netlist_diff: leaf output {name}/{pin} has no existing net")
        nets[net] = (name, pin)
        return f"new {net}"

    stack = [net for name, pin, net in reconnect]
    stack += [net for name in added for pin, net in new.inputs(name)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if not source(net).startswith("new"):
            continue
        if net not in new.driver:
            continue
        name, pin = new.driver[net]
        if new.is_leaf_cell(name):
            continue
        gates[name] = new.instances[name]
        for p, n in new.inputs(name):
            stack.append(n)

    # Cells of the routed netlist that only the replaced sources fed
    live = set()
    sinks = []
    replaced = {(name, pin) for name, pin, net in reconnect}
    for name, (cell, pins) in routed.instances.items():
        if routed.is_leaf_cell(name):
            for pin, net in routed.inputs(name):
                if (name, pin) not in replaced:
                    sinks.append(net)
    for port, direction in routed.ports.items():
        if direction == "output":
            sinks.append(port)
    for name, pin, net in reconnect:
        text = source(net)
        if text.startswith("net "):
            sinks.append(text[4:])
    for gate_name, (cell, pins) in gates.items():
        for p, n in new.inputs(gate_name):
            text = source(n)
            if text.startswith("net "):
                sinks.append(text[4:])
    for name in added:
        for pin, net in new.inputs(name):
            text = source(net)
            if text.startswith("net "):
                sinks.append(text[4:])
    stack = list(sinks)
    while stack:
        net = stack.pop()
        net = routed.alias.get(net, net)
        if net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        if name in live:
            continue
        live.add(name)
        if routed.is_leaf_cell(name):
            continue
        for p, n in routed.inputs(name):
            stack.append(n)
    dead = []
    stack = [routed.instances[name][1].get(pin) for name, pin in replaced]
    while stack:
        net = stack.pop()
        if net is None or net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        if name in live or routed.is_leaf_cell(name) or name in dead:
            continue
        dead.append(name)
        for p, n in routed.inputs(name):
            stack.append(n)

    # Registers that share a clock with the new ones, for their tree leaf
    clocks = {}
    for name in added:
        clock = dict(new.inputs(name)).get("CLK")
        if clock is not None:
            clocks[new.value(clock)] = []
    for name, (cell, pins) in sorted(routed.instances.items()):
        if routed.cells[cell]["sequential"] and "CLK" in pins and cell.startswith("SDFH"):
            value = routed.value(pins["CLK"])
            if value in clocks:
                clocks[value].append(name)

    with open(arguments.edits, "w") as handle:
        handle.write("# generated by flow/eco/netlist_diff.py\n")
        for name in added:
            clock = dict(new.inputs(name)).get("CLK")
            if clock is None or not clocks.get(new.value(clock)):
                sys.exit(f"netlist_diff: no scan flop shares the clock of {name}")
        for name in sorted(gates):
            cell, pins = gates[name]
            handle.write(f"gate\t{name}\t{cell}\n")
            for pin, net in sorted(pins.items()):
                if new.direction(cell, pin) == "output":
                    handle.write(f"pin\t{name}\t{pin}\tnew {net}\n")
                else:
                    handle.write(f"pin\t{name}\t{pin}\t{source(net)}\n")
        for name in added:
            cell, pins = new.instances[name]
            handle.write(f"register\t{name}\t{cell}\n")
            for pin, net in sorted(pins.items()):
                if new.direction(cell, pin) == "output":
                    handle.write(f"pin\t{name}\t{pin}\tnew {net}\n")
                else:
                    handle.write(f"pin\t{name}\t{pin}\t{source(net)}\n")
        for value, names in clocks.items():
            for name in names:
                handle.write(f"sink\t{name}\t{sorted(clocks).index(value)}\n")
        for name in added:
            clock = dict(new.inputs(name)).get("CLK")
            handle.write(f"clock\t{name}\t{sorted(clocks).index(new.value(clock))}\n")
        for name, pin, net in reconnect:
            handle.write(f"reconnect\t{name}\t{pin}\t{source(net)}\n")
        for name in sorted(dead):
            handle.write(f"remove\t{name}\t{routed.instances[name][0]}\n")
    print(f"netlist_diff: {len(gates)} new gates, {len(added)} new registers, "
          f"{len(reconnect)} changed pins, {len(dead)} cells to remove")


if __name__ == "__main__":
    main()
