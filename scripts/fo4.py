#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fo4.py : FO4 and repeated-wire delay at the slow corner
# ----------------------------------------------------------------------------
import gzip
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
LAYER_RC = os.path.join(PLATFORM, "setRC.tcl")
CELL = "INVx1_ASAP7_75t_L"
FANOUT = 4

# Repeated wire: velocity 2.13 sqrt(r c FO1), FO1 = FO4 / 3, and a segment
# whose distributed delay 0.4 r c l^2 equals one FO1
REPEATER_FACTOR = 2.13
FO1_PER_FO4 = 1.0 / 3.0
DISTRIBUTED_FACTOR = 0.4

# Plan distances, then those of the synthesized outline
PATHS = [
    ("coefficient broadcast", 100.0, "M4"),
    ("coefficient broadcast", 100.0, "M6"),
    ("clock trunk", 350.0, "M6"),
    ("outermost lane", 115.0, "M4"),
    ("farthest clock sink", 420.0, "M6"),
]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
def cell_text(path, cell):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.index("cell (%s)" % cell)
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(text, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", text, re.S)
    body = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\);", body, re.S).group(1))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def pin_capacitance(text, pin):
    block = text[text.index("pin (%s)" % pin):]
    return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", block).group(1))


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def bracket(axis, value):
    """Index of the lower point of the segment used, the edge segment outside the axis."""
    for i in range(len(axis) - 1):
        if value <= axis[i + 1]:
            return i
    return len(axis) - 2


def lookup(lut, slew, load):
    """Bilinear interpolation, linear extrapolation past the table edges."""
    index_1, index_2, rows = lut
    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    x = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    y = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * y
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * y
    return low + (high - low) * x


# ----------------------------------------------------------------------------
# FO4 of an inverter chain
# ----------------------------------------------------------------------------
def fo4(text):
    load = FANOUT * pin_capacitance(text, "A")
    rise_delay = table(text, "cell_rise")
    fall_delay = table(text, "cell_fall")
    rise_slew = table(text, "rise_transition")
    fall_slew = table(text, "fall_transition")

    # A rising output is driven by a falling input, so each edge takes the other's slew.
    rise = fall = 20.0
    for _ in range(100):
        rise, fall = lookup(rise_slew, fall, load), lookup(fall_slew, rise, load)

    t_rise = lookup(rise_delay, fall, load)
    t_fall = lookup(fall_delay, rise, load)
    return load, rise, fall, t_rise, t_fall


# ----------------------------------------------------------------------------
# Repeated wires
# ----------------------------------------------------------------------------
def layer_rc(path):
    """Per-layer (ohm/um, fF/um) from the platform's set_layer_rc lines (kohm and fF units)."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    return layers


def main():
    text = cell_text(LIBERTY, CELL)
    load, rise, fall, t_rise, t_fall = fo4(text)
    delay = 0.5 * (t_rise + t_fall)
    fo1 = delay * FO1_PER_FO4

    print("%s driving %d copies, SS 0.63 V 100 C" % (CELL, FANOUT))
    print("  load              %7.3f fF" % load)
    print("  rise transition   %7.2f ps" % rise)
    print("  fall transition   %7.2f ps" % fall)
    print("  delay rise        %7.2f ps" % t_rise)
    print("  delay fall        %7.2f ps" % t_fall)
    print("  FO4               %7.2f ps" % delay)
    print("  FO4 per 1.0 ns    %7.1f" % (1000.0 / delay))
    print("  FO4 per 0.909 ns  %7.1f" % (909.0 / delay))
    print()

    layers = layer_rc(LAYER_RC)
    print("layer   r ohm/um   c fF/um   ps/um   segment um")
    velocity = {}
    for name in sorted(layers):
        r, c = layers[name]
        if c < 1e-3:
            continue
        rc = r * c * 1e-3
        velocity[name] = REPEATER_FACTOR * math.sqrt(rc * fo1)
        segment = math.sqrt(fo1 / (DISTRIBUTED_FACTOR * rc))
        print("%-6s %9.2f %9.3f %7.3f %10.0f" % (name, r, c, velocity[name], segment))
    print()

    print("path                    length um  layer   delay ps   FO4")
    for name, length, layer in PATHS:
        wire = velocity[layer] * length
        print("%-22s %10.0f  %-5s %9.1f %6.1f" % (name, length, layer, wire, wire / delay))
    return 0


if __name__ == "__main__":
    sys.exit(main())
