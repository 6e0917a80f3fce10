#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare cells by kind and cluster, and their reach
# ============================================================================
import argparse
import re
import sys

import numpy

SPARE = re.compile(r"spare_(\w+?)_([A-Z]+\w*?x\w+?)_(\d+)$")
TIE = re.compile(r"spare_(\w+)_tie$")
TIE_CELL = re.compile(r"spare_(\w+)_tielo$")
FIXED_PINS = {"CLK", "SE", "SI"}
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP", "fakeram")


def fail(message):
    sys.exit(f"FAIL  spare_report  {message}")


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    dbu = int(units.group(1))

    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            fail(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{path}: component {name} is not placed")
        components[name.replace("\\", "")] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu)
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")

    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path}: no NETS section")
    pins = {}
    for statement in re.split(r"\n\s*- ", "\n" + section.group(2)):
        statement = statement.strip()
        if not statement:
            continue
        net = statement.split()[0].replace("\\", "")
        head = statement.split("+")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins.setdefault(inst.replace("\\", ""), []).append((pin, net))
    return components, pins


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", help="spare list to write: instance, kind, position, use")
    parser.add_argument("--expect", type=int, default=1, help="least number of spares")
    arguments = parser.parse_args()

    components, pins = read_def(arguments.def_path)
    spares = []
    cells = []
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            cluster, stem, number = match.groups()
            if not master.startswith(stem):
                fail(f"{name} is a {master}")
            used = any(not TIE.match(net) for pin, net in pins.get(name, [])
                       if pin not in FIXED_PINS and pin not in ("Y", "QN"))
            spares.append((name, cluster, stem, x, y, used))
        elif TIE_CELL.match(name):
            continue
        elif not master.startswith(NOT_LOGIC) and "ASAP7" in master:
            cells.append((x, y))
    if len(spares) < arguments.expect:
        fail(f"{arguments.level}: {len(spares)} spares, at least {arguments.expect} expected")

    clusters = sorted({spare[1] for spare in spares})
    stems = sorted({spare[2] for spare in spares})
    print(f"Spare cells of {arguments.level}, from {arguments.def_path}")
    print()
    header = f"{'cluster':<14}" + "".join(f"{stem[:8]:>9}" for stem in stems) + f"{'total':>7}{'used':>6}"
    print(header)
    print("-" * len(header))
    for cluster in clusters:
        row = [spare for spare in spares if spare[1] == cluster]
        counts = "".join(f"{sum(1 for spare in row if spare[2] == stem):>9}" for stem in stems)
        print(f"{cluster:<14}{counts}{len(row):>7}{sum(1 for spare in row if spare[5]):>6}")
    totals = "".join(f"{sum(1 for spare in spares if spare[2] == stem):>9}" for stem in stems)
    print("-" * len(header))
    print(f"{'all':<14}{totals}{len(spares):>7}{sum(1 for spare in spares if spare[5]):>6}")
    print()

    # Reach: the largest distance from a placed cell to the nearest spare of
    # each kind, Manhattan, in um
    places = numpy.array(cells, dtype=float)
    print(f"Reach over {len(cells)} placed cells (largest Manhattan distance to the nearest spare of a kind)")
    print()
    print(f"{'kind':<12}{'spares':>7}{'reach um':>10}   farthest cell at")
    for stem in stems:
        kind = numpy.array([(spare[3], spare[4]) for spare in spares if spare[2] == stem], dtype=float)
        nearest = numpy.full(len(places), numpy.inf)
        for x, y in kind:
            nearest = numpy.minimum(nearest, numpy.abs(places[:, 0] - x) + numpy.abs(places[:, 1] - y))
        worst = int(numpy.argmax(nearest))
        print(f"{stem:<12}{len(kind):>7}{nearest[worst]:>10.1f}   ({places[worst, 0]:.1f}, {places[worst, 1]:.1f})")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# Spare cells of {arguments.level}, written by scripts/spare_report.py from the final DEF\n")
            handle.write("# instance\tkind\tx_um\ty_um\tuse\n")
            for name, cluster, stem, x, y, used in sorted(spares):
                handle.write(f"{name}\t{stem}\t{x:.3f}\t{y:.3f}\t{'used' if used else 'free'}\n")
    print()
    print(f"PASS  spare_report  {arguments.level}: {len(spares)} spares in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
