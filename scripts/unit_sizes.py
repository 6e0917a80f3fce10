#!/usr/bin/env python3
# =============================================================================
# unit_sizes.py  Cells and registers of lane units synthesized alone
# =============================================================================

import re
import sys


def unit_size(folder):
    cells = None
    with open(f'{folder}/reports/synth_cells.txt') as report:
        for line in report:
            match = re.match(r'\s+(\d+)\s+[\d.]+\s+cells$', line)
            if match:
                cells = int(match.group(1))
    if cells is None:
        raise SystemExit(f'FAIL  unit_sizes  no cell count in {folder}/reports/synth_cells.txt')
    registers = 0
    with open(f'{folder}/1_synth.v') as netlist:
        for line in netlist:
            if re.match(r'\s+DFF\w+_ASAP7_75t_\w+\s', line):
                registers += 1
    with open(f'{folder}/reports/synth_area.txt') as report:
        area = float(report.readline().split()[1])
    return cells, registers, area


def main():
    folder = sys.argv[1]
    units = sys.argv[2:]
    if not units:
        raise SystemExit('FAIL  unit_sizes  no unit named')
    print(f'{"Unit":<18}{"Cells":>8}{"Registers":>11}{"Area um2":>11}')
    total = [0, 0, 0.0]
    for unit in units:
        cells, registers, area = unit_size(f'{folder}/{unit}')
        total = [total[0] + cells, total[1] + registers, total[2] + area]
        print(f'{unit:<18}{cells:>8}{registers:>11}{area:>11.1f}')
    print(f'{"Sum of units":<18}{total[0]:>8}{total[1]:>11}{total[2]:>11.1f}')


main()
