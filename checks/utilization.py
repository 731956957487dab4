#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Partition utilization and the top's channel widths
# ============================================================================

import argparse
import re
import sys

import common

NAME = "utilization"

TARGET_PCT    = 53.0
TOLERANCE_PCT = 3.0
CHANNEL_UM    = 12.0

# A gap in which logic cells cover this share is a placement region, such
# as the spine, and not a plain channel.
REGION_SHARE  = 0.10

FILL     = re.compile(r"^(FILLER|DECAP)")
TAP      = re.compile(r"^TAPCELL")
PLUMBING = re.compile(r"^(BUF|INV|HB|CKINV|TIEHI|TIELO|TAPCELL|FILLER|DECAP)")


def dump(inputs, level, threads):
    layout = inputs.layout(level)
    output = common.BUILD / NAME / inputs.data / f"{level}.txt"
    output.unlink(missing_ok=True)
    environment = {"DUMP_LEVEL": level, "DUMP_DEF": str(layout), "DUMP_OUTPUT": str(output)}
    common.require(common.KIT, "kit restrictions, made by the flow")
    if level == common.TOP:
        environment["DUMP_BANK_LEF"] = str(inputs.bank_abstract())
    common.run_tool(common.openroad(common.Path(__file__).with_name("floorplan_dump.tcl"), threads),
                    output.with_suffix(".log"), 600, environment)
    die, rows, blocks, cells = None, [], [], []
    for key, values, line in common.read_facts(output, f"{level} floorplan dump"):
        where = f"{output}:{line}"
        if key == "die" and len(values) == 4:
            die = [common.number(value, where) for value in values]
        elif key == "row" and len(values) == 4:
            rows.append([common.number(value, where) for value in values])
        elif key == "block" and len(values) == 6:
            blocks.append((values[0], values[1], [common.number(value, where) for value in values[2:]]))
        elif key == "cell" and len(values) == 6:
            cells.append((values[0], values[1], [common.number(value, where) for value in values[2:]]))
        elif key == "unplaced":
            raise common.CheckError(f"{layout}: {values[0]} ({values[1]}) is not placed")
        else:
            raise common.CheckError(f"{where}: unread line '{key} {' '.join(values)}'")
    if die is None or not rows:
        raise common.CheckError(f"{layout} has no die or no rows")
    return layout, die, rows, blocks, cells


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (max(0.0, min(first[2], second[2]) - max(first[0], second[0])) *
            max(0.0, min(first[3], second[3]) - max(first[1], second[1])))


def bounding(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def partition(inputs, threads):
    layout, _, rows, blocks, cells = dump(inputs, common.BANK, threads)

    # Rows stop short of the SRAMs at both ends, so the core is the box
    # around the rows and the macros together.
    core = bounding(rows + [box for _, _, box in blocks])
    core_area = area(core)
    logic = sum(area(box) for master, _, box in cells if not FILL.match(master) and not TAP.match(master))
    taps = sum(area(box) for master, _, box in cells if TAP.match(master))
    macros = sum(area(box) for _, _, box in blocks)
    share = 100.0 * (logic + taps + macros) / core_area
    least, most = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT

    print(f"partition {common.BANK} from {layout}")
    common.table([
        ["core", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um", f"{core_area:.1f} um2"],
        ["standard cells", f"{sum(1 for master, _, _ in cells if not FILL.match(master) and not TAP.match(master))}",
         f"{logic:.1f} um2"],
        ["taps", f"{sum(1 for master, _, _ in cells if TAP.match(master))}", f"{taps:.1f} um2"],
        ["macros", f"{len(blocks)}", f"{macros:.1f} um2"],
        ["utilization", f"{share:.1f} %", f"target {TARGET_PCT:.0f} %, accepted {least:.0f} to {most:.0f} %"],
    ])
    print("utilization counts standard cells, taps and macros over the core; fillers and decaps are left out")
    if not least <= share <= most:
        return [f"{common.BANK} utilization {share:.1f}% is outside {least:.0f} to {most:.0f}%"]
    return []


# ----------------------------------------------------------------------------
# Top channels
# ----------------------------------------------------------------------------

def facing(blocks, core):
    """Gaps between facing blocks, and between a block and the core edge."""
    gaps = []
    for name, _, box in blocks:
        for other, _, other_box in blocks:
            if other == name:
                continue
            if other_box[0] >= box[2]:
                low, high = max(box[1], other_box[1]), min(box[3], other_box[3])
                if high > low:
                    gaps.append((name, other, [box[2], low, other_box[0], high], other_box[0] - box[2]))
            if other_box[1] >= box[3]:
                low, high = max(box[0], other_box[0]), min(box[2], other_box[2])
                if high > low:
                    gaps.append((name, other, [low, box[3], high, other_box[1]], other_box[1] - box[3]))
        edges = {
            "west edge":  ([core[0], box[1], box[0], box[3]], box[0] - core[0]),
            "east edge":  ([box[2], box[1], core[2], box[3]], core[2] - box[2]),
            "south edge": ([box[0], core[1], box[2], box[1]], box[1] - core[1]),
            "north edge": ([box[0], box[3], box[2], core[3]], core[3] - box[3]),
        }
        for edge, (rectangle, width) in edges.items():
            gaps.append((name, edge, rectangle, width))
    open_gaps = []
    for first, second, rectangle, width in gaps:
        if width <= 0.01:
            continue
        if any(overlap(rectangle, box) > 0 for name, _, box in blocks if name not in (first, second)):
            continue
        open_gaps.append((first, second, rectangle, width))
    return open_gaps


def channels(inputs, threads):
    layout, _, rows, blocks, cells = dump(inputs, common.TOP, threads)
    if not blocks:
        raise common.CheckError(f"{layout} holds no partitions or macros")
    core = bounding(rows + [box for _, _, box in blocks])
    logic = [box for master, _, box in cells if not PLUMBING.match(master)]

    print(f"top channels from {layout}, {len(blocks)} partitions and macros")
    print(f"a gap is a plain channel unless logic cells (not buffers, inverters, ties, taps or fill) "
          f"cover {100 * REGION_SHARE:.0f}% of it, and a plain channel may be at most {CHANNEL_UM:.0f} um wide")
    rows_out = []
    failures = []
    for first, second, rectangle, width in facing(blocks, core):
        length = max(rectangle[2] - rectangle[0], rectangle[3] - rectangle[1])
        covered = sum(overlap(rectangle, box) for box in logic) / area(rectangle)
        plain = covered < REGION_SHARE
        kind = "plain channel" if plain else "placement region"
        verdict = "over" if plain and width > CHANNEL_UM else ""
        rows_out.append([first, second, f"{width:.2f}", f"{length:.1f}", f"{100 * covered:.0f}", kind, verdict])
        if verdict:
            failures.append(f"plain channel between {first} and {second} is {width:.2f} um wide")
    common.table(rows_out, ["from", "to", "width um", "length um", "logic %", "kind", ""])
    return failures


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case, arguments.threads)
    print(f"floorplan targets, {inputs.describe()}")
    failures = []
    errors = []
    for part in (partition, channels):
        try:
            failures += part(inputs, arguments.threads)
        except common.CheckError as error:
            errors.append(str(error))
    if errors:
        raise common.CheckError("; ".join(errors + failures))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Partition utilization and top channel widths.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    parser.add_argument("--threads", type=int, default=2)
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
