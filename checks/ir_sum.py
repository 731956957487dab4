#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of both levels, summed per rail
# ============================================================================

import argparse
import re
import sys

import common

NAME = "ir_sum"

LIMIT_PCT = 3.0

FIGURE = re.compile(r"^ir_drop_pct(?:[_/:](?P<rail>.+))?$|^ir_drop_(?P<named>.+)_pct$")


def figures_of(node):
    """Numbers held by an item, under 'figures' or directly."""
    found = {}
    if isinstance(node, dict):
        for key, value in node.items():
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                found[key] = float(value)
            elif key == "figures" and isinstance(value, dict):
                found.update(figures_of(value))
    return found


def item_name(key, item):
    if isinstance(item, dict):
        for field in ("name", "item", "net", "id"):
            if isinstance(item.get(field), str):
                return item[field]
    return key


def ir_checks(node):
    """Every part of the report that stands for the check named ir."""
    found = []
    if isinstance(node, dict):
        for key, value in node.items():
            if key == "ir" and isinstance(value, dict):
                found.append(value)
            elif isinstance(value, dict) and value.get("name", value.get("check")) == "ir":
                found.append(value)
            found += ir_checks(value)
    elif isinstance(node, list):
        for value in node:
            if isinstance(value, dict) and value.get("name", value.get("check")) == "ir":
                found.append(value)
            found += ir_checks(value)
    return found


def rails(path):
    """Drop in percent of the supply for each rail of one level's report."""
    report = common.load_json(path)
    per_rail = {}

    # Items of the ir check, named by their supply net
    for check in ir_checks(report):
        items = check.get("items", [])
        pairs = items.items() if isinstance(items, dict) else [(None, item) for item in items]
        for key, item in pairs:
            name = item_name(key, item)
            if name is None:
                raise common.CheckError(f"{path}: an item of the ir check has no name")
            values = figures_of(item)
            drop = next((value for figure, value in values.items() if FIGURE.match(figure)), None)
            if drop is None:
                drop = values.get("value", values.get("measured"))
            if drop is None:
                # The item's text opens with the drop, as in '0.464 % (at most 0.6)'
                match = re.match(r"\s*([0-9.]+)\s*%", str(item.get("text", "")) if isinstance(item, dict) else "")
                drop = float(match.group(1)) if match else None
            if drop is None:
                raise common.CheckError(f"{path}: ir item {name} gives no drop in percent ({sorted(values)})")
            per_rail[name.split("/")[-1]] = drop

    # Figures named after a rail, such as ir_drop_pct_VDD
    if not per_rail:
        for figure, value in figures_of(report.get("figures", {})).items():
            match = FIGURE.match(figure)
            rail = match and (match.group("rail") or match.group("named"))
            if rail:
                per_rail[rail] = value

    worst = figures_of(report.get("figures", {})).get("ir_drop_pct")
    if not per_rail and worst is None:
        raise common.CheckError(f"{path} has neither per-rail drops nor the figure ir_drop_pct")
    return per_rail, worst


def check(arguments):
    inputs = common.Inputs(arguments.data, arguments.case)
    print(f"static IR drop per rail, bank plus top, {inputs.describe()}")
    levels = {}
    for level in common.LEVELS:
        path = inputs.report(level)
        levels[level] = (path,) + rails(path)
        verdict = common.load_json(path).get("verdict", "no verdict")
        print(f"  {level}: {path} ({verdict})")

    bank_rails, bank_worst = levels[common.BANK][1:]
    top_rails, top_worst = levels[common.TOP][1:]
    rows = []
    failures = []
    if bank_rails and top_rails:
        if set(bank_rails) != set(top_rails):
            raise common.CheckError(f"the levels report different rails: {sorted(bank_rails)} and {sorted(top_rails)}")
        print(f"the drops of each rail add, since the top's grid feeds the bank's; the limit is {LIMIT_PCT:.1f}%")
        for rail in sorted(bank_rails):
            total = bank_rails[rail] + top_rails[rail]
            rows.append([rail, f"{bank_rails[rail]:.3f}", f"{top_rails[rail]:.3f}", f"{total:.3f}"])
            if total > LIMIT_PCT:
                failures.append(f"{rail} drops {total:.3f}% (bank {bank_rails[rail]:.3f} + top {top_rails[rail]:.3f})")
    else:
        # Without a drop per rail the worst rails of both levels are added,
        # which can only overstate the sum.
        if bank_worst is None or top_worst is None:
            raise common.CheckError("a level's report gives no ir_drop_pct")
        print(f"no drop per rail in the reports, so the worst rail of each level is added; the limit is {LIMIT_PCT:.1f}%")
        total = bank_worst + top_worst
        rows.append(["worst rail", f"{bank_worst:.3f}", f"{top_worst:.3f}", f"{total:.3f}"])
        if total > LIMIT_PCT:
            failures.append(f"worst rails drop {total:.3f}% (bank {bank_worst:.3f} + top {top_worst:.3f})")
    common.table(rows, ["rail", "bank %", "top %", "sum %"])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of bank and top, summed per rail.")
    parser.add_argument("--data", default="final", choices=("final", "placed"))
    parser.add_argument("--case", action="append", help="folder of small inputs, searched in order")
    return common.run(NAME, lambda: check(parser.parse_args()))


if __name__ == "__main__":
    sys.exit(main())
