#!/usr/bin/env python3
# ============================================================================
# break_reset.py
# Netlist copies with the axi_arvalid register never reset
# ============================================================================

import re
import shutil
import sys
from pathlib import Path

REGISTER = "u_axi_ar.arvalid_q"
INSTANCE = re.compile(r"^\s*(\w+)\s+\\" + re.escape(REGISTER) + r"\S*\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN      = r"\.{}\(\s*([^()\s]*)\s*\)"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_reset.py TOP_NETLIST BANK_NETLIST FOLDER")
    top, bank, folder = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    text = top.read_text()
    found = list(INSTANCE.finditer(text))
    if len(found) != 1:
        sys.exit(f"break_reset.py: {top} holds {len(found)} registers named {REGISTER}, not 1")
    victim = found[0]
    pins = victim.group(2)
    data = re.search(PIN.format("D"), pins)
    output = re.search(PIN.format("QN"), pins)
    if not data or not output:
        sys.exit(f"break_reset.py: {victim.group(1)} {REGISTER} has no D and QN pins")

    # The register loads its own inverted output, so an unknown start stays
    # unknown whatever the reset does.
    start = victim.start(2) + data.start(1)
    end = victim.start(2) + data.end(1)
    broken = text[:start] + output.group(1) + text[end:]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "l15.v").write_text(broken)
    shutil.copyfile(bank, folder / "l15_bank.v")
    print(f"break_reset.py: D of {REGISTER} ({victim.group(1)}) tied to its QN {output.group(1)}, "
          f"was {data.group(1)}")


if __name__ == "__main__":
    main()
