#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_pictures.py : routed layout and unit map pictures
# ----------------------------------------------------------------------------
"""Draw the routed layout and a map of the units from the final DEF.

usage: layout_pictures.py DEF --routed PNG --units PNG [--width PIXELS]
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Units in the order of the legend: name, colour, instance names
UNITS = [
    ("snapshot input and banks", "#2e7d32", r"u_snapshot_(input|banks)\."),
    ("lanes, even", "#1565c0", r"u_core\.g_lane\[\d*[02468]\]\."),
    ("lanes, odd", "#64b5f6", r"u_core\.g_lane\[\d*[13579]\]\."),
    ("weight table", "#f9a825", r"u_core\.u_weight_table\."),
    ("reduction, coefficient, broadcast", "#e65100",
     r"u_core\.u_(reduction|coefficient|broadcast)\."),
    ("reciprocal and sequencers", "#c62828", r"u_core\.u_(reciprocal|sequencer|seq_lanczos|seq_solve)\."),
    ("result output", "#6a1b9a", r"u_result_output\."),
    ("ring node", "#00838f", r"u_ring_node\."),
    ("configuration, reset, SRAM ports", "#8d6e63", r"(u_config|u_reset_ctrl|u_core\.u_\w+_memory)\."),
    ("clock tree, repair buffers, glue logic", "#bdbdbd", r""),
]

# Layers of the routed picture, later ones on top: name, colour, stipple
# (0 solid, 1 hollow). M2 and M3 hold the pin access and would hide the cells,
# and the straps and macros are drawn as outlines over the routing.
ROUTED_LAYERS = [
    ("OUTLINE", "#404040", 0),
    ("M4", "#3c8c5a", 0),
    ("M5", "#d05a8c", 0),
    ("M6", "#2a8fb0", 0),
    ("M7", "#c0b040", 0),
    ("M8.SPECIAL", "#c0a0ff", 1),
    ("M9.SPECIAL", "#e0ff80", 1),
    ("M4.OBS", "#ffffff", 1),
]


def read_def(path):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = (
        [f"{lef_dir}/asap7_tech_1x_201209.lef"]
        + [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
        + [f"{lef_dir}/{macro}.lef" for macro in MACROS]
    )
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 5

    # The cell views carry a FOREIGN reference to layout that is not read
    # here, so the reader is told to draw them from their LEF.
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(path, options)
    return layout


def add_layer(view, layout, name, colour, stipple=0, width=1):
    """Show one layer of the layout, by name, in a colour given as #rrggbb."""
    index = layout.find_layer(name)
    if index is None:
        return
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def new_view(layout, settings):
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    for key, value in settings.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    return view


def save(view, box, path, width):
    height = int(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def draw_routed(layout, path, width):
    view = new_view(layout, {"background-color": "#000000", "text-visible": "false"})

    for name, colour, stipple in ROUTED_LAYERS:
        add_layer(view, layout, name, colour, stipple, width=2 if name == "M4.OBS" else 1)
    save(view, layout.top_cell().dbbox(), path, width)


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS[:-1]):
        if re.match(pattern, name):
            return index
    return len(UNITS) - 1


def macro_label(name):
    bank = re.search(r"g_macro\[(\d+)\]", name)
    if bank:
        return f"S{bank[1]}"
    memory = re.search(r"u_(\w+)_memory", name)
    return memory[1][0].upper() if memory else name


def draw_macro(cell, box, name, macro_layer, text_layer):
    """Outline one SRAM macro with its short name in the middle."""
    cell.shapes(macro_layer).insert(box)
    centre = box.center()
    text = db.Text(macro_label(name), db.Trans(centre.x, centre.y))
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    cell.shapes(text_layer).insert(text)


def draw_legend(cell, die, entries, text_layer):
    """Swatches with their labels in a column beside the east edge of the die.

    Returns the swatch size and the left edge of the column."""
    swatch = die.height() // 30
    x = die.right + swatch * 2
    for row, (label, layer) in enumerate(entries):
        y = die.top - (row + 1) * swatch * 2
        cell.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(x + swatch * 3 // 2, y + swatch // 2))
        text.valign = db.Text.VAlignCenter
        cell.shapes(text_layer).insert(text)
    return swatch, x


def draw_units(layout, path, width):
    units = db.Layout()
    units.dbu = layout.dbu
    top = units.create_cell("units")
    layers = [units.layer(db.LayerInfo(index + 1, 0, f"unit{index}")) for index in range(len(UNITS))]
    macro_layer = units.layer(db.LayerInfo(100, 0, "macro"))
    text_layer = units.layer(db.LayerInfo(101, 0, "text"))
    frame_layer = units.layer(db.LayerInfo(102, 0, "die"))

    # Cells by unit, macros outlined with their names
    die = layout.top_cell().bbox()
    top.shapes(frame_layer).insert(die)
    for instance in layout.top_cell().each_inst():
        name = instance.property("name")
        cell = instance.cell.name
        if name is None or PHYSICAL.match(cell):
            continue
        if cell in MACROS:
            draw_macro(top, instance.bbox(), name, macro_layer, text_layer)
        else:
            top.shapes(layers[unit_of(name)]).insert(instance.bbox())

    # Legend beside the east edge
    entries = [(label, layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append(("SRAM: S0 to S5 snapshots, Y, R, B basis", macro_layer))
    swatch, x = draw_legend(top, die, entries, text_layer)

    view = new_view(units, {"background-color": "#ffffff", "text-color": "#000000"})
    for index, (_, colour, _) in enumerate(UNITS):
        add_layer(view, units, f"unit{index}", colour)
    add_layer(view, units, "macro", "#000000", 1, width=2)
    add_layer(view, units, "text", "#000000", 1)
    add_layer(view, units, "die", "#000000", 1, width=2)

    margin = swatch * units.dbu
    area = db.DBox(die.left * units.dbu - margin, die.bottom * units.dbu - margin,
                   (x + swatch * 22) * units.dbu, die.top * units.dbu + margin)
    save(view, area, path, width)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    # The routed picture comes last, since its view takes over the layout.
    layout = read_def(options.design)
    draw_units(layout, options.units, options.width)
    draw_routed(layout, options.routed, options.width)
    for path in (options.routed, options.units):
        print(f"{path}: {os.path.getsize(path) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
