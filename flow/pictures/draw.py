# ============================================================================
# draw.py  Layout pictures of a level from its DEF and tables
# ============================================================================

import argparse
import csv
import os
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Page and colours
# ----------------------------------------------------------------------------

WIDTH = 1400
MARGIN_PX = 40
LEGEND_PX = 330
LEGEND_MIN_PX = 560
LABEL_ROW_PX = 16
TEXT_PX = 13

PALETTE = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2, 0x17BECF]
MODULE = 0xBCBD22
CLOCK = 0x3C3C3C
REPAIR = 0xA8A8A8
FADED = 0xDCDCDC
INK = 0x000000
PIN = 0xE4001B
SPARE_FREE = 0x1F77B4
SPARE_USED = 0xFF7F0E
ECO_WIRE = 0xD62728

LAYER_COLOURS = {
    "M1": 0x9467BD, "M2": 0x1F77B4, "M3": 0xD62728, "M4": 0x2CA02C, "M5": 0xFF7F0E,
    "M6": 0x1F77B4, "M7": 0xD62728, "M8": 0x2C7FB8, "M9": 0xE6550D,
}

# Usage over capacity, from low to full
HEAT = [0xF7F7F7, 0xE0ECF4, 0xBFD3E6, 0x9EBCDA, 0x8C96C6, 0x8C6BB1,
        0xFEB24C, 0xFD8D3C, 0xF03B20, 0xBD0026, 0x4A0012]
HEAT_STEPS = [0, 10, 20, 30, 40, 50, 60, 70, 80, 90, 100]


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(c + (255 - c) * share) for c in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# ----------------------------------------------------------------------------
# Table of the extraction session
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, path):
        self.cells, self.macros, self.pins = [], [], []
        self.blockages = {"placement": db.Region(), "routing": db.Region()}
        self.clock_nets, self.clock_branches, self.clock_cells, self.counts = {}, [], [], {}
        with open(path) as file:
            for line in file:
                row = line.rstrip("\n").split("\t")
                kind = row[0]
                if kind == "design":
                    self.design, self.dbu = row[1], int(row[2])
                elif kind == "die":
                    self.die = db.Box(*map(int, row[1:5]))
                elif kind == "units":
                    self.units = row[1:]
                elif kind == "cell":
                    self.cells.append((row[1], db.Box(*map(int, row[2:6]))))
                elif kind == "macro":
                    self.macros.append((row[1], row[2], row[3], db.Box(*map(int, row[4:8]))))
                elif kind == "pin":
                    self.pins.append((row[1], row[2], db.Box(*map(int, row[3:7]))))
                elif kind == "blockage":
                    self.blockages[row[1]].insert(db.Box(*map(int, row[2:6])))
                elif kind == "clocknet":
                    self.clock_nets[row[1]] = (row[2], int(row[3]), row[4] == "1")
                    if int(row[5]):
                        self.clock_branches.append(row[1])
                elif kind == "clockcell":
                    self.clock_cells.append((row[1], row[2], row[3] == "1", db.Box(*map(int, row[4:8]))))
                elif kind == "count":
                    self.counts[(row[1], row[2])] = int(row[3])
                else:
                    raise ValueError(f"{path}: unknown row {kind}")
        for region in self.blockages.values():
            region.merge()
        for name in ("design", "die", "units"):
            if not hasattr(self, name):
                raise ValueError(f"{path}: no {name} row")
        if not self.cells:
            raise ValueError(f"{path}: no cells")


def short_name(name):
    parts = name.split(".")
    return parts[-2] if len(parts) > 2 else parts[-1] if len(parts) == 2 else name


# ----------------------------------------------------------------------------
# Sheet: die, legend panel and text
# ----------------------------------------------------------------------------

def pin_groups(table):
    """Pins by port prefix and nearest die edge, each with its label, edge and middle along that edge."""
    die = table.die
    spans, names = {}, {}
    for name, metal, box in table.pins:
        prefix = name.split("_")[0] if "_" in name else name
        sides = {"bottom": box.bottom - die.bottom, "top": die.top - box.top,
                 "left": box.left - die.left, "right": die.right - box.right}
        side = min(sides, key=sides.get)
        key = (prefix, side if sides[side] <= table.dbu else "inner")
        spans[key] = spans.get(key, db.Box()) + box
        names.setdefault(key, set()).add(name)
    groups = []
    for prefix, span in spans.items():
        gaps = {"bottom": span.bottom - die.bottom, "top": die.top - span.top,
                "left": span.left - die.left, "right": die.right - span.right}
        edge = min(gaps, key=gaps.get)

        # Pins inside the die stand on an inner edge, and the label goes on
        # the side of the nearer die edge
        if gaps[edge] > table.dbu:
            if span.height() > span.width():
                edge = "inner-right" if gaps["right"] < gaps["left"] else "inner-left"
            else:
                edge = "inner-bottom" if gaps["bottom"] < gaps["top"] else "inner-top"
        bases = {re.sub(r"\[\d+\]$", "", name) for name in names[prefix]}
        indices = sorted(int(index) for name in names[prefix] for index in re.findall(r"\[(\d+)\]$", name))
        if len(names[prefix]) == 1:
            label = next(iter(names[prefix]))
        elif len(bases) == 1 and indices == list(range(indices[0], indices[0] + len(indices))):
            label = f"{next(iter(bases))}[{indices[-1]}:{indices[0]}]"
        else:
            label = f"{prefix[0]}_* {len(names[prefix])}"
        vertical = edge.endswith("left") or edge.endswith("right")
        along = span.center().y if vertical else span.center().x
        across = span.center().x if vertical else span.center().y
        groups.append((label, along, edge, across))
    return sorted(groups, key=lambda group: (group[2], group[1], group[0]))


def place_labels(groups, scale):
    """Rows outwards from the edge, so that no two labels of a row overlap."""
    placed, labels = {}, []
    for label, along, edge, across in groups:
        width = len(label) * 0.86 * 0.8 * TEXT_PX
        middle = along / scale
        row = 0
        while any(abs(middle - other) < (width + other_width) / 2 + 8
                  for other, other_width in placed.get((edge, row), [])):
            row += 1
        placed.setdefault((edge, row), []).append((middle, width))
        labels.append((label, along, edge, row, across))
    return labels


class Sheet:
    def __init__(self, table, title, subtitle, pins=False, panels=(), columns=1):
        self.table = table
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / table.dbu
        self.top = self.layout.create_cell(table.design)
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.ink = self.style(INK, INK)
        self.halo = self.style(0xFFFFFF, 0xFFFFFF)
        die = table.die

        # Panels sit in a grid, each with its title above it
        count = max(1, len(panels))
        columns = min(columns, count)
        rows_of_panels = (count + columns - 1) // columns
        gap = die.width() // 12 if panels else 0
        width = columns * die.width() + (columns - 1) * gap

        # Pin labels stack outwards from each edge, and the margins follow
        self.groups = pin_groups(table) if pins else []
        self.scale = width / (WIDTH - 2 * MARGIN_PX - LEGEND_PX)
        for _ in range(3):
            self.labels = place_labels(self.groups, self.scale)
            rows = {edge: 1 + max((row for _, _, e, row, _ in self.labels if e == edge), default=-1)
                    for edge in ("left", "right", "bottom", "top")}
            margins = {edge: MARGIN_PX // 2 + rows[edge] * LABEL_ROW_PX for edge in rows}
            self.scale = width / (WIDTH - margins["left"] - margins["right"] - LEGEND_PX)
        title_gap = self.px(2.5 * TEXT_PX) if panels else 0
        self.offsets = []
        for index in range(count):
            row, column = divmod(index, columns)
            self.offsets.append((column * (die.width() + gap),
                                 -row * (die.height() + title_gap + self.px(MARGIN_PX // 2))))
        extent = db.Box()
        for dx, dy in self.offsets:
            extent += die.moved(dx, dy)
        extent.top += title_gap

        self.height = round(extent.height() / self.scale) + margins["bottom"] + margins["top"]
        self.height = max(self.height, LEGEND_MIN_PX)
        left = extent.left - self.px(margins["left"])
        top = extent.top + self.px(margins["top"])
        self.frame = db.Box(left, top - self.px(self.height), left + self.px(WIDTH), top)
        self.legend_left = extent.right + self.px(margins["right"] + MARGIN_PX // 2)
        self.legend_y = self.frame.top - self.px(MARGIN_PX // 2)

        for index, (dx, dy) in enumerate(self.offsets):
            self.outline(die.moved(dx, dy), self.ink)
            if panels:
                self.text(panels[index], die.left + dx, die.top + dy + title_gap // 2, size=1.1)
        self.text(title, self.legend_left, self.legend_y, size=1.3)
        self.legend_y -= self.px(1.9 * TEXT_PX)
        self.text(subtitle, self.legend_left, self.legend_y, size=1.0)
        self.legend_y -= self.px(2.6 * TEXT_PX)

    def px(self, count):
        return round(count * self.scale)

    def style(self, fill, frame, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, width, pattern))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def outline(self, box, layer, width_px=1):
        ring = db.Region(box) - db.Region(box.enlarged(-self.px(width_px), -self.px(width_px)))
        self.top.shapes(layer).insert(ring)

    def marker(self, layer, box, size_px):
        half = self.px(size_px) // 2
        centre = box.center()
        grown = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        self.box(layer, grown + box)

    def text(self, string, x, y, size=1.0, layer=None, anchor="left", rotate=False, halo=False):
        height = TEXT_PX * size * self.scale * self.layout.dbu
        region = self.font.text(string.upper(), self.layout.dbu, height / 0.7)
        bbox = region.bbox()
        shift_x = {"left": 0, "centre": -bbox.width() // 2, "right": -bbox.width()}[anchor]
        region.move(shift_x, -bbox.height() // 2)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(x, y)
        if halo:
            self.box(self.halo, region.bbox().enlarged(self.px(2), self.px(2)))
        self.top.shapes(self.ink if layer is None else layer).insert(region)
        return bbox.width()

    def text_width(self, string, size=1.0):
        return len(string) * self.px(0.86 * TEXT_PX * size)

    def entry(self, colour, label, frame=None, width=1, pattern=0):
        size = self.px(TEXT_PX)
        y = self.legend_y
        swatch = db.Box(self.legend_left, y - size // 2, self.legend_left + 2 * size, y + size // 2)
        if colour is None:
            self.outline(swatch, self.style(frame, frame), width)
        else:
            self.box(self.style(colour, frame if frame is not None else colour, width, pattern), swatch)
        self.text(label, self.legend_left + 3 * size, y)
        self.legend_y -= self.px(1.8 * TEXT_PX)

    def note(self, lines):
        self.legend_y -= self.px(0.6 * TEXT_PX)
        for line in lines:
            self.text(line, self.legend_left, self.legend_y, size=0.8)
            self.legend_y -= self.px(1.35 * TEXT_PX)

    def macros(self, frame, label_layer=None):
        layer = self.style(frame, frame)
        for dx, dy in self.offsets:
            small = 0
            for name, master, unit, box in self.table.macros:
                box = box.moved(dx, dy)
                self.outline(box, layer, 2)
                label = short_name(name)
                rotate = box.height() > box.width()
                room = max(box.width(), box.height()) * 0.9
                size = min(1.0, room / self.text_width(label))
                if size >= 0.7:
                    self.text(label, box.center().x, box.center().y, size=size,
                              layer=label_layer, anchor="centre", rotate=rotate)
                else:
                    # Small neighbours take turns below and above
                    y = box.bottom - self.px(9) if small % 2 == 0 else box.top + self.px(9)
                    self.text(label, box.center().x, y, size=0.8, layer=label_layer, anchor="centre", halo=True)
                    small += 1

    def blockages(self, kinds=("placement",), colour=0xEEEEEE, frame=0x808080):
        region = db.Region()
        for kind in kinds:
            region += self.table.blockages[kind]
        if region.is_empty():
            return False
        self.top.shapes(self.style(colour, frame)).insert(region.merged())
        return True

    def pins(self):
        layer = self.style(PIN, PIN)
        for name, metal, box in self.table.pins:
            self.marker(layer, box, 4)
        die = self.table.die
        for label, along, edge, row, across in self.labels:
            offset = self.px(MARGIN_PX // 4 + LABEL_ROW_PX * row + LABEL_ROW_PX // 2)
            if edge.startswith("inner"):
                side = -1 if edge in ("inner-left", "inner-bottom") else 1
                if edge in ("inner-left", "inner-right"):
                    self.text(label, across + side * offset, along, size=0.8, anchor="centre", rotate=True)
                else:
                    self.text(label, along, across + side * offset, size=0.8, anchor="centre")
            elif edge == "bottom":
                self.text(label, along, die.bottom - offset, size=0.8, anchor="centre")
            elif edge == "top":
                self.text(label, along, die.top + offset, size=0.8, anchor="centre")
            elif edge == "left":
                self.text(label, die.left - offset, along, size=0.8, anchor="centre", rotate=True)
            else:
                self.text(label, die.right + offset, along, size=0.8, anchor="centre", rotate=True)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        last = [self.halo, self.ink]
        ordered = [style for style in self.styles if style[0] not in last]
        ordered += [style for index in last for style in self.styles if style[0] == index]
        for index, fill, frame, width, pattern in ordered:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        target = db.DBox(self.frame.left * self.layout.dbu, self.frame.bottom * self.layout.dbu,
                         self.frame.right * self.layout.dbu, self.frame.top * self.layout.dbu)
        view.save_image_with_options(path, WIDTH, self.height, 0, 1, 0, target, False)
        stamp(path, f"Made by {os.path.relpath(__file__)} for {self.table.design}")


def stamp(path, text):
    """Puts a text chunk naming the generator behind the PNG header."""
    with open(path, "rb") as file:
        data = file.read()
    body = b"Comment\0" + text.encode("latin-1")
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    header_end = 8 + 8 + 13 + 4
    with open(path, "wb") as file:
        file.write(data[:header_end] + chunk + data[header_end:])


# ----------------------------------------------------------------------------
# Routing from the DEF
# ----------------------------------------------------------------------------

def read_def(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
                        + os.environ["MACRO_LEFS"].split() + os.environ.get("PICTURE_LEFS", "").split())
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 10
    config.net_property_name = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def routing(layout, names, special=False, nets=None):
    """Top-level wires of the given layers, by layer name, optionally by net."""
    top = layout.top_cell()
    found = {}
    wanted_ids = None
    if nets is not None:
        wanted_ids = {}
        for name, value in nets.items():
            wanted_ids[layout.properties_id([[1, name]])] = value
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base = name.removesuffix(".SPECIAL") if special else name
        if base not in names or (name == base) == special:
            continue
        shapes = top.shapes(index)
        if wanted_ids is None:
            found.setdefault(base, []).append(shapes)
            continue
        for shape in shapes.each():
            value = wanted_ids.get(shape.prop_id)
            if value is not None:
                found.setdefault((base, value), []).append(shape.polygon)
    return found


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

def unit_colours(table):
    colours = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(table.units)}
    colours.update(module=MODULE, clock=CLOCK, repair=REPAIR, unassigned=FADED)
    return colours


def cell_count(table, unit):
    return sum(count for (name, _), count in table.counts.items() if name == unit)


def draw_units(table, stage, path):
    sheet = Sheet(table, table.design, "cells by unit", pins=True)
    colours = unit_colours(table)
    layers = {unit: sheet.style(colour, colour) for unit, colour in colours.items()}
    least = sheet.px(2)
    for unit, box in table.cells:
        grow_x = max(0, least - box.width()) // 2
        grow_y = max(0, least - box.height()) // 2
        sheet.box(layers[unit], box.enlarged(grow_x, grow_y))
    blocked = sheet.blockages()
    for name, master, unit, box in table.macros:
        if unit in table.units:
            sheet.box(sheet.style(tint(colours[unit], 0.7), colours[unit]), box)
    sheet.macros(INK)
    sheet.pins()

    for unit in table.units + ["module", "clock", "repair", "unassigned"]:
        count = cell_count(table, unit)
        if not count:
            continue
        label = {"module": "outside the units", "clock": "clock tree",
                 "repair": "repair buffers", "unassigned": "no unit found"}.get(unit, unit.removeprefix("u_"))
        sheet.entry(colours[unit], f"{label}  {count:,}")
    sheet.entry(None, "macro", frame=INK, width=2)
    if blocked:
        sheet.entry(0xEEEEEE, "blockage", frame=0x808080)
    sheet.entry(PIN, "pin")
    named = sum(count for (_, how), count in table.counts.items() if how == "name")
    joined = sum(count for (_, how), count in table.counts.items() if how == "connection")
    sheet.note([f"cells of {stage}, drawn", "two pixels wide or more", "",
                f"{named:,} cells by name,", f"{joined:,} by nearest named cells", "over their nets"])
    sheet.save(path)


def draw_clock(table, layout, stage, path):
    sheet = Sheet(table, table.design, "clock tree")
    faded = sheet.style(FADED, FADED)
    for unit, box in table.cells:
        sheet.box(faded, box)

    # Nets: the spine down to the partitions, branches that drive clock
    # cells, and leaves that reach the registers and macros
    branches = set(table.clock_branches)
    classes = {}
    for name, (root, depth, on_spine) in table.clock_nets.items():
        classes[name] = "spine" if on_spine else "branch" if name in branches else "leaf"
    styles = {"spine": (0xD62728, 3), "branch": (0xFF7F0E, 2), "leaf": (0x1F77B4, 1)}
    wire_layers = {key: sheet.style(colour, colour, width=width) for key, (colour, width) in styles.items()}
    wires = routing(layout, [f"M{i}" for i in range(1, 10)], nets=classes)
    if not table.clock_nets or not wires:
        raise ValueError(f"{table.design}: no clock nets or no clock wires found")
    for key in sorted(wires):
        for polygon in wires[key]:
            sheet.top.shapes(wire_layers[key[1]]).insert(polygon)

    sheet.macros(0x808080)
    buffers = sheet.style(INK, INK)
    gates = sheet.style(0x2CA02C, INK)
    spine_cells = sheet.style(0xD62728, INK)
    for name, kind, on_spine, box in table.clock_cells:
        if on_spine:
            sheet.marker(spine_cells, box, 9)
            sheet.text(name.removeprefix("clock_"), box.right + sheet.px(7), box.center().y + sheet.px(9),
                       size=0.8, halo=True)
        else:
            sheet.marker(gates if kind == "gate" else buffers, box, 4)
    pin_layer = sheet.style(PIN, PIN)
    roots = sorted({root for root, _, _ in table.clock_nets.values()})
    die = table.die
    edge_pins = 0
    for name, metal, box in sorted(table.pins, key=lambda pin: pin[2].left):
        if name in roots:
            sheet.marker(pin_layer, box, 9)
            if box.bottom <= die.bottom:
                # Neighbouring pins: the first label to the left, the rest to the right
                side = -1 if edge_pins == 0 else 1
                sheet.text(name, box.center().x + side * sheet.px(5), die.bottom - sheet.px(12), size=0.9,
                           anchor="right" if side < 0 else "left")
                edge_pins += 1
            else:
                sheet.text(name, box.center().x + sheet.px(8), box.center().y + sheet.px(10), size=0.9,
                           halo=True)

    counts = {key: sum(1 for value in classes.values() if value == key) for key in styles}
    spine_buffers = sum(1 for _, _, on_spine, _ in table.clock_cells if on_spine)
    plain = sum(1 for _, kind, on_spine, _ in table.clock_cells if kind == "buffer" and not on_spine)
    gated = sum(1 for _, kind, _, _ in table.clock_cells if kind == "gate")
    if counts["spine"]:
        sheet.entry(styles["spine"][0], f"h-tree nets  {counts['spine']}")
        sheet.entry(styles["spine"][0], f"h-tree buffers  {spine_buffers}", frame=INK)
    sheet.entry(styles["branch"][0], f"branch nets  {counts['branch']}")
    sheet.entry(styles["leaf"][0], f"leaf nets  {counts['leaf']}")
    sheet.entry(INK, f"clock buffers  {plain}")
    if gated:
        sheet.entry(0x2CA02C, f"clock gates  {gated}", frame=INK)
    sheet.entry(PIN, "clock pins " + " ".join(roots))
    sheet.entry(FADED, "other cells")
    sheet.note([f"wires and cells of {stage}", "buffers drawn enlarged"])
    sheet.save(path)


def draw_layers(table, layout, stage, path, names, special, context=(), panels=False):
    kind = "supply" if special else "wires"
    titles = ()
    if panels and not special:
        titles = [f"{name} {kind}" for name in names] + [f"{names[1]} to {names[-1]} together"]
    elif panels:
        titles = [f"{name} {kind}" for name in names]
    sheet = Sheet(table, table.design, f"{'supply' if special else 'routing'} by layer",
                  panels=titles, columns=1 if special else 2)
    if context:
        faded = sheet.style(FADED, FADED)
        for key, groups in routing(layout, list(context)).items():
            for group in groups:
                sheet.top.shapes(faded).insert(group)
    wires = routing(layout, list(names), special=special)
    if not any(shapes.size() for groups in wires.values() for shapes in groups):
        raise ValueError(f"{table.design}: no wires on {' '.join(names)}")
    supply = routing(layout, list(names), special=True) if panels and not special else {}
    grey = sheet.style(0x9A9A9A, 0x9A9A9A) if supply else None
    for index, name in enumerate(names):
        colour = LAYER_COLOURS[name]
        layer = sheet.style(colour, colour)
        placements = [sheet.offsets[index]] if panels else [(0, 0)]
        if panels and not special and index > 0:
            placements.append(sheet.offsets[-1])
        for dx, dy in placements:
            for group in wires.get(name, []):
                sheet.top.shapes(layer).insert(group, db.Trans(dx, dy))
        if panels:
            dx, dy = sheet.offsets[index]
            for group in supply.get(name, []):
                sheet.top.shapes(grey).insert(group, db.Trans(dx, dy))
        sheet.entry(colour, f"{name} {kind}")
    if supply:
        sheet.entry(0x9A9A9A, "supply on the same layer")
    if context:
        sheet.entry(FADED, f"{context[0]} to {context[-1]} wires")
    sheet.macros(INK)
    sheet.entry(None, "macro", frame=INK, width=2)
    sheet.note([f"wires of {stage}"])
    sheet.save(path)


def draw_congestion(table, heat_path, log_path, stage, path):
    sheet = Sheet(table, table.design, "global route congestion")
    layers = [sheet.style(colour, colour) for colour in HEAT]
    with open(heat_path) as file:
        rows = list(csv.reader(file))
    if len(rows) < 2 or not rows[0][0].startswith("x0"):
        raise ValueError(f"{heat_path}: no heat map")
    scale = table.dbu
    for x0, y0, x1, y1, value in rows[1:]:
        level = min(int(float(value) // 10), 10)
        box = db.Box(round(float(x0) * scale), round(float(y0) * scale),
                     round(float(x1) * scale), round(float(y1) * scale))
        sheet.box(layers[level], box)

    # Memories block the lower layers, so their full cells say nothing
    blocked = sheet.style(0xEEEEEE, 0xEEEEEE)
    for name, master, unit, box in table.macros:
        sheet.box(blocked, box)
    sheet.blockages(("placement", "routing"))
    sheet.macros(INK)

    for step, colour in zip(HEAT_STEPS, HEAT):
        label = "100 % (full)" if step == 100 else f"{step} to {step + 10} %"
        sheet.entry(colour, label, frame=0x808080)
    sheet.entry(0xEEEEEE, "macro or blockage", frame=INK)
    summary = []
    with open(log_path) as file:
        for line in file:
            if line.startswith("Total "):
                fields = line.split()
                summary = [f"usage {fields[3]}", f"overflow {fields[-1]}"]
    if not summary:
        raise ValueError(f"{log_path}: no total line of the global route")
    sheet.note(["usage over capacity", "per routing cell", "higher of the two", "directions,",
                "not shown over macros", "and blockages", "",
                f"global route of {stage}"] + summary)
    sheet.save(path)


def draw_spares(table, layout, stage, path, spare_list):
    sheet = Sheet(table, table.design, "spare cells")
    faded = sheet.style(FADED, FADED)
    for unit, box in table.cells:
        sheet.box(faded, box)
    sheet.macros(INK)

    # Wires of the ECO's nets, which carry the eco_ prefix
    nets = {}
    for index in layout.layer_indexes():
        for shape in layout.top_cell().shapes(index).each():
            if shape.prop_id:
                for key, value in layout.properties(shape.prop_id):
                    if key == 1 and str(value).startswith("eco_"):
                        nets[str(value)] = 1
    wires = routing(layout, [f"M{level}" for level in range(1, 10)], nets=nets) if nets else {}
    eco_layer = sheet.style(ECO_WIRE, ECO_WIRE)
    for (name, _), polygons in wires.items():
        for polygon in polygons:
            sheet.top.shapes(eco_layer).insert(polygon)

    free_layer = sheet.style(SPARE_FREE, SPARE_FREE)
    used_layer = sheet.style(SPARE_USED, SPARE_USED)
    counts = {"free": 0, "used": 0}
    with open(spare_list) as file:
        for line in file:
            if line.startswith("#"):
                continue
            name, kind, x, y, use = line.rstrip("\n").split("\t")
            at = db.Box(round(float(x) * table.dbu), round(float(y) * table.dbu),
                        round(float(x) * table.dbu) + 1, round(float(y) * table.dbu) + 1)
            sheet.marker(used_layer if use == "used" else free_layer, at, 7 if use == "used" else 4)
            counts[use] += 1
    if not counts["free"] + counts["used"]:
        raise ValueError(f"{spare_list}: no spare cells")
    sheet.entry(SPARE_FREE, f"free spare  {counts['free']:,}")
    sheet.entry(SPARE_USED, f"spare in use  {counts['used']:,}")
    if nets:
        sheet.entry(ECO_WIRE, f"ECO nets  {len(nets):,}")
    sheet.entry(FADED, "other cells")
    sheet.entry(None, "macro", frame=INK, width=2)
    sheet.note([f"cells of {stage}"])
    sheet.save(path)


def main():
    parser = argparse.ArgumentParser(description="Layout pictures of a level")
    parser.add_argument("kind", choices=["units", "clock", "layers", "supply", "congestion", "spares"])
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--layers", default="")
    parser.add_argument("--context", default="")
    parser.add_argument("--panels", action="store_true")
    parser.add_argument("--heat")
    parser.add_argument("--log")
    parser.add_argument("--spares")
    args = parser.parse_args()

    table = Table(args.table)
    if args.kind == "units":
        draw_units(table, args.stage, args.picture)
    elif args.kind == "clock":
        draw_clock(table, read_def(args.def_file), args.stage, args.picture)
    elif args.kind == "spares":
        draw_spares(table, read_def(args.def_file), args.stage, args.picture, args.spares)
    elif args.kind in ("layers", "supply"):
        draw_layers(table, read_def(args.def_file), args.stage, args.picture, args.layers.split(),
                    args.kind == "supply", tuple(args.context.split()), args.panels)
    else:
        draw_congestion(table, args.heat, args.log, args.stage, args.picture)


if __name__ == "__main__":
    sys.exit(main())
