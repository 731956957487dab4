# ============================================================================
# manifest.py
# Manifest of the hand-off views with their sources
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def arguments():
    parser = argparse.ArgumentParser(description="Record the hand-off views, their stages and the commit.")
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write (JSON)")
    parser.add_argument("--tools", default="", help="versions of the layout tools")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB",
                        help="database that a level's views were written from")
    parser.add_argument("views", nargs="+", metavar="LEVEL/NAME=SOURCE@STAGE",
                        help="hand-off file, the build file it copies and the stage that wrote that")
    return parser.parse_args()


def describe(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return {"bytes": os.path.getsize(path), "sha256": digest.hexdigest()}


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# A block abstract must bring both supplies and keep the top's router off
# every metal up to its highest pin.
def check_lef(path):
    text = open(path).read()
    faults = []
    for supply, use in SUPPLIES.items():
        pin = re.search(rf"^\s*PIN {supply}\s*$(.*?)^\s*END {supply}\s*$", text, re.M | re.S)
        if not pin:
            faults.append(f"no pin {supply}")
        elif not re.search(rf"USE {use}\s*;", pin.group(1)):
            faults.append(f"pin {supply} is not USE {use}")

    pin_layers = set()
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pin_layers.update(int(number) for number in re.findall(r"LAYER M(\d+)\s*;", pin.group(2)))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set()
    if obstruction:
        blocked = {int(number) for number in re.findall(r"LAYER M(\d+)\s*;", obstruction.group(1))}
    missing = [f"M{number}" for number in range(1, max(pin_layers, default=0) + 1) if number not in blocked]
    if missing:
        faults.append("no obstruction on " + " ".join(missing))

    return [f"{path}: {fault}" for fault in faults]


def main():
    args = arguments()
    faults = []

    levels = {}
    for entry in args.database:
        level, database = entry.split("=", 1)
        levels[level] = {"database": {"path": database, **describe(database)}, "files": []}

    # Views
    listed = set()
    for entry in args.views:
        name, rest = entry.split("=", 1)
        source, stage = rest.rsplit("@", 1)
        level = name.split("/", 1)[0]
        path = os.path.join(args.handoff, name)
        record = {"file": name, **describe(path), "stage": stage, "source": source}
        if describe(source)["sha256"] != record["sha256"]:
            faults.append(f"{path} is no longer a copy of {source}")
        if name.endswith(".lef"):
            faults += check_lef(path)
        levels.setdefault(level, {"files": []})["files"].append(record)
        listed.add(os.path.normpath(path))

    # A file left by an earlier hand-off would travel with this one unrecorded.
    for level in levels:
        folder = os.path.join(args.handoff, level)
        for name in sorted(os.listdir(folder)):
            if os.path.normpath(os.path.join(folder, name)) not in listed:
                faults.append(f"{os.path.join(folder, name)} is not a view of this hand-off; remove it")

    # A manifest of an earlier hand-off must not stand beside this one.
    if faults:
        if os.path.exists(args.out):
            os.remove(args.out)
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        return 1

    # Source tree
    changes = git("status", "--porcelain").splitlines()
    manifest = {
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(changes),
        "changes": changes,
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "tools": " ".join(args.tools.split()),
        "levels": levels,
    }
    with open(args.out, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")

    count = sum(len(level["files"]) for level in levels.values())
    print(f"manifest: {count} files at {manifest['commit'][:12]}{' (dirty)' if changes else ''}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
