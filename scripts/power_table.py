#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py : power by group and unit from sign-off reports
# ----------------------------------------------------------------------------
"""Tabulate the sign-off command's power report side by side for several runs.

usage: power_table.py LABEL=SIGNOFF_DIR [LABEL=SIGNOFF_DIR ..]

SIGNOFF_DIR is the command's output folder of one design (report.json and
power/instances.tsv). The first table holds the power group's figures, the
second the instances summed by unit, the third the macros one by one. The
assumed macro power of the limits is the difference between the group's
total and the sum over instances.
"""

import collections
import json
import os
import sys

from unit_table import unit_of

GROUP_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def load(folder):
    """Power figures and instance rows of one sign-off output folder."""
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            sys.exit(f"power_table: {path} is missing")
    report = json.load(open(report_path))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"power_table: {report_path} has no passed power group")
    figures = {name: power["figures"][name]["value"] for name in GROUP_FIGURES}
    rows = []
    with open(table_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header in {table_path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {table_path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
    return figures, rows


def by_unit(rows):
    """{unit: [internal, switching, leakage, total]} in mW, macros by kind."""
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, cell, *power in rows:
        unit = f"macros {cell}" if cell.startswith("fakeram") else unit_of(name)
        for index, value in enumerate(power):
            units[unit][index] += value
    return units


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition("=")
        if not folder:
            sys.exit(__doc__)
        runs.append((label, *load(folder)))
    if not runs:
        sys.exit(__doc__)

    labels = [label for label, _, _ in runs]
    print("Power group, mW")
    print(f"{'figure':<26}" + "".join(f"{label:>12}" for label in labels))
    for name in GROUP_FIGURES:
        print(f"{name:<26}" + "".join(f"{figures[name]:>12.2f}" for _, figures, _ in runs))
    assumed = [figures["power_mw"] - sum(row[5] for row in rows) for _, figures, rows in runs]
    print(f"{'assumed macro power':<26}" + "".join(f"{value:>12.2f}" for value in assumed))

    tables = [by_unit(rows) for _, _, rows in runs]
    units = sorted(set().union(*tables), key=lambda unit: -max(table.get(unit, [0] * 4)[3] for table in tables))
    print()
    print("Instances by unit, mW (internal / switching / leakage / total)")
    print(f"{'unit':<32}" + "".join(f"{label:>34}" for label in labels))
    for unit in units:
        cells = []
        for table in tables:
            internal, switching, leakage, total = table.get(unit, [0.0] * 4)
            cells.append(f"{internal:8.2f}{switching:8.2f}{leakage:8.2f}{total:10.2f}")
        print(f"{unit:<32}" + "".join(cells))
    totals = ["".join(f"{sum(table[unit][index] for unit in table):{8 if index < 3 else 10}.2f}"
                      for index in range(4)) for table in tables]
    print(f"{'sum of instances':<32}" + "".join(totals))

    print()
    print("Macros, mW (internal + switching + leakage)")
    names = sorted({name for _, _, rows in runs for name, cell, *_ in rows if cell.startswith("fakeram")})
    print(f"{'instance':<46}" + "".join(f"{label:>12}" for label in labels))
    for name in names:
        values = []
        for _, _, rows in runs:
            match = [row[5] for row in rows if row[0] == name]
            values.append(f"{match[0]:>12.3f}" if match else f"{'-':>12}")
        print(f"{name:<46}" + "".join(values))


if __name__ == "__main__":
    main()
