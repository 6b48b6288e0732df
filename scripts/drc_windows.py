#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py : the sign-off DRC windows that a metal change touches
# ----------------------------------------------------------------------------
# The sign-off DRC deck runs on a share of the die's windows, drawn by the
# run's seed. This script tells which windows a draw ran and whether every
# window that the change of release 1.6 touches has been run by some draw.
#
#   drc_windows.py capture DRC_FOLDER OUT
#       While a sign-off run's drc group works, its folder holds one GDS for
#       each window that the deck runs on, each with the shapes of the window
#       and a margin around it. The window of each is found from the median
#       of its shapes' centres, and written to OUT, one a line: file, column,
#       row, share of the shapes inside the window.
#   drc_windows.py cover --def DEF --changes LIST --lef LEF... DRAW...
#       DRAW is NAME=CAPTURE,SIGNOFF_FOLDER. Lists each window that a rerouted
#       net or a spare of LIST touches, the draws that ran it and the markers
#       that each found there by rule, and fails if any window is not run.
#
# The window grid is the die cut into ceil(width / 10 um) columns and
# ceil(height / 10 um) rows of equal size, as the deck's inputs show it.
import argparse
import glob
import json
import math
import os
import re
import sys
import time

WINDOW_UM = 10.0
MARGIN_UM = 0.1       # half a wire's width and more, so that a shape on a window's edge counts for both


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Layout
# ============================================================================
def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(v) / dbu for v in match.groups())
                return dbu, (x0, y0, x1, y1)
    fail(f"{def_path} gives no DIEAREA")


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM - 1e-9)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def window_of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) // self.width)))
        row = min(self.rows - 1, max(0, int((y - self.y0) // self.height)))
        return column, row

    def windows_of_box(self, box):
        (c0, r0), (c1, r1) = self.window_of(box[0], box[1]), self.window_of(box[2], box[3])
        return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}

    def bounds(self, window):
        column, row = window
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_changes(path):
    nets, spares = set(), set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("net", "spare"):
                fail(f"{path}:{number}: unread line '{line.rstrip()}'")
            (nets if fields[0] == "net" else spares).add(unescape(fields[1]))
    return nets, spares


def change_boxes(def_path, dbu, nets, spares, sizes):
    """Boxes in um of every wire, via and patch of the nets and of each spare."""
    boxes = {}
    with open(def_path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name = unescape(match.group(1))
        if name not in spares:
            continue
        if match.group(2) not in sizes:
            fail(f"no size for {match.group(2)} in the LEF files")
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        boxes.setdefault("spare " + name, []).append((x, y, x + width, y + height))
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match or unescape(match.group(1)) not in nets:
            continue
        name = unescape(match.group(1))
        routed = re.search(r"\+ ROUTED (.*)", statement, re.S)
        if not routed:
            fail(f"net {name} has no routed wire in {def_path}")
        shapes = boxes.setdefault("net " + name, [])
        for path in re.split(r"\bNEW\b", routed.group(1)):
            tokens = re.findall(r"\(|\)|[^\s()]+", path)
            position = 1
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    values = []
                    position += 1
                    while tokens[position] != ")":
                        values.append(tokens[position])
                        position += 1
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    point = (x, y)
                    if last is not None:
                        shapes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    else:
                        shapes.append((x, y, x, y))
                    last = point
                elif token == "RECT":
                    values = [int(tokens[position + k]) for k in (2, 3, 4, 5)]
                    shapes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
                    position += 6
                    continue
                elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                    position += 1 if token == "TAPER" else 2
                    continue
                position += 1
            if last is None and tokens:
                fail(f"net {name}: no point read in '{path.strip()[:60]}'")
        boxes[("net " + name)] = [tuple(v / dbu for v in box) for box in shapes]
    missing = ({"net " + n for n in nets} | {"spare " + s for s in spares}) - set(boxes)
    if missing:
        fail(f"{len(missing)} changed objects not found in {def_path}: {sorted(missing)[:5]}")
    return boxes


# ============================================================================
# capture
# ============================================================================
def capture(folder, out):
    import klayout.db as db
    import numpy
    files = []
    for attempt in range(60):
        files = glob.glob(os.path.join(folder, "window*.gds"))
        time.sleep(10)
        if files and len(glob.glob(os.path.join(folder, "window*.gds"))) == len(files):
            break
    if not files:
        fail(f"no window GDS in {folder}")
    layout_def = os.path.join(folder, "..", "layout", "final.def")
    dbu, die = read_die(layout_def)
    grid = Grid(die)
    lines = []
    for path in sorted(files, key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if box.width() > 2 * grid.width or box.height() > 2 * grid.height:
                    continue
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
        if not xs:
            fail(f"{path} holds no shape")
        window = grid.window_of(float(numpy.median(xs)), float(numpy.median(ys)))
        x0, y0, x1, y1 = grid.bounds(window)
        inside = sum(1 for x, y in zip(xs, ys) if x0 <= x < x1 and y0 <= y < y1) / len(xs)
        lines.append(f"{os.path.basename(path)} {window[0]} {window[1]} {inside:.3f}")
    if len({tuple(line.split()[1:3]) for line in lines}) != len(lines):
        fail("two deck inputs fall on one window")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drc_windows: {len(lines)} windows of {grid.columns} x {grid.rows} captured from {folder}")


# ============================================================================
# cover
# ============================================================================
def read_draw(spec, grid):
    name, _, files = spec.partition("=")
    capture_path, _, folder = files.partition(",")
    windows = {}
    with open(capture_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{capture_path}: unread line '{line.rstrip()}'")
            windows[(int(fields[1]), int(fields[2]))] = float(fields[3])
    report = json.load(open(os.path.join(folder, "report.json")))
    drc = report["checks"].get("drc") if isinstance(report["checks"], dict) else None
    if drc is None or drc.get("status") != "pass":
        fail(f"draw {name}: the drc group of {folder} did not pass")
    counted = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counted = [match for match in counted if match]
    if not counted:
        fail(f"draw {name}: {folder}/report.json gives no count of windows")
    ran, total = (int(v) for v in counted[0].groups())
    if ran != len(windows) or total != grid.columns * grid.rows:
        fail(f"draw {name}: captured {len(windows)} windows of {grid.columns * grid.rows}, the report says {ran} of {total}")
    markers = []
    with open(os.path.join(folder, "drc", "violations.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"draw {name}: unread marker '{line.rstrip()}'")
            x0, y0, x1, y1 = (float(v) for v in fields[1:])
            markers.append((fields[0], (x0 + x1) / 2, (y0 + y1) / 2))
    return name, windows, markers


def cover(args):
    dbu, die = read_die(args.def_path)
    grid = Grid(die)
    nets, spares = read_changes(args.changes)
    boxes = change_boxes(args.def_path, dbu, nets, spares, lef_sizes(args.lef))
    touched = {}
    for owner, shapes in boxes.items():
        for box in shapes:
            grown = (box[0] - MARGIN_UM, box[1] - MARGIN_UM, box[2] + MARGIN_UM, box[3] + MARGIN_UM)
            for window in grid.windows_of_box(grown):
                touched.setdefault(window, set()).add(owner)
    draws = [read_draw(spec, grid) for spec in args.draws]
    print(f"drc_windows: {len(nets)} nets and {len(spares)} spares touch {len(touched)} of the "
          f"{grid.columns * grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um")
    print(f"{'window':>8}  {'x um':>15}  {'y um':>15}  {'nets':>4}  {'spares':>6}  {'first draw':>10}  "
          f"{'draws':>5}  markers of the first draw by rule")
    uncovered = []
    for window in sorted(touched, key=lambda w: (w[1], w[0])):
        x0, y0, x1, y1 = grid.bounds(window)
        owners = touched[window]
        ran = [name for name, windows, _ in draws if window in windows]
        text = "-"
        if ran:
            _, _, markers = next(draw for draw in draws if draw[0] == ran[0])
            rules = {}
            for rule, x, y in markers:
                if x0 <= x < x1 and y0 <= y < y1:
                    rules[rule] = rules.get(rule, 0) + 1
            text = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
        else:
            uncovered.append(window)
        print(f"{window[0]:>3},{window[1]:>3}  {x0:7.2f}-{x1:7.2f}  {y0:7.2f}-{y1:7.2f}  "
              f"{sum(o.startswith('net') for o in owners):>4}  {sum(o.startswith('spare') for o in owners):>6}  "
              f"{ran[0] if ran else 'none':>10}  {len(ran):>5}  {text}")
    for name, windows, markers in draws:
        print(f"drc_windows: draw {name} ran {len(set(windows) & set(touched))} of the {len(touched)} windows "
              f"and {len(windows)} in all, {len(markers)} markers in rules that stock blocks break")
    if uncovered:
        fail(f"{len(uncovered)} of {len(touched)} windows that the change touches ran in no draw: "
             + " ".join(f"{c},{r}" for c, r in uncovered))
    print(f"drc_windows: all {len(touched)} windows that the change touches ran in at least one of {len(draws)} draws")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("capture")
    one.add_argument("folder")
    one.add_argument("out")
    two = commands.add_parser("cover")
    two.add_argument("--def", dest="def_path", required=True)
    two.add_argument("--changes", required=True)
    two.add_argument("--lef", nargs="+", required=True)
    two.add_argument("draws", nargs="+")
    args = parser.parse_args()
    if args.command == "capture":
        capture(args.folder, args.out)
    else:
        cover(args)


if __name__ == "__main__":
    main()
