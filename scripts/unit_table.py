#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_table.py : cells and area by unit, synthesis and layout
# ----------------------------------------------------------------------------
"""Tabulate standard cells, flops and area by unit for each netlist or DEF given.

usage: unit_table.py LABEL=DESIGN [LABEL=DESIGN ..] --lef FILE [--lef FILE ..]

DESIGN is a flat Verilog netlist or a DEF. The lanes are summed into one row
and also shown as a mean. Cells that the layout adds under no unit's name
(clock tree, timing repair, hold buffers, ties, spare cells) are grouped by
their kind.
"""

import argparse
import collections
import os
import re
import sys

from cell_mix import lef_areas

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
LANE = re.compile(r"^u_core\.g_lane\[(\d+)\]")


def instances(path):
    """(instance, cell) of every instance in a Verilog netlist or a DEF."""
    text = open(path).read()
    if path.endswith(".def"):
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not body:
            sys.exit(f"unit_table: no COMPONENTS section in {path}")
        return [(name.replace("\\", ""), cell)
                for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body[1], re.M)]
    found = []
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if cell not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            found.append((name.lstrip("\\"), cell))
    if not found:
        sys.exit(f"unit_table: no instances in {path}")
    return found


def unit_of(name):
    """Unit of an instance: its first one or two levels, lanes folded into one."""
    name = name.replace("/", ".")
    if LANE.match(name):
        return "lanes (all)"
    parts = name.split(".")
    if len(parts) == 1:
        kind = re.match(r"[a-z]+", name.lower())
        layout_kinds = {"clkbuf": "clock tree", "clkload": "clock tree", "cts": "clock tree",
                        "hold": "hold buffers", "rebuffer": "timing repair", "split": "timing repair",
                        "gate": "timing repair", "wire": "timing repair", "input": "port buffers",
                        "output": "port buffers", "eco": "ECO buffers", "tie": "ties",
                        "spare": "spare cells"}
        if kind and kind[0] in layout_kinds:
            return layout_kinds[kind[0]]
        return "(top)"
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def tabulate(path, areas):
    """{unit: [cells, flops, area]}, lane count, and missing LEF cells."""
    table = collections.defaultdict(lambda: [0, 0, 0.0])
    lanes = set()
    missing = set()
    for name, cell in instances(path):
        match = CELL.match(cell)
        if not match or PHYSICAL.match(match[1]):
            continue
        if cell not in areas:
            missing.add(cell)
        lane = LANE.match(name.replace("/", "."))
        if lane:
            lanes.add(lane[1])
        row = table[unit_of(name)]
        row[0] += 1
        row[1] += bool(FLOP.match(match[1]))
        row[2] += areas.get(cell, 0.0)
    return table, len(lanes), missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("designs", nargs="+", metavar="LABEL=DESIGN")
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    areas = lef_areas(options.lef)
    if not areas:
        sys.exit("unit_table: no cell sizes read (give --lef)")
    columns = []
    for entry in options.designs:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"unit_table: '{entry}' is not LABEL=DESIGN")
        table, lanes, missing = tabulate(path, areas)
        if missing:
            sys.exit(f"unit_table: no LEF size for {', '.join(sorted(missing))}")
        columns.append((label, table, lanes))

    units = sorted({unit for _, table, _ in columns for unit in table},
                   key=lambda unit: -max(table.get(unit, [0])[0] for _, table, _ in columns))
    header = f"{'unit':<26}" + "".join(f"{label + ' cells':>14}{'flops':>8}{'um2':>10}" for label, _, _ in columns)
    print(header)
    print("-" * len(header))
    for unit in units:
        line = f"{unit:<26}"
        for _, table, _ in columns:
            cells, flops, area = table.get(unit, [0, 0, 0.0])
            line += f"{cells:>14,}{flops:>8,}{area:>10.1f}"
        print(line)
        if unit == "lanes (all)":
            line = f"{'  each lane (mean)':<26}"
            for _, table, lanes in columns:
                cells, flops, area = table.get(unit, [0, 0, 0.0])
                lanes = max(lanes, 1)
                line += f"{cells / lanes:>14,.0f}{flops / lanes:>8,.0f}{area / lanes:>10.1f}"
            print(line)
    print("-" * len(header))
    line = f"{'total':<26}"
    for _, table, _ in columns:
        line += f"{sum(row[0] for row in table.values()):>14,}{sum(row[1] for row in table.values()):>8,}" \
                f"{sum(row[2] for row in table.values()):>10.1f}"
    print(line)


if __name__ == "__main__":
    main()
