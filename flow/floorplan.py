#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : core outline, macro, pin and region placement
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

# Targets
UTILIZATION = 0.53
ASPECT = 1.5

# Grid
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16

# Macro spacing (um), halos on whole rows and sites
# Row cutting reads a macro's halo without regard to its orientation, so
# every macro takes the pin-side halo on both sides. The far side faces
# another macro in any case.
HALO = 2.16
PIN_HALO = 6.48
PIN_CHANNEL = 12.0
BACK_GAP = 4.0
COLUMN_GAP = 4.0

# Macros stand on a 2.16 um grid in y, a whole number of rows and of M4
# tracks, so that their pins lie on tracks and their halos end on row edges.
MACRO_Y_GRID = 2.16

# Fences in the south band (um, share of area)
TRUNK_CHANNEL = 4.0
HOLD_STRIP = 6.0
FENCE_GAP = 3.0
FENCE_DENSITY = 0.60
FENCE_DENSITY_MAX = 0.80

# Macros
SNAPSHOT = "fakeram_256x128"
VECTOR = "fakeram7_256x34"
BASIS = "fakeram7_128x64"
MACRO_COUNT = {SNAPSHOT: 6, VECTOR: 2, BASIS: 1}

# Unit name patterns
LANE_PATTERN = r"^u_core\.\w*lane\w*\[(\d+)\]\."
SPINE_PATTERN = r"^(u_core|u_config)\."
RESULT_PATTERN = r"^u_result_output\."

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def snap(value, step):
    return round(round(value / step) * step, 4)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def read_lef_sizes(lef_dir):
    sizes = {}
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_netlist(path, sizes):
    cells = []
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) in sizes:
            name = match.group(2).lstrip("\\")
            cells.append((match.group(1), name))
    return cells


def read_area(text):
    source = Path(text)
    if source.exists():
        text = source.read_text().split()[0]
    return float(text)


def unit_areas(cells, sizes, lane_pattern, spine_pattern, result_pattern):
    lanes = {}
    spine = 0.0
    result = 0.0
    for master, name in cells:
        if master in MACRO_COUNT:
            continue
        width, height = sizes[master]
        lane = re.search(lane_pattern, name)
        if lane:
            index = int(lane.group(1))
            lanes[index] = lanes.get(index, 0.0) + width * height
        elif re.search(spine_pattern, name):
            spine += width * height
        elif re.search(result_pattern, name):
            result += width * height
    return lanes, spine, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", required=True,
                        help="outline file: read, or written with --derive")
    parser.add_argument("--derive", action="store_true",
                        help="derive the outline and pin rows from --area and write them to --outline")
    parser.add_argument("--netlist", help="synthesized netlist, for the unit areas of the regions")
    parser.add_argument("--area", help="standard-cell area in um2, or a file holding it")
    parser.add_argument("--out", help="folder for floorplan.mk and floorplan_place.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--lane-pattern", default=LANE_PATTERN)
    parser.add_argument("--spine-pattern", default=SPINE_PATTERN)
    parser.add_argument("--result-pattern", default=RESULT_PATTERN)
    parser.add_argument("--regions", choices=("none", "lanes", "all"), default="none",
                        help="fence nothing, the lanes, or the lanes and the spine")
    args = parser.parse_args()
    if args.derive and not args.area:
        parser.error("--derive needs --area")
    if not args.derive and not args.out:
        parser.error("give --out, or --derive")

    sizes = read_lef_sizes(args.lef_dir)
    cells = read_netlist(args.netlist, sizes) if args.netlist else []

    # Cell and macro area
    macro_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in MACRO_COUNT.items())
    if args.area:
        cell_area = read_area(args.area)
    else:
        cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells if m not in MACRO_COUNT)
    if args.netlist:
        found = {m: sum(1 for master, _ in cells if master == m) for m in MACRO_COUNT}
        if found != MACRO_COUNT:
            print(f"floorplan.py: netlist holds macros {found}, expected {MACRO_COUNT}")

    # Core outline
    # The outline is derived once from a synthesis and then read as fixed
    # numbers, so that the block's LEF stays put while the cell area moves.
    if args.derive:
        core_area = (cell_area + macro_area) / UTILIZATION
        core_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
        core_width = snap(core_height * ASPECT, SITE_WIDTH)
    else:
        outline = tomllib.loads(Path(args.outline).read_text())
        core_width, core_height = outline["core_um"]
    core_lx = CORE_MARGIN
    core_ly = CORE_MARGIN
    core_ux = round(core_lx + core_width, 4)
    core_uy = round(core_ly + core_height, 4)
    die_ux = round(core_ux + CORE_MARGIN, 4)
    die_uy = round(core_uy + CORE_MARGIN, 4)

    # North band, west to east
    # The kit's SRAMs have every pin on their west edge, on M4, which only a
    # horizontal wire can reach. Every macro therefore stands upright (R0, or
    # MY to face east), and pairs face shared channels that open south.
    snapshot_width, snapshot_height = sizes[SNAPSHOT]
    vector_width, vector_height = sizes[VECTOR]
    basis_width, basis_height = sizes[BASIS]
    column_left = max(vector_width, basis_width)
    column_width = column_left + PIN_CHANNEL + vector_width
    band_width = (6 * snapshot_width + 2 * PIN_CHANNEL + 2 * BACK_GAP + 2 * COLUMN_GAP
                  + column_width)
    west_room = (core_width - band_width) / 2
    if west_room < PIN_HALO:
        sys.exit(f"floorplan.py: north band needs {band_width:.1f} um, core is {core_width:.1f} um")
    band_bottom = core_ly + floor_to(core_height - snapshot_height, MACRO_Y_GRID)
    x = core_lx + snap(west_room, SITE_WIDTH)
    snapshot_places = []
    for orientation, gap in (("R0", BACK_GAP), ("MY", PIN_CHANNEL), ("R0", COLUMN_GAP)):
        snapshot_places.append((x, band_bottom, orientation))
        x = core_lx + snap(x - core_lx + snapshot_width + gap, SITE_WIDTH)
    column_lx = x
    x = core_lx + snap(x - core_lx + column_width + COLUMN_GAP, SITE_WIDTH)
    for orientation, gap in (("MY", PIN_CHANNEL), ("R0", BACK_GAP), ("MY", 0.0)):
        snapshot_places.append((x, band_bottom, orientation))
        x = core_lx + snap(x - core_lx + snapshot_width + gap, SITE_WIDTH)

    # Centre column
    # Y and R face each other across the column's channel, which leads down
    # to the spine, and the basis macro stands over the west one, facing the
    # same channel.
    channel_lx = column_lx + column_left
    basis_y = core_ly + math.ceil((band_bottom - core_ly + vector_height + 2 * HALO)
                                  / MACRO_Y_GRID - 1e-6) * MACRO_Y_GRID
    column_places = [
        (core_lx + snap(channel_lx - vector_width - core_lx, SITE_WIDTH), band_bottom, "MY"),
        (core_lx + snap(channel_lx + PIN_CHANNEL - core_lx, SITE_WIDTH), band_bottom, "R0"),
        (core_lx + snap(channel_lx - basis_width - core_lx, SITE_WIDTH), round(basis_y, 4), "MY"),
    ]
    if basis_y + basis_height > core_uy:
        sys.exit("floorplan.py: the centre column does not fit in the north band")

    # South band regions
    # The placer closes a region that holds cells to every other cell, clock
    # and repair buffers included. The fences therefore stop short of the
    # trunk channel along the south edge and of the hold strip under the
    # macros, and stand apart by a channel for those buffers. They are made
    # only on request: cells that synthesis moves across a module border are
    # then held in the wrong fence, which cost setup slack in trial placements.
    south_top = band_bottom - HALO
    south_height = south_top - core_ly
    fence_bottom = core_ly + TRUNK_CHANNEL
    fence_top = south_top - HOLD_STRIP
    fence_height = fence_top - fence_bottom
    lanes, spine, result = unit_areas(cells, sizes, args.lane_pattern, args.spine_pattern,
                                      args.result_pattern)
    regions = []
    fence_density = 0.0
    if lanes and spine > 0 and args.regions != "none":
        lane_count = len(lanes)
        units = [("spine", spine, None)] + [(f"lane_{i}", lanes[i], i) for i in sorted(lanes)]
        free_width = (core_width - (lane_count + 2) * FENCE_GAP
                      - result / (fence_height * FENCE_DENSITY))
        fence_density = max(FENCE_DENSITY,
                            sum(area for _, area, _ in units) / (free_width * fence_height))
        if fence_density > FENCE_DENSITY_MAX:
            print(f"floorplan.py: lanes and spine would fill {fence_density:.2f} of their "
                  "fences, so none are made")
        else:
            widths = {name: area / (fence_density * fence_height) for name, area, _ in units}
            centre = core_lx + core_width / 2
            left = centre - widths["spine"] / 2
            right = centre + widths["spine"] / 2
            if args.regions == "all":
                regions.append(("spine", left, right, None))
            order = sorted(lanes)
            for index in reversed(order[:lane_count // 2]):
                width = widths[f"lane_{index}"]
                regions.append((f"lane_{index}", left - FENCE_GAP - width, left - FENCE_GAP, index))
                left -= FENCE_GAP + width
            for index in order[lane_count // 2:]:
                width = widths[f"lane_{index}"]
                regions.append((f"lane_{index}", right + FENCE_GAP, right + FENCE_GAP + width, index))
                right += FENCE_GAP + width
            regions.sort(key=lambda region: region[1])
            if regions[0][1] < core_lx or regions[-1][2] > core_ux:
                sys.exit("floorplan.py: lane fences do not fit in the south band")

    # Pin rows
    # Snapshots west, results east, ring north, clock, reset and scan enable at
    # the south-west corner, and each scan pair above its strip of flops.
    if args.derive:
        north_ring_from = min(snapshot_places[-1][0] + snapshot_width + PIN_HALO, core_ux - 20.0)
        pin_rows = [
            ("^s_axis_", "M4", "west", band_bottom, core_uy),
            ("^m_axis_", "M4", "east", core_ly, south_top),
            ("^ring_", "M5", "north", north_ring_from, core_ux),
            ("^clk$", "M5", "south", core_lx, core_lx + 1.0),
            ("^rst_n$", "M5", "south", core_lx + 1.0, core_lx + 2.0),
            ("^scan_en$", "M5", "south", core_lx + 2.0, core_lx + 3.0),
        ]
        strip = core_width / 16
        for chain in range(16):
            left = core_lx + chain * strip + (3.0 if chain == 0 else 0.0)
            right = core_lx + (chain + 1) * strip
            centre = (left + right) / 2
            pin_rows.append((f"^scan_(in|out)\\[{chain}\\]$", "M5", "south", centre - 0.5, centre + 0.5))
        pin_rows.append(("^scan_(in|out)\\[16\\]$", "M5", "south", core_ux - 1.5, core_ux - 0.5))
        pin_rows = [(pattern, layer, side, round(start, 3), round(end, 3))
                    for pattern, layer, side, start, end in pin_rows]
    else:
        pin_rows = [tuple(row) for row in outline["pin_rows"]]

    # Report
    print(f"cell area        {cell_area:10.1f} um2")
    print(f"macro area       {macro_area:10.1f} um2")
    print(f"core             {core_width:10.3f} x {core_height:.3f} um")
    print(f"utilization      {(cell_area + macro_area) / (core_width * core_height):10.3f}")
    print(f"north band       {band_width:10.1f} um, {west_room:.1f} um free on each side")
    print(f"south band       {south_height:10.1f} um high")
    for name, left, right, _ in regions:
        print(f"fence {name:<11}{left - core_lx:8.1f} to {right - core_lx:6.1f} um, "
              f"density {fence_density:.2f}")

    if args.derive:
        rows = "".join(f'  ["{pattern}", "{layer}", "{side}", {start}, {end}],\n'.replace("\\", "\\\\")
                       for pattern, layer, side, start, end in pin_rows)
        Path(args.outline).write_text(
            "# " + "-" * 76 + "\n"
            f"# {Path(args.outline).name} : fixed core outline and pin rows of the floorplan\n"
            "# " + "-" * 76 + "\n"
            "# Written by flow/floorplan.py --derive and committed.\n"
            f'derived_from = "standard-cell area {cell_area:.1f} um2 and macros {macro_area:.1f} um2, '
            f'utilization {UTILIZATION}, aspect {ASPECT}"\n'
            f"core_um = [{core_width}, {core_height}]\n"
            "\n"
            "# pattern, layer, edge, from and to along the edge (um)\n"
            f"pin_rows = [\n{rows}]\n")
        print(f"outline written to {args.outline}")
        return 0

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# floorplan.mk : core outline of the fixed floorplan\n"
        f"export DIE_AREA  = 0 0 {die_ux} {die_uy}\n"
        f"export CORE_AREA = {core_lx} {core_ly} {core_ux} {core_uy}\n")

    # Placement script
    lines = [
        "# ----------------------------------------------------------------------------",
        "# floorplan_place.tcl : macros, halos, pins and regions",
        "# ----------------------------------------------------------------------------",
        "proc macros_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} {",
        "      lappend found [list [string map {\\\\ {}} [$inst getName]] [$inst getName]]",
        "    }",
        "  }",
        "  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]",
        "}",
        "",
        "proc place_with_halo {name x y orientation west south east north} {",
        "  if {$name eq {}} {",
        "    puts \"floorplan: no macro for the place at $x $y\"",
        "    return",
        "  }",
        "  set block [ord::get_db_block]",
        "  set dbu [$block getDbUnitsPerMicron]",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact",
        "  set inst [$block findInst $name]",
        "  $inst setPlacementStatus FIRM",
        "  odb::dbBox_create $inst [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \\",
        "    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]",
        "}",
        "",
        "proc place_pin_row {pattern layer side from to} {",
        "  set block [ord::get_db_block]",
        "  set names {}",
        "  foreach bterm [$block getBTerms] {",
        "    if {[regexp $pattern [$bterm getName]]} {",
        "      lappend names [$bterm getName]",
        "    }",
        "  }",
        "  set names [lsort -dictionary $names]",
        "  set step [expr {($to - $from) / max([llength $names], 1)}]",
        "  set die [$block getDieArea]",
        "  set dbu [$block getDbUnitsPerMicron]",
        "  set position [expr {$from + $step / 2}]",
        "  foreach name $names {",
        "    switch $side {",
        "      west  { set location [list [expr {[$die xMin] / $dbu}] $position] }",
        "      east  { set location [list [expr {[$die xMax] / $dbu}] $position] }",
        "      south { set location [list $position [expr {[$die yMin] / $dbu}]] }",
        "      north { set location [list $position [expr {[$die yMax] / $dbu}]] }",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary",
        "    set position [expr {$position + $step}]",
        "  }",
        "}",
        "",
        "# Snapshot banks, bank A west of the column and bank B east",
        f"set snapshot [macros_of {SNAPSHOT}]",
    ]
    for index, (x, y, orientation) in enumerate(snapshot_places):
        lines.append(f"place_with_halo [lindex $snapshot {index}] {x:.3f} {y:.3f} {orientation} "
                     f"{PIN_HALO} {HALO} {PIN_HALO} {HALO}")
    lines += [
        "",
        "# Y, R and basis column, pins facing its channel",
        f"set column [concat [macros_of {VECTOR}] [macros_of {BASIS}]]",
    ]
    for index, (x, y, orientation) in enumerate(column_places):
        lines.append(f"place_with_halo [lindex $column {index}] {x:.3f} {y:.3f} {orientation} "
                     f"{PIN_HALO} {HALO} {PIN_HALO} {HALO}")
    lines += ["", "# Pins, in rows of fixed span along the die's edges"]
    for pattern, layer, side, start, end in pin_rows:
        lines.append(f"place_pin_row {{{pattern}}} {layer} {side} {start:.3f} {end:.3f}")

    if regions:
        lines += [
            "",
            "# Lane and spine regions in the south band",
            "proc region_of {name left bottom right top pattern} {",
            "  set block [ord::get_db_block]",
            "  set dbu [$block getDbUnitsPerMicron]",
            "  set region [odb::dbRegion_create $block $name]",
            "  $region setRegionType INCLUSIVE",
            "  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \\",
            "    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]",
            "  set group [odb::dbGroup_create $region $name]",
            "  set count 0",
            "  foreach inst [$block getInsts] {",
            "    if {[regexp $pattern [string map {\\\\ {}} [$inst getName]]]} {",
            "      $group addInst $inst",
            "      incr count",
            "    }",
            "  }",
            "  puts \"region $name: $count cells\"",
            "}",
            "",
        ]
        for name, left, right, index in regions:
            if index is None:
                pattern = f"(?!{args.lane_pattern[1:] if args.lane_pattern.startswith('^') else args.lane_pattern})"
                pattern = f"^{pattern}{args.spine_pattern[1:] if args.spine_pattern.startswith('^') else args.spine_pattern}"
            else:
                pattern = args.lane_pattern.replace(r"(\d+)", str(index))
            lines.append(f"region_of {name} {left:.3f} {fence_bottom:.3f} {right:.3f} {fence_top:.3f} "
                         f"{{{pattern}}}")

    (out / "floorplan_place.tcl").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
