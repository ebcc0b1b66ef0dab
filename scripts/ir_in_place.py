#!/usr/bin/env python3
"""Static IR drop in place: the top's drop at each partition's pins plus the partition's own.

Reads the node voltages that scripts/ir_in_place.tcl wrote for each level, judges the sum
per rail against the limit, and draws a drop map of each level and rail.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.7
LIMIT_MV = 0.03 * SUPPLY_V * 1000.0
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir-in-place: FAIL: {message}")
    sys.exit(1)


# INPUTS
def read_figures(folder):
    path = folder / "figures.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            fail(f"{path}: cannot read '{line}'")
        figures[fields[0]] = fields[1:]
    for key in ("design", "scale", "load_mw", "die_um", "cells", "unsupplied", "solved_mw"):
        if key not in figures:
            fail(f"{path}: no {key}")
    if int(figures["unsupplied"][0]) != 0:
        fail(f"{path}: {figures['unsupplied'][0]} instances have a supply pin off the grid")
    solved = float(figures["solved_mw"][0])
    wanted = float(figures["scale"][0]) * float(figures["load_mw"][0])
    if abs(solved - wanted) > 1e-3 * wanted:
        fail(f"{path}: the grid drew {solved:.3f} mW, the load is {wanted:.3f} mW")
    return figures


def read_voltages(path, rail):
    """Instance name, x and y in um and drop in mV of every node in the file."""
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as text:
        rows = list(csv.reader(text))
    if len(rows) < 2:
        fail(f"{path} holds no node")
    header = [name.strip().lower() for name in rows[0]]
    try:
        column = {key: next(i for i, name in enumerate(header) if name.startswith(key))
                  for key in ("instance", "x", "y", "voltage")}
    except StopIteration:
        fail(f"{path}: unexpected header {rows[0]}")
    names, points, drops = [], [], []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            volts = float(row[column["voltage"]])
            x = float(row[column["x"]])
            y = float(row[column["y"]])
        except (ValueError, IndexError):
            fail(f"{path} line {number}: cannot read {row}")
        names.append(row[column["instance"]].strip())
        points.append((x, y))
        drops.append(1000.0 * (SUPPLY_V - volts if rail == "VDD" else volts))
    return np.array(names, dtype=object), np.array(points), np.array(drops)


def read_cells(folder):
    """Standard cells of a level that draw a load, from the load session's list."""
    path = folder / "loads.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as text:
        return {row["instance"] for row in csv.DictReader(text) if row["kind"] == "cells"}


def read_places(folder):
    """Outline and orientation of each partition at the top, in um."""
    path = folder / "places.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    places = {}
    with open(path, newline="") as text:
        for row in csv.DictReader(text):
            if row["orient"] not in ("R0", "MX", "MY", "R180"):
                fail(f"{path}: {row['instance']} stands in {row['orient']}")
            places[row["instance"]] = (float(row["x"]), float(row["y"]), float(row["width"]),
                                       float(row["height"]), row["orient"])
    if not places:
        fail(f"{path}: no partition")
    return places


def in_place(points, place):
    """Partition coordinates to the top's, for the orientations the floorplan uses."""
    x, y, width, height, orient = place
    px = width - points[:, 0] if orient in ("MY", "R180") else points[:, 0]
    py = height - points[:, 1] if orient in ("MX", "R180") else points[:, 1]
    return np.column_stack((x + px, y + py))


# MAPS
# Digits, m, V and the point in a 3 x 5 font, one row a string, for the scale's labels.
FONT = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
    ".": ("000", "000", "000", "000", "010"), " ": ("000", "000", "000", "000", "000"),
    "m": ("000", "000", "111", "111", "101"), "V": ("101", "101", "101", "101", "010"),
}


def colour(values):
    """Blue through green and yellow to red, for values from 0 to 1."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def draw_text(image, text, x, y, size):
    for character in text:
        for row, bits in enumerate(FONT[character]):
            for col, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + col * size:x + (col + 1) * size] = 255
        x += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def drop_map(path, points, drops, die, scale_mv):
    """Worst drop in each pixel of the die, north up, with a scale bar from 0 to scale_mv."""
    width_um, height_um = die
    pixel_um = max(width_um, height_um) / 1600.0
    width = int(np.ceil(width_um / pixel_um))
    height = int(np.ceil(height_um / pixel_um))
    worst = np.full((height, width), -1.0)
    cols = np.clip((points[:, 0] / pixel_um).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - (points[:, 1] / pixel_um).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, cols), drops)

    # Pixels without a node take the worst of their neighbours, so the straps read as areas.
    for _ in range(4):
        empty = worst < 0
        if not empty.any():
            break
        padded = np.pad(worst, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst[empty] = around[empty]

    image = np.zeros((height + 60, max(width, 400), 3), np.uint8)
    body = colour(worst / scale_mv)
    body[worst < 0] = 40
    image[:height, :width] = body
    bar = colour(np.linspace(0.0, 1.0, 300))
    image[height + 12:height + 28, 10:310] = bar[None, :, :]
    draw_text(image, "0", 10, height + 34, 3)
    draw_text(image, f"{scale_mv:.2f} mV", 250, height + 34, 3)
    write_png(path, image)


# JUDGEMENT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, type=Path, help="partition run folder")
    parser.add_argument("--top", required=True, type=Path, help="top run folder")
    parser.add_argument("--maps", required=True, type=Path, help="folder for the drop maps")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    part_figures = read_figures(args.partition)
    top_figures = read_figures(args.top)
    places = read_places(args.top)
    spine_cells = read_cells(args.top)
    partitions = sorted(places)
    part_die = [float(v) for v in part_figures["die_um"]]
    # The drops are judged at the analysed load and drawn at the virus load itself.
    scale = float(top_figures["scale"][0])
    if float(part_figures["scale"][0]) != scale:
        fail("the two levels were analysed at different loads")
    top_die = [float(v) for v in top_figures["die_um"]]
    args.maps.mkdir(parents=True, exist_ok=True)

    lines = [
        f"Load at {top_figures['scale'][0]} x virus: partition {part_figures['load_mw'][0]} mW "
        f"(cells and macros at 1.0 x), top {top_figures['load_mw'][0]} mW "
        f"(spine cells {top_figures['cells'][1]} mW, partitions {top_figures['partitions'][1]} mW)",
        "",
    ]
    failures = []
    if "1" in (part_figures.get("reconnected", ["0"])[0], top_figures.get("reconnected", ["0"])[0]):
        failures.append("supply pins joined in the session, a diagnostic run")
    table = []
    spine = {}
    for rail in RAILS:
        names, points, drops = read_voltages(args.partition / f"{rail}.voltage.csv", rail)
        cells = names != ""
        if not cells.any():
            fail(f"{args.partition}: no instance node on {rail}")
        own = float(drops[cells].max())
        own_at = names[cells][int(np.argmax(drops[cells]))]
        drop_map(args.maps / f"ir_{part_figures['design'][0]}_{rail}.png", points[cells],
                 drops[cells] / scale, part_die, max(own / scale, 0.01))
        lines.append(f"{rail}: partition's own worst {own:.2f} mV at {own_at}")

        top_names, top_points, top_drops = read_voltages(args.top / f"{rail}.voltage.csv", rail)
        others = np.array([name in spine_cells for name in top_names], dtype=bool)
        if not others.any():
            fail(f"{args.top}: no spine cell node on {rail}")
        spine[rail] = (float(top_drops[others].max()),
                       top_names[others][int(np.argmax(top_drops[others]))])
        if spine[rail][0] > LIMIT_MV:
            failures.append(f"spine {rail} {spine[rail][0]:.2f} mV")

        # Every cell's drop in place: the spine's from the top alone, a partition's as the
        # top's drop at its pins plus its own.
        map_points = [top_points[others]]
        map_drops = [top_drops[others]]
        for partition in partitions:
            here = top_names == partition
            if not here.any():
                fail(f"{args.top}: no node of {partition} on {rail}")
            at_pins = float(top_drops[here].max())
            total = at_pins + own
            table.append((partition, rail, at_pins, own, total))
            if total > LIMIT_MV:
                failures.append(f"{partition} {rail} {total:.2f} mV")
            map_points.append(in_place(points[cells], places[partition]))
            map_drops.append(drops[cells] + at_pins)
        in_place_drops = np.concatenate(map_drops) / scale
        drop_map(args.maps / f"ir_{top_figures['design'][0]}_{rail}.png", np.vstack(map_points),
                 in_place_drops, top_die, max(float(in_place_drops.max()), 0.01))

    lines.append("")
    lines.append(f"{'Partition':<10} {'Rail':<4} {'Top at pins':>12} {'Own':>8} {'Sum mV':>8} {'Limit':>7}")
    for partition, rail, at_pins, own, total in table:
        lines.append(f"{partition:<10} {rail:<4} {at_pins:12.2f} {own:8.2f} {total:8.2f} {LIMIT_MV:7.1f}")
    lines.append("")
    for rail in RAILS:
        worst, where = spine[rail]
        lines.append(f"Spine {rail} worst {worst:.2f} mV at {where}, limit {LIMIT_MV:.1f} mV")
    for rail in RAILS:
        worst = max(total for _, r, _, _, total in table if r == rail)
        lines.append(f"{rail} worst sum {worst:.2f} mV ({100 * worst / 1000 / SUPPLY_V:.2f}% of 0.7 V)")
    lines.append("")
    lines.append("ir-in-place: " + ("FAIL " + ", ".join(failures) if failures else "PASS"))
    report = "\n".join(lines)
    args.out.write_text(report + "\n")
    print(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
