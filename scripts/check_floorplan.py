#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.70
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
HALO_MIN = 2.0
OVERLAP = 0.005
PIN_CHANNEL = 12.0
PIN_CHANNEL_TOLERANCE = 1.0
CORNER_REACH = 10.0
COLUMN_REACH = 30.0
NORTH_GAP = 2.16
CLK_CHAINS = 16
CHAIN_SPREAD = 0.02
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"

SNAPSHOT = "fakeram_256x128"
COLUMN = ("fakeram7_256x34", "fakeram7_128x64")
PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^m_axis_", "east"),
    (r"^ring_", "north"),
    (r"^scan_", "south"),
    (r"^rst_n$", "south"),
]

# Edge that holds a kit SRAM's pins (west in the LEF) after each DEF orientation
SRAM_PIN_SIDE = {"N": "west", "S": "east", "FN": "east", "FS": "west",
                 "W": "south", "FW": "south", "E": "north", "FE": "north"}
TURNED = {"W", "E", "FW", "FE"}

# Cells that layout adds after the floorplan
ADDED_CELL = re.compile(r"^(input|output|rebuffer|split|wire|max_cap|max_length|hold|place|"
                        r"clkbuf|clkload|scan_out_buffer|spare_)\d*")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")


def read_lefs(lef_dir):
    sizes = {}
    directions = defaultdict(dict)
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        master = None
        pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_config(path):
    settings = {}
    project = Path(path).resolve().parent.parent
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(PROJECT_DIR)", str(project))
    return settings


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000.0}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    left = min(int(r[0]) for r in rows)
    bottom = min(int(r[1]) for r in rows)
    right = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    top = max(int(r[1]) for r in rows) + 270
    design["core"] = (left / scale, bottom / scale, right / scale, top / scale)

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "placed": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            entry["placed"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            entry["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        if halo:
            entry["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        pins[words[1]] = {"layers": layers, "location": location, "special": "+ SPECIAL" in statement}
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        members = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets[name] = members
    design["nets"] = nets
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def check_outline(design, sizes, check):
    core = design["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    check.report("aspect ratio", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{width:.1f} x {height:.1f} um, {aspect:.3f} (target {ASPECT})")

    floorplan_area = 0.0
    placed_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        placed_area += area
        if PHYSICAL_CELL.match(master) or ADDED_CELL.match(name):
            continue
        plain = re.match(r"^SDFHx(\d)_(ASAP7_75t_\w+)$", master)
        if plain:
            twin = f"DFFHQNx{plain.group(1)}_{plain.group(2)}"
            area = sizes[twin][0] * sizes[twin][1]
        floorplan_area += area
    core_area = width * height
    at_floorplan = floorplan_area / core_area
    placed = placed_area / core_area
    check.report("utilization", abs(at_floorplan - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{at_floorplan:.3f} at the floorplan (target {UTILIZATION}), "
                 f"scan flops as plain flops, added buffers and taps left out")
    check.report("placed utilization", placed <= PLACED_UTILIZATION_MAX,
                 f"{placed:.3f} with every cell (at most {PLACED_UTILIZATION_MAX})")


def check_macros(design, sizes, check):
    core = design["core"]
    components = design["components"]
    macros = {n: c for n, c in components.items() if c["master"] == SNAPSHOT or c["master"] in COLUMN}
    expected = 6 + 3
    check.report("macro count", len(macros) == expected, f"{len(macros)} of {expected}")
    if not macros:
        return

    # Keep-outs
    keepouts = []
    thin = []
    for name, macro in macros.items():
        if macro["placed"] is None:
            thin.append(f"{name} unplaced")
            continue
        halo = macro["halo"] or (0.0, 0.0, 0.0, 0.0)
        if min(halo) < HALO_MIN:
            thin.append(f"{name} halo {halo}")
        x1, y1, x2, y2 = box_of(macro, sizes)
        keepouts.append((name, x1 - halo[0], y1 - halo[1], x2 + halo[2], y2 + halo[3]))
    intruders = []
    for name, component in components.items():
        if component["placed"] is None or name in macros or component["master"] not in sizes:
            continue
        x1, y1, x2, y2 = box_of(component, sizes)
        for macro, left, bottom, right, top in keepouts:
            if x1 < right - OVERLAP and x2 > left + OVERLAP and y1 < top - OVERLAP and y2 > bottom + OVERLAP:
                intruders.append(f"{name} in {macro}")
                break
    check.report("macro halos", not thin, "every side at least "
                 f"{HALO_MIN} um" if not thin else "; ".join(thin[:4]))
    check.report("macro keep-outs", not intruders,
                 "no cell within a halo" if not intruders else
                 f"{len(intruders)} cells, first {intruders[0]}")

    # Snapshot row
    snapshots = sorted((n for n, m in macros.items() if m["master"] == SNAPSHOT and m["placed"]),
                       key=lambda n: box_of(macros[n], sizes)[0])
    problems = []
    centre = (core[0] + core[2]) / 2
    for name in snapshots:
        macro = macros[name]
        box = box_of(macro, sizes)
        if macro["orient"] not in ("N", "FN"):
            problems.append(f"{name} turned {macro['orient']}")
        if core[3] - box[3] > NORTH_GAP or box[3] > core[3]:
            problems.append(f"{name} not against the north edge")
    by_name = sorted(snapshots, key=lambda n: [int(t) if t.isdigit() else t
                                               for t in re.split(r"(\d+)", n)])
    for name in by_name[:3]:
        if box_of(macros[name], sizes)[2] > centre:
            problems.append(f"bank A macro {name} east of centre")
    for name in by_name[3:]:
        if box_of(macros[name], sizes)[0] < centre:
            problems.append(f"bank B macro {name} west of centre")
    channels = []
    for west, east in zip(snapshots, snapshots[1:]):
        if (SRAM_PIN_SIDE[macros[west]["orient"]] == "east"
                and SRAM_PIN_SIDE[macros[east]["orient"]] == "west"):
            channels.append(box_of(macros[east], sizes)[0] - box_of(macros[west], sizes)[2])
    if len(channels) != 2 or any(abs(c - PIN_CHANNEL) > PIN_CHANNEL_TOLERANCE for c in channels):
        problems.append(f"shared pin channels {[round(c, 1) for c in channels]}")
    check.report("snapshot macros", not problems,
                 f"one row, banks apart, pin channels {[round(c, 1) for c in channels]} um"
                 if not problems else "; ".join(problems[:4]))

    # Centre column
    column = [n for n, m in macros.items() if m["master"] in COLUMN and m["placed"]]
    problems = []
    east_edges = []
    west_edges = []
    for name in column:
        macro = macros[name]
        box = box_of(macro, sizes)
        side = SRAM_PIN_SIDE[macro["orient"]]
        if side == "east":
            east_edges.append(box[2])
        elif side == "west":
            west_edges.append(box[0])
        else:
            problems.append(f"{name} turned {macro['orient']}")
    channels = sorted({round(w - e, 2) for e in east_edges for w in west_edges if w > e})
    if not channels or any(abs(min(w - e for w in west_edges if w > e) - PIN_CHANNEL)
                           > PIN_CHANNEL_TOLERANCE for e in east_edges):
        problems.append(f"pin edges do not face one channel of {PIN_CHANNEL} um")
    elif abs((min(west_edges) - channels[0] / 2) - centre) > COLUMN_REACH:
        problems.append("the column channel is off the centre")
    check.report("column macros", not problems,
                 f"upright, pins facing a {channels[0] if channels else 0} um channel at the centre"
                 if not problems else "; ".join(problems[:4]))


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, check):
    die = design["die"]
    misplaced = []
    layers = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            if any(layer != SUPPLY_LAYER for layer in pin["layers"]):
                layers.append(f"{name} on {pin['layers']}")
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = side_of(pin["location"], die)
        for pattern, wanted in PIN_SIDES:
            if re.search(pattern, name) and side != wanted:
                misplaced.append(f"{name} {side}")
        if name in ("clk", "rst_n"):
            x, y = pin["location"]
            if x - die[0] > CORNER_REACH or y - die[1] > CORNER_REACH:
                misplaced.append(f"{name} at ({x:.1f}, {y:.1f}), not at the south-west corner")
        for layer in pin["layers"]:
            if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                layers.append(f"{name} on {layer}")
    check.report("pin sides", not misplaced,
                 "snapshots west, results east, ring north, scan south, clk and rst_n at the corner"
                 if not misplaced else f"{len(misplaced)} misplaced, first {misplaced[:3]}")
    supply = [n for n, p in design["pins"].items() if p["special"]]
    check.report("pin layers", not layers and bool(supply),
                 f"signals up to M{TOP_SIGNAL_LAYER}, supplies {supply} on {SUPPLY_LAYER}"
                 if not layers and supply else "; ".join(layers[:4]) or "no supply pins")


def check_layers(settings, check):
    problems = []
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(variable)
        if value and int(value.lstrip("M")) > TOP_SIGNAL_LAYER:
            problems.append(f"{variable} = {value}")
    if "MAX_ROUTING_LAYER" not in settings:
        problems.append("MAX_ROUTING_LAYER not set")
    script = settings.get("FASTROUTE_TCL")
    if script and Path(script).exists():
        for kind, low, high in re.findall(r"set_routing_layers.*?-(signal|clock)\s+M(\d)-M(\d)",
                                          Path(script).read_text()):
            if int(high) > TOP_SIGNAL_LAYER or int(low) < 1:
                problems.append(f"{kind} layers M{low}-M{high} in {Path(script).name}")
    elif script:
        problems.append(f"{script} missing")
    check.report("routing layers", not problems,
                 f"signals and clocks on M1 to M{TOP_SIGNAL_LAYER}" if not problems else
                 "; ".join(problems))


def check_chains(design, directions, check):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        master = components[inst]["master"] if inst in components else None
        return directions.get(master, {}).get(pin) == "OUTPUT"

    roots = {}

    def clock_port(net):
        path = []
        root = None
        while net and net not in path:
            if net in roots:
                root = roots[net]
                break
            path.append(net)
            members = nets[net]
            ports = [pin for inst, pin in members if inst == "PIN"]
            if ports:
                root = ports[0]
                break
            drivers = [inst for inst, pin in members if inst != "PIN" and is_output(inst, pin)]
            if not drivers:
                break
            master = components[drivers[0]]["master"]
            inputs = [pin for pin, way in directions.get(master, {}).items() if way == "INPUT"]
            source = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            net = net_of.get((drivers[0], source))
        for name in path:
            roots[name] = root
        return root

    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    # A spare flop stays off the chains only while it is unused: its D on a
    # tie cell and its output open. A fix that takes one into use has to put
    # it on a chain, or this check counts it as a flop without scan.
    def unused_spare(name):
        d_net = net_of.get((name, "D"))
        q_net = net_of.get((name, "QN"))
        tied = d_net is not None and any(components.get(inst, {}).get("master", "").startswith("TIE")
                                         for inst, pin in nets[d_net] if inst != name)
        open_output = q_net is None or all(inst == name for inst, pin in nets[q_net])
        return name.startswith("spare_") and tied and open_output

    plain = [n for n, c in components.items() if re.match(r"^DFF", c["master"]) and not unused_spare(n)]
    domain = {flop: clock_port(net_of.get((flop, "CLK"))) for flop in flops}

    def successors(net, current):
        found = []
        queue = [net]
        visited = set()
        while queue:
            name = queue.pop()
            if name in visited or name not in nets:
                continue
            visited.add(name)
            for inst, pin in nets[name]:
                if inst == current:
                    continue
                if inst == "PIN":
                    found.append(("port", pin))
                elif pin == "SI" and inst in flops:
                    found.append(("flop", inst))
                elif PASS_THROUGH.match(components[inst]["master"]) and not is_output(inst, pin):
                    out = [p for p, way in directions[components[inst]["master"]].items()
                           if way == "OUTPUT"]
                    if out and (inst, out[0]) in net_of:
                        queue.append(net_of[(inst, out[0])])
        return found

    lengths = {}
    covered = set()
    problems = []
    for index in range(CLK_CHAINS + 1):
        source = f"scan_in[{index}]"
        sink = f"scan_out[{index}]"
        start = net_of.get(("PIN", source))
        if start is None:
            problems.append(f"{source} drives nothing")
            continue
        chain = []
        net = start
        current = None
        while True:
            found = successors(net, current)
            flops_found = [f for kind, f in found if kind == "flop"]
            ports_found = [p for kind, p in found if kind == "port" and p.startswith("scan_out")]
            if ports_found:
                if ports_found != [sink] or flops_found:
                    problems.append(f"chain {index} ends at {ports_found}")
                break
            if len(flops_found) != 1:
                problems.append(f"chain {index} has {len(flops_found)} successors after {len(chain)}")
                break
            current = flops_found[0]
            if current in covered:
                problems.append(f"chain {index} loops at {current}")
                break
            covered.add(current)
            chain.append(current)
            net = net_of.get((current, "QN"))
        lengths[index] = len(chain)
        wanted = "ring_clk" if index == CLK_CHAINS else "clk"
        strangers = [f for f in chain if domain[f] != wanted]
        if strangers:
            problems.append(f"chain {index} holds {len(strangers)} flops of another clock")
        if chain and "first_stage" in chain[-1]:
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")

    missing = len(flops - covered)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    clk_lengths = [lengths.get(i, 0) for i in range(CLK_CHAINS)]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > max(2, CHAIN_SPREAD * max(clk_lengths)):
        problems.append(f"clk chains from {min(clk_lengths)} to {max(clk_lengths)} flops")
    check.report("scan chains", not problems,
                 f"{CLK_CHAINS} clk chains of {min(clk_lengths)} to {max(clk_lengths)} flops, "
                 f"ring_clk chain of {lengths.get(CLK_CHAINS, 0)}"
                 if not problems else "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("config", help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef_dir)
    design = read_def(args.def_file)
    settings = read_config(args.config)

    check = Check()
    check_outline(design, sizes, check)
    check_macros(design, sizes, check)
    check_pins(design, check)
    check_layers(settings, check)
    check_chains(design, directions, check)
    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
