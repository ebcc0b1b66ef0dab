#!/usr/bin/env python3
"""Static drop and routing tracks over the decoder's lane array of rrg_channel."""

import argparse
import csv
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_in_place import colour, write_png  # noqa: E402

SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
STRAP_LAYERS = ("M5", "M6")

# Lane and rotator instances by hierarchical name. The flattened netlist
# writes some levels of the lanes with a dot, so both separators are taken.
LANE_PATTERN = r"^u_decoder/g_lane\\?\[\d+\\?\]\.u_lane[/.]"
ROTATOR_PATTERN = r"^u_decoder/u_(read|write)_rotator[/.]"

# A band of 20 cell rows joins the lane array when lane and rotator cells take
# at least half of its standard-cell area. A run of bands holding less than 5%
# of their area is reported and left out, so that a stray row along the die
# edge does not become a region of its own.
BAND_UM = 5.4
BAND_SHARE = 0.5
REGION_MIN_SHARE = 0.05
TILE_UM = 10.8
TILE_LAYERS = ("M4", "M5", "M6")


def fail(message):
    print(f"lane-array-ir: FAIL: {message}")
    sys.exit(1)


def need_file(path):
    if not path.is_file():
        fail(f"{path} is missing")


# VOLTAGES
def read_voltages(path, rail):
    """Instance, x and y in um and drop in mV of every node of one rail."""
    with open(path, newline="") as text:
        rows = list(csv.reader(text))
    if not rows:
        fail(f"{path} is empty")
    header = [name.strip().lower() for name in rows[0]]
    column = {}
    for key, start in (("instance", "instance"), ("terminal", "terminal"), ("x", "x"),
                       ("y", "y"), ("voltage", "voltage")):
        found = [index for index, name in enumerate(header) if name.startswith(start)]
        if len(found) != 1:
            fail(f"{path}: unexpected header {rows[0]}")
        column[key] = found[0]
    other = RAILS[1 - RAILS.index(rail)]
    names, points, volts = [], [], []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            x = float(row[column["x"]])
            y = float(row[column["y"]])
            value = float(row[column["voltage"]])
        except (ValueError, IndexError):
            fail(f"{path} line {number}: cannot read {row}")
        if not np.isfinite([x, y, value]).all():
            fail(f"{path} line {number}: not a number in {row}")
        if row[column["terminal"]].strip().upper() == other:
            fail(f"{path} line {number}: a {other} node in the {rail} file")
        names.append(row[column["instance"]].strip())
        points.append((x, y))
        volts.append(value)
    if not names:
        fail(f"{path} holds no node")
    volts = np.array(volts)
    drops = 1000.0 * (SUPPLY_V - volts if rail == "VDD" else volts)
    return np.array(names, dtype=object), np.array(points), drops


# LAYOUT DUMP
def dump_layout(database, folder, openroad, threads):
    tcl = Path(__file__).resolve().with_suffix(".tcl")
    need_file(tcl)
    if shutil.which(openroad) is None:
        fail(f"OpenROAD ({openroad}) is not on the path")
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    environment = dict(os.environ, LANE_IR_DB=str(database.resolve()), LANE_IR_DIR=str(folder.resolve()),
                       LANE_IR_ROTATOR=ROTATOR_PATTERN)
    log = folder.parent / "layout.log"
    with open(log, "w") as output:
        result = subprocess.run([openroad, "-no_init", "-threads", str(threads), "-exit", str(tcl)],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")
        fail(f"OpenROAD stopped with code {result.returncode}, see {log}")
    for name in ("design.csv", "layers.csv", "macros.csv", "cells.csv", "special.csv", "nets.csv",
                 "wires.csv.gz"):
        if not (folder / name).is_file():
            fail(f"OpenROAD wrote no {name}, see {log}")


def read_rows(path, fields):
    """Rows of a dump file. The first field is a name and may hold commas."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        header = text.readline().strip().split(",")
        if len(header) != fields:
            fail(f"{path}: unexpected header {header}")
        rows = []
        for number, line in enumerate(text, start=2):
            row = line.rstrip("\n").rsplit(",", fields - 1)
            if len(row) != fields:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            rows.append(row)
    return rows


def read_layout(folder):
    layout = {}
    design = dict(read_rows(folder / "design.csv", 2))
    dbu = float(design["dbu"])
    layout["design"] = design["design"]
    layout["dbu"] = dbu
    layout["die"] = np.array([int(v) for v in design["die"].split()])
    layout["core"] = np.array([int(v) for v in design["core"].split()])

    layers = {}
    for name, direction, pitch, width, spacing, origin, step, count in read_rows(folder / "layers.csv", 8):
        layer = layers.setdefault(name, {"vertical": direction == "VERTICAL", "pitch": int(pitch),
                                         "width": int(width), "spacing": int(spacing), "tracks": []})
        layer["tracks"].append(int(origin) + int(step) * np.arange(int(count)))
    for layer in layers.values():
        layer["tracks"] = np.unique(np.concatenate(layer["tracks"]))
    layout["layers"] = layers

    layout["macros"] = [(name, master, np.array([int(v) for v in box]))
                        for name, master, _, *box in read_rows(folder / "macros.csv", 7)]
    cells = read_rows(folder / "cells.csv", 7)
    layout["cell_names"] = np.array([row[0] for row in cells], dtype=object)
    layout["cell_types"] = np.array([row[2] for row in cells], dtype=object)
    layout["cell_boxes"] = np.array([[int(v) for v in row[3:]] for row in cells]).reshape(-1, 4)

    special = read_rows(folder / "special.csv", 8)
    layout["special_layers"] = np.array([row[1] for row in special], dtype=object)
    layout["special_shapes"] = np.array([row[2] for row in special], dtype=object)
    layout["special_nets"] = np.array([row[0] for row in special], dtype=object)
    layout["special_boxes"] = np.array([[int(v) for v in row[3:7]] for row in special]).reshape(-1, 4)
    layout["special_spacing"] = np.array([int(row[7]) for row in special])

    nets = read_rows(folder / "nets.csv", 5)
    rotator = {int(row[0]) for row in nets if int(row[4]) > 0}
    layout["nets"] = len(nets)
    layout["rotator_nets"] = len(rotator)
    wires = read_rows(folder / "wires.csv.gz", 6)
    wire_nets = np.array([int(row[0]) for row in wires], dtype=np.int64)
    layout["wire_layers"] = np.array([row[1] for row in wires], dtype=object)
    layout["wire_boxes"] = np.array([[int(v) for v in row[2:]] for row in wires]).reshape(-1, 4)
    layout["wire_rotator"] = np.isin(wire_nets, np.fromiter(rotator, dtype=np.int64))
    return layout


# REGIONS
def macro_columns(macros):
    """Stacks of macros whose x spans overlap. A stack of one macro is no column."""
    ordered = sorted(macros, key=lambda macro: macro[2][0])
    stacks = []
    for macro in ordered:
        if stacks and macro[2][0] < max(other[2][2] for other in stacks[-1]):
            stacks[-1].append(macro)
        else:
            stacks.append([macro])
    columns = []
    for stack in stacks:
        if len(stack) >= 2:
            boxes = np.array([macro[2] for macro in stack])
            outline = np.concatenate((boxes[:, :2].min(axis=0), boxes[:, 2:].max(axis=0)))
            columns.append((sorted(macro[0] for macro in stack), outline))
    return columns


def lane_regions(layout):
    """The gap between macro columns that holds the lanes, cut into runs of lane-dominated bands."""
    names = layout["cell_names"]
    boxes = layout["cell_boxes"]
    logic = layout["cell_types"] == "CORE"
    lane = np.array([bool(re.match(LANE_PATTERN, name) or re.match(ROTATOR_PATTERN, name)) for name in names])
    if not (lane & logic).any():
        fail("no lane or rotator cell in the database")
    centres = np.column_stack(((boxes[:, 0] + boxes[:, 2]) // 2, (boxes[:, 1] + boxes[:, 3]) // 2))
    area = (boxes[:, 2] - boxes[:, 0]).astype(float) * (boxes[:, 3] - boxes[:, 1])

    columns = macro_columns(layout["macros"])
    middle = np.median(centres[lane & logic, 0])
    west = [column for column in columns if column[1][2] <= middle]
    east = [column for column in columns if column[1][0] >= middle]
    if not west or not east:
        fail(f"no macro column on each side of the lanes (median x {middle / layout['dbu']:.1f} um)")
    west = max(west, key=lambda column: column[1][2])
    east = min(east, key=lambda column: column[1][0])
    x0, x1 = west[1][2], east[1][0]

    core = layout["core"]
    band = int(round(BAND_UM * layout["dbu"]))
    starts = np.arange(core[1], core[3], band)
    inside = logic & (centres[:, 0] >= x0) & (centres[:, 0] < x1)
    shares = []
    for start in starts:
        here = inside & (centres[:, 1] >= start) & (centres[:, 1] < start + band)
        total = area[here].sum()
        shares.append(area[here & lane].sum() / total if total > 0 else 0.0)
    joined = np.array(shares) >= BAND_SHARE

    lane_area = area[lane & logic].sum()
    regions, dropped = [], []
    index = 0
    while index < len(starts):
        if not joined[index]:
            index += 1
            continue
        end = index
        while end + 1 < len(starts) and joined[end + 1]:
            end += 1
        box = np.array([x0, starts[index], x1, min(starts[end] + band, core[3])])
        here = logic & (centres[:, 0] >= box[0]) & (centres[:, 0] < box[2]) \
            & (centres[:, 1] >= box[1]) & (centres[:, 1] < box[3])
        entry = {"box": box, "lane_share": area[here & lane].sum() / area[here].sum(),
                 "lane_held": area[here & lane].sum() / lane_area}
        (regions if entry["lane_held"] >= REGION_MIN_SHARE else dropped).append(entry)
        index = end + 1
    if not regions:
        fail("no band between the macro columns is held mostly by lane and rotator cells")
    return columns, (west, east), regions, dropped


def in_boxes(points, boxes):
    """Points (um) inside any of the boxes (um), edges included."""
    inside = np.zeros(len(points), dtype=bool)
    for box in boxes:
        inside |= ((points[:, 0] >= box[0]) & (points[:, 0] <= box[2])
                   & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
    return inside


# TRACKS
def covered_length(tracks, low, high, along_low, along_high, span, strict):
    """Length of each track that the shapes cover within span along the tracks.

    low and high bound each shape across the tracks. With strict, a track on
    either bound is left free, as for a keep-out that already holds the
    spacing; otherwise a track on a bound is covered.
    """
    start = np.maximum(along_low, span[0])
    end = np.minimum(along_high, span[1])
    keep = end > start
    low, high, start, end = low[keep], high[keep], start[keep], end[keep]
    first = np.searchsorted(tracks, low, side="right" if strict else "left")
    last = np.searchsorted(tracks, high, side="left" if strict else "right")
    counts = np.clip(last - first, 0, None)
    result = np.zeros(len(tracks))
    if counts.sum() == 0:
        return result
    offsets = np.repeat(np.cumsum(counts) - counts, counts)
    track = np.repeat(first, counts) + np.arange(counts.sum()) - offsets
    width = span[1] - span[0] + 1
    low_key = track * width + (np.repeat(start, counts) - span[0])
    high_key = track * width + (np.repeat(end, counts) - span[0])
    order = np.argsort(low_key, kind="stable")
    low_key, high_key, track = low_key[order], high_key[order], track[order]

    # Union per track: the keys of two tracks never overlap, so one sweep serves all.
    reach = np.maximum.accumulate(high_key)
    opens = np.ones(len(low_key), dtype=bool)
    opens[1:] = low_key[1:] > reach[:-1]
    block = np.cumsum(opens) - 1
    block_end = np.zeros(opens.sum(), dtype=np.int64)
    np.maximum.at(block_end, block, reach)
    np.add.at(result, track[opens], block_end - low_key[opens])
    return result


def layer_shapes(layout, kind, layer):
    if kind == "special":
        pick = layout["special_layers"] == layer
        return layout["special_boxes"][pick], layout["special_spacing"][pick], layout["special_shapes"][pick]
    pick = layout["wire_layers"] == layer
    return layout["wire_boxes"][pick], layout["wire_rotator"][pick]


def track_figures(layout, layer_name, box):
    """Tracks of one layer across one region and what the supply and the signals take of them."""
    layer = layout["layers"][layer_name]
    vertical = layer["vertical"]
    across = (0, 2) if vertical else (1, 3)
    along = (1, 3) if vertical else (0, 2)
    tracks = layer["tracks"]
    tracks = tracks[(tracks >= box[across[0]]) & (tracks < box[across[1]])]
    span = (box[along[0]], box[along[1]])
    length = span[1] - span[0]

    boxes, spacing, shapes = layer_shapes(layout, "special", layer_name)
    covered = covered_length(tracks, boxes[:, across[0]], boxes[:, across[1]],
                             boxes[:, along[0]], boxes[:, along[1]], span, strict=False)
    # A signal wire of minimum width must keep the rule's spacing to every
    # supply shape, so its centre line is kept out of the shape grown by that
    # spacing plus half the wire's width, across and along the track.
    grow_across = spacing + layer["width"] // 2
    blocked_low = boxes[:, across[0]] - grow_across
    blocked_high = boxes[:, across[1]] + grow_across
    blocked_start = boxes[:, along[0]] - spacing
    blocked_end = boxes[:, along[1]] + spacing
    blocked = covered_length(tracks, blocked_low, blocked_high, blocked_start, blocked_end, span, strict=True)

    crossing = (shapes == "STRIPE") & (boxes[:, across[0]] < box[across[1]]) \
        & (boxes[:, across[1]] > box[across[0]]) & (boxes[:, along[0]] < span[1]) \
        & (boxes[:, along[1]] > span[0])
    stripe_width = np.median(boxes[crossing, across[1]] - boxes[crossing, across[0]]) if crossing.any() else 0
    stripe_spacing = int(np.median(spacing[crossing])) if crossing.any() else 0
    stripe_nets = layout["special_nets"][layout["special_layers"] == layer_name][crossing]
    stripe_pitch = {}
    for net in sorted(set(stripe_nets)):
        positions = np.sort(boxes[crossing, across[0]][stripe_nets == net])
        stripe_pitch[net] = float(np.median(np.diff(positions))) if len(positions) > 1 else 0.0

    wires, _ = layer_shapes(layout, "wires", layer_name)
    used = covered_length(tracks, wires[:, across[0]], wires[:, across[1]],
                          wires[:, along[0]], wires[:, along[1]], span, strict=False)
    taken = covered_length(tracks, np.concatenate((blocked_low, wires[:, across[0]])),
                           np.concatenate((blocked_high, wires[:, across[1]])),
                           np.concatenate((blocked_start, wires[:, along[0]])),
                           np.concatenate((blocked_end, wires[:, along[1]])), span, strict=True)
    return {
        "vertical": vertical, "pitch": layer["pitch"], "tracks": len(tracks), "length": length,
        "covered": covered.sum(), "blocked": blocked.sum(), "used": used.sum(), "taken": taken.sum(),
        "covered_tracks": int((covered > 0.5 * length).sum()),
        "blocked_tracks": int((blocked > 0.5 * length).sum()),
        "used_tracks": int((used > 0).sum()),
        "stripes": int(crossing.sum()), "stripe_width": stripe_width, "stripe_spacing": stripe_spacing,
        "stripe_pitch": stripe_pitch,
    }


def wire_length(boxes, box):
    """Centre-line length of wire segments inside a region, all in dbu."""
    dx = boxes[:, 2] - boxes[:, 0]
    dy = boxes[:, 3] - boxes[:, 1]
    flat = dx >= dy
    half = np.where(flat, dy, dx) / 2.0
    centre = np.where(flat, boxes[:, 1] + boxes[:, 3], boxes[:, 0] + boxes[:, 2]) / 2.0
    low = np.where(flat, boxes[:, 0], boxes[:, 1]) + half
    high = np.where(flat, boxes[:, 2], boxes[:, 3]) - half
    centre_in = np.where(flat, (centre >= box[1]) & (centre < box[3]), (centre >= box[0]) & (centre < box[2]))
    clip_low = np.maximum(low, np.where(flat, box[0], box[1]))
    clip_high = np.minimum(high, np.where(flat, box[2], box[3]))
    return float(np.where(centre_in, np.clip(clip_high - clip_low, 0, None), 0.0).sum())


# TILES
def signal_use(layout, layer_name, box):
    """Share of a box's tracks of one layer under signal wires, in %."""
    layer = layout["layers"][layer_name]
    across = (0, 2) if layer["vertical"] else (1, 3)
    along = (1, 3) if layer["vertical"] else (0, 2)
    tracks = layer["tracks"][(layer["tracks"] >= box[across[0]]) & (layer["tracks"] < box[across[1]])]
    wires = layout["tile_wires"][layer_name]
    near = (wires[:, 0] <= box[2]) & (wires[:, 2] >= box[0]) \
        & (wires[:, 1] <= box[3]) & (wires[:, 3] >= box[1])
    wires = wires[near]
    used = covered_length(tracks, wires[:, across[0]], wires[:, across[1]], wires[:, along[0]],
                          wires[:, along[1]], (box[along[0]], box[along[1]]), strict=False)
    return percent(used.sum(), len(tracks) * (box[along[1]] - box[along[0]]))


def tile_figures(layout, nodes, region):
    """Worst drop, signal use and rotator wire length of each tile of a region with nodes of both rails."""
    dbu = layout["dbu"]
    size = int(round(TILE_UM * dbu))
    layout.setdefault("tile_wires", {layer: layer_shapes(layout, "wires", layer)[0] for layer in TILE_LAYERS})
    rotator = [layer_shapes(layout, "wires", layer) for layer in TILE_LAYERS]
    rotator = [boxes[pick] for boxes, pick in rotator]
    tiles = {key: [] for key in ("box", "VDD", "VSS", "rotator", *TILE_LAYERS)}
    for y in range(region[1], region[3], size):
        for x in range(region[0], region[2], size):
            box = np.array([x, y, min(x + size, region[2]), min(y + size, region[3])])
            worst = {}
            for rail in RAILS:
                _, points, drops = nodes[rail]
                inside = in_boxes(points, [box / dbu])
                worst[rail] = drops[inside].max() if inside.any() else None
            if None in worst.values():
                continue
            tiles["box"].append(box)
            for rail in RAILS:
                tiles[rail].append(worst[rail])
            for layer in TILE_LAYERS:
                tiles[layer].append(signal_use(layout, layer, box))
            tiles["rotator"].append(sum(wire_length(boxes, box) for boxes in rotator) / dbu)
    return {key: np.array(values) for key, values in tiles.items()}


def correlation(first, second):
    if np.std(first) == 0 or np.std(second) == 0:
        return "n/a"
    return f"r = {np.corrcoef(first, second)[0, 1]:+.2f}"


# MAPS
FONT = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), " ": ("000", "000", "000", "000", "000"),
    "m": ("000", "000", "111", "111", "101"), "V": ("101", "101", "101", "101", "010"),
    "D": ("110", "101", "101", "101", "110"), "S": ("111", "100", "111", "001", "111"),
    "x": ("000", "101", "010", "101", "000"),
}


def draw_text(image, text, x, y, size):
    for character in text:
        for row, bits in enumerate(FONT[character]):
            for col, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + col * size:x + (col + 1) * size] = 255
        x += 4 * size


def draw_box(image, box, pixel_um, height, colour_value, thickness):
    x0 = int(box[0] / pixel_um)
    x1 = min(int(box[2] / pixel_um), image.shape[1] - 1)
    y0 = max(height - 1 - int(box[3] / pixel_um), 0)
    y1 = min(height - 1 - int(box[1] / pixel_um), height - 1)
    for step in range(thickness):
        image[y0 + step, x0:x1 + 1] = colour_value
        image[y1 - step, x0:x1 + 1] = colour_value
        image[y0:y1 + 1, x0 + step] = colour_value
        image[y0:y1 + 1, x1 - step] = colour_value


def drop_map(path, points, drops, die_um, macros_um, regions_um, label):
    """Worst drop in each pixel, north up, 800 pixels wide, scale from 0 to the worst."""
    width = 800
    pixel_um = die_um[0] / width
    height = int(np.ceil(die_um[1] / pixel_um))
    worst = np.full((height, width), -1.0)
    cols = np.clip((points[:, 0] / pixel_um).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - (points[:, 1] / pixel_um).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, cols), drops)

    # Pixels without a node take the worst of their neighbours, so the rails read as areas.
    for _ in range(4):
        empty = worst < 0
        if not empty.any():
            break
        padded = np.pad(worst, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst[empty] = around[empty]

    scale_mv = max(float(drops.max()), 0.01)
    image = np.zeros((height + 60, width, 3), np.uint8)
    body = colour(worst / scale_mv)
    body[worst < 0] = 40
    image[:height] = body
    for box in macros_um:
        draw_box(image, box, pixel_um, height, 255, 1)
    for box in regions_um:
        draw_box(image, box, pixel_um, height, (255, 0, 255), 3)
    image[height + 12:height + 28, 10:310] = colour(np.linspace(0.0, 1.0, 300))[None, :, :]
    draw_text(image, "0", 10, height + 34, 3)
    draw_text(image, f"{scale_mv:.2f} mV", 250, height + 34, 3)
    draw_text(image, label, 400, height + 16, 4)
    write_png(path, image)


# REPORT
def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="routed partition database (.odb)")
    parser.add_argument("vdd", type=Path, help="VDD node voltages (CSV)")
    parser.add_argument("vss", type=Path, help="VSS node voltages (CSV)")
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the second column")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.database, args.vdd, args.vss):
        need_file(path)
    nodes = {"VDD": read_voltages(args.vdd, "VDD"), "VSS": read_voltages(args.vss, "VSS")}

    args.out.mkdir(parents=True, exist_ok=True)
    dump = args.out / "layout"
    dump_layout(args.database, dump, args.openroad, args.threads)
    layout = read_layout(dump)
    dbu = layout["dbu"]
    die_um = layout["die"][2:] / dbu

    columns, (west, east), regions, dropped = lane_regions(layout)
    region_um = [region["box"] / dbu for region in regions]
    macros_um = [box / dbu for _, _, box in layout["macros"]]

    lines = [
        f"Lane array of {layout['design']}",
        f"Database: {args.database}",
        f"Node voltages: {args.vdd}, {args.vss}",
        "",
        "REGIONS",
        "Macros (um):",
    ]
    for name, master, box in sorted(layout["macros"], key=lambda macro: macro[0]):
        x0, y0, x1, y1 = box / dbu
        lines.append(f"  {name:<18} {master:<20} x {x0:8.3f} to {x1:8.3f}  y {y0:8.3f} to {y1:8.3f}")
    lines.append("Macro columns (um):")
    for names, box in columns:
        x0, y0, x1, y1 = box / dbu
        lines.append(f"  x {x0:8.3f} to {x1:8.3f}  y {y0:8.3f} to {y1:8.3f}  {', '.join(names)}")
    lines.append(f"Lane array between the columns ending at x = {west[1][2] / dbu:.3f} um and starting at "
                 f"x = {east[1][0] / dbu:.3f} um, in bands of {BAND_UM} um where lane and rotator cells "
                 f"take at least {100 * BAND_SHARE:.0f}% of the cell area:")
    for number, (region, box) in enumerate(zip(regions, region_um), start=1):
        lines.append(f"  R{number} x {box[0]:8.3f} to {box[2]:8.3f}  y {box[1]:8.3f} to {box[3]:8.3f} "
                     f"({box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um): lane and rotator cells take "
                     f"{100 * region['lane_share']:.0f}% of its cell area, and {100 * region['lane_held']:.0f}% "
                     f"of theirs lies in it")
    for region in dropped:
        box = region["box"] / dbu
        lines.append(f"  left out: y {box[1]:.3f} to {box[3]:.3f} ({100 * region['lane_share']:.0f}% lane and "
                     f"rotator cells, {100 * region['lane_held']:.1f}% of their area)")
    for macro_name, _, box in layout["macros"]:
        for number, region in enumerate(regions, start=1):
            other = region["box"]
            if box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]:
                lines.append(f"  note: {macro_name} overlaps R{number}; its blockages are not counted below")

    # IR DROP
    lines += [
        "",
        f"STATIC DROP (node voltages as given; 1.0 x is the load of that analysis. Static drop is "
        f"linear in the load, so the {args.scale:g} x figures are the given drops times {args.scale:g})",
        f"{'Rail':<4} {'Scope':<22} {'Nodes':>7} {'Worst mV':>9} {'%':>6} {f'{args.scale:g} x mV':>9} "
        f"{'%':>6} {'Mean mV':>8} {'x um':>8} {'y um':>8}  Instance",
    ]
    known = set(layout["cell_names"]) | {name for name, _, _ in layout["macros"]}
    for rail in RAILS:
        names, points, drops = nodes[rail]
        outside = (points[:, 0] < -1) | (points[:, 1] < -1) | (points[:, 0] > die_um[0] + 1) \
            | (points[:, 1] > die_um[1] + 1)
        if outside.any():
            fail(f"{rail}: {outside.sum()} nodes lie outside the die of {args.database}")
        inside = in_boxes(points, region_um)
        if not inside.any():
            fail(f"{rail}: no node inside the lane array region")
        lanes = np.array([bool(re.match(LANE_PATTERN, name)) for name in names])
        rotators = np.array([bool(re.match(ROTATOR_PATTERN, name)) for name in names])
        if not lanes.any() or not rotators.any():
            fail(f"{rail}: no node on a lane or no node on a rotator cell")
        for scope, pick in (("partition", np.ones(len(drops), dtype=bool)), ("lane array region", inside),
                            ("lane cells", lanes), ("rotator cells", rotators)):
            index = np.flatnonzero(pick)[int(np.argmax(drops[pick]))]
            worst = drops[index]
            scaled = args.scale * worst
            lines.append(f"{rail:<4} {scope:<22} {pick.sum():7d} {worst:9.3f} "
                         f"{percent(worst / 1000, SUPPLY_V):6.3f} {scaled:9.3f} "
                         f"{percent(scaled / 1000, SUPPLY_V):6.3f} {drops[pick].mean():8.3f} "
                         f"{points[index, 0]:8.3f} {points[index, 1]:8.3f}  {names[index]}")
    named = [name for name in set(nodes["VDD"][0]) if not name.startswith("FILLER")]
    lines.append(f"{sum(name in known for name in named)} of the {len(named)} instances named on the nodes "
                 f"(fill aside) are in the database.")

    # TRACKS
    lines += [
        "",
        "ROUTING TRACKS OVER THE LANE ARRAY",
        "Supply: track length under VDD and VSS shapes (straps and via metal); +spacing adds the length where a "
        "minimum-width wire would break the layer's spacing rule to them. Track counts take the tracks lost over "
        "more than half of the region. Signal: track length under signal wires, and the tracks that carry any.",
        f"{'Region':<6} {'Layer':<5} {'Dir':<3} {'Pitch':>6} {'Tracks':>7} {'Length um':>10} {'Supply':>7} "
        f"{'+spacing':>8} {'Supply %':>9} {'+spacing %':>10} {'Signal %':>9} {'Free %':>7} "
        f"{'Signal tracks %':>16}",
    ]
    figures = {}
    for number, box in enumerate(regions, start=1):
        for layer in SIGNAL_LAYERS:
            if layer not in layout["layers"]:
                fail(f"no track grid on {layer}")
            figure = track_figures(layout, layer, box["box"])
            figures[(number, layer)] = figure
            capacity = figure["tracks"] * figure["length"]
            lines.append(f"R{number:<5} {layer:<5} {'V' if figure['vertical'] else 'H':<3} "
                         f"{figure['pitch'] / dbu:6.3f} {figure['tracks']:7d} {capacity / dbu:10.0f} "
                         f"{figure['covered_tracks']:7d} {figure['blocked_tracks']:8d} "
                         f"{percent(figure['covered'], capacity):9.1f} "
                         f"{percent(figure['blocked'], capacity):10.1f} {percent(figure['used'], capacity):9.1f} "
                         f"{100 - percent(figure['taken'], capacity):7.1f} "
                         f"{percent(figure['used_tracks'], figure['tracks']):16.1f}")
    for number in range(1, len(regions) + 1):
        for layer in STRAP_LAYERS:
            figure = figures[(number, layer)]
            if figure["stripes"] == 0:
                fail(f"no {layer} supply strap crosses region R{number}")
            capacity = figure["tracks"] * figure["length"]
            pitches = ", ".join(f"{net} every {pitch / dbu:.3f} um"
                                for net, pitch in figure["stripe_pitch"].items())
            per_stripe = figure["blocked_tracks"] / figure["stripes"]
            lines.append(
                f"R{number} {layer}: {figure['stripes']} straps of {figure['stripe_width'] / dbu:.3f} um cross "
                f"the region ({pitches}). The rule spacing to them is {figure['stripe_spacing'] / dbu:.3f} um, "
                f"against {layout['layers'][layer]['spacing'] / dbu:.3f} um between minimum wires. Each strap "
                f"takes {per_stripe:.1f} tracks with its spacing ({percent(per_stripe, figure['tracks']):.2f}% "
                f"of the region's {layer} tracks), a VDD and VSS pair {2 * per_stripe:.1f}, and straps at half "
                f"the pitch would take {2 * percent(figure['blocked'], capacity):.1f}%.")

    # SIGNAL WIRING
    lines += [
        "",
        "SIGNAL WIRING IN THE LANE ARRAY (centre-line length of wire segments, wrong-way pieces included)",
        f"{layout['nets']} signal nets, {layout['rotator_nets']} of them rotator nets (a pin on "
        f"u_read_rotator or u_write_rotator).",
        f"{'Region':<6} {'Layer':<5} {'Capacity um':>12} {'All nets um':>12} {'% cap':>6} "
        f"{'Rotator um':>11} {'% cap':>6} {'Rotator, whole die um':>22}",
    ]
    whole = layout["die"]
    routed = 0.0
    for number, box in enumerate(regions, start=1):
        for layer in SIGNAL_LAYERS:
            figure = figures[(number, layer)]
            capacity = figure["tracks"] * figure["length"]
            wires, rotator = layer_shapes(layout, "wires", layer)
            every = wire_length(wires, box["box"])
            rotator_here = wire_length(wires[rotator], box["box"])
            rotator_all = wire_length(wires[rotator], whole)
            routed += every
            lines.append(f"R{number:<5} {layer:<5} {capacity / dbu:12.0f} {every / dbu:12.0f} "
                         f"{percent(every, capacity):6.1f} {rotator_here / dbu:11.0f} "
                         f"{percent(rotator_here, capacity):6.1f} {rotator_all / dbu:22.0f}")
    if routed == 0.0:
        fail("no routed signal wire in the lane array region")

    # DROP AGAINST TRACK USE
    lines += [
        "",
        f"DROP AGAINST TRACK USE (tiles of {TILE_UM} um; worst drop at 1.0 x, signal use as above, "
        "rotator wire on M4 to M6)",
    ]
    for number, region in enumerate(regions, start=1):
        tiles = tile_figures(layout, nodes, region["box"])
        if len(tiles["box"]) < 2:
            fail(f"region R{number} holds fewer than two tiles with nodes")
        columns_used = [f"{layer} %" for layer in TILE_LAYERS]
        lines.append(f"{'Region':<6} {'Pick':<16} {'x um':>8} {'y um':>8} {'VDD mV':>7} {'VSS mV':>7} "
                     + " ".join(f"{name:>6}" for name in columns_used) + f" {'Rotator um':>11}")
        picks = [("worst VDD", np.argsort(-tiles["VDD"])[:3]), ("worst VSS", np.argsort(-tiles["VSS"])[:3]),
                 ("most rotator", np.argsort(-tiles["rotator"])[:3])]
        for label, order in picks:
            for index in order:
                box = tiles["box"][index] / dbu
                lines.append(f"R{number:<5} {label:<16} {box[0]:8.1f} {box[1]:8.1f} {tiles['VDD'][index]:7.3f} "
                             f"{tiles['VSS'][index]:7.3f} "
                             + " ".join(f"{tiles[layer][index]:6.1f}" for layer in TILE_LAYERS)
                             + f" {tiles['rotator'][index]:11.0f}")
        upper = tiles["M5"] + tiles["M6"]
        lines.append(f"R{number}: {len(tiles['box'])} tiles, median VDD {np.median(tiles['VDD']):.3f} mV, "
                     f"VSS {np.median(tiles['VSS']):.3f} mV. Correlation of the tiles' worst drop with their "
                     f"M5 and M6 signal use: VDD {correlation(tiles['VDD'], upper)}, "
                     f"VSS {correlation(tiles['VSS'], upper)}; with their rotator wire: "
                     f"VDD {correlation(tiles['VDD'], tiles['rotator'])}, "
                     f"VSS {correlation(tiles['VSS'], tiles['rotator'])}.")

    # MAPS
    lines.append("")
    for rail in RAILS:
        names, points, drops = nodes[rail]
        path = args.out / f"lane_array_ir_{rail}.png"
        drop_map(path, points, drops, die_um, macros_um, region_um, f"{rail} 1.0x")
        lines.append(f"{rail} map: {path} (1.0 x, 0 to {drops.max():.3f} mV; region in magenta, macros in white)")

    report = "\n".join(lines) + "\n"
    (args.out / "lane_array_ir.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
