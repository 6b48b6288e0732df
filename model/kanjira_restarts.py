#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kanjira_restarts.py : basis restarts of typical scenes at each order
# ----------------------------------------------------------------------------
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import kanjira_model as model  # noqa: E402
from gen_cases import Target, scene, spread  # noqa: E402

BEAM = 40
ORDERS = range(1, 9)

SCENES = [
    ("all-zero snapshots", scene(1, [], constant=(0, 0))),
    ("one target, noise 30", scene(2, [Target(BEAM + 0.3, 9000)], 30)),
    ("7 targets, alternate beams", scene(3, [Target(BEAM - 7 + 2 * k, 2000) for k in range(7)])),
    ("7 targets spread", scene(10, spread(BEAM, 7, 4000, 20))),
    ("2 targets, noise 30", scene(4, spread(BEAM, 2, 9000, 4), 30)),
    ("2 uncoupled, beams c, c + 6", scene(404, [Target(BEAM, 9000, "pair"),
                                                Target(BEAM + 6, 6000, "alternate")])),
    ("4 targets, noise 30", scene(5, spread(BEAM, 4, 9000, 5), 30)),
    ("8 targets, noise 30", scene(6, spread(BEAM, 8, 9000, 6), 30)),
]


NAME_WIDTH = max(len(name) for name, _ in SCENES)


def covariance(samples):
    table = model.nominal_table()
    y_real, y_imag, _, _ = model.project(samples, BEAM, table)
    return model.covariance(y_real, y_imag)[0]


def cell(basis):
    return "%d/%d/%d" % (basis.restarts, basis.units, basis.accepted)


def row(name, rule, cells):
    return ("%-*s  %-6s  " % (NAME_WIDTH, name, rule) + "  ".join("%-8s" % c for c in cells)).rstrip()


def main():
    rule = "  ".join(["=" * NAME_WIDTH, "=" * 6] + ["=" * 8 for _ in ORDERS])
    print("Made by python3 model/kanjira_restarts.py at coarse beam %d with a budget of %d units."
          % (BEAM, model.RESTART_BUDGET))
    print("Each entry is restarts/units/r.")
    print()
    print(rule)
    print(row("scene", "rule", ["d = %d" % order for order in ORDERS]))
    print(rule)
    for name, samples in SCENES:
        r = covariance(samples)
        print(row(name, "order", [cell(model.lanczos(r, order, None)[0]) for order in ORDERS]))
        print(row("", "budget", [cell(model.lanczos(r, order)[0]) for order in ORDERS]))
    print(rule)

if __name__ == "__main__":
    main()
