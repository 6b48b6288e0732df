#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cost.py : what the clock tree costs the worst setup paths
# ----------------------------------------------------------------------------
"""Read the worst setup paths of a clock and their clock paths, and tell what
the tree costs each: launch latency minus capture latency minus the
reconvergence credit, in ps, with the cells that each clock path has below
the point where the two part.
"""
import argparse
import json
import re
import statistics
import sys


def unit_class(pin):
    name = re.sub(r"\$.*", "", pin.rsplit("/", 1)[0])
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    if parts[:2] == ["u_core", "g_lane"] and len(parts) > 2:
        return "lane." + ".".join(parts[3:])
    return ".".join(parts[1:] if parts[0] == "u_core" else parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON paths of clock_cost.tcl")
    parser.add_argument("--label", default="", help="name of the layout for the summary line")
    args = parser.parse_args()

    try:
        checks = json.load(open(args.report))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: no paths in {args.report}: {error}")
    rows = []
    for check in checks:
        source = check.get("source_clock_path") or []
        target = check.get("target_clock_path") or []
        if not source or not target:
            continue
        launch = source[-1]["arrival"] * 1e12
        capture = target[-1]["arrival"] * 1e12
        credit = check.get("crpr", 0.0) * 1e12
        source_cells = [point["instance"] for point in source if point.get("instance")]
        target_cells = [point["instance"] for point in target if point.get("instance")]
        shared = 0
        while shared < min(len(source_cells), len(target_cells)) and source_cells[shared] == target_cells[shared]:
            shared += 1
        below_launch = len(dict.fromkeys(source_cells[shared:])) - 1
        below_capture = len(dict.fromkeys(target_cells[shared:])) - 1
        rows.append({"slack": check["slack"] * 1e12, "launch": launch, "capture": capture, "credit": credit,
                     "cost": launch - capture - credit, "below": (below_launch, below_capture),
                     "start": check["startpoint"], "end": check["endpoint"]})
    if not rows:
        sys.exit(f"FAIL: no register-to-register path with clock paths in {args.report}")

    print(f"{'slack':>7s} {'launch':>7s} {'capture':>7s} {'credit':>7s} {'cost':>6s} {'below':>7s}  path")
    for row in rows[:20]:
        print(f"{row['slack']:7.1f} {row['launch']:7.1f} {row['capture']:7.1f} {row['credit']:7.1f} "
              f"{row['cost']:6.1f} {row['below'][0]:3d}/{row['below'][1]:<3d}  "
              f"{unit_class(row['start'])} -> {unit_class(row['end'])}")
    costs = [row["cost"] for row in rows]
    print(f"clock cost{' of ' + args.label if args.label else ''}: {len(rows)} worst paths, "
          f"mean {statistics.mean(costs):.1f} ps, median {statistics.median(costs):.1f} ps, "
          f"largest {max(costs):.1f} ps, worst path {rows[0]['cost']:.1f} ps")


if __name__ == "__main__":
    main()
