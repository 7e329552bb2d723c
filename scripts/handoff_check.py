#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_check.py
# Reads every hand-off view of the top back
# ---------------------------------------------------------------------------

import argparse
import hashlib
import mmap
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

VIEWS = [
    "vfu_top.gds",
    "vfu_top.lef",
    "vfu_top.pins.csv",
    "vfu_top_slow.lib",
    "vfu_top_typical.lib",
    "vfu_top_fast.lib",
    "vfu_top.v",
    "vfu_top_slow.spef",
    "vfu_top_typical.spef",
    "vfu_top_fast.spef",
    "vfu_top.func.sdc",
    "vfu_top.shift.sdc",
]
MANIFEST = "MANIFEST.sha256"
SESSION_LIMIT = 1800

# One session each: the abstract, the netlist with each corner's parasitics
# in the functional mode and with the shift mode's constraints at FF, and
# the model of every corner. A model's wrapper is clocked from the budget
# reference that the netlist gives at the same corner.
SESSIONS = [
    ("lef", {}),
    ("netlist", {"MODE": "func", "CORNER": "SS"}),
    ("netlist", {"MODE": "func", "CORNER": "TT"}),
    ("netlist", {"MODE": "func", "CORNER": "FF"}),
    ("netlist", {"MODE": "shift", "CORNER": "FF"}),
    ("model", {"CORNER": "SS"}),
    ("model", {"CORNER": "TT"}),
    ("model", {"CORNER": "FF"}),
]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(views):
    """Every view listed, present and unchanged, and nothing else in the folder"""
    problems = []
    manifest = views / MANIFEST
    if not manifest.is_file():
        return [f"no {MANIFEST}"]
    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not match:
            problems.append(f"{MANIFEST} line {number} not understood: {line}")
            continue
        listed[match.group(2)] = match.group(1)
    for name in VIEWS:
        if name not in listed:
            problems.append(f"{name} is not in {MANIFEST}")
    for name, expected in listed.items():
        path = views / name
        if not path.is_file():
            problems.append(f"{name} is listed in {MANIFEST} but missing")
        elif file_hash(path) != expected:
            problems.append(f"{name} does not match its checksum")
    for path in sorted(views.iterdir()):
        if path.name != MANIFEST and path.name not in listed:
            problems.append(f"{path.name} is in the folder but not in {MANIFEST}")
    return problems


def check_gds(path):
    """Library header first, the top's structure inside, library end last"""
    if not path.is_file() or path.stat().st_size < 8:
        return [f"{path.name} is missing or empty"]
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        problems = []
        if data[0:4] != b"\x00\x06\x00\x02":
            problems.append(f"{path.name} does not start with a GDSII header record")
        if data[-4096:].rstrip(b"\x00")[-3:] != b"\x00\x04\x04":
            problems.append(f"{path.name} does not end with an end-of-library record")
        name = b"vfu_top" + b"\x00"
        structure = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(structure) < 0:
            problems.append(f"{path.name} holds no structure vfu_top")
        return problems


def run_session(tool, step, settings, views, out, environment):
    name = "_".join([step] + [settings[key] for key in ("MODE", "CORNER") if key in settings])
    log = out / f"{name}.log"
    session_environment = dict(environment, HANDOFF_VIEWS=str(views), CHECK_OUT=str(out), CHECK_STEP=step, **settings)
    with open(log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(tool) + ["scripts/handoff_check.tcl"], env=session_environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return False, [f"handoff_check: FAIL {name} did not end within {SESSION_LIMIT} s (log {log})"]
        except OSError as error:
            return False, [f"handoff_check: FAIL {name} did not start: {error}"]
    text = open(log).read().splitlines()
    lines = [line for line in text if line.startswith("handoff_check:")]
    passed = status == 0 and f"handoff_check: PASS {name.replace('_', ' ')}" in lines
    if not passed:
        lines += [f"  {line}" for line in text if line.startswith("[ERROR")][:3]
    if not lines:
        lines = [f"handoff_check: FAIL {name} ended with {status} and no result (log {log})"]
    elif not passed and not any(" FAIL " in line for line in lines):
        lines.append(f"handoff_check: FAIL {name} ended with {status} (log {log})")
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--slice-lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--wrapper-sdc", default="constraints/vfu_top.wrapper.sdc")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    slice_libs = dict(entry.split("=", 1) for entry in args.slice_lib)
    for corner in ("SS", "TT", "FF"):
        if corner not in slice_libs:
            parser.error(f"--slice-lib {corner}=FILE is missing")
    for name in ("PLATFORM_DIR", "THREADS"):
        if not os.environ.get(name):
            parser.error(f"{name} is not set")

    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Manifest and GDS
    if not args.views.is_dir():
        print(f"handoff_check: FAIL no folder {args.views}")
        return 1
    problems = check_manifest(args.views) + check_gds(args.views / "vfu_top.gds")
    for problem in problems:
        print(f"handoff_check: FAIL {problem}")
    failures += len(problems)
    if not problems:
        print(f"handoff_check: PASS manifest, {len(VIEWS)} views, GDS structure vfu_top")

    # Sessions of the layout tool
    environment = dict(os.environ, WRAPPER_SDC=args.wrapper_sdc)
    references = {}
    port_slacks = {}
    for step, settings in SESSIONS:
        if "CORNER" in settings:
            environment["SLICE_LIB"] = slice_libs[settings["CORNER"]]
            environment["REFERENCE_ARRIVALS"] = " ".join(references.get(settings["CORNER"], []))
        passed, lines = run_session(args.layout_tool, step, settings, args.views.resolve(), args.out.resolve(),
                                    environment)
        for line in lines:
            match = re.fullmatch(r"handoff_check: reference func (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                references.setdefault(match.group(1), []).append("%s {%s %s}" % match.group(2, 3, 4))
                continue
            print(line, flush=True)
            match = re.match(r"handoff_check: netlist func (\S+) .* ports setup (\S+) ps, hold (\S+) ps$", line)
            if match:
                port_slacks[match.group(1)] = match.group(2, 3)
            match = re.fullmatch(r"handoff_check: model (\S+) setup (\S+) ps, hold (\S+) ps", line)
            if match and match.group(1) in port_slacks:
                print("handoff_check: model %s against the netlist's ports: setup %s against %s ps, hold %s against %s ps"
                      % (match.group(1), match.group(2), port_slacks[match.group(1)][0], match.group(3),
                         port_slacks[match.group(1)][1]), flush=True)
        failures += not passed

    print(f"handoff_check: {'PASS' if not failures else 'FAIL'} {args.views}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
