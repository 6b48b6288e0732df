#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_check.py : hand-off LEF and Liberty against RTL and layout
# ----------------------------------------------------------------------------
"""Check the abstract LEF and the Liberty views against the RTL and the layout.

usage: view_check.py --rtl RTL_TOP --lef LEF --liberty CORNER=LIB --expected CORNER=TABLE ... [--view FILE ...]

Each TABLE is written by port_timing.tcl on the routed database. Liberty
figures are read at zero clock and data transition and no external load,
the first entry of each table, where the layout's figures are measured.
"""

import argparse
import os
import re
import sys

# Pin table of the floorplan: name pattern, edge, layer
PIN_SIDES = [
    (r"s_axis_\w+", "west", "M4"),
    (r"m_axis_\w+", "east", "M4"),
    (r"ring_\w+", "north", "M5"),
    (r"clk|rst_n|scan_en|scan_in|scan_out", "south", "M5"),
]
SUPPLIES     = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

# The Liberty writes two decimals. The model's clock-to-output comes out up
# to 0.2% later (late) or earlier (early) than the timer's own paths. That
# errs on the safe side, so up to 0.5% is allowed, and any error the other
# way fails.
ROUNDING_PS = 0.01
SAFE_SHARE  = 0.005

# Figure kinds: Liberty timing type, early group or not, and the sign of a
# safe error (a later setup or late arrival, an earlier early arrival).
KINDS = {
    "setup": ("setup_rising", False,  1),
    "hold":  ("hold_rising",  False,  1),
    "late":  ("rising_edge",  False,  1),
    "early": ("rising_edge",  True,  -1),
}

# Arcs of a clock pin on itself, which the model takes from the cells
CLOCK_ARCS = {"min_pulse_width", "minimum_period"}

problems = []


def problem(text):
    problems.append(text)


# ============================================================================
# RTL ports
# ============================================================================
def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"#\s*\(.*?\)\s*(?=\()", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    direction, msb, lsb = None, 0, 0
    for declaration in header[2].split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if not match:
            sys.exit(f"view_check.py: cannot read the port declaration '{declaration.strip()}'")
        if match[1]:
            direction = match[1]
            msb, lsb = (int(match[2]), int(match[3])) if match[2] else (None, None)
        name = match[4]
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
    return header[1], ports


def expected_side(name):
    base = name.split("[")[0]
    for pattern, edge, layer in PIN_SIDES:
        if re.fullmatch(pattern, base):
            return edge, layer
    return None, None


# ============================================================================
# LEF pins
# ============================================================================
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"view_check.py: {path} has no macro {top}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    width, height = float(size[1]), float(size[2])
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro[1], re.S | re.M):
        use = re.search(r"USE (\w+)", pin[2])
        shapes = []
        layer = None
        for line in pin[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[pin[1]] = (use[1] if use else "SIGNAL", shapes)
    return width, height, pins


def shape_edges(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = set()
    if min(x1, x2) <= 0:
        edges.add("west")
    if max(x1, x2) >= width:
        edges.add("east")
    if min(y1, y2) <= 0:
        edges.add("south")
    if max(y1, y2) >= height:
        edges.add("north")
    return edges


def check_lef(path, top, ports):
    width, height, pins = read_lef(path, top)
    signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    for name in sorted(set(ports) - signals):
        problem(f"LEF: port {name} has no pin")
    for name in sorted(signals - set(ports)):
        problem(f"LEF: pin {name} is no RTL port")

    counts = {}
    for name in sorted(signals & set(ports)):
        edge, layer = expected_side(name)
        shapes = pins[name][1]
        if edge is None:
            problem(f"LEF: pin {name} has no row in the pin table")
            continue
        if not shapes:
            problem(f"LEF: pin {name} has no shape")
            continue
        for shape in shapes:
            if shape[0] != layer or edge not in shape_edges(shape, width, height):
                found = "/".join(sorted(shape_edges(shape, width, height))) or "inside"
                problem(f"LEF: pin {name} has a shape on {shape[0]} at the {found} edge, not {layer} {edge}")
                break
        else:
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1

    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][0] != use:
            problem(f"LEF: no {use.lower()} pin {name}")
        elif {shape[0] for shape in pins[name][1]} != {SUPPLY_LAYER}:
            problem(f"LEF: supply {name} is not on {SUPPLY_LAYER} alone")

    print(f"LEF {path}: {width} x {height} um, {len(signals)} signal pins")
    print(f"  {'edge':<6} {'layer':<6} {'pins':>5}")
    for (edge, layer), count in sorted(counts.items()):
        print(f"  {edge:<6} {layer:<6} {count:>5}")


# ============================================================================
# Liberty pins and arcs
# ============================================================================
def groups(text, keyword):
    """Yield (argument, body) of each group KEYWORD(argument) { ... } at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace[0] == "{" else -1
            index = brace.end()
        yield match[1], text[match.end():index - 1]


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\(\s*\w+\s*\)\s*\{{[^}}]*?values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    return float(match[1]) if match else None


def read_liberty(path, top):
    text = open(path).read()
    cells = dict(groups(text, "cell"))
    if top not in cells:
        sys.exit(f"view_check.py: {path} has no cell {top}")
    pins = {}
    for name, body in groups(cells[top], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        arcs = {}
        for _, timing in groups(body, "timing"):
            timing_type = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            related = re.search(r"\brelated_pin\s*:\s*\"([^\"]+)\"", timing)
            if not timing_type or not related:
                continue
            early = "sdf_cond" in timing
            known = False
            for kind, (wanted_type, wanted_early, _) in KINDS.items():
                if timing_type[1] != wanted_type or early != wanted_early:
                    continue
                known = True
                tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
                for edge, table in zip(("rise", "fall"), tables):
                    value = first_value(timing, table)
                    if value is not None:
                        arcs[(related[1], kind, edge)] = value
            if not known:
                arcs[(related[1], timing_type[1], "unchecked")] = None
        pins[name] = (direction[1] if direction else None, "clock : true" in body, arcs)
    return pins


def read_expected(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[2] not in KINDS or words[3] not in ("rise", "fall"):
            sys.exit(f"view_check.py: {path}:{number}: cannot read '{line.strip()}'")
        figures.setdefault(words[0], {})[(words[1], words[2], words[3])] = float(words[4])
    return figures


def check_liberty(top, corner, path, expected_path, ports):
    pins = read_liberty(path, top)
    expected = read_expected(expected_path)
    for name in sorted(set(ports) - set(pins)):
        problem(f"Liberty {corner}: port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        problem(f"Liberty {corner}: pin {name} is no RTL port")
    for name in sorted(set(pins) & set(ports)):
        if pins[name][0] != ports[name]:
            problem(f"Liberty {corner}: pin {name} is an {pins[name][0]}, the RTL's port an {ports[name]}")
    for name in sorted(set(expected) - set(ports)):
        problem(f"Liberty {corner}: measured port {name} is no RTL port")

    compared = exact = safe = 0
    worst = {kind: (0.0, "") for kind in KINDS}
    for name in sorted(set(pins) & set(ports)):
        arcs = pins[name][2]
        measured = expected.get(name, {})
        for key in sorted(set(measured) - set(arcs)):
            problem(f"Liberty {corner}: {name} lacks the {key[1]} {key[2]} figure against {key[0]}")
        for key in sorted(key for key in set(arcs) - set(measured) if key[2] != "unchecked"):
            problem(f"Liberty {corner}: {name} has a {key[1]} {key[2]} figure against {key[0]} that the layout does not time")
        clock_pin = pins[name][1]
        for key in sorted(key for key in arcs if key[2] == "unchecked"):
            if clock_pin and key[0] == name and key[1] in CLOCK_ARCS:
                continue
            problem(f"Liberty {corner}: {name} has a {key[1]} arc against {key[0]}, which this check does not compare")
        for key in sorted(set(arcs) & set(measured)):
            compared += 1
            error = arcs[key] - measured[key]
            if abs(error) > abs(worst[key[1]][0]):
                worst[key[1]] = (error, f"{name} {key[2]}")
            if abs(error) <= ROUNDING_PS:
                exact += 1
            elif 0 < error * KINDS[key[1]][2] <= SAFE_SHARE * abs(measured[key]):
                safe += 1
            else:
                problem(f"Liberty {corner}: {name} {key[1]} {key[2]} is {arcs[key]:.2f} ps, the layout gives {measured[key]:.3f} ps")

    clocks = sorted(name for name in pins if pins[name][1])
    print(f"Liberty {corner} {path}: {len(pins)} pins, clocks {' '.join(clocks)}, {exact} of {compared} figures within {ROUNDING_PS} ps, "
          f"{safe} within {SAFE_SHARE:.1%} on the safe side")
    print(f"  {'figure':<7} {'worst error ps':>15}  port")
    for kind, (error, where) in worst.items():
        print(f"  {kind:<7} {error:>15.3f}  {where}")


# ============================================================================
# Main
# ============================================================================
def pairs(values):
    result = {}
    for value in values:
        corner, _, path = value.partition("=")
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--expected", action="append", default=[])
    parser.add_argument("--view", action="append", default=[])
    options = parser.parse_args()

    for path in options.view:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problem(f"view {path} is missing or empty")
        else:
            print(f"view {path}: {os.path.getsize(path) / 1e6:.1f} MB")

    top, ports = rtl_ports(options.rtl)
    check_lef(options.lef, top, ports)
    libraries, expected = pairs(options.liberty), pairs(options.expected)
    if not libraries or set(libraries) != set(expected):
        sys.exit("view_check.py: each corner needs a Liberty view and a measured table")
    for corner in libraries:
        check_liberty(top, corner, libraries[corner], expected[corner], ports)

    for text in problems:
        print(f"FAIL: {text}")
    if problems:
        print(f"view_check: FAIL, {len(problems)} problems")
        sys.exit(1)
    print(f"view_check: PASS, LEF and {len(libraries)} Liberty views agree with the RTL and the layout")


if __name__ == "__main__":
    main()
