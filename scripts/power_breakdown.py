#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  Sign-off power of each level by class and unit
# =============================================================================

import argparse
import gzip
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.01
SRAM_ENABLE = 'ce_in'
CLASSES = ['SRAM Liberty', 'SRAM adders', 'Flops', 'Clock gates', 'Clock buffers', 'Repair buffers', 'Other cells']
LAYOUT_ROW = '(added by layout)'
MODULE_ROW = '(level module)'


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def read_text(path):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


# -----------------------------------------------------------------------------
# Liberty: pin directions, clock pins and cell kinds
# -----------------------------------------------------------------------------
GROUP_HEAD = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in read_text(path).splitlines():
            opens = line.count('{')
            closes = line.count('}')
            head = GROUP_HEAD.match(line) if opens else None
            if head:
                kind, name = head.group(1), head.group(2).strip()
                if kind == 'cell':
                    cells[name] = {'pins': {}, 'icg': False, 'state': False}
                if kind in ('ff', 'latch', 'ff_bank', 'latch_bank') and stack and stack[-1][0] == 'cell':
                    cells[stack[-1][1]]['state'] = True
                stack.append((kind, name))
                opens -= 1
            stack.extend([('', '')] * opens)
            if not head and not closes:
                attribute = ATTRIBUTE.match(line)
                cell = next((name for kind, name in stack if kind == 'cell'), None)
                if attribute and cell:
                    record_attribute(cells[cell], stack, *attribute.groups())
            if closes > len(stack):
                fail(f'unbalanced braces in {path}')
            del stack[len(stack) - closes:]
    return cells


def record_attribute(cell, stack, key, value):
    kind, name = stack[-1]
    if kind == 'cell' and key == 'clock_gating_integrated_cell':
        cell['icg'] = True
    top_pin = kind in ('pin', 'bus') and len(stack) >= 2 and stack[-2][0] == 'cell'
    if not top_pin or key not in ('direction', 'clock', 'function', 'clock_gate_enable_pin'):
        return
    pin = cell['pins'].setdefault(name, {'direction': None, 'clock': False, 'function': None, 'enable': False})
    if key == 'direction':
        pin['direction'] = value
    elif key == 'clock':
        pin['clock'] = value == 'true'
    elif key == 'function':
        pin['function'] = value.replace(' ', '')
    else:
        pin['enable'] = value == 'true'


def cell_kind(cell):
    if cell['icg']:
        return 'gate'
    if cell['state']:
        return 'flop'
    inputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'input']
    outputs = [pin for pin in cell['pins'].values() if pin['direction'] == 'output']
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0]['function'] or ''
        if function.strip('()') in (inputs[0], f'!{inputs[0]}'):
            return 'buffer'
    return 'logic'


# -----------------------------------------------------------------------------
# Flat netlist: instances, pin nets and assigns
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)')
DECLARATION = ('input', 'output', 'inout', 'wire', 'supply0', 'supply1')


def net_name(text):
    return re.sub(r'\s+', '', text.strip()).replace('\\', '')


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    instances = {}
    aliases = {}
    module = None
    modules = 0
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
            module = None
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == 'module':
            modules += 1
            if modules > 1:
                fail(f'{path}: more than one module, the netlist is not flat')
            module = statement.split()[1].split('(')[0]
            continue
        if module is None:
            fail(f'{path}: statement outside a module: {statement[:80]}')
        if word in DECLARATION:
            continue
        if word == 'assign':
            left, equals, right = statement[len('assign'):].partition('=')
            if not equals:
                fail(f'{path}: unparsed assign: {statement[:80]}')
            aliases[net_name(left)] = net_name(right)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f'{path}: unparsed statement: {statement[:80]}')
        cell, name, body = match.group(1).lstrip('\\'), match.group(2).lstrip('\\'), match.group(3)
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(body):
            if body[consumed:connection.start()].strip():
                break
            consumed = connection.end()
            value = connection.group(2).strip()
            nets = [net_name(bit) for bit in value.strip('{}').split(',')] if value.startswith('{') else [net_name(value)]
            pins[connection.group(1)] = [net for net in nets if net]
        if body[consumed:].strip():
            fail(f'{path}: unparsed connections of {name}: {body[consumed:consumed + 80].strip()}')
        if name in instances:
            fail(f'{path}: instance {name} twice')
        instances[name] = (cell, pins)
    if not instances:
        fail(f'{path}: no instances')
    return instances, aliases


# -----------------------------------------------------------------------------
# Sign-off outputs: power table, report, activity, configuration
# -----------------------------------------------------------------------------
POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_power_table(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split('\t') != POWER_HEADER:
        fail(f'{path}: header is not {" ".join(POWER_HEADER)}')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path} line {number}: {len(fields)} fields')
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f'{path} line {number}: unparsed figure: {line[:100]}')
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f'{path} line {number}: total is not internal + switching + leakage')
        if fields[0] in rows:
            fail(f'{path} line {number}: instance {fields[0]} twice')
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = report['figures']
        power = report['checks']['power']
    except (ValueError, KeyError, TypeError) as error:
        fail(f'{path}: no power figures ({error})')
    if 'power' in report.get('not_run', []):
        fail(f'{path}: the power check did not run')
    names = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
             'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f'{path}: no figure {", ".join(missing)}')
    total = next((item['text'] for item in power.get('items', []) if item.get('name') == 'total'), None)
    if total is None:
        fail(f'{path}: power check without its total item')
    return {'figures': figures, 'total': total, 'status': power.get('status'), 'notes': power.get('notes', []),
            'name': report.get('name')}


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    duties = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f'{path} line {number}: unparsed activity: {line[:100]}')
            duties[re.sub(r'\\(.)', r'\1', match.group(1))] = (rate, duty)
            continue
        # The table ends with the sign-off's loop that applies it.
        if line.startswith('foreach {objects setter}') and duties:
            break
        fail(f'{path} line {number}: unparsed line: {line[:100]}')
    else:
        fail(f'{path}: no annotation loop after the activity table')
    return duties


def read_libraries(path):
    match = re.search(r'^set ::so::libs \[list (.*)\]$', read_text(path), re.M)
    if not match:
        fail(f'{path}: no list of Liberty files')
    return re.findall(r'"([^"]+)"', match.group(1))


def read_configuration(path):
    try:
        with open(path, 'rb') as handle:
            configuration = tomllib.load(handle)
        included = configuration.get('include')
        if included:
            with open(included, 'rb') as handle:
                for key, value in tomllib.load(handle).items():
                    configuration.setdefault(key, value)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f'configuration {path}: {error}')
    entries = configuration.get('macro', [])
    srams = {macro['name'] for macro in entries if 'lib' not in macro}
    partitions = {macro['name'] for macro in entries if 'lib' in macro}
    adders = configuration.get('power', {}).get('macro_mw', {})
    return srams, partitions, adders


# -----------------------------------------------------------------------------
# Connectivity: clock network and the unit each logic cell feeds
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, instances, aliases, library):
        self.instances = instances
        self.aliases = aliases
        self.library = library
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if self.direction(cell, pin) == 'output':
                    for net in nets:
                        self.driver[net] = name
        self.roots = {}
        self.clock_cells = set()
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if library[cell]['pins'].get(pin, {}).get('clock'):
                    for net in nets:
                        self.root(net)

        # A tree buffer that the clock stage left without a sink is on the
        # clock all the same, since its input net is a tree net.
        self.sinkless = set()
        grown = True
        while grown:
            grown = False
            for name, (cell, pins) in instances.items():
                if name in self.clock_cells or cell_kind(library[cell]) != 'buffer':
                    continue
                if any(self.driver.get(net) in self.clock_cells for net in self.input_nets(name)):
                    self.clock_cells.add(name)
                    self.sinkless.add(name)
                    grown = True

    def direction(self, cell, pin):
        return self.library[cell]['pins'].get(pin, {}).get('direction')

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def input_nets(self, name):
        cell, pins = self.instances[name]
        return [self.resolve(net) for pin, nets in pins.items() if self.direction(cell, pin) == 'input' for net in nets]

    # Walk from a clock net to its gate or source, marking every cell on the way.
    def root(self, net):
        path = []
        while True:
            net = self.resolve(net)
            if net in self.roots:
                found = self.roots[net]
                break
            name = self.driver.get(net)
            if name is None:
                found = ('port', net)
                break
            if net in path:
                fail(f'clock net {net} drives itself through buffers')
            self.clock_cells.add(name)
            path.append(net)
            kind = cell_kind(self.library[self.instances[name][0]])
            if kind == 'gate':
                found = ('gate', name)
                break
            if kind != 'buffer':
                found = ('logic', name)
                break
            inputs = self.input_nets(name)
            if not inputs:
                fail(f'clock buffer {name} has no input net')
            net = inputs[0]
        for step in path:
            self.roots[step] = found
        return found

    def clock_pin_root(self, name):
        cell, pins = self.instances[name]
        for pin, nets in pins.items():
            if self.library[cell]['pins'].get(pin, {}).get('clock') and nets:
                return self.root(nets[0])
        return None

    def output_root(self, name):
        cell, pins = self.instances[name]
        for pin, nets in pins.items():
            if self.direction(cell, pin) == 'output' and nets and self.resolve(nets[0]) in self.roots:
                return self.roots[self.resolve(nets[0])]
        return None

    # Logic named only by synthesis joins the unit of the nearest register, gate
    # or SRAM that it feeds. Cells added by layout pass the search on but keep
    # their own row.
    def units(self, synthesized):
        unit = {}
        passed = set()
        frontier = []
        for name in sorted(self.instances):
            if name not in synthesized:
                continue
            if '.' in name:
                unit[name] = name.split('.', 1)[0]
            elif cell_kind(self.library[self.instances[name][0]]) in ('flop', 'gate'):
                unit[name] = MODULE_ROW
            else:
                continue
            frontier.append((name, unit[name]))
        while frontier:
            following = []
            for name, owner in frontier:
                for net in self.input_nets(name):
                    driver = self.driver.get(net)
                    if driver is None or driver in unit or driver in passed:
                        continue
                    if driver in synthesized:
                        unit[driver] = owner
                    else:
                        passed.add(driver)
                    following.append((driver, owner))
            frontier = following
        for name in self.instances:
            if name not in synthesized:
                unit[name] = LAYOUT_ROW
            else:
                unit.setdefault(name, MODULE_ROW)
        return unit


# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------
def close(value, reference):
    return abs(value - reference) <= TOLERANCE_MW


def enable_pin(library, cell):
    pins = [name for name, pin in library[cell]['pins'].items() if pin['enable']]
    if len(pins) != 1:
        fail(f'clock gate {cell} has {len(pins)} enable pins in its Liberty')
    return pins[0]


def new_unit():
    return {'cells': 0, 'flops': 0, 'gated': 0, 'changes': 0.0, 'flop_mw': 0.0, 'mw': 0.0}


def new_gate():
    return {'flops': 0, 'flop_mw': 0.0, 'buffers': 0, 'buffer_mw': 0.0}


def flop_changes(netlist, duties, name, period_ns):
    cell, pins = netlist.instances[name]
    outputs = [pin for pin in pins if netlist.direction(cell, pin) == 'output']
    if not outputs or f'{name}.{outputs[0]}' not in duties:
        fail(f'no activity for the output of flop {name}')
    return duties[f'{name}.{outputs[0]}'][0] * period_ns * 1e-9


def analyse(level, build, configuration, blocks, period_ns):
    level_dir = os.path.join(build, 'signoff', level)
    report = read_report(os.path.join(level_dir, 'report.json'))
    rows = read_power_table(os.path.join(level_dir, 'power', 'instances.tsv'))
    library = read_liberty(read_libraries(os.path.join(level_dir, 'power', 'power.tcl')))
    duties = read_activity(os.path.join(level_dir, 'activity', 'activity.tcl'))
    instances, aliases = read_netlist(os.path.join(build, level, '6_final.v'))
    synthesized, _ = read_netlist(os.path.join(build, level, '1_synth.v'))
    sram_cells, partition_cells, adders = read_configuration(configuration)

    # Netlist against the power table
    for name, (cell, pins) in instances.items():
        if cell not in library:
            fail(f'{level}: cell {cell} of {name} has no Liberty view')
        unknown = [pin for pin in pins if pin not in library[cell]['pins']]
        if unknown:
            fail(f'{level}: pins {", ".join(unknown)} of {name} are missing from the Liberty of {cell}')
        if name not in rows:
            fail(f'{level}: {name} has no line in the power table')
        if rows[name][0] != cell:
            fail(f'{level}: {name} is {cell} in the netlist and {rows[name][0]} in the power table')
    for name, (cell, internal, switching, leakage) in rows.items():
        if name not in instances and internal + switching + leakage != 0:
            fail(f'{level}: {name} ({cell}) has power but is not in the final netlist')

    netlist = Netlist(instances, aliases, library)
    owners = netlist.units(synthesized)

    # Classes, units and gates
    classes = {name: {'cells': 0, 'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0} for name in CLASSES}
    units = {}
    gates = {}
    srams = []
    partitions = []
    leakage = {'SRAM': 0.0, 'standard cells': 0.0}
    logic_on_clock = []
    for name in sorted(instances):
        cell = instances[name][0]
        _, internal, switching, leak = rows[name]
        total = internal + switching + leak
        if cell in partition_cells and cell not in blocks:
            fail(f'{level}: partition {name} ({cell}) needs the level {cell} read before it')
        if cell in blocks:
            if total != 0:
                fail(f'{level}: partition {name} has power of its own in the power table')
            partitions.append((name, cell))
            continue
        kind = cell_kind(library[cell])
        unit = units.setdefault(owners[name], new_unit())
        unit['cells'] += 1
        unit['mw'] += total
        if cell in sram_cells:
            line = 'SRAM Liberty'
            root = netlist.clock_pin_root(name)
            if f'{name}.{SRAM_ENABLE}' not in duties:
                fail(f'{level}: no activity for {name}.{SRAM_ENABLE}')
            srams.append({'name': name, 'cell': cell, 'mw': total, 'adder': float(adders.get(cell, 0.0)),
                          'duty': duties[f'{name}.{SRAM_ENABLE}'][1],
                          'gate': root[1] if root and root[0] == 'gate' else None})
            leakage['SRAM'] += leak
        elif kind == 'flop':
            line = 'Flops'
            root = netlist.clock_pin_root(name)
            unit['flops'] += 1
            unit['flop_mw'] += total
            unit['changes'] += flop_changes(netlist, duties, name, period_ns)
            if root and root[0] == 'gate':
                unit['gated'] += 1
                gate = gates.setdefault(root[1], new_gate())
                gate['flops'] += 1
                gate['flop_mw'] += total
        elif kind == 'gate':
            line = 'Clock gates'
            gates.setdefault(name, new_gate())
        elif name in netlist.clock_cells:
            line = 'Clock buffers'
            if kind != 'buffer':
                logic_on_clock.append(name)
            root = netlist.output_root(name)
            if root and root[0] == 'gate':
                gate = gates.setdefault(root[1], new_gate())
                gate['buffers'] += 1
                gate['buffer_mw'] += total
        elif kind == 'buffer' and name not in synthesized:
            line = 'Repair buffers'
        else:
            line = 'Other cells'
        if line != 'SRAM Liberty':
            leakage['standard cells'] += leak
        entry = classes[line]
        entry['cells'] += 1
        entry['internal'] += internal
        entry['switching'] += switching
        entry['leakage'] += leak
        entry['total'] += total

    # Adders from the configuration, partition copies at their own runs
    classes['SRAM adders']['cells'] = len(srams)
    classes['SRAM adders']['total'] = sum(sram['adder'] for sram in srams)
    block_mw = {name: blocks[cell]['power_mw'] for name, cell in partitions}
    for gate in gates:
        if f'{gate}.{enable_pin(library, instances[gate][0])}' not in duties:
            fail(f'{level}: no activity for the enable of {gate}')

    return {'level': level, 'report': report, 'classes': classes, 'units': units, 'gates': gates, 'srams': srams,
            'partitions': partitions, 'block_mw': block_mw, 'blocks': blocks, 'leakage': leakage,
            'logic_on_clock': logic_on_clock, 'duties': duties, 'library': library, 'instances': instances,
            'rows': rows, 'sinkless': sorted(netlist.sinkless)}


# -----------------------------------------------------------------------------
# Sums against the sign-off figures
# -----------------------------------------------------------------------------
def check_sums(result):
    level = result['level']
    figures = result['report']['figures']
    classes = result['classes']
    cells = [row for name, row in result['rows'].items() if name in result['instances']]
    copies = sum(result['block_mw'].values())
    adders = classes['SRAM adders']['total']
    leakage = sum(row[3] for row in cells)
    dynamic = sum(entry['internal'] + entry['switching'] for entry in classes.values())
    checks = [
        ('internal_power_mw', sum(row[1] for row in cells)),
        ('switching_power_mw', sum(row[2] for row in cells)),
        ('leakage_power_mw', leakage),
        ('power_mw', dynamic + leakage + adders + copies),
        ('power_mw', sum(unit['mw'] for unit in result['units'].values()) + adders + copies),
        ('clock_power_mw', classes['Clock gates']['total'] + classes['Clock buffers']['total']),
        ('sequential_power_mw', classes['Flops']['total']),
        ('combinational_power_mw', classes['Repair buffers']['total'] + classes['Other cells']['total']),
        ('macro_power_mw', classes['SRAM Liberty']['total'] + adders + copies),
    ]
    labels = ['lines of the power table', 'lines of the power table', 'lines of the power table', 'classes', 'units',
              'clock gates and buffers', 'flops', 'repair buffers and other cells', 'SRAMs, adders and partitions']
    for (name, value), label in zip(checks, labels):
        if not close(value, figures[name]):
            fail(f'{level}: the {label} give {value:.3f} mW against {name} of {figures[name]:.3f} mW')


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def write_classes(result):
    figures = result['report']['figures']
    classes = result['classes']
    total = figures['power_mw']
    print('Power by class. Class lines hold internal and switching power only, and the leakage of every class')
    print('is the line below them, so the lines sum exactly to the sign-off figure.')
    print(f'{"Class":<36}{"Cells":>8}{"Internal mW":>13}{"Switching mW":>14}{"mW":>10}{"Share":>8}')
    for name in CLASSES:
        entry = classes[name]
        if name == 'SRAM adders':
            print(f'{name:<36}{entry["cells"]:>8,}{"":>27}{entry["total"]:>10.3f}{100 * entry["total"] / total:>7.1f}%')
            continue
        mw = entry['internal'] + entry['switching']
        print(f'{name:<36}{entry["cells"]:>8,}{entry["internal"]:>13.3f}{entry["switching"]:>14.3f}{mw:>10.3f}'
              f'{100 * mw / total:>7.1f}%')
    leakage = sum(entry['leakage'] for entry in classes.values())
    print(f'{"Leakage, every class":<36}{"":>35}{leakage:>10.3f}{100 * leakage / total:>7.1f}%')
    for name, cell in result['partitions']:
        mw = result['block_mw'][name]
        print(f'{name + ", " + cell + " at its own run":<36}{"":>35}{mw:>10.3f}{100 * mw / total:>7.1f}%')
    print(f'{"Sum, sign-off power_mw":<36}{"":>35}{total:>10.3f}')
    print(f'Leakage is {result["leakage"]["SRAM"]:.3f} mW in the SRAMs and {result["leakage"]["standard cells"]:.3f} mW '
          f'in standard cells.')
    print(f'Sign-off groups (with leakage): clock {figures["clock_power_mw"]:.3f} mW (gates and clock buffers), '
          f'sequential {figures["sequential_power_mw"]:.3f} mW (flops),')
    print(f'combinational {figures["combinational_power_mw"]:.3f} mW (repair buffers and other cells), '
          f'macro {figures["macro_power_mw"]:.3f} mW (SRAMs, adders and partition copies).')
    if result['logic_on_clock']:
        print(f'Logic cells that drive clock nets, counted as clock buffers: {", ".join(result["logic_on_clock"])}')
    print()


def unit_row(name, unit):
    changes = 100 * unit['changes'] / unit['flops'] if unit['flops'] else 0.0
    mw = f'{unit["mw"]:>10.3f}' if 'mw' in unit else ''
    return (f'{name:<36}{unit["cells"]:>8,}{unit["flops"]:>8,}{unit["gated"]:>8,}{changes:>9.1f}%'
            f'{unit["flop_mw"]:>10.3f}{mw}')


def write_units(result):
    units = result['units']
    print('Power by unit, leakage included. A unit is the first level of the instance name. Logic that synthesis')
    print('left without a unit name joins the unit of the nearest flop, gate or SRAM that it feeds. Changes is')
    print('the mean share of cycles in which a flop output changes.')
    print(f'{"Unit":<36}{"Cells":>8}{"Flops":>8}{"Gated":>8}{"Changes":>10}{"Flop mW":>10}{"mW":>10}')
    names = sorted(name for name in units if not name.startswith('('))
    names += [name for name in (MODULE_ROW, LAYOUT_ROW) if name in units]
    for name in names:
        print(unit_row(name, units[name]))
    adders = result['classes']['SRAM adders']['total']
    if adders:
        print(f'{"(SRAM adders)":<36}{"":>44}{adders:>10.3f}')
    summed = {key: sum(unit[key] for unit in units.values()) for key in new_unit()}
    summed['mw'] += adders
    if not result['partitions']:
        print(unit_row('Sum', summed))
        print()
        return
    print(unit_row('Sum, own cells', summed))
    for name, cell in result['partitions']:
        inner = dict(result['blocks'][cell], mw=result['block_mw'][name])
        print(unit_row(f'{name}, {cell} at its own run', inner))
        for key in summed:
            summed[key] += inner[key]
    print(unit_row('Sum, block', summed))
    print()


def write_gates(result):
    gates = result['gates']
    flops = sum(unit['flops'] for unit in result['units'].values())
    gated = sum(unit['gated'] for unit in result['units'].values())
    share = 100 * gated / flops if flops else 0.0
    print(f'Clock gating: {len(gates)} gates, {gated:,} of the level\'s {flops:,} flops behind one ({share:.1f}%).')
    if result['sinkless']:
        sinkless_mw = sum(sum(result['rows'][name][1:]) for name in result['sinkless'])
        print(f'Clock buffers without a sink: {len(result["sinkless"])}, {sinkless_mw:.3f} mW '
              f'({", ".join(result["sinkless"])}).')
    if not gates:
        print()
        return
    print('Duty is the fraction of the workload with the enable at 1. Buffers are the clock buffers below the gate.')
    print(f'{"Gate":<36}{"Flops":>8}{"Flop mW":>10}{"Buffers":>9}{"Buffer mW":>11}{"Gate mW":>9}{"Duty":>8}')
    for name in sorted(gates):
        gate = gates[name]
        _, internal, switching, leak = result['rows'][name]
        duty = result['duties'][f'{name}.{enable_pin(result["library"], result["instances"][name][0])}'][1]
        print(f'{name:<36}{gate["flops"]:>8,}{gate["flop_mw"]:>10.3f}{gate["buffers"]:>9}{gate["buffer_mw"]:>11.3f}'
              f'{internal + switching + leak:>9.3f}{duty:>8.4f}')
    print()


def write_srams(result, period_ns):
    if not result['srams']:
        return
    workload = result['report']['figures'].get('workload_ns')
    if not isinstance(workload, (int, float)) or workload <= 0:
        fail(f'{result["level"]}: no workload_ns figure for the SRAM access cycles')
    cycles = workload / period_ns
    print(f'SRAM access: duty of {SRAM_ENABLE} over the workload of {cycles:,.0f} cycles at {period_ns} ns. '
          f'Liberty power includes leakage.')
    print(f'{"SRAM":<36}{"Cell":<18}{"Duty":>8}{"Cycles":>9}{"Liberty mW":>12}{"Adder mW":>10}  Clock gate')
    for sram in result['srams']:
        print(f'{sram["name"]:<36}{sram["cell"]:<18}{sram["duty"]:>8.4f}{sram["duty"] * cycles:>9,.0f}'
              f'{sram["mw"]:>12.3f}{sram["adder"]:>10.3f}  {sram["gate"] or "none"}')
    print()


def write_block(result):
    if not result['partitions']:
        return
    figures = result['report']['figures']
    sram = sum(sram['mw'] for sram in result['srams'])
    own = sum(unit['mw'] for unit in result['units'].values()) - sram
    adders = result['classes']['SRAM adders']['total']
    copies = [result['block_mw'][name] for name, _ in result['partitions']]
    print(f'Block: power_mw {figures["power_mw"]:.3f} mW = own standard cells {own:.3f} + SRAM Liberty {sram:.3f} '
          f'+ SRAM adders {adders:.3f}')
    print(f'  + {len(copies)} partition copies {sum(copies):.3f} ({" + ".join(f"{mw:.3f}" for mw in copies)}).')
    cells = {cell for _, cell in result['partitions']}
    for note in result['report']['notes']:
        if any(cell in note for cell in cells):
            print(f'Sign-off note: {note}.')
    print()


def main():
    parser = argparse.ArgumentParser(description='Sign-off power of each level by class, unit, clock gate and SRAM.')
    parser.add_argument('--build', required=True, help='build folder with the final netlists and signoff/')
    parser.add_argument('--period-ns', type=float, required=True, help='core clock period of the workload')
    parser.add_argument('levels', nargs='+', help='levels, each partition before the level that places it')
    arguments = parser.parse_args()

    blocks = {}
    try:
        for level in arguments.levels:
            result = analyse(level, arguments.build, os.path.join('signoff', f'{level}.toml'), blocks,
                             arguments.period_ns)
            check_sums(result)
            report = result['report']
            print(f'{level}: {report["total"]} (power check {report["status"]})')
            print()
            write_classes(result)
            write_units(result)
            write_gates(result)
            write_srams(result, arguments.period_ns)
            write_block(result)
            units = result['units'].values()
            blocks[level] = {key: sum(unit[key] for unit in units) for key in new_unit() if key != 'mw'}
            blocks[level]['power_mw'] = report['figures']['power_mw']
    except Failure as error:
        print(f'FAIL  power_breakdown  {error}')
        return 1
    print(f'power_breakdown: every sum of {" and ".join(arguments.levels)} matches the sign-off within {TOLERANCE_MW} mW')
    return 0


sys.exit(main())
