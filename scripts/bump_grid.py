#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_grid.py : assumed supply bumps of the block's outline
# ----------------------------------------------------------------------------
"""Write the [power] sources of the sign-off configuration for the fixed outline.

usage: bump_grid.py OUTLINE.toml CONFIG.toml [--check]

Each rail has bumps on every second M9 strap of its net, 43.2 um apart across
the straps and 54 um along them, with VDD and VSS interleaved. One row of bumps
runs across the middle of the die, and the others follow at 54 um above and
below it as far as their feed points stay on the die. A bump is a pad about 16 um
across over one strap, taken as three feed points 6 um apart along it. The
strap positions follow the power grid script (M9 pitch 21.6 um, VSS straps
2.0 um and VDD straps 5.2 um from the core's west edge). With --check the
configuration is only compared, and a difference fails.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

CORE_MARGIN = 2.16
STRAP_PITCH = 21.6
STRAP_WIDTH = 1.6
STRAP_START = {"VSS": 2.0, "VDD": 5.2}
FIRST_BUMP_STRAP = {"VDD": 0, "VSS": 1}
ROW_PITCH = 54.0
FEED_OFFSETS = (-6.0, 0.0, 6.0)


def sources(core_width, core_height):
    """{rail: [[layer, x, y], ..]} in die coordinates."""
    core_ux = CORE_MARGIN + core_width
    die_height = core_height + 2 * CORE_MARGIN
    reach = math.floor((die_height / 2 - max(FEED_OFFSETS)) / ROW_PITCH)
    centres = [die_height / 2 + ROW_PITCH * row for row in range(-reach, reach + 1)]
    points = {}
    for rail in ("VDD", "VSS"):
        strap = FIRST_BUMP_STRAP[rail]
        columns = []
        while True:
            x = CORE_MARGIN + STRAP_START[rail] + STRAP_PITCH * strap
            if x + STRAP_WIDTH / 2 > core_ux:
                break
            columns.append(round(x, 3))
            strap += 2
        points[rail] = [["M9", x, round(centre + offset, 3)]
                        for centre in centres for x in columns for offset in FEED_OFFSETS]
    return points


def as_toml(points):
    lines = []
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for row in range(0, len(points[rail]), 3):
            lines.append("  " + " ".join(f'["{layer}", {x}, {y}],' for layer, x, y in points[rail][row:row + 3]))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outline")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    options = parser.parse_args()

    outline = tomllib.loads(Path(options.outline).read_text())
    width, height = outline["core_um"]
    block = as_toml(sources(width, height))
    config = Path(options.config).read_text()
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if len(pattern.findall(config)) != 1:
        sys.exit(f"bump_grid: no single sources block in {options.config}")
    if options.check:
        if pattern.search(config)[0] != block:
            sys.exit(f"bump_grid: the sources in {options.config} are not those of {options.outline}")
        print("bump_grid: sources match the outline")
        return
    Path(options.config).write_text(pattern.sub(lambda _: block, config))
    print(f"bump_grid: {sum(len(p) for p in sources(width, height).values())} feed points written")


if __name__ == "__main__":
    main()
