#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Map of the east-west track demand of a global route, from its guides
# ============================================================================
#
# Usage: congestion_map.py --def STAGE.def --guide STAGE.guide --lef F.lef ...
#            --out MAP.png [--window X0 Y0 X1 Y1] [--scale PIXELS]
#
# Each guide box on an east-west layer (M2, M4, M6) that runs across more
# than one gcell adds one track of demand to every gcell that it covers; a
# box of one gcell is a way into a pin or a via and crosses no gcell edge. A gcell's capacity is the count of that
# layer's tracks (the DEF's TRACKS Y) within the gcell, and none where a
# macro's LEF obstructs the layer. The map gives demand over capacity summed
# over the three layers: black where no east-west track is free of macros,
# blue to green to yellow to red from 0 to 100%, white over 120%. Power
# straps and pins are not subtracted, so the figures are an approximation of
# the router's own usage; they serve to compare two layouts of one die.
#
# Prints the share of gcells over 80% and 100% within the window and the
# worst usage, with where it lies.

import argparse
import re
import struct
import sys
import zlib

import numpy as np

EAST_WEST = ("M2", "M4", "M6")


def read_lef_macros(paths):
    """Size and obstructed layers of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "obs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "OBS":
                    in_obs = True
                elif name and in_obs and words[0] == "LAYER":
                    macros[name]["obs"].add(words[1].rstrip(";"))
                elif name and in_obs and words[0] == "END":
                    in_obs = False
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path, macros):
    """Die, tracks along y of the east-west layers, and placed macros."""
    units = None
    die = None
    tracks = {}
    blocks = []
    in_components = False
    with open(path) as handle:
        text_lines = iter(handle)
        for line in text_lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS Y"):
                words = line.split()
                layer = words[8]
                if layer in EAST_WEST:
                    tracks.setdefault(layer, []).append((float(words[2]), int(words[4]), float(words[6])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                statement = line
                while ";" not in statement:
                    statement += next(text_lines)
                words = statement.split()
                master = words[2]
                if master not in macros or macros[master]["size"] is None:
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if not match:
                    raise SystemExit(f"congestion_map: no place for macro {words[1]}")
                x, y = float(match.group(1)), float(match.group(2))
                width, height = macros[master]["size"]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((x, y, x + width * units, y + height * units, macros[master]["obs"]))
    if units is None or die is None:
        raise SystemExit(f"congestion_map: {path} has no units or die area")
    for layer in EAST_WEST:
        if layer not in tracks:
            raise SystemExit(f"congestion_map: {path} has no tracks along y on {layer}")
    return units, die, tracks, blocks


def read_guides(path):
    """Boxes of every net's guide: (x0, y0, x1, y1, layer)."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif len(words) not in (0, 1):
                raise SystemExit(f"congestion_map: unparsed guide line: {line.strip()}")
    if not boxes:
        raise SystemExit(f"congestion_map: {path} holds no guide boxes")
    return boxes


def gcell_size(boxes):
    """The smallest box side of the guides, which is one gcell."""
    sides = [b[2] - b[0] for b in boxes[:20000]] + [b[3] - b[1] for b in boxes[:20000]]
    return min(side for side in sides if side > 0)


def png(path, rgb):
    """Writes an RGB array as a PNG file."""
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(usage, capacity):
    """Blue to green to yellow to red from 0 to 1, white over 1.2, black where closed."""
    stops = np.array([[0.0, 0, 0, 160], [0.5, 0, 170, 0], [0.8, 230, 220, 0], [1.0, 230, 0, 0], [1.2, 255, 255, 255]])
    rgb = np.zeros(usage.shape + (3,))
    clipped = np.clip(usage, 0.0, 1.2)
    for channel in range(3):
        rgb[..., channel] = np.interp(clipped, stops[:, 0], stops[:, channel + 1])
    rgb[capacity == 0] = 0
    return rgb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    units, die, tracks, blocks = read_def(args.def_file, macros)
    boxes = read_guides(args.guide)
    size = gcell_size(boxes)
    columns = int(np.ceil((die[2] - die[0]) / size))
    rows = int(np.ceil((die[3] - die[1]) / size))

    demand = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))
    centre_x = die[0] + (np.arange(columns) + 0.5) * size
    centre_y = die[1] + (np.arange(rows) + 0.5) * size
    for layer in EAST_WEST:
        positions = np.concatenate([start + step * np.arange(count) for start, count, step in tracks[layer]])
        per_row = np.histogram(positions, bins=rows, range=(die[1], die[1] + rows * size))[0]
        layer_capacity = np.repeat(per_row[:, None], columns, axis=1).astype(float)
        for x0, y0, x1, y1, obstructed in blocks:
            if layer in obstructed:
                inside_x = (centre_x > x0) & (centre_x < x1)
                inside_y = (centre_y > y0) & (centre_y < y1)
                layer_capacity[np.ix_(inside_y, inside_x)] = 0
        capacity += layer_capacity
    for x0, y0, x1, y1, layer in boxes:
        if layer not in EAST_WEST or x1 - x0 <= size:
            continue
        column0, column1 = int((x0 - die[0]) // size), int(np.ceil((x1 - die[0]) / size))
        row0, row1 = int((y0 - die[1]) // size), int(np.ceil((y1 - die[1]) / size))
        demand[row0:row1, column0:column1] += 1
    usage = np.divide(demand, capacity, out=np.zeros_like(demand), where=capacity > 0)
    usage[(capacity == 0) & (demand > 0)] = 9.99

    if args.window:
        wx0, wy0, wx1, wy1 = (v * units for v in args.window)
        keep_x = (centre_x >= wx0) & (centre_x <= wx1)
        keep_y = (centre_y >= wy0) & (centre_y <= wy1)
    else:
        keep_x = np.ones(columns, bool)
        keep_y = np.ones(rows, bool)
    window_usage = usage[np.ix_(keep_y, keep_x)]
    window_capacity = capacity[np.ix_(keep_y, keep_x)]
    open_cells = window_usage[window_capacity > 0]
    worst = np.unravel_index(np.argmax(np.where(window_capacity > 0, window_usage, -1)), window_usage.shape)
    worst_x = centre_x[keep_x][worst[1]] / units
    worst_y = centre_y[keep_y][worst[0]] / units
    print(f"congestion_map: gcell {size / units:.3f} um, {open_cells.size} open gcells in the window")
    print(f"congestion_map: over 80% {100.0 * np.mean(open_cells > 0.8):.1f}%, "
          f"over 100% {100.0 * np.mean(open_cells > 1.0):.1f}%, "
          f"worst {100.0 * window_usage[worst]:.0f}% at ({worst_x:.1f}, {worst_y:.1f}) um")
    closed_demand = int(np.sum((capacity == 0) & (demand > 0)))
    if closed_demand:
        print(f"congestion_map: {closed_demand} gcells hold east-west guides where every track is obstructed")

    rgb = colour(window_usage, window_capacity)[::-1]
    rgb = np.repeat(np.repeat(rgb, args.scale, axis=0), args.scale, axis=1)
    png(args.out, rgb)
    print(f"congestion_map: wrote {args.out} ({rgb.shape[1]} x {rgb.shape[0]} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
