#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py : cell counts by unit and threshold voltage
# ----------------------------------------------------------------------------
"""Count the standard cells of a netlist or DEF by unit and Vt, and check the SLVT share.

usage: cell_mix.py DESIGN [--depth N] [--lef-area FILE] [--max-slvt PCT]

DESIGN is a flat Verilog netlist or a DEF. Units are the first N levels of the
instance path (separator '.'). Exit 1 when the SLVT share exceeds --max-slvt.
"""

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def instances(path):
    """(instance, cell) of every instance in a Verilog netlist or a DEF."""
    text = open(path).read()
    if path.endswith(".def"):
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body[1], re.M) if body else []
    found = []
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if cell not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            found.append((name.lstrip("\\"), cell))
    return found


def lef_sizes(paths):
    """{cell: (width, height) in um} from the SIZE statements of LEF files."""
    sizes = {}
    for path in paths:
        text = open(os.path.expandvars(path)).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_areas(paths):
    """{cell: area in um2} from the SIZE statements of LEF files."""
    return {name: width * height for name, (width, height) in lef_sizes(paths).items()}


def unit_of(name, depth):
    parts = re.split(r"[./]", name.replace("\\", ""))
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--lef", action="append", default=[], help="LEF files for --area")
    parser.add_argument("--area", help="write the standard-cell area (um2) to this file")
    parser.add_argument("--max-slvt", type=float, default=None)
    options = parser.parse_args()

    counts = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    area = 0.0
    sizes = lef_areas(options.lef) if options.area else {}
    for name, cell in instances(options.design):
        match = CELL.match(cell)
        if not match:
            if cell.startswith("fakeram"):
                macros[cell] += 1
            continue
        if PHYSICAL.match(match[1]):
            continue
        counts[unit_of(name, options.depth)][VT_NAMES[match[2]]] += 1
        area += sizes.get(cell, 0.0)

    total = collections.Counter()
    for unit in counts.values():
        total.update(unit)
    cells = sum(total.values())
    vts = ["LVT", "SLVT", "RVT"]
    print(f"{'unit':<32} {'cells':>8} " + " ".join(f"{vt:>7}" for vt in vts))
    for unit in sorted(counts, key=lambda key: -sum(counts[key].values())):
        row = counts[unit]
        print(f"{unit:<32} {sum(row.values()):>8} " + " ".join(f"{row[vt]:>7}" for vt in vts))
    print(f"{'total':<32} {cells:>8} " + " ".join(f"{total[vt]:>7}" for vt in vts))
    for macro, count in sorted(macros.items()):
        print(f"macro {macro:<26} {count:>8}")
    share = 100.0 * total["SLVT"] / cells if cells else 0.0
    print(f"SLVT share {share:.1f}% of {cells} standard cells")

    if options.area:
        with open(options.area, "w") as out:
            out.write(f"{area:.1f}\n")
        print(f"standard-cell area {area:.1f} um2")
    if options.max_slvt is not None and share > options.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is over {options.max_slvt:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
