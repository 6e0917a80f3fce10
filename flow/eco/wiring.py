#!/usr/bin/env python3
# ============================================================================
# wiring.py  Splice and check of the changed nets' wiring in DEF
# ============================================================================

import argparse
import collections
import re
import sys

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Layers that the change must leave exactly as they are
HELD_LAYERS = {"M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"}
ROUTE_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"}


def fail(message):
    print(f"FAIL  eco_wiring  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    """Header lines and sections of a DEF, each section as its list of lines."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = []
    sections = collections.OrderedDict()
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(" ", 1)[0]
        if word in SECTIONS:
            end = lines.index(f"END {word}", index)
            sections[word] = lines[index:end + 1]
            index = end + 1
            continue
        header.append(line)
        index += 1
    return header, sections


def items(section):
    """Statements of a section, from '- NAME' to the closing ';'."""
    found = []
    current = None
    for line in section[1:-1]:
        if current is None:
            if not line.lstrip().startswith("- "):
                fail(f"line outside a statement: {line.strip()[:80]}")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        fail("a statement of the section has no end")
    return found


def item_name(lines):
    return lines[0].split()[1]


class Net:
    """Pins, options and wiring statements of one net."""

    def __init__(self, lines):
        self.lines = lines
        tokens = " ".join(lines).split()
        if tokens[0] != "-" or tokens[-1] != ";":
            fail(f"net not understood: {' '.join(tokens[:6])}")
        self.name = tokens[1]
        tokens = tokens[2:-1]
        self.pins = []
        while tokens and tokens[0] == "(":
            close = tokens.index(")")
            self.pins.append(" ".join(tokens[1:close]))
            tokens = tokens[close + 1:]
        self.options = []
        self.statements = []
        for option in " ".join(tokens).split("+ ")[1:]:
            words = option.split()
            if words and words[0] in WIRING:
                for statement in " ".join(words[1:]).split(" NEW "):
                    self.statements.append(f"{words[0]} {statement.strip()}")
            else:
                self.options.append(" ".join(words))


def nets_of(sections):
    return {item_name(lines): Net(lines) for lines in items(sections["NETS"])}


def via_layers(tech_lef, sections):
    """Layers of every via that wiring can name: the technology's and the DEF's own."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
    for lines in items(sections["VIAS"]):
        text = " ".join(lines)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            found = set(match.groups())
        else:
            found = set(re.findall(r"\+ RECT (\S+)", text))
        layers[item_name(lines)] = found
    return layers


def drawn_layers(statement, vias):
    """Layers that a statement draws on: its wire's metal and its vias' cuts."""
    words = statement.split()
    found = set()
    if words.count("(") >= 2:
        found.add(words[1])
    for word in words[2:]:
        if word in vias:
            found |= {layer for layer in vias[word] if layer.startswith("V")}
    return found


def layer_widths(tech_lef, units):
    """Default wire width of each routing layer, in the DEF's units."""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
    return widths


def statement_box(statement, widths, vias):
    """Layer and box of a plain wire or patch statement; None for vias and the rest."""
    words = statement.split()
    if any(word in vias for word in words) or words[1] not in widths:
        return None
    numbers = [word for word in words[2:] if word not in ("(", ")")]
    if "RECT" in words:
        x, y = int(numbers[0]), int(numbers[1])
        left, bottom, right, top = (int(value) for value in numbers[3:7])
        return words[1], [x + left, y + bottom, x + right, y + top]
    if len(numbers) != 4 or not all(re.fullmatch(r"-?\d+|\*", value) for value in numbers):
        return None
    x0, y0 = int(numbers[0]), int(numbers[1])
    x1 = x0 if numbers[2] == "*" else int(numbers[2])
    y1 = y0 if numbers[3] == "*" else int(numbers[3])
    half = widths[words[1]] // 2
    return words[1], [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]


def inside(shape, layer, box):
    if shape is None or shape[0] != layer:
        return False
    left, bottom, right, top = shape[1]
    return left >= box[0] and bottom >= box[1] and right <= box[2] and top <= box[3]


def statement_layers(statement, vias):
    words = statement.split()
    found = {words[1]}
    for word in words[2:]:
        if word in vias:
            found |= vias[word]
    return found


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(arguments):
    changed = read_names(arguments.nets)
    joins = {}
    taps = {}
    with open(arguments.joins) as handle:
        for line in handle.read().split("\n"):
            if line:
                join, name, layer, box = line.split("\t")
                joins[name] = join
                taps[name] = (layer, [int(value) for value in box.split()])
    _, routed_sections = read_def(arguments.routed)
    routed = {name: net for name, net in nets_of(routed_sections).items() if name in changed or name in joins.values()}
    with open(arguments.edit) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.split(" ", 1)[0] == "NETS")
    end = lines.index("END NETS", start)
    _, edit_sections = read_def(arguments.edit)
    vias = via_layers(arguments.tech_lef, edit_sections)
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    widths = layer_widths(arguments.tech_lef, units)

    # A net routed whole takes its block from the route. A joined net keeps
    # its block and gains the wiring of its join.
    body = []
    spliced = 0
    for item in items(lines[start:end + 1]):
        net = Net(item)
        if net.name not in changed:
            body.extend(item)
            continue
        source = joins.get(net.name, net.name)
        if source not in routed:
            fail(f"changed net {net.name} has no wiring in the routed DEF")
        new = routed[source]
        if source == net.name and (sorted(new.pins) != sorted(net.pins) or new.options != net.options):
            fail(f"changed net {net.name} has other pins or options in the routed DEF")
        # A net left with its driver alone has nothing to route
        if not new.statements and len(new.pins) > 1:
            fail(f"changed net {net.name} has no wiring in the routed DEF")
        for statement in new.statements:
            layers = statement_layers(statement, vias)
            if not layers <= ROUTE_LAYERS:
                fail(f"changed net {net.name} has wiring on {' '.join(sorted(layers - ROUTE_LAYERS))}")
        if source == net.name:
            body.extend(new.lines)
        else:
            if not net.statements:
                fail(f"joined net {net.name} has no wiring of its own")
            # Shapes of the join that lie on the tapped segment repeat it
            layer, box = taps[net.name]
            kept = [statement for statement in new.statements
                    if not inside(statement_box(statement, widths, vias), layer, box)]
            body.extend(item[:-1] + [item[-1].rstrip().rstrip(";").rstrip()])
            body.extend("      NEW " + statement.split(" ", 1)[1] for statement in kept)
            body[-1] += " ;"
        spliced += 1
    if spliced != len(changed):
        fail(f"{spliced} of {len(changed)} changed nets found in {arguments.edit}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"eco_wiring: wiring of {spliced} changed nets spliced into {arguments.out}, {len(joins)} of them joined")


# ----------------------------------------------------------------------------
# Check against the base
# ----------------------------------------------------------------------------

def check(arguments):
    changed = read_names(arguments.nets)
    with open(arguments.nets) as handle:
        extended = {line.split("\t")[0] for line in handle.read().split("\n") if "\textended" in line}
    base_header, base_sections = read_def(arguments.base)
    final_header, final_sections = read_def(arguments.final)
    vias = via_layers(arguments.tech_lef, base_sections)
    failures = []
    report = []

    # Cells, ports, supply wiring, blockages, vias and the rest
    if base_header != final_header:
        failures.append("header lines (rows, tracks, die) differ")
    for section in sorted(set(base_sections) | set(final_sections)):
        if section == "NETS":
            continue
        if section not in base_sections or section not in final_sections:
            failures.append(f"section {section} is only in one DEF")
            continue
        if section == "COMPONENTS":
            base_cells = cells(base_sections[section])
            final_cells = cells(final_sections[section])
            added = sorted(set(final_cells) - set(base_cells))
            removed = sorted(set(base_cells) - set(final_cells))
            kept = set(base_cells) & set(final_cells)
            altered = sorted(name for name in kept if base_cells[name] != final_cells[name])
            report.append(f"{'cells':<24}{len(final_cells):>10}")
            report.append(f"{'cells_added':<24}{len(added):>10}")
            report.append(f"{'cells_removed':<24}{len(removed):>10}")
            report.append(f"{'cells_moved_or_resized':<24}{len(altered):>10}")
            for kind, names in (("added", added), ("removed", removed), ("moved or resized", altered)):
                if names:
                    failures.append(f"{len(names)} cells {kind}, first {names[0]}")
        elif section == "GROUPS":
            if groups(base_sections[section]) != groups(final_sections[section]):
                failures.append("section GROUPS differs")
        elif base_sections[section] != final_sections[section]:
            failures.append(f"section {section} differs")

    # Nets: held ones exactly, changed ones above M5 exactly
    base_nets = nets_of(base_sections)
    final_nets = nets_of(final_sections)
    for name in sorted(set(base_nets) - set(final_nets)):
        failures.append(f"net {name} is gone")
    for name in sorted(set(final_nets) - set(base_nets) - changed):
        failures.append(f"net {name} is new but not a changed net")
    for name in sorted(changed - set(final_nets)):
        failures.append(f"changed net {name} is not in the final DEF")

    layer_changes = collections.Counter()
    rerouted = 0
    upper = 0
    for name, net in sorted(final_nets.items()):
        base = base_nets.get(name)
        if name not in changed:
            if base is not None and base.lines != net.lines:
                failures.append(f"net {name} is not a changed net but its pins or wiring differ")
            continue
        before = collections.Counter(base.statements if base else [])
        after = collections.Counter(net.statements)
        if before != after:
            rerouted += 1
        held_before = collections.Counter({key: count for key, count in before.items()
                                           if statement_layers(key, vias) & HELD_LAYERS})
        held_after = collections.Counter({key: count for key, count in after.items()
                                          if statement_layers(key, vias) & HELD_LAYERS})
        upper += sum(held_before.values())
        if name in extended and before - after:
            failures.append(f"joined net {name} lost some of its wiring")
        if held_before != held_after:
            failures.append(f"changed net {name} has other wiring on M6 to M9 or V5 to V8")
        for statement in (before - after) + (after - before):
            for layer in drawn_layers(statement, vias):
                layer_changes[layer] += 1

    report.append(f"{'changed_nets':<24}{len(changed):>10}")
    report.append(f"{'nets_rerouted':<24}{rerouted:>10}")
    report.append(f"{'joined_nets':<24}{len(extended):>10}")
    report.append(f"{'held_statements_kept':<24}{upper:>10}")
    layers = " ".join(f"{layer}:{layer_changes[layer]}" for layer in sorted(layer_changes)) or "none"
    report.append(f"{'layers_changed':<24}{layers}")
    held = sorted({layer for layer, count in layer_changes.items() if count} & HELD_LAYERS)
    if held:
        failures.append(f"wiring changed on {' '.join(held)}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        for failure in failures:
            handle.write(f"FAIL  {failure}\n")
    print("\n".join(report))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  eco_wiring  {failure}")
        sys.exit(1)
    print(f"PASS  eco_wiring  cells, ports, supply and {len(final_nets) - len(changed)} held nets as in the base, "
          f"{len(changed)} changed nets kept their wiring on M6 to M9, {len(extended)} joined nets all of theirs")


def cells(section):
    return {item_name(lines): " ".join(" ".join(lines).split()) for lines in items(section)}


# A database read from DEF writes the members of a group in reverse order,
# so groups are compared as sets
def groups(section):
    found = {}
    for lines in items(section):
        tokens = " ".join(lines).split()[1:-1]
        split = tokens.index("+") if "+" in tokens else len(tokens)
        found[tokens[0]] = (sorted(tokens[1:split]), tokens[split:])
    return found


def read_names(path):
    with open(path) as handle:
        return {line.split("\t")[0] for line in handle.read().split("\n") if line}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--edit", required=True)
splice_parser.add_argument("--routed", required=True)
splice_parser.add_argument("--nets", required=True)
splice_parser.add_argument("--joins", required=True)
splice_parser.add_argument("--tech-lef", required=True)
splice_parser.add_argument("--out", required=True)
splice_parser.set_defaults(run=splice)

check_parser = commands.add_parser("check")
check_parser.add_argument("--base", required=True)
check_parser.add_argument("--final", required=True)
check_parser.add_argument("--nets", required=True)
check_parser.add_argument("--tech-lef", required=True)
check_parser.add_argument("--report", required=True)
check_parser.set_defaults(run=check)

arguments = parser.parse_args()
arguments.run(arguments)
