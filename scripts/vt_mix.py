#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py : threshold-voltage mix of the final layout
# ----------------------------------------------------------------------------
"""Count the standard cells of a DEF or netlist by Vt and hold them to the Vt policy.

usage: vt_mix.py DESIGN --forbid CELL [CELL ..] [--max-slvt PCT]

--forbid names the cells of the don't-use list's Vt part; any one of them in
the design fails the check, as does an SLVT share over the limit.
"""

import argparse
import collections
import sys

import cell_mix

MAX_SLVT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--max-slvt", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--forbid", nargs="+", required=True)
    options = parser.parse_args()
    forbidden = set(options.forbid)

    # Standard cells by flavour, fill and taps aside
    counts = collections.Counter()
    listed = collections.Counter()
    for _, cell in cell_mix.instances(options.design):
        match = cell_mix.CELL.match(cell)
        if match and not cell_mix.PHYSICAL.match(match[1]):
            counts[cell_mix.VT_NAMES[match[2]]] += 1
        if cell in forbidden:
            listed[cell] += 1
    cells = sum(counts.values())

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print(f"{flavour:<8} {counts[flavour]:>8} {share:>6.1f}%")
    print(f"{'total':<8} {cells:>8}")

    slvt = 100.0 * counts["SLVT"] / cells if cells else 0.0
    if cells == 0:
        print(f"vt_mix: FAIL, no standard cells in {options.design}")
        return 1
    failed = False
    if slvt > options.max_slvt:
        print(f"vt_mix: FAIL, SLVT {slvt:.1f}% of {cells} cells is over {options.max_slvt:g}%")
        failed = True
    if listed:
        names = ", ".join(f"{cell} ({count})" for cell, count in listed.most_common(5))
        print(f"vt_mix: FAIL, {sum(listed.values())} cells that the Vt policy forbids: {names}")
        failed = True
    if failed:
        return 1
    print(f"vt_mix: PASS, SLVT {slvt:.1f}% of {cells} cells (limit {options.max_slvt:g}%), "
          f"none of the {len(forbidden)} cells that the Vt policy forbids")
    return 0


if __name__ == "__main__":
    sys.exit(main())
