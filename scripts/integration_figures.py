#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py : layout figures for the integration notes
# ----------------------------------------------------------------------------
"""Measure the integration notes' figures from the final layout and the views.

usage: integration_figures.py --def DEF --views DIR --lef FILE [--lef FILE ..]
                              --xcheck LOG --out RST [--signoff DIR] [--run LABEL]

DIR holds the hand-off views (Liberty per corner and the netlist). LOG is the
simulator's log of the four-state check. The sign-off folder, when given,
adds the power table from its report.json. Nothing is written unless every
figure was found.
"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

from cell_mix import lef_sizes
from scan_shift import CHAINS, RING_CHAIN, read_netlist, trace
from view_check import first_value, groups, read_liberty

TOP = "kanjira_doa"
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk"]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
TRUNK = re.compile(r"^clk_trunk_\d+$")
SPARE = re.compile(r"^spare_(\d+)_")
CLOCK_OUTPUTS = ("Y", "GCLK")

# Port groups as the notes name them, by port prefix and related clock
PORT_GROUPS = [
    ("snapshot stream", r"s_axis_", "clk"),
    ("result stream", r"m_axis_", "clk"),
    ("compute reset", r"rst_n$", "clk"),
    ("register ring", r"ring_(?!clk$)", "ring_clk"),
    ("scan chains 0 to 15", r"scan_(in|out)\b", "clk"),
    ("scan chain 16", r"scan_(in|out)\b", "ring_clk"),
]

# Pins without port arcs: the clocks, and scan_en, which each mode holds
# constant by case analysis
UNTIMED_PINS = {"clk", "ring_clk", "scan_en"}

POWER_FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "sequential cells"),
    ("combinational_power_mw", "combinational cells"),
    ("macro_power_mw", "SRAM macros"),
]


class Missing(Exception):
    """A figure that the inputs do not give."""


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# Tables
# ============================================================================
def table(name, intro, header, rows):
    """One simple RST table between markers that the notes include by."""
    if not rows:
        raise Missing(f"table {name} has no rows")
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table {name} begins", "", intro, "", rule]
    lines.append("  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, "", f".. table {name} ends", ""]
    return "\n".join(lines)


def um(value):
    return f"{value:.2f}"


# ============================================================================
# DEF
# ============================================================================
def read_def(path):
    """Die, components, pins and net connections of a DEF."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "net_of": {}}
    section = None
    pin = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    design["components"][words[1]] = (words[2], int(match[2]), int(match[3]), match[4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = {"layer": None, "at": None}
                match = re.search(r"\+ LAYER (\S+)", line)
                if match and pin:
                    design["pins"][pin]["layer"] = match[1]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    design["pins"][pin]["at"] = (int(match[2]), int(match[3]))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                elif words[0] == "+" or net is None:
                    net = None if words[0] == "+" else net
                    continue
                body = line.split("+")[0]
                for instance, instance_pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    design["nets"][net].append((instance, instance_pin))
                    design["net_of"][(instance, instance_pin)] = net
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    for key in ("units", "die"):
        if design[key] is None:
            raise Missing(f"{path} has no {key.upper()} statement")
    for section in ("components", "pins", "nets"):
        if not design[section]:
            raise Missing(f"{path} has no {section.upper()} section")
    return design


def location(design, instance):
    _, x, y, _ = design["components"][instance]
    return x / design["units"], y / design["units"]


def centre(design, sizes, instance):
    cell = design["components"][instance][0]
    x, y = location(design, instance)
    width, height = sizes[cell]
    return x + width / 2, y + height / 2


def pin_centre(design, name):
    pin = design["pins"].get(name)
    if not pin or not pin["at"]:
        raise Missing(f"the DEF has no placed pin {name}")
    return pin["at"][0] / design["units"], pin["at"][1] / design["units"]


def pin_edge(design, name):
    x, y = pin_centre(design, name)
    die = [value / design["units"] for value in design["die"]]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def clock_root(design, net):
    """The top-level pin that drives a clock net through buffers and gates."""
    for _ in range(64):
        connections = design["nets"].get(net, [])
        for instance, pin in connections:
            if instance == "PIN":
                return pin
        drivers = [instance for instance, pin in connections if pin in CLOCK_OUTPUTS]
        if len(drivers) != 1:
            return None
        net = design["net_of"].get((drivers[0], "A")) or design["net_of"].get((drivers[0], "CLK"))
    return None


# ============================================================================
# Clock entry, trunk and gates
# ============================================================================
def clock_pin_table(design):
    rows = []
    for name in CLOCKS:
        x, y = pin_centre(design, name)
        rows.append([name, pin_edge(design, name), design["pins"][name]["layer"], f"{x:.3f}, {y:.3f}"])
    return table("clock-pins", "The clock pins are listed below as the final DEF places them.",
                 ["pin", "edge", "layer", "centre x, y um"], rows)


def register_centroid(design):
    points = [location(design, name) for name, (cell, *_) in design["components"].items() if cell.startswith("SDFH")]
    if not points:
        raise Missing("the DEF has no scan flops for the register centroid")
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def trunk_table(design):
    net = design["net_of"].get(("PIN", "clk"))
    if not net:
        raise Missing("the DEF has no net on the clk pin")
    trunk = []
    while True:
        stage = [instance for instance, pin in design["nets"][net] if pin == "A" and TRUNK.match(instance)]
        if not stage:
            break
        trunk.append(stage[0])
        net = design["net_of"].get((stage[0], "Y"))
        if not net or len(trunk) > 16:
            break
    if not trunk:
        raise Missing("no clk_trunk buffer is driven from the clk pin in the DEF")

    die_south = design["die"][1] / design["units"]
    centroid = register_centroid(design)
    previous = pin_centre(design, "clk")
    rows = []
    for index, name in enumerate(trunk):
        x, y = location(design, name)
        step = abs(x - previous[0]) + abs(y - previous[1])
        if index == 0:
            place = "beside the clk pin"
        elif index == len(trunk) - 1:
            off = math.hypot(x - centroid[0], y - centroid[1])
            place = f"register centroid ({centroid[0]:.1f}, {centroid[1]:.1f}), {off:.1f} um off"
        elif y - die_south < 10:
            place = "south edge"
        else:
            place = "on the way north"
        rows.append([name, design["components"][name][0], f"{um(x)}, {um(y)}", f"{step:.1f}", place])
        previous = (x, y)
    return table("trunk-buffers",
                 "The trunk buffers are listed below in their order from the clk pin, with their lower-left "
                 "corners in the final DEF and the distance from the pin or the buffer before, along x and y.",
                 ["buffer", "cell", "corner x, y um", "step um", "place"], rows)


def clock_gates(design):
    """{kind: [gate instances]} and {gate: SRAM macro} of every ICG cell."""
    macros = {name for name, (cell, *_) in design["components"].items() if not STANDARD_CELL.match(cell)}
    kinds = collections.defaultdict(list)
    clocked = {}
    for name, (cell, *_) in sorted(design["components"].items()):
        if not cell.startswith("ICG"):
            continue
        macro = None
        nets = [design["net_of"].get((name, "GCLK"))]
        for _ in range(4):
            following = []
            for net in filter(None, nets):
                for instance, pin in design["nets"].get(net, []):
                    if instance in macros:
                        macro = instance
                    elif re.match(r"(BUF|INV)", design["components"].get(instance, ("",))[0]) and pin == "A":
                        following.append(design["net_of"].get((instance, "Y")))
            nets = following
        wrapper = clean(name).endswith(".u_gate.u_icg")
        if macro:
            kinds["SRAM gates"].append(name)
            clocked[name] = macro
        elif wrapper and ".u_file." in name:
            kinds["lane-file gates"].append(name)
        elif wrapper and "u_weight_table." in name:
            kinds["weight table gate"].append(name)
        elif wrapper:
            kinds["other wrapper gates"].append(name)
        else:
            kinds["synthesis gates"].append(name)
    if not kinds:
        raise Missing("the DEF has no ICG cell")
    unclocked = sorted(macros - set(clocked.values()))
    if unclocked:
        raise Missing(f"no clock gate found before SRAM {', '.join(clean(name) for name in unclocked)}")
    return kinds, clocked


def gate_tables(design):
    kinds, clocked = clock_gates(design)
    order = ["synthesis gates", "lane-file gates", "weight table gate", "SRAM gates", "other wrapper gates"]
    rows = []
    for kind in order:
        cells = collections.Counter(design["components"][name][0] for name in kinds.get(kind, []))
        for cell, count in sorted(cells.items()):
            rows.append([kind, cell, f"{count:,}"])
    total = sum(len(gates) for gates in kinds.values())
    rows.append(["all", "", f"{total:,}"])
    counts = table("clock-gates", "The clock gates of the final DEF are listed below by kind and cell.",
                   ["kind", "cell", "gates"], rows)

    rows = []
    for name in sorted(kinds["SRAM gates"], key=lambda gate: clean(clocked[gate])):
        x, y = location(design, name)
        macro = clocked[name]
        rows.append([clean(macro), design["components"][macro][0], clean(name).removesuffix(".u_gate.u_icg"),
                     design["components"][name][0], f"{um(x)}, {um(y)}"])
    positions = table("sram-gates",
                      "The gate of each SRAM is listed below with its lower-left corner in the final DEF.",
                      ["SRAM", "macro", "gate of", "cell", "corner x, y um"], rows)
    return counts + "\n" + positions


# ============================================================================
# Spare cells
# ============================================================================
def spare_tables(design, sizes):
    areas = {cell: width * height for cell, (width, height) in sizes.items()}
    standard = [(name, cell) for name, (cell, *_) in design["components"].items()
                if STANDARD_CELL.match(cell) and not PHYSICAL.match(cell)]
    missing = sorted({cell for _, cell in standard if cell not in areas})
    if missing:
        raise Missing(f"no LEF size for {', '.join(missing[:5])}")
    spares = [(name, cell) for name, cell in standard if SPARE.match(name)]
    if not spares:
        raise Missing("the DEF has no spare_NN cell")
    cell_area = sum(areas[cell] for _, cell in standard)
    spare_area = sum(areas[cell] for _, cell in spares)

    # A spare gate or flop is in use once its output drives a net; ties always do.
    def driven(name, cell):
        if cell.startswith("TIE"):
            return None
        return design["net_of"].get((name, "QN" if FLOP.match(cell) else "Y"))
    used = [(name, cell, driven(name, cell)) for name, cell in spares if driven(name, cell)]
    used_names = {name for name, _, _ in used}

    rows = []
    for cell, count in sorted(collections.Counter(cell for _, cell in spares).items()):
        taken = sum(1 for _, used_cell, _ in used if used_cell == cell)
        rows.append([cell, f"{count:,}", f"{taken:,}", f"{count * areas[cell]:.2f}"])
    rows.append(["all spares", f"{len(spares):,}", f"{len(used):,}", f"{spare_area:.2f}"])
    rows.append(["share of the standard cells", f"{len(spares) / len(standard):.2%}", "",
                 f"{spare_area / cell_area:.2%}"])
    rows.append(["standard cells", f"{len(standard):,}", "", f"{cell_area:,.2f}"])
    mix = table("spare-mix",
                "The spare cells of the final DEF are listed below by cell, with those in use (output driving a "
                "net, ties aside), their area from the cells' LEF and their share of the placed standard cells "
                "(taps, fill and decaps left out).",
                ["cell", "cells", "in use", "area um2"], rows)

    flops = [centre(design, sizes, name) for name, cell in standard if FLOP.match(cell) and not SPARE.match(name)]
    clusters = collections.defaultdict(list)
    for name, cell in spares:
        clusters[SPARE.match(name)[1]].append((name, cell))
    rows = []
    for cluster, members in sorted(clusters.items()):
        corner_x = min(location(design, name)[0] for name, _ in members)
        corner_y = min(location(design, name)[1] for name, _ in members)
        spare_flops = [name for name, cell in members if FLOP.match(cell)]
        roots = {clock_root(design, design["net_of"].get((name, "CLK"))) for name in spare_flops}
        if not spare_flops or None in roots or len(roots) != 1:
            raise Missing(f"spare cluster {cluster} has no flop clocked from one clock pin")
        nearest = 0.0
        for name in spare_flops:
            x, y = centre(design, sizes, name)
            nearest = max(nearest, min(math.hypot(x - fx, y - fy) for fx, fy in flops))
        taken = sum(1 for name, _ in members if name in used_names)
        rows.append([cluster, len(members), taken, f"{um(corner_x)}, {um(corner_y)}", roots.pop(), f"{nearest:.1f}"])
    positions = table("spare-clusters",
                      "The spare clusters are listed below with the spares in use, the lower-left corner of each in "
                      "the final DEF, the clock pin behind its spare flops, and the farthest of its spare flops from "
                      "the nearest functional flop, centre to centre.",
                      ["cluster", "cells", "in use", "corner x, y um", "clock", "flop gap um"], rows)
    rows = [[name, cell, net] for name, cell, net in sorted(used)] or [["none", "", ""]]
    taken = table("spares-used",
                  "The spares in use are listed below with the net that each drives in the final DEF.",
                  ["spare", "cell", "drives"], rows)
    return mix + "\n" + positions + "\n" + taken


# ============================================================================
# Scan chains
# ============================================================================
def chain_table(design, netlist):
    drivers, _ = read_netlist(netlist)
    rows = []
    for chain in range(CHAINS):
        members, broken = trace(drivers, chain)
        if broken:
            raise Missing(f"scan chain {chain} {broken} in {netlist}")
        scan_in = pin_centre(design, f"scan_in[{chain}]")[0]
        scan_out = pin_centre(design, f"scan_out[{chain}]")[0]
        rows.append([chain, "ring_clk" if chain == RING_CHAIN else "clk", f"{len(members):,}",
                     "inverted" if len(members) % 2 else "as entered", f"{scan_in:.3f}", f"{scan_out:.3f}"])
    return table("scan-chains",
                 f"The chains are listed below as traced in {os.path.basename(netlist)} from each scan_out back "
                 "to its scan_in, with the pin positions of the final DEF.",
                 ["chain", "clock", "flops", "scan_out", "scan_in x um", "scan_out x um"], rows)


# ============================================================================
# Liberty views
# ============================================================================
def read_view(path):
    """Pin arcs, pin capacitances, clock-tree arcs and conditions of one Liberty view."""
    text = open(path).read()
    cells = dict(groups(text, "cell"))
    if TOP not in cells:
        raise Missing(f"{path} has no cell {TOP}")
    pins = read_liberty(path, TOP)
    capacitance = {}
    tree = {}
    for name, body in groups(cells[TOP], "pin"):
        match = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)", body, re.M)
        if match:
            capacitance[name] = float(match[1])
        for _, timing in groups(body, "timing"):
            kind = re.search(r"\btiming_type\s*:\s*(\w+_clock_tree_path)", timing)
            if kind:
                tree[(name, kind[1])] = [first_value(timing, edge) for edge in ("cell_rise", "cell_fall")]
    conditions = []
    for key, unit in (("nom_voltage", "V"), ("nom_temperature", "C")):
        match = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text)
        if not match:
            raise Missing(f"{path} has no {key}")
        conditions.append(f"{float(match[1]):g} {unit}")
    for clock in CLOCKS:
        if clock not in pins or clock not in capacitance:
            raise Missing(f"{path} has no pin {clock} with a capacitance")
    return {"pins": pins, "capacitance": capacitance, "tree": tree, "conditions": ", ".join(conditions)}


def port_group(name, related):
    for label, prefix, clock in PORT_GROUPS:
        if re.match(prefix, name) and related == clock:
            return label
    return None


def worst(values, pick):
    """(value, pin) of the largest or smallest figure."""
    return pick(values, key=lambda entry: entry[0])


def view_tables(views):
    rows = []
    for corner, view in views.items():
        rows.append([corner, view["conditions"]] + [f"{view['capacitance'][clock]:.2f}" for clock in CLOCKS])
    capacitance = table("clock-capacitance",
                        "The input capacitance of each clock pin in the Liberty views is listed below.",
                        ["corner", "conditions", "clk fF", "ring_clk fF"], rows)

    rows = []
    for clock in CLOCKS:
        for corner, view in views.items():
            early = view["tree"].get((clock, "min_clock_tree_path"), [None])
            late = view["tree"].get((clock, "max_clock_tree_path"), [None])
            if None in early + late:
                raise Missing(f"the {corner} view has no clock-tree arcs on {clock}")
            rows.append([clock, corner, f"{min(early):.1f}", f"{max(late):.1f}"])
    tree = table("clock-tree-arcs",
                 "The clock-tree arcs of the Liberty views are listed below at a transition of 0 ps at the pin, "
                 "the smaller of rise and fall on the earliest arc and the larger on the latest.",
                 ["clock", "corner", "earliest ps", "latest ps"], rows)

    figures = collections.defaultdict(lambda: collections.defaultdict(list))
    for corner, view in views.items():
        for name, (direction, _, arcs) in view["pins"].items():
            if name in UNTIMED_PINS:
                continue
            timed = False
            for (related, kind, _), value in arcs.items():
                group = port_group(name, related)
                if value is None or group is None:
                    continue
                timed = True
                figures[(group, corner)][kind].append((value, name))
            if not timed:
                raise Missing(f"pin {name} of the {corner} view has no arc of a known port group")
            for group in {port_group(name, related) for related, *_ in arcs} - {None}:
                figures[(group, corner)][f"{direction} capacitance"].append((view["capacitance"].get(name), name))

    inputs, outputs, loads = [], [], []
    for label, _, _ in PORT_GROUPS:
        for corner in views:
            entry = figures.get((label, corner))
            if not entry:
                raise Missing(f"the {corner} view has no pin of the {label}")
            if entry["setup"] or entry["hold"]:
                if not entry["setup"] or not entry["hold"]:
                    raise Missing(f"the {corner} view lacks setup or hold arcs of the {label}")
                setup, hold = worst(entry["setup"], max), worst(entry["hold"], max)
                inputs.append([label, corner, f"{setup[0]:.1f}", clean(setup[1]), f"{hold[0]:.1f}", clean(hold[1])])
            if entry["late"] or entry["early"]:
                if not entry["late"] or not entry["early"]:
                    raise Missing(f"the {corner} view lacks late or early arcs of the {label}")
                late, early = worst(entry["late"], max), worst(entry["early"], min)
                outputs.append([label, corner, f"{late[0]:.1f}", clean(late[1]), f"{early[0]:.1f}", clean(early[1])])
            row = [label, corner]
            for direction in ("input", "output"):
                pins = entry[f"{direction} capacitance"]
                if any(value is None for value, _ in pins):
                    raise Missing(f"a pin of the {label} has no capacitance in the {corner} view")
                row += [f"{worst(pins, max)[0]:.2f}", clean(worst(pins, max)[1])] if pins else ["none", ""]
            loads.append(row)
    input_table = table("input-arcs",
                        "The worst input arcs of each port group in the Liberty views are listed below, the larger "
                        "of rise and fall at a transition of 0 ps at both pins, with the pin that sets each.",
                        ["interface", "corner", "setup ps", "setup pin", "hold ps", "hold pin"], inputs)
    output_table = table("output-arcs",
                         "The clock-to-output arcs of each port group in the Liberty views are listed below at a "
                         "transition of 0 ps at the clock pin and no load beyond the pin's own capacitance, where "
                         "each table starts, the larger of rise and fall on the late arc and the smaller on the "
                         "early arc.",
                         ["interface", "corner", "latest ps", "latest pin", "earliest ps", "earliest pin"], outputs)
    load_table = table("port-capacitance",
                       "The largest pin capacitance of each port group in the Liberty views is listed below.",
                       ["interface", "corner", "input fF", "input pin", "output fF", "output pin"], loads)
    return "\n".join([capacitance, tree, input_table, output_table, load_table])


# ============================================================================
# Four-state check and power
# ============================================================================
def xcheck_table(log_path, bench_path):
    log = open(log_path).read()
    summary = re.search(r"^xcheck: (\d+) unknown control samples, (\d+) unknown data samples, "
                        r"(\d+) result beats, (\d+) ring packets", log, re.M)
    if not summary:
        raise Missing(f"{log_path} has no summary line of the four-state check")
    verdict = "pass" if re.search(r"^XCHECK PASS$", log, re.M) else "fail"
    bench = open(bench_path).read()
    parameters = {}
    for name in ("PERIOD_NS", "RING_PERIOD_NS", "SETTLE_CYCLES", "RESET_CYCLES", "RUN_CYCLES"):
        match = re.search(rf"\b{name}\s*=\s*([\d.]+)", bench)
        if not match:
            raise Missing(f"{bench_path} has no {name}")
        parameters[name] = match[1]
    rows = [
        ["clk and ring_clk periods", f"{parameters['PERIOD_NS']} and {parameters['RING_PERIOD_NS']} ns"],
        ["both resets held low", f"{parameters['SETTLE_CYCLES']} clk and {parameters['SETTLE_CYCLES']} ring_clk "
                                 f"cycles unchecked, then {parameters['RESET_CYCLES']} clk cycles checked"],
        ["run after the resets", f"{parameters['RUN_CYCLES']} clk cycles"],
        ["unknown control output samples", summary[1]],
        ["unknown data samples", summary[2]],
        ["result beats taken", summary[3]],
        ["ring packets sent", summary[4]],
        ["verdict", verdict],
    ]
    return table("xcheck",
                 f"The four-state check is listed below from the simulator's log {os.path.basename(log_path)} and "
                 f"the settings of its bench {os.path.basename(bench_path)}.",
                 ["figure", "value"], rows)


def power_table(folder, layout):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    report = json.load(open(path))

    # A report of another layout would pass its power off as this one's. A
    # whole run also lists the base of release 1.2, which the frozen group reads.
    judged = [digest for name, digest in report.get("inputs", {}).items()
              if name.endswith("6_final.def") and not name.startswith("build/base/")]
    if judged != [layout]:
        raise Missing(f"{path} was not made from the final DEF with sha256 {layout[:8]}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Missing(f"{path} has no power group")
    rows = []
    for key, label in POWER_FIGURES:
        figure = power.get("figures", {}).get(key)
        if not figure or figure.get("value") is None:
            raise Missing(f"{path} has no power figure {key}")
        rows.append([label, f"{figure['value']:.2f}", key])
    status = {"pass": "passed", "fail": "failed"}.get(power.get("status"), "has no verdict")
    return table("power",
                 f"The power figures of the sign-off run of {report.get('name', 'an unnamed configuration')} are "
                 f"listed below from its report.json, in which the power group {status}.",
                 ["figure", "mW", "report key"], rows)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--xcheck", required=True)
    parser.add_argument("--bench", default="tb/xcheck_tb.sv")
    parser.add_argument("--signoff")
    parser.add_argument("--run")
    parser.add_argument("--command", default="make integration-figures")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    libraries = {corner: os.path.join(options.views, f"{TOP}_{corner}.lib") for corner in CORNERS}
    netlist = os.path.join(options.views, f"{TOP}.v")
    sources = [(options.def_path, "final layout"), (netlist, "hand-off netlist")]
    sources += [(path, f"timing view {corner}") for corner, path in libraries.items()]
    sources += [(options.xcheck, "four-state check log")]
    if options.signoff:
        sources.append((os.path.join(options.signoff, "report.json"), "sign-off report"))
    try:
        for path, _ in sources:
            if not os.path.isfile(path):
                raise Missing(f"{path} is missing")
        design = read_def(options.def_path)
        sizes = lef_sizes(options.lef)
        if not sizes:
            raise Missing("no cell sizes in the LEF files given")
        views = {corner: read_view(path) for corner, path in libraries.items()}
        parts = [
            clock_pin_table(design),
            trunk_table(design),
            gate_tables(design),
            view_tables(views),
            xcheck_table(options.xcheck, options.bench),
            spare_tables(design, sizes),
            chain_table(design, netlist),
        ]
        if options.signoff:
            parts.append(power_table(options.signoff, sha(options.def_path)))
    except (Missing, OSError) as error:
        print(f"FAIL: integration figures not written, {error}")
        return 1

    layout = sha(options.def_path)[:8]
    label = f", run label {options.run}" if options.run else ""
    rows = [[os.path.basename(path), content, sha(path)[:8]] for path, content in sources]
    header = [f".. Generated by {options.command} (scripts/integration_figures.py) from the layout whose "
              f"6_final.def has sha256 {layout}{label}. Do not edit.", ""]
    provenance = table("sources",
                       f"The figures{label.replace(', run label', ' of run label')} were measured from the files "
                       "listed below, each given with the first digits of its sha256.",
                       ["file", "content", "sha256"], rows)
    text = "\n".join(header + [provenance] + parts)
    temporary = options.out + ".tmp"
    with open(temporary, "w") as out:
        out.write(text.rstrip("\n") + "\n")
    os.replace(temporary, options.out)
    print(f"integration_figures: {options.out} written from 6_final.def {layout}{label}, {text.count('.. table ') // 2} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
