#!/usr/bin/env python3
# ============================================================================
# cut_chain.py
# Netlist copy with one scan input tied low
# ============================================================================

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(SDF[HL]x\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SI\()([^()]*)(\))", re.DOTALL)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cut_chain.py NETLIST COPY")
    text = Path(sys.argv[1]).read_text()
    flops = [match for match in INSTANCE.finditer(text) if not match.group(3).strip().startswith("scan_in")]
    if not flops:
        sys.exit(f"cut_chain.py: {sys.argv[1]} has no scan flop fed by another")

    # A flop from the middle of the file, so the cut lies inside a chain.
    victim = flops[len(flops) // 2]
    copy = text[:victim.start(3)] + "1'b0" + text[victim.end(3):]
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(copy)
    print(f"cut_chain.py: scan input of {victim.group(2).strip()} tied low, was {victim.group(3).strip()}")


if __name__ == "__main__":
    main()
