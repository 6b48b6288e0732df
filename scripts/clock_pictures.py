#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_pictures.py : clock latency map and clock tree pictures
# ----------------------------------------------------------------------------
"""Draw the latency of every clock sink and the clock tree of the final DEF.

usage: clock_pictures.py DEF [--latency SINKS.csv PNG] [--tree PNG]
                         [--corner NAME] [--label TEXT] [--width PIXELS]
"""

import argparse
import collections
import csv
import os
import re
import sys

import klayout.db as db

from layout_pictures import MACROS, PHYSICAL, add_layer, draw_legend, draw_macro, new_view, read_def, save

CLOCK_PORT = "clk"
TRUNK = re.compile(r"^clk_(trunk|spine|tap)_")

# Latency bins from blue (early) to red (late)
BIN_COLOURS = ["#1f3d99", "#2f7ed8", "#4fb3e0", "#7fcf9a", "#e0c830", "#f5a142", "#e8512f", "#a50f15"]
SINK_SIZE = 1.2

# Kinds of tree cell in the order of the legend: name, label, colour and
# marker size in um
KINDS = [
    ("trunk", "trunk and taps", "#000000", 4.0),
    ("upper", "upper-level buffers", "#1565c0", 2.2),
    ("leaf", "leaf buffers", "#2e7d32", 1.4),
    ("gate", "clock gates", "#e65100", 1.8),
    ("sram", "SRAM clock buffers", "#c62828", 3.0),
]
REGISTER_SIZE = 0.6
CHARACTER_PIXELS = 8

# Flight lines: name, label, colour and width in um. The last hops are drawn
# light to let the branches between buffers stand out.
LINES = [
    ("trunk.line", "lines from the trunk", "#000000", 1.0),
    ("branch.line", "lines to upper-level buffers", "#1565c0", 0.5),
    ("last.line", "lines to leaves, gates, SRAM buffers", "#a8c8e8", 0.25),
]

NET = re.compile(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Picture:
    """A new layout holding the die outline, the SRAM macros and named layers."""

    def __init__(self, cells, die, dbu, names):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("clock")
        self.die = die
        self.layers = {}
        for index, name in enumerate(names + ["macro", "text", "die"]):
            self.layers[name] = self.layout.layer(db.LayerInfo(index + 1, 0, name))
        self.top.shapes(self.layers["die"]).insert(die)
        for name, (master, box) in cells.items():
            if master in MACROS:
                draw_macro(self.top, box, name, self.layers["macro"], self.layers["text"])

    def insert(self, layer, shape):
        self.top.shapes(self.layers[layer]).insert(shape)

    def text(self, label, x, y):
        text = db.Text(label, db.Trans(x, y))
        text.valign = db.Text.VAlignCenter
        self.insert("text", text)

    def save(self, path, width, title, entries, colours):
        """Write the picture with its title above the die and its legend beside it."""
        entries = [(text, self.layers[layer]) for text, layer in entries]
        swatch, x = draw_legend(self.top, self.die, entries, self.layers["text"])
        self.text(title, self.die.left, self.die.top + swatch)

        view = new_view(self.layout, {"background-color": "#ffffff", "text-color": "#000000"})
        for name, colour in colours:
            add_layer(view, self.layout, name, colour)
        add_layer(view, self.layout, "macro", "#000000", 1, width=2)
        add_layer(view, self.layout, "text", "#000000", 1)
        add_layer(view, self.layout, "die", "#000000", 1, width=2)

        # Labels are drawn in a font of fixed pixel size, so the legend takes a
        # share of the picture width that does not depend on the die.
        characters = max(len(text) for text, _ in entries) + 2
        left = self.die.left - swatch
        right = left + (x + swatch * 3 // 2 - left) / (1 - characters * CHARACTER_PIXELS / width)
        dbu = self.layout.dbu
        area = db.DBox(left * dbu, (self.die.bottom - swatch) * dbu, right * dbu, (self.die.top + swatch * 2) * dbu)
        save(view, area, path, width)
        print(f"{path}: {os.path.getsize(path) // 1024} kB")


def read_cells(layout):
    """Master and box of every named cell, filler and tap cells left out."""
    cells = {}
    for instance in layout.top_cell().each_inst():
        name = instance.property("name")
        if name is not None and not PHYSICAL.match(instance.cell.name):
            cells[name] = (instance.cell.name, instance.bbox())
    return cells


def square(centre, size):
    half = size // 2
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


# ============================================================================
# Latency of every sink
# ============================================================================
def draw_latency(cells, die, dbu, sinks_path, path, width, corner, label):
    with open(sinks_path, newline="") as handle:
        sinks = list(csv.DictReader(handle))
    late = [float(row["latency_ps"]) for row in sinks]
    earliest = min(float(row["early_ps"]) for row in sinks)
    low, high = min(late), max(late)
    step = (high - low) / len(BIN_COLOURS) or 1.0

    # Later bins are drawn on top to keep the few late sinks in sight.
    names = [f"bin{index}" for index in range(len(BIN_COLOURS))]
    picture = Picture(cells, die, dbu, names)
    counts = [0] * len(BIN_COLOURS)
    size = round(SINK_SIZE / dbu)
    for row, latency in zip(sinks, late):
        index = min(int((latency - low) / step), len(BIN_COLOURS) - 1)
        counts[index] += 1
        centre = db.Point(round(float(row["x_um"]) / dbu), round(float(row["y_um"]) / dbu))
        picture.insert(names[index], square(centre, size))

    entries = []
    for index, name in enumerate(names):
        start = low + index * step
        entries.append((f"{start:.1f} to {start + step:.1f} ps, {counts[index]} sinks", name))
    title = (f"{label}{': ' if label else ''}clock latency at {corner} of {len(sinks)} sinks, "
             f"late {low:.1f} to {high:.1f} ps, early from {earliest:.1f} ps")
    picture.save(path, width, title, entries, list(zip(names, BIN_COLOURS)))


# ============================================================================
# Clock tree
# ============================================================================
def read_nets(path):
    """Clock port location and the connections of every net of a DEF."""
    with open(path) as handle:
        text = handle.read()
    port = re.search(rf"^\s*- {CLOCK_PORT} \+ NET (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    # Instance names lose their escapes, as in the layout read from the DEF
    nets = {}
    for match in NET.finditer(text, text.index("\nNETS ")):
        nets[match[1]] = CONNECTION.findall(match[2].replace("\\", ""))
    return port[1], db.Point(int(port[2]), int(port[3])), nets


def trace_tree(nets, port_net, cells):
    """Cells reached from the port through buffers, inverters and clock gates.

    Each tree cell gets its driver, its depth from the port, whether it lies on
    the unbranched run from the port, and its register and SRAM loads."""
    outputs = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("Y", "GCLK"):
                outputs[instance, pin] = net

    tree = {}
    registers = []
    queue = collections.deque([(port_net, None, 0, True)])
    while queue:
        net, driver, depth, unbranched = queue.popleft()
        loads = [(instance, pin) for instance, pin in nets[net] if instance not in ("PIN", driver)]
        for instance, pin in loads:
            master = cells.get(instance, ("", None))[0]
            output = "GCLK" if master.startswith("ICG") and pin == "CLK" else "Y" if pin == "A" else None
            if (instance, output) in outputs and instance not in tree:
                node = {"driver": driver, "depth": depth + 1, "unbranched": unbranched and len(loads) == 1,
                        "registers": 0, "macros": 0}
                tree[instance] = node
                queue.append((outputs[instance, output], instance, depth + 1, node["unbranched"]))
            elif driver is None:
                continue
            elif master in MACROS:
                tree[driver]["macros"] += 1
            elif pin == "CLK":
                tree[driver]["registers"] += 1
                registers.append(instance)
    return tree, registers


def kind_of(name, node, master):
    if master.startswith("ICG"):
        return "gate"
    if TRUNK.match(name) or node["unbranched"]:
        return "trunk"
    if node["macros"]:
        return "sram"
    if node["registers"]:
        return "leaf"
    return "upper"


def draw_tree(cells, die, dbu, design, path, width, label):
    port_net, port, nets = read_nets(design)
    tree, registers = trace_tree(nets, port_net, cells)
    kinds = {name: kind_of(name, node, cells[name][0]) for name, node in tree.items()}
    centres = {name: cells[name][1].center() for name in tree}
    centres[None] = port

    lines = [line for line, *_ in LINES]
    markers = [kind for kind, *_ in KINDS]
    picture = Picture(cells, die, dbu, ["register", "port"] + lines + markers)

    # Registers as faint dots
    size = round(REGISTER_SIZE / dbu)
    for name in registers:
        picture.insert("register", square(cells[name][1].center(), size))

    # Flight lines from each driver to the tree cells it drives
    line_widths = {line: round(line_width / dbu) for line, _, _, line_width in LINES}
    for name, node in tree.items():
        if kinds.get(node["driver"], "trunk") == "trunk":
            line = "trunk.line"
        elif kinds[name] == "upper":
            line = "branch.line"
        else:
            line = "last.line"
        picture.insert(line, db.Path([centres[node["driver"]], centres[name]], line_widths[line]))

    # Markers, with the trunk and taps named
    marker_sizes = {kind: round(marker / dbu) for kind, _, _, marker in KINDS}
    for name, kind in kinds.items():
        picture.insert(kind, square(centres[name], marker_sizes[kind]))
        if TRUNK.match(name):
            picture.text(name, centres[name].x + marker_sizes[kind], centres[name].y + marker_sizes[kind] * 2)
    picture.insert("port", square(port, marker_sizes["trunk"]))

    # Legend with counts and levels
    entries = []
    for kind, text, *_ in KINDS:
        depths = sorted(tree[name]["depth"] for name in tree if kinds[name] == kind)
        if not depths:
            entries.append((f"{text}: none", kind))
        elif depths[0] == depths[-1]:
            entries.append((f"{text}: {len(depths)}, level {depths[0]}", kind))
        else:
            entries.append((f"{text}: {len(depths)}, levels {depths[0]} to {depths[-1]}", kind))
    entries += [(text, line) for line, text, _, _ in LINES]
    entries.append((f"registers: {len(registers)}", "register"))
    entries.append((f"clock port {CLOCK_PORT}", "port"))
    entries.append(("SRAM macros", "macro"))

    # Layers from the bottom: registers, last hops, branches, trunk, markers
    levels = max(node["depth"] for node in tree.values())
    title = f"{label}{': ' if label else ''}clock tree of {CLOCK_PORT}, {len(tree)} cells in {levels} levels"
    colours = [("register", "#d0d0d0")]
    colours += [(line, colour) for line, _, colour, _ in reversed(LINES)]
    colours += [(kind, colour) for kind, _, colour, _ in KINDS[2:] + KINDS[1::-1]]
    colours.append(("port", "#6a1b9a"))
    picture.save(path, width, title, entries, colours)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--latency", nargs=2, metavar=("SINKS", "PNG"))
    parser.add_argument("--tree", metavar="PNG")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--label", default="")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()
    if not options.latency and not options.tree:
        parser.error("nothing to draw: give --latency, --tree or both")

    layout = read_def(options.design)
    cells = read_cells(layout)
    die = layout.top_cell().bbox()
    if options.latency:
        draw_latency(cells, die, layout.dbu, *options.latency, options.width, options.corner, options.label)
    if options.tree:
        draw_tree(cells, die, layout.dbu, options.design, options.tree, options.width, options.label)
    return 0


if __name__ == "__main__":
    sys.exit(main())
