#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_classes.py : setup endpoints by path class from sign-off timing
# ----------------------------------------------------------------------------
"""Group the setup endpoints of a sign-off timing table by path class.

A class is the start register's unit and name against the end register's,
with bit and lane indices dropped. Each class lists its endpoints under the
margin, those that fail, its worst slack and its worst path.
"""
import argparse
import collections
import re
import sys


def register_class(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1] == "g_lane":
        return "lane." + ".".join(parts[3:])
    if parts[0] == "u_core" and len(parts) > 1:
        return ".".join(parts[1:])
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of a sign-off timing run (mode and corner)")
    parser.add_argument("--margin", type=float, default=20.0, help="margin in ps (default 20)")
    parser.add_argument("--top", type=int, default=12, help="classes to list (default 12)")
    args = parser.parse_args()

    slacks = []
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1:3] == ["max", "setup"] and len(fields) >= 7:
                slacks.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not slacks:
        sys.exit(f"FAIL: no setup slack rows in {args.table}")

    classes = collections.defaultdict(list)
    for slack, end, start in slacks:
        if slack < args.margin:
            classes[(register_class(start), register_class(end))].append((slack, start, end))

    print(f"{len(slacks)} setup endpoints, {sum(1 for s in slacks if s[0] < 0)} failing, "
          f"{sum(1 for s in slacks if s[0] < args.margin)} under +{args.margin:g} ps, worst {min(slacks)[0]:.1f} ps")
    print(f"{'start':34s} {'end':34s} {'under':>5s} {'fail':>4s} {'worst':>7s}")
    ranked = sorted(classes.items(), key=lambda item: min(item[1])[0])
    for (start, end), paths in ranked[:args.top]:
        print(f"{start[:34]:34s} {end[:34]:34s} {len(paths):5d} {sum(1 for p in paths if p[0] < 0):4d} "
              f"{min(paths)[0]:7.1f}")
    for (start, end), paths in ranked[:args.top]:
        worst = min(paths)
        print(f"worst {start} -> {end}: {worst[1]} to {worst[2]}, {worst[0]:.1f} ps")


if __name__ == "__main__":
    main()
