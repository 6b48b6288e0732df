#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py : threshold-voltage mix of the final layout
# ----------------------------------------------------------------------------
"""Count the standard cells of a DEF or netlist by Vt and hold the SLVT share to its limit.

usage: vt_mix.py DESIGN [--max-slvt PCT]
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
    options = parser.parse_args()

    # Standard cells by flavour, fill and taps aside
    counts = collections.Counter()
    for _, cell in cell_mix.instances(options.design):
        match = cell_mix.CELL.match(cell)
        if match and not cell_mix.PHYSICAL.match(match[1]):
            counts[cell_mix.VT_NAMES[match[2]]] += 1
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
    if slvt > options.max_slvt:
        print(f"vt_mix: FAIL, SLVT {slvt:.1f}% of {cells} cells is over {options.max_slvt:g}%")
        return 1
    print(f"vt_mix: PASS, SLVT {slvt:.1f}% of {cells} cells (limit {options.max_slvt:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
