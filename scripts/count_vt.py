#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_vt.py
# SLVT share of each level's cells
# ---------------------------------------------------------------------------

import re
import sys
from collections import Counter

LIMIT = 35.0
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS")
        return COMPONENT.findall(text[start:end])
    return INSTANCE.findall(text)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: count_vt.py NETLIST.v|LAYOUT.def ...")

    failed = False
    print(f"{'file':<40} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for path in sys.argv[1:]:
        counts = Counter()
        for master in masters(path):
            match = FLAVOUR.match(master)
            if match and not master.startswith(PHYSICAL):
                counts[match.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            print(f"{path}: no kit cells found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / total
        print(f"{path:<40} {total:>8} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {share:>7.1f}")
        if share > LIMIT:
            print(f"{path}: SLVT share {share:.1f}% is above {LIMIT:.0f}%")
            failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
