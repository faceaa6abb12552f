#!/usr/bin/env python3
"""Usage: layout_picture.py DEF PNG [--width PIXELS] [--congestion REPORT]"""

import argparse
import glob
import os
import re
import struct
import sys
import zlib
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the flat instance name, then the cells that reach no unit
UNITS = [
    ("u_ingress", "Ingress", 0x8e44ad),
    ("u_jbuf", "Jitter buffers", 0x2e9e44),
    ("u_playout", "Playout", 0x00a5b5),
    ("u_tracker", "Arrival tracker", 0xf08c1a),
    ("u_loopfilter", "Loop filter", 0xd6312c),
    ("u_holdover", "Holdover", 0x8b5a3c),
    ("u_flowtable", "Flow table", 0x2f6fc0),
    ("u_csr", "Register port", 0xe06bb8),
    ("_reset", "Reset synchronizers", 0xb5b51c),
    ("spare_", "Spare cells", 0x111111),
    (None, "Other logic", 0xd0d0d0),
]
PIN_GROUPS = [
    ("cls_", "Classifier pins", 0x5b2a75),
    ("map_", "Mapper pins", 0x0b4f82),
    ("", "Register port and scan pins", 0x444444),
]
MACRO_LABELS = [
    (r"u_loopfilter\.row_gen\\?\[(\d+)", "LF"),
    (r"u_tracker\.u_ring_quad", "AT0"),
    (r"u_tracker\.u_ring_pair", "AT1"),
    (r"u_jbuf\.bank_gen\\?\[(\d+)", "JB"),
    (r"u_holdover\.u_history", "HO"),
]
# Global-route overflow per routing cell, in tracks, for the congestion map
CONGESTION_LEVELS = [(1, "Overflow 1 to 3 tracks", 0xf5c242), (4, "Overflow 4 to 9 tracks", 0xf08c1a),
                     (10, "Overflow 10 tracks or more", 0xc0392b)]
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
SKIPPED_NAMES = re.compile(r"clk(buf|load)")
FLOP_SIDE_PINS = {"SCD", "SCE", "CLK", "GATE", "RESET_B"}
ORIENTS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}


def fail(message):
    sys.exit(f"layout_picture: {message}")


def unit_of(name):
    # the derivative's wrapper adds one level above the units
    if name.startswith("u_acr."):
        name = name[len("u_acr."):]
    top = name.split(".", 1)[0] if "." in name else None
    if name.startswith("spare_"):
        return next(number for number, (prefix, _, _) in enumerate(UNITS) if prefix == "spare_")
    for number, (prefix, _, _) in enumerate(UNITS[:-1]):
        if top and (top == prefix or prefix.startswith("_") and top.endswith(prefix)):
            return number
    return None


def read_lefs(paths):
    sizes, pin_sides = {}, {}
    for path in paths:
        macro, block, use, rects = None, False, None, []
        for line in open(path):
            words = line.split() or [""]
            if words[0] == "MACRO":
                macro, block, rects = words[1], False, []
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "USE"):
                use = words[1] if words[0] == "USE" else "SIGNAL"
            elif words[0] == "RECT" and block and use == "SIGNAL":
                rects.append([float(value) for value in words[1:5]])
            elif words[:2] == ["END", macro] and rects:
                width, height = sizes[macro]
                x = sum(rect[0] + rect[2] for rect in rects) / 2 / len(rects)
                y = sum(rect[1] + rect[3] for rect in rects) / 2 / len(rects)
                pin_sides[macro] = min((y, "S"), (height - y, "N"), (x, "W"), (width - x, "E"))[1]
    return sizes, pin_sides


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match[1] if match else ""


def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M) or ("\nCOMPONENTS" in text and "\nEND COMPONENTS" not in text):
        fail(f"{path} is empty or truncated")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = 1.0 / int(units[1])
    die = [int(value) for value in die.groups()]
    rows = [[int(value) for value in row] for row in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    components = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                            section(text, "COMPONENTS"), re.M)
    pins = [(name, int(x), int(y)) for name, body, x, y in
            re.findall(r"^\s*- (\S+) ([^;]*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "PINS"), re.M)
            if not re.search(r"USE (POWER|GROUND)", body)]

    # Connections come before the first option, so the routing is never scanned
    nets = [re.findall(r"\( (\S+) (\S+) \)", match[1]) for match in
            re.finditer(r"^\s*- \S+((?:\s*\( [^)]*\))*)", section(text, "NETS"), re.M)]
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    return design[1] if design else "layout", scale, die, rows, components, pins, nets


def read_congestion(path):
    text = open(path).read()
    cells = {}
    for overflow, box in re.findall(r"congestion:(\d+)\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", text):
        corners = [float(value) for value in re.findall(r"-?\d+\.?\d*", box)]
        cells[tuple(corners)] = max(cells.get(tuple(corners), 0), int(overflow))
    if "violation type" in text and not cells:
        fail(f"no congestion entry read from {path}")
    return cells


def assign_units(cells, nets, max_fanout=40):
    index = {cell[0]: number for number, cell in enumerate(cells)}
    units = [unit_of(cell[0]) for cell in cells]

    # Skip the scan, clock and reset pins of named cells to avoid tying neighbouring units together
    members = [[index[name] for name, pin in net if name in index
                and not (units[index[name]] is not None and pin in FLOP_SIDE_PINS)]
               for net in nets if len(net) <= max_fanout]
    cell_nets = [[] for _ in cells]
    for number, member in enumerate(members):
        for cell in member:
            cell_nets[cell].append(number)

    # Repeat until nothing changes, so that long buffer chains follow their unit
    pending = [cell for cell, unit in enumerate(units) if unit is None]
    while pending:
        found = {}
        for cell in pending:
            votes = Counter(units[other] for net in cell_nets[cell] for other in members[net] if units[other] is not None)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        for cell, unit in found.items():
            units[cell] = unit
        pending = [cell for cell in pending if cell not in found]
    return [len(UNITS) - 1 if unit is None else unit for unit in units]


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.match(r"(?:u_acr\.)?" + pattern, name)
        if match:
            return label + "".join(match.groups())
    return name


def lettering(string, height, dbu, rotate=False, centre=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, dbu, height * dbu / generator.dheight())
    box = region.bbox()
    region.transform(db.Trans(-box.left - (box.width() // 2 if centre else 0), -box.bottom - box.height() // 2))
    return region.transformed(db.Trans.R90) if rotate else region


def tag_png(path, keyword, value):
    data = open(path, "rb").read()
    body = keyword.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:33] + chunk + data[33:])


def main():
    parser = argparse.ArgumentParser(description="Draw the units, macros, spines and pin sides of a placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--congestion", help="global-route congestion report: draw its overflow instead of the units")
    parser.add_argument("--lef", nargs="*", default=[
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        *glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef"))])
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    sizes, pin_sides = read_lefs(args.lef)
    design, scale, die, rows, components, pins, nets = read_def(args.def_file)
    if not components:
        fail(f"{args.def_file} has no placed components")
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")
    macros = [component for component in components if component[1] in pin_sides]
    if not macros:
        fail(f"{args.def_file} has no SRAM macros")

    # Layers in drawing order, each with its frame and fill colour
    styles = [("die", 0x000000, None), ("core", 0x909090, None)]
    styles += [(f"unit{number}", colour, colour) for number, (_, _, colour) in enumerate(UNITS)]
    styles += [(f"overflow{number}", colour, colour) for number, (_, _, colour) in enumerate(CONGESTION_LEVELS)]
    styles += [(f"pins{number}", colour, colour) for number, (_, _, colour) in enumerate(PIN_GROUPS)]
    styles += [("macro", 0x555555, 0x9c9c9c), ("pin_edge", 0x111111, 0x111111),
               ("backing", 0xffffff, 0xffffff), ("text", 0x000000, 0x000000)]
    layout = db.Layout()
    layout.dbu = scale
    top = layout.create_cell("picture")
    shapes = {name: top.shapes(layout.layer(number, 0)) for number, (name, _, _) in enumerate(styles)}
    um = round(1 / scale)

    # Die and core
    die_box = db.Box(*die)
    shapes["die"].insert(die_box)
    core = die_box
    if len(rows) > 1:
        heights = sorted({row[1] for row in rows})
        core = db.Box(min(row[0] for row in rows), heights[0],
                      max(row[0] + row[2] * row[3] for row in rows), 2 * heights[-1] - heights[-2])
    shapes["core"].insert(core)

    # Standard cells, or the overflow of each routing cell
    cells = [cell for cell in components if cell[1] not in pin_sides
             and not SKIPPED_MASTERS.match(cell[1]) and not SKIPPED_NAMES.match(cell[0])]
    if args.congestion:
        units = []
        congestion = read_congestion(args.congestion)
        for (x1, y1, x2, y2), overflow in congestion.items():
            level = max(number for number, (least, _, _) in enumerate(CONGESTION_LEVELS) if overflow >= least or number == 0)
            shapes[f"overflow{level}"].insert(db.Box(round(x1 * um), round(y1 * um), round(x2 * um), round(y2 * um)))
    else:
        units = assign_units(cells, nets)
    for (name, master, x, y, orient), unit in zip(cells, units):
        width, height = (round(size * um) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        shapes[f"unit{unit}"].insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    # Macros, their pin edges and labels
    macro_rows = []
    for name, master, x, y, orient in macros:
        width, height = (round(size * um) for size in sizes[master])
        bar = 25 * um
        edge = {"S": db.Box(0, 0, width, bar), "N": db.Box(0, height - bar, width, height),
                "W": db.Box(0, 0, bar, height), "E": db.Box(width - bar, 0, width, height)}[pin_sides[master]]
        rotation = db.Trans(ORIENTS[orient], 0, 0)
        outline = rotation * db.Box(0, 0, width, height)
        place = db.Trans(int(x) - outline.left, int(y) - outline.bottom) * rotation
        box = place * db.Box(0, 0, width, height)
        edge = place * edge
        shapes["macro"].insert(box)
        shapes["pin_edge"].insert(edge)
        shapes["text"].insert(lettering(macro_label(name), 70 * um, scale, centre=True).moved(box.center().x, box.center().y))
        row = next((row for row in macro_rows if row[0].bottom < box.top and box.bottom < row[0].top), None)
        if row:
            row[0] += box
        else:
            macro_rows.append([box, edge.bottom == box.bottom and edge.width() > edge.height()])

    # Spines under every macro row whose pins face south
    macro_rows.sort(key=lambda row: -row[0].top)
    for number, box in enumerate([box for box, faces_south in macro_rows if faces_south], 1):
        floor = max([other.top for other, _ in macro_rows if other.top <= box.bottom] + [core.bottom])
        middle = (box.bottom + floor) // 2
        region = lettering(f"Spine {number}", 60 * um, scale).moved(box.left + 30 * um, middle)
        shapes["backing"].insert(region.bbox().enlarged(20 * um, 20 * um))
        shapes["text"].insert(region)

    # Columns beside the macro rows
    span = db.Box()
    for box, _ in macro_rows:
        span += box
    for side, left, right in (("West", core.left, span.left), ("East", span.right, core.right)):
        region = lettering(f"{side} column", 60 * um, scale, rotate=True, centre=True).moved((left + right) // 2, core.center().y)
        shapes["backing"].insert(region.bbox().enlarged(20 * um, 20 * um))
        shapes["text"].insert(region)

    # Pin marks outside the die, and a label in the widest gap of each side
    offsets = {}
    for name, x, y in pins:
        group = next(number for number, (prefix, _, _) in enumerate(PIN_GROUPS) if name.startswith(prefix))
        side = min((x - die_box.left, "W"), (die_box.right - x, "E"), (y - die_box.bottom, "S"), (die_box.top - y, "N"))[1]
        mark = {"W": db.Box(die_box.left - 40 * um, y - 4 * um, die_box.left, y + 4 * um),
                "E": db.Box(die_box.right, y - 4 * um, die_box.right + 40 * um, y + 4 * um),
                "S": db.Box(x - 4 * um, die_box.bottom - 40 * um, x + 4 * um, die_box.bottom),
                "N": db.Box(x - 4 * um, die_box.top, x + 4 * um, die_box.top + 40 * um)}[side]
        shapes[f"pins{group}"].insert(mark)
        offsets.setdefault(side, []).append((x if side in "SN" else y, group))
    for side, marks in offsets.items():
        group = Counter(group for _, group in marks).most_common(1)[0][0]
        ends = [die_box.left, die_box.right] if side in "SN" else [die_box.bottom, die_box.top]
        edges = sorted(ends + [offset for offset, _ in marks])
        middle = sum(max(zip(edges, edges[1:]), key=lambda pair: pair[1] - pair[0])) // 2
        place = {"W": (die_box.left - 80 * um, middle), "E": (die_box.right + 80 * um, middle),
                 "S": (middle, die_box.bottom - 80 * um), "N": (middle, die_box.top + 80 * um)}[side]
        shapes[f"pins{group}"].insert(lettering(PIN_GROUPS[group][1], 45 * um, scale, side in "WE", True).moved(*place))

    # Legend
    x, y = die_box.left, die_box.bottom - 170 * um
    entries = [(f"unit{number}", label) for number, (prefix, label, _) in enumerate(UNITS)
               if prefix != "spare_" or number in units]
    if args.congestion:
        entries = [(f"overflow{number}", label) for number, (_, label, _) in enumerate(CONGESTION_LEVELS)]
    for name, label in entries + [("macro", "SRAM"), ("pin_edge", "SRAM pin edge")]:
        region = lettering(label, 45 * um, scale)
        if x + region.bbox().width() + 60 * um > die_box.right + 40 * um:
            x, y = die_box.left, y - 75 * um
        shapes[name].insert(db.Box(x, y - 22 * um, x + 45 * um, y + 22 * um))
        shapes["text"].insert(region.moved(x + 65 * um, y))
        x += region.bbox().width() + 130 * um

    # Render, then name the source in the PNG
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, frame, fill) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = frame
        node.fill_color = frame if fill is None else fill
        node.dither_pattern = 1 if fill is None else 0
        node.width = 2 if fill is None else 0
        view.insert_layer(view.end_layers(), node)
    box = top.bbox().enlarged(60 * um, 60 * um)
    height = round(args.width * box.height() / box.width())
    temporary = args.png_file + ".tmp"
    view.save_image_with_options(temporary, args.width, height, 0, 2, 0, box.to_dtype(scale), False)
    source = f"{args.def_file} and {args.congestion}" if args.congestion else args.def_file
    tag_png(temporary, "Description", f"{design} from {source} by scripts/layout_picture.py")
    os.replace(temporary, args.png_file)
    if args.congestion:
        print(f"{args.png_file}: {args.width} x {height} pixels, {len(congestion)} routing cells over capacity, "
              f"{len(macros)} macros, {len(pins)} pins")
    else:
        print(f"{args.png_file}: {args.width} x {height} pixels, {len(cells)} cells ({units.count(len(UNITS) - 1)} without a unit), "
              f"{len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
