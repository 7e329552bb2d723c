#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slack.py
# Routed slack of each level against the pending list
# ---------------------------------------------------------------------------

import re
import sys
from decimal import Decimal
from pathlib import Path

# ===========================================================================
# Arguments
# ===========================================================================

if len(sys.argv) < 3:
    sys.exit("usage: check_slack.py PENDING STAGE_LOG...")

pending_path = Path(sys.argv[1])
logs = [Path(name) for name in sys.argv[2:]]

if not pending_path.is_file():
    sys.exit(f"check_slack: FAIL no pending list {pending_path}")

failed = False


def fail(message):
    global failed
    print(f"check_slack: FAIL {message}")
    failed = True


# ===========================================================================
# Pending rows
# ===========================================================================

# A row gives the worst slack that may stand on each side, as a negative
# figure in ps or "met", and a tolerance in ps, then its reason. Sign-off
# reads the same file and takes rows of other keys as the project's own.
ROW = re.compile(
    r"routed_slack\s+(?P<level>\w+)"
    r"\s+setup=(?P<setup>met|-\d+\.\d)"
    r"\s+hold=(?P<hold>met|-\d+\.\d)"
    r"\s+tolerance=(?P<tolerance>\d+\.\d)"
    r"\s+(?P<reason>\S.*)"
)

rows = {}
for number, line in enumerate(pending_path.read_text().splitlines(), 1):
    if not line.startswith("routed_slack"):
        continue
    where = f"{pending_path} line {number}"
    match = ROW.fullmatch(line.rstrip())
    if not match:
        fail(f"unreadable routed_slack row at {where}")
        continue
    level = match["level"]
    if level in rows:
        fail(f"second routed_slack row for {level} at {where}")
        continue
    allowed = {side: None if match[side] == "met" else Decimal(match[side]) for side in ("setup", "hold")}
    if allowed["setup"] is None and allowed["hold"] is None:
        fail(f"routed_slack row for {level} at {where} lists no miss")
        continue
    allowed["tolerance"] = Decimal(match["tolerance"])
    rows[level] = allowed

# ===========================================================================
# Slack of each level
# ===========================================================================

CORNER = {"setup": "SS", "hold": "FF"}
levels = set()

for log in logs:
    level = log.parent.name
    levels.add(level)
    if not log.is_file():
        fail(f"{level}: no stage log {log}")
        continue

    text = log.read_text()
    setup = re.findall(r"^worst slack max (-?\d+(?:\.\d+)?)\s*$", text, re.M)
    hold = re.findall(r"^worst slack min (-?\d+(?:\.\d+)?)\s*$", text, re.M)
    if not setup or not hold:
        fail(f"{level}: no worst slack in {log}")
        continue

    slack = {"setup": Decimal(setup[-1]), "hold": Decimal(hold[-1])}
    figures = f"setup {slack['setup']:+.1f} ps at SS, hold {slack['hold']:+.1f} ps at FF"
    met = slack["setup"] >= 0 and slack["hold"] >= 0
    row = rows.get(level)

    if row is None:
        if met:
            print(f"check_slack: PASS {level}: {figures}")
        else:
            fail(f"{level}: {figures}, not in {pending_path}")
        continue

    # Same rule as sign-off: a pending row under which nothing fails must go
    if met:
        fail(f"{level}: meets timing ({figures}), so its routed_slack row no longer describes the layout "
             f"and must be removed")
        continue

    # Each side against the row
    problems = []
    for side in ("setup", "hold"):
        measured = slack[side]
        listed = row[side]
        at = f"{side} {measured:+.1f} ps at {CORNER[side]}"
        if listed is None:
            if measured < 0:
                problems.append(f"{at}, and the pending row lists no {side} miss")
        elif measured >= 0:
            problems.append(f"{at} is met, so the pending row's {side} miss of {listed:+.1f} ps "
                            f"no longer describes the layout and must be taken out of the row")
        elif measured < listed - row["tolerance"]:
            problems.append(f"{at}, {listed - measured:.1f} ps worse than the pending row's "
                            f"{listed:+.1f} ps (tolerance {row['tolerance']:.1f} ps)")

    for problem in problems:
        fail(f"{level}: {problem}")
    if not problems:
        stated = ", ".join(f"{side} {'met' if row[side] is None else format(row[side], '+.1f') + ' ps'}"
                           for side in ("setup", "hold"))
        print(f"check_slack: PENDING {level}: {figures}, within its pending row "
              f"({stated}, tolerance {row['tolerance']:.1f} ps)")

# Rows must describe a level that was checked
for level in sorted(set(rows) - levels):
    fail(f"routed_slack row for {level}, but no stage log of {level} was given")

sys.exit(1 if failed else 0)
