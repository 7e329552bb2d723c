#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_pins.py
# Die pins of two revisions against each other
# ---------------------------------------------------------------------------
"""West, east and south signal pins must keep their place, shape and layer
between the two DEFs, and the north pins their order from west to east."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_pins(path):
    text = open(path).read()
    die = DIE.search(text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not die or start < 0 or end < 0:
        sys.exit(f"compare_pins: {path} has no DIEAREA or PINS section")
    width, height = int(die.group(3)), int(die.group(4))
    pins = {}
    for match in PIN.finditer(text[start:end]):
        name, body = match.group(1), match.group(3)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layers = LAYER.findall(body)
        placed = PLACED.search(body)
        if len(layers) != 1 or not placed:
            sys.exit(f"compare_pins: {path}: pin {name} has {len(layers)} shapes or no placement")
        x, y = int(placed.group(1)), int(placed.group(2))
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        pins[name] = {"edge": edge, "x": x, "y": y, "orient": placed.group(3), "shape": layers[0]}
    if not pins:
        sys.exit(f"compare_pins: {path} has no signal pins")
    return pins, (width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the first revision")
    parser.add_argument("revision", help="DEF of the revision compared with it")
    args = parser.parse_args()

    base, base_die = read_pins(args.base)
    other, other_die = read_pins(args.revision)
    failures = []

    missing = sorted(set(base) ^ set(other))
    if missing:
        failures.append(f"{len(missing)} pins in only one of the two: {missing[:5]}")

    fixed = [name for name in base if base[name]["edge"] != "north"]
    moved = [name for name in fixed if name in other and other[name] != base[name]]
    if moved:
        failures.append(f"{len(moved)} west, east or south pins moved or changed: {moved[:5]}")

    def north_order(pins):
        return [name for name in sorted(pins, key=lambda name: pins[name]["x"]) if pins[name]["edge"] == "north"]

    if north_order(base) != north_order(other):
        failures.append("north pins are not in the same order from west to east")

    print(f"compare_pins: {len(base)} signal pins, {len(fixed)} on the west, east and south edges, "
          f"{len(north_order(base))} on the north edge; dies {base_die} and {other_die} (database units)")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("PASS  west, east and south pins match, north pins keep their order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
