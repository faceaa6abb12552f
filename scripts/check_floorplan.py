#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Targets from the requirements, section Targets, and the specification's floorplan
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
HALO_UM = 20.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHAINS = 8
CHAIN_SPREAD = 1.02

# Spare clusters of the derivative (the specification's floorplan, section Spare cells): their count, their
# cells by name within the cluster, and the wire distance from any row to the nearest cluster
SPARE_CLUSTERS = (100, 200)
SPARE_DISTANCE_UM = 200.0
SPARE_RASTER_UM = 5.0
SPARE_CELLS = {
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
    "nand_0": "sg13g2_nand2_2", "nand_1": "sg13g2_nand2_2",
    "nor_0": "sg13g2_nor2_2", "nor_1": "sg13g2_nor2_2",
    "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2",
    "mux": "sg13g2_mux2_2", "xor": "sg13g2_xor2_1", "aoi": "sg13g2_a21oi_2", "buf": "sg13g2_buf_4",
    "tie_high_0": "sg13g2_tiehi", "tie_low_0": "sg13g2_tielo", "tie_low_1": "sg13g2_tielo",
}
SPARE_OUTPUTS = {"Y", "X", "Q", "L_HI", "L_LO"}
SPARE_FLOP_TIES = {"D": "tie_low", "RESET_B": "tie_high"}
FANOUT_LIMIT = 8

# Pin sides by port name
SIDES = [
    (r"cls_", "west"),
    (r"map_", "east"),
    (r"(csr_|clk_|rst_|test_mode|scan_)", "south"),
]

# Macro rows north to south: DEF orientation, then instance patterns west to east
ROWS = [
    ("N", [r"row_gen\\?\[0\\?\]", r"row_gen\\?\[1\\?\]", r"row_gen\\?\[2\\?\]"]),
    ("FS", [r"row_gen\\?\[3\\?\]", r"ring_quad", r"ring_pair"]),
    ("N", [r"bank_gen\\?\[0\\?\]", r"bank_gen\\?\[1\\?\]", r"bank_gen\\?\[2\\?\]"]),
    ("FS", [r"bank_gen\\?\[3\\?\]", r"bank_gen\\?\[4\\?\]", r"bank_gen\\?\[5\\?\]"]),
    ("N", [r"bank_gen\\?\[6\\?\]", r"bank_gen\\?\[7\\?\]", r"u_history"]),
]


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            supply = bool(re.search(r"\+\s+USE\s+(POWER|GROUND)", entry))
            pins[name] = (layer, float(x) / units, float(y) / units, supply)
    blockages = [tuple(float(value) / units for value in box)
                 for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                       (re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S) or [None, ""])[1])]
    return die, rows, components, pins, blockages


def read_connections(path):
    """Pins of every net, as {instance: {pin: net}} and {net: [(instance, pin)]}, and the spare cells' placement."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    pins, nets = {}, {}
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=\+|;)", section, re.M | re.S):
        net, body = match.groups()
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[net] = members
        for instance, pin in members:
            pins.setdefault(instance, {})[pin] = net
    placement = dict(re.findall(r"^\s*-\s+(spare_\S+)\s+\S+\s+\+\s+(\w+)", text, re.M))
    return pins, nets, placement


def spare_distances(rows, blockages, macros, sizes, centres, row_height):
    """Largest wire distance from a free row point to its nearest cluster, going round the macros."""
    step = SPARE_RASTER_UM
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    columns = int((max(row[0] + row[2] * row[3] for row in rows) - x0) / step) + 1
    lines = int((max(row[1] for row in rows) + row_height - y0) / step) + 1
    blocked = bytearray(columns * lines)
    for master, x, y, _ in macros.values():
        width, height = sizes[master]
        for line in range(max(0, int((y - y0) / step)), min(lines, int((y + height - y0) / step) + 1)):
            for column in range(max(0, int((x - x0) / step)), min(columns, int((x + width - x0) / step) + 1)):
                centre_x, centre_y = x0 + (column + 0.5) * step, y0 + (line + 0.5) * step
                if x < centre_x < x + width and y < centre_y < y + height:
                    blocked[line * columns + column] = 1

    # breadth-first search from every cluster over the free raster
    distance = [-1] * (columns * lines)
    frontier = []
    for x, y in centres:
        cell = int((y - y0) / step) * columns + int((x - x0) / step)
        if distance[cell] < 0:
            distance[cell] = 0
            frontier.append(cell)
    steps = 0
    while frontier:
        steps += 1
        following = []
        for cell in frontier:
            column = cell % columns
            for neighbour, inside in ((cell - 1, column > 0), (cell + 1, column < columns - 1),
                                      (cell - columns, cell >= columns), (cell + columns, cell < len(distance) - columns)):
                if inside and distance[neighbour] < 0 and not blocked[neighbour]:
                    distance[neighbour] = steps
                    following.append(neighbour)
        frontier = following

    worst, where = 0.0, None
    for x, y, count, pitch in rows:
        line = int((y + row_height / 2 - y0) / step)
        for site in range(0, count, max(1, int(step / pitch))):
            px = x + (site + 0.5) * pitch
            if any(box[0] <= px <= box[2] and box[1] <= y + row_height / 2 <= box[3] for box in blockages):
                continue
            reach = distance[line * columns + int((px - x0) / step)]
            value = float("inf") if reach < 0 else reach * step
            if value > worst:
                worst, where = value, (px, y)
    return worst, where


def feeds_chain_only(driver, net, nets, pins, components, depth=0):
    """True where a net reaches scan inputs or a chain's output gate alone, through the buffers and
    inverters that repairs add. A buffer or inverter that drives nothing, left behind when the chains are
    stitched again, counts as no load, and so does an antenna diode."""
    loads = [member for member in nets.get(net, []) if member[0] != driver]
    if not loads:
        return depth > 0
    for instance, pin in loads:
        master = components.get(instance, ("",))[0]
        if pin == "SCD" or re.match(r"scan_out_\d+_gate$", instance) or master == "sg13g2_antennanp":
            continue
        if not re.match(r"sg13g2_(buf_|inv_|dlygate)", master) or instance.startswith("spare_"):
            return False
        outputs = [output for output in pins.get(instance, {}) if output in SPARE_OUTPUTS]
        if len(outputs) > 1 or outputs and not feeds_chain_only(instance, pins[instance][outputs[0]], nets, pins,
                                                                components, depth + 1):
            return False
    return True


def check_spares(def_path, components, sizes, macros, rows, blockages, row_height, chained, expect):
    clusters = {}
    for name, (master, x, y, _) in components.items():
        match = re.match(r"spare_(\d+)_(.+)$", name)
        if match:
            clusters.setdefault(int(match[1]), {})[match[2]] = name
    low, high = SPARE_CLUSTERS
    expect(low <= len(clusters) <= high, f"{len(clusters)} spare clusters (planned {low} to {high})")
    incomplete = [index for index, cells in clusters.items()
                  if set(cells) != set(SPARE_CELLS)
                  or any(components[name][0] != SPARE_CELLS[role] for role, name in cells.items())]
    expect(not incomplete, f"{len(incomplete)} spare clusters without exactly their planned cells {incomplete[:5]}")

    names = {name for cells in clusters.values() for name in cells.values()}
    pins, nets, placement = read_connections(def_path)
    loose = sorted(name for name in names if placement.get(name) != "FIXED")
    expect(not loose, f"{len(loose)} spare cells not fixed {' '.join(loose[:3])}")

    # ties, open outputs and flops
    faults = []
    for index, cells in sorted(clusters.items()):
        ties = {cells[role]: role.rsplit("_", 1)[0] for role in cells if role.startswith("tie_")}
        for role, name in cells.items():
            connected = pins.get(name, {})
            if role.startswith("tie_"):
                loads = [member for member in nets.get(connected.get(next(iter(connected), ""), ""), [])
                         if member[0] != name]
                if len(connected) != 1 or not 0 < len(loads) <= FANOUT_LIMIT:
                    faults.append(f"{name} drives {len(loads)} pins")
                continue
            for pin, net in connected.items():
                drivers = [ties.get(member[0]) for member in nets[net] if member[0] in ties]
                if role.startswith("flop_"):
                    if pin in SPARE_FLOP_TIES and drivers != [SPARE_FLOP_TIES[pin]]:
                        faults.append(f"{name}/{pin} is not on its cluster's {SPARE_FLOP_TIES[pin]}")
                    if pin == "Q" and not feeds_chain_only(name, net, nets, pins, components):
                        faults.append(f"{name}/Q does not feed the chain alone")
                    if pin == "CLK" and ("PIN", "clk_core") not in nets[net] and not any(
                            member[1] == "X" and re.match(r"sg13g2_buf_", components.get(member[0], ("",))[0])
                            for member in nets[net]):
                        faults.append(f"{name}/CLK is neither on clk_core nor on a leaf of its tree")
                elif pin in SPARE_OUTPUTS:
                    faults.append(f"{name}/{pin} is connected")
                elif len(drivers) != 1:
                    faults.append(f"{name}/{pin} is not on a tie cell of its cluster")
            if role.startswith("flop_"):
                missing = {"CLK", "SCE", "SCD", "Q", *SPARE_FLOP_TIES} - set(connected)
                if missing:
                    faults.append(f"{name} has no net on {' '.join(sorted(missing))}")
            elif not any(pin not in SPARE_OUTPUTS for pin in connected):
                faults.append(f"{name} has no tied input")
    expect(not faults, f"{len(faults)} faults in spare ties, outputs and flops {'; '.join(faults[:3])}")

    # spacing
    centres = []
    for cells in clusters.values():
        boxes = [(components[name][1], components[name][2], *sizes[components[name][0]]) for name in cells.values()
                 if components[name][1] is not None and components[name][0] in sizes]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[0] + b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[1] + b[3] for b in boxes)) / 2))
    worst, where = spare_distances(rows, blockages, macros, sizes, centres, row_height) if centres else (float("inf"), None)
    at = f" at ({where[0]:.0f}, {where[1]:.0f})" if where else ""
    expect(worst <= SPARE_DISTANCE_UM,
           f"every row within {worst:.0f} um of wire of a spare cluster{at} (bound {SPARE_DISTANCE_UM:.0f} um)")

    # chains
    spare_flops = {name for cells in clusters.values() for role, name in cells.items() if role.startswith("flop_")}
    if chained is not None:
        unchained = spare_flops - set(chained)
        expect(not unchained, f"{len(spare_flops) - len(unchained)} of {len(spare_flops)} spare flops on the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set routing layers")
    parser.add_argument("--chains", help="scan chain order written by the flow, one chain a line")
    parser.add_argument("--spares", action="store_true", help="the layout carries spare cell clusters")
    arguments = parser.parse_args()

    failures = []

    def expect(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    lefs = [path for pattern in arguments.lef for path in glob.glob(os.path.expandvars(pattern))]
    if not lefs:
        sys.exit("no LEF read")
    sizes, classes = read_lef_sizes(lefs)
    die, rows, components, pins, blockages = read_def(arguments.def_path)
    if not rows or not components:
        sys.exit("the DEF has no rows or no components")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    expect(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
           f"die {width:.1f} x {height:.1f} um, width {width / height:.3f} times height (target {ASPECT})")

    # core and utilization
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    row_height = sorted({round(b[1] - a[1], 3) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]})[0]
    core_y1 = max(row[1] for row in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    unplaced = [name for name, (master, x, *_rest) in components.items() if x is None]
    expect(not unplaced, f"{len(unplaced)} unplaced instances")
    missing = sorted({master for master, *_rest in components.values() if master not in sizes})
    expect(not missing, f"masters without a LEF size: {' '.join(missing[:5])}")
    fill = re.compile(r"sg13g2_(fill|decap)_")
    used = sum(sizes[master][0] * sizes[master][1] for master, *_rest in components.values()
               if master in sizes and not fill.match(master))
    utilization = 100.0 * used / core_area
    expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"utilization {utilization:.1f}% of the core (target {UTILIZATION_PCT}%)")

    # macros: rows, order and orientation
    macros = {name: value for name, value in components.items() if classes.get(value[0]) == "BLOCK"}
    expect(len(macros) == 15, f"{len(macros)} macros (15 planned)")
    last_top = None
    for index, (orient, patterns) in enumerate(ROWS, 1):
        found = []
        for pattern in patterns:
            hits = [name for name in macros if re.search(pattern, name)]
            expect(len(hits) == 1, f"row {index}: pattern {pattern} matches {len(hits)} macros")
            if len(hits) == 1:
                found.append(hits[0])
        for name in found:
            expect(macros[name][3] == orient, f"row {index}: {name} is {macros[name][3]} (planned {orient})")
        xs = [macros[name][1] for name in found]
        expect(xs == sorted(xs), f"row {index}: macros run west to east in the planned order")
        tops = [macros[name][2] + sizes[macros[name][0]][1] for name in found]
        if tops and last_top is not None:
            expect(max(tops) < last_top, f"row {index} lies south of row {index - 1}")
        if tops:
            last_top = min(macros[name][2] for name in found)

    # keep-outs: no standard cell within the halo of a macro
    boxes = [(x - HALO_UM, y - HALO_UM, x + sizes[master][0] + HALO_UM, y + sizes[master][1] + HALO_UM)
             for master, x, y, _ in macros.values()]
    intruders = []
    for name, (master, x, y, _) in components.items():
        if x is None or name in macros or master not in sizes or fill.match(master):
            continue
        w, h = sizes[master]
        for box in boxes:
            if x < box[2] - 0.01 and x + w > box[0] + 0.01 and y < box[3] - 0.01 and y + h > box[1] + 0.01:
                intruders.append(name)
                break
    expect(not intruders, f"{len(intruders)} standard cells inside a {HALO_UM:.0f} um macro halo {' '.join(intruders[:3])}")

    # pin sides and layers
    for name, (layer, x, y, supply) in sorted(pins.items()):
        if supply:
            expect(layer == SUPPLY_LAYER, f"supply pin {name} on {layer} (planned {SUPPLY_LAYER})")
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        side = next((wanted for pattern, wanted in SIDES if re.match(pattern, port)), None)
        if side is None:
            expect(False, f"pin {name} has no planned side")
            continue
        at = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1, "south": abs(y - die[1]) < 1}[side]
        expect(at and layer in SIGNAL_LAYERS, f"pin {name} on the {side} edge on a signal layer ({layer} at {x:.1f}, {y:.1f})")
    expect(len(pins) > 0, f"{len(pins)} pins placed")

    # routing layers in the flow's settings
    text = "\n".join(open(path).read() for path in arguments.settings)
    layers = re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", text)
    expect(bool(layers), "the flow sets its signal routing layers")
    for low, high in layers:
        expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], f"signal routing layers {low} to {high}")

    # scan chains
    chained = None
    if arguments.chains:
        chains = [line.split() for line in open(arguments.chains) if line.strip() and not line.startswith("#")]
        expect(len(chains) == CHAINS, f"{len(chains)} scan chains (target {CHAINS})")
        lengths = [len(chain) - 1 for chain in chains]
        if lengths:
            expect(max(lengths) <= min(lengths) * CHAIN_SPREAD + 1, f"chain lengths {min(lengths)} to {max(lengths)}")
        flops = {name for name, (master, *_rest) in components.items() if master.startswith("sg13g2_sdf")}
        chained = [name for chain in chains for name in chain[1:]]
        expect(set(chained) == flops and len(chained) == len(flops),
               f"{len(chained)} chained flops against {len(flops)} scan flops in the layout")

        # chain 7 starts in clk_csr and crosses into clk_core through a lockup latch
        if len(chains) == CHAINS:
            expect(chains[7][0] == "scan_in[7]" and re.match(r"(u_acr\.)?u_csr(_reset)?\.", chains[7][1]),
                   f"chain 7 starts at scan_in[7] with a register-port flop ({chains[7][1]})")
            latches = [name for name, (master, *_rest) in components.items() if master.startswith("sg13g2_dllrq")]
            expect(len(latches) == 1, f"{len(latches)} lockup latch in the layout")

    # spare clusters
    if arguments.spares:
        check_spares(arguments.def_path, components, sizes, macros, rows, blockages, row_height, chained, expect)

    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
