#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

CAP_PERCENT = 35.0
FLAVOURS = ("R", "L", "SL")

# tap, filler and decap cells carry no logic, so they are listed apart and kept out of the share
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"\b([A-Za-z_]\w*)_ASAP7_75t_(R|L|SL)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print("usage: check_slvt.py NETLIST.v")
        sys.exit(2)
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"{path}: no such file")
    text = path.read_text(errors="replace")
    if not text.strip():
        fail(f"{path}: empty")

    # comments and attributes
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    logic = Counter()
    physical = Counter()
    for match in INSTANCE.finditer(text):
        base, flavour = match.group(1), match.group(2)
        if base.startswith(PHYSICAL_PREFIXES):
            physical[flavour] += 1
        else:
            logic[flavour] += 1

    total = sum(logic.values())
    if total == 0:
        fail(f"{path}: no kit cells")

    print(f"netlist  {path}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in FLAVOURS:
        print(f"{flavour:<8} {logic[flavour]:>8} {100.0 * logic[flavour] / total:>7.2f}%")
    print(f"{'total':<8} {total:>8}")
    if physical:
        print(f"physical cells left out: {sum(physical.values())}")

    share = 100.0 * logic["SL"] / total
    if share > CAP_PERCENT:
        fail(f"SLVT share {share:.3f}% is above {CAP_PERCENT:.0f}%")
    print(f"PASS SLVT share {share:.3f}% is within {CAP_PERCENT:.0f}%")


if __name__ == "__main__":
    main()
