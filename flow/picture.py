#!/usr/bin/env python3
# ==========================================================================
# picture.py : floorplan picture with units, macros and pin sides
# ==========================================================================
"""Draws a placed or routed DEF as a floorplan: standard cells coloured by
unit, each macro named, and the ports of each interface on their edge.

Usage: picture.py DEF OUT.png --lef LEF.. [--width PIXELS]
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# --------------------------------------------------------------------------
# Units and their colours, first match wins
# --------------------------------------------------------------------------
UNITS = [
    ("fill",           r"u_fill\.",                  0xE6194B),
    ("window",         r"u_search\.u_window\.",      0x3CB44B),
    ("aligner",        r"u_search\.u_aligner\.",     0xFFE119),
    ("SAD",            r"u_search\.u_sad",           0x4363D8),
    ("search control", r"u_search\.",                0x911EB4),
    ("moments",        r"u_moments\.",               0xF58231),
    ("moment store",   r"u_moment_store\.",          0x46F0F0),
    ("fit",            r"u_fit\.",                   0xF032E6),
    ("output",         r"u_out\.",                   0xBCF60C),
    ("job control",    r"u_job_ctrl\.",              0x008080),
    ("AHB and CDC",    r"u_(ahb_regs|cdc|core_reset|ahb_reset)\.", 0x9A6324),
    ("clock and repair buffers", r"", 0x808080),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Macro names, shortened for the picture
MACRO_LABELS = [
    (r"u_window\.g_luma\[(\d+)\]",                       "luma {0}"),
    (r"u_window\.g_chroma\[(\d+)\]",                     "chroma {0}"),
    (r"u_current\.g_buffer\[(\d+)\]",                    "current {0}"),
    (r"g_component\[0\]\.g_half\[(\d+)\]",               "Y{0}"),
    (r"g_component\[1\]\.g_half\[(\d+)\]",               "Cb{0}"),
    (r"g_component\[2\]\.g_half\[(\d+)\]",               "Cr{0}"),
    (r"u_vectors\.g_macro\[(\d+)\]",                     "vectors {0}"),
]

# Interfaces by port name, with the edge they belong on
INTERFACES = [
    ("reference cache", r"^rc_",              0x00A0FF),
    ("result stream",   r"^res_",             0xFF4040),
    ("AHB-Lite",        r"^ahb_",             0x40FF40),
    ("clocks, resets",  r"^(clk_|rst_)",      0xFFFFFF),
    ("test",            r"^(scan_|test_)",    0xFFA0FF),
]

BACKGROUND = 0x000000
OUTLINE = 0xC0C0C0


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section:
                pending += " " + text
                if not text.endswith(";"):
                    continue
                statement = pending.strip()
                pending = ""
                if section == "components":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                else:
                    match = re.match(r"- (\S+) .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                                     r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                        name = match.group(1).replace("\\", "")
                        x1, y1, x2, y2, x, y = (int(value) / units for value in match.groups()[1:])
                        pins.append((name, x + x1, y + y1, x + x2, y + y2))
    if die is None:
        fail(f"{path}: no DIEAREA")
    return die, components, pins


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.search(pattern, name)
        if match:
            return label.format(*[group for group in match.groups() if group is not None])
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    if not components:
        fail(f"{args.def_file}: no placed component")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")

    # ------------------------------------------------------------------------
    # Cells by unit, macros with their names
    # ------------------------------------------------------------------------
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)
    counts = [0] * len(UNITS)
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            turn = db.DTrans.R90 if box.height() > 2 * box.width() else db.DTrans.R0
            text = db.DText(macro_label(name), db.DTrans(turn, box.center()))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(label_layer).insert(text)
            continue
        for index, (_, pattern, _) in enumerate(UNITS):
            if re.match(pattern, name):
                top.shapes(unit_layers[index]).insert(box)
                counts[index] += 1
                break

    # ------------------------------------------------------------------------
    # Ports, drawn outward from the edge so that they can be seen
    # ------------------------------------------------------------------------
    reach = 0.02 * max(die[2] - die[0], die[3] - die[1])
    port_layers = [layout.layer(200 + index, 0) for index in range(len(INTERFACES))]
    for name, x1, y1, x2, y2 in pins:
        for index, (_, pattern, _) in enumerate(INTERFACES):
            if re.match(pattern, name):
                box = db.DBox(x1, y1, x2, y2)
                if box.top >= die[3] - 1:
                    box = db.DBox(box.left - 0.2, die[3], box.right + 0.2, die[3] + reach)
                elif box.bottom <= die[1] + 1:
                    box = db.DBox(box.left - 0.2, die[1] - reach, box.right + 0.2, die[1])
                elif box.left <= die[0] + 1:
                    box = db.DBox(die[0] - reach, box.bottom - 0.2, die[0], box.top + 0.2)
                else:
                    box = db.DBox(die[2], box.bottom - 0.2, die[2] + reach, box.top + 0.2)
                top.shapes(port_layers[index]).insert(box)
                break

    outline_layer = layout.layer(300, 0)
    top.shapes(outline_layer).insert(db.DBox(*die))

    # ------------------------------------------------------------------------
    # Legend below the die
    # ------------------------------------------------------------------------
    legend_layers = []
    step = (die[2] - die[0]) / 4
    row_height = 0.045 * (die[3] - die[1])
    entries = [(label, colour) for (label, _, colour) in UNITS] + [(label, colour) for (label, _, colour) in INTERFACES]
    for index, (label, colour) in enumerate(entries):
        column = index % 4
        row = index // 4
        x = die[0] + column * step
        y = die[1] - 2 * reach - (row + 1) * row_height
        legend = layout.layer(400 + index, 0)
        legend_layers.append((legend, colour))
        top.shapes(legend).insert(db.DBox(x, y, x + 0.6 * row_height, y + 0.6 * row_height))
        top.shapes(label_layer).insert(db.DText(label, db.DTrans(x + row_height, y + 0.3 * row_height)))

    # ------------------------------------------------------------------------
    # Rendering
    # ------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", str(0.028 * (die[3] - die[1])))
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, solid=True, frame=None):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else colour
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    for index, (_, _, colour) in enumerate(UNITS):
        add(unit_layers[index], colour)
    add(macro_layer, 0x303030, solid=True, frame=0xFFFFFF)
    for index, (_, _, colour) in enumerate(INTERFACES):
        add(port_layers[index], colour)
    for legend, colour in legend_layers:
        add(legend, colour)
    add(outline_layer, OUTLINE, solid=False)
    add(label_layer, 0xFFFFFF)

    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {sum(counts)} cells in {sum(1 for c in counts if c)} groups, "
          f"{len(pins)} ports")


if __name__ == "__main__":
    main()
