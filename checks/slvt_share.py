#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# Share of SLVT cells at each level
# ============================================================================

import argparse
import sys

import common

NAME = "slvt_share"

LIMIT_PCT = 25.0


def count(inputs, level):
    path = inputs.netlist(level)
    module = common.top_module(common.read_netlist(path), level, path)
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    other = {}
    for instance in module.instances:
        flavour = common.flavour(instance.master)
        if flavour is None:
            other[instance.master] = other.get(instance.master, 0) + 1
        elif common.PHYSICAL_ONLY.match(instance.master):
            physical += 1
        else:
            flavours[flavour] += 1
    return path, flavours, physical, other


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case)
    print(f"SLVT share of the standard cells of each level's own netlist, {inputs.describe()}")
    print(f"taps, fillers and decaps are left out, as are SRAMs and bank instances; the limit is {LIMIT_PCT:.0f}%")
    rows = []
    failures = []
    for level in common.LEVELS:
        path, flavours, physical, other = count(inputs, level)
        cells = sum(flavours.values())
        if not cells:
            raise common.CheckError(f"{path} holds no standard cells")
        share = 100.0 * flavours["SL"] / cells
        blocks = ", ".join(f"{number} {master}" for master, number in sorted(other.items()))
        rows.append([level, cells, flavours["L"], flavours["R"], flavours["SL"], f"{share:.1f}", physical, blocks or "none"])
        if share > LIMIT_PCT:
            failures.append(f"{level} SLVT share {share:.1f}% is over {LIMIT_PCT:.0f}% ({flavours['SL']} of {cells} cells)")
    common.table(rows, ["level", "cells", "LVT", "RVT", "SLVT", "SLVT %", "left out", "not counted"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="SLVT cells over all standard cells, at each level.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
