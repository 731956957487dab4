#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a netlist without the named output ports
# ============================================================================

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])

text = open(source).read()
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_ports.py: no module header in {source}")

# Header list
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"drop_ports.py: {source} has no port {' '.join(sorted(missing))}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declarations become wires
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports.py: no single output declaration of {port}")

open(target, "w").write(text)
