#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_budget.py
# Static IR drop of slice and top added per rail
# ---------------------------------------------------------------------------

import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0

# ===========================================================================
# Arguments
# ===========================================================================

if len(sys.argv) != 3:
    sys.exit("usage: ir_budget.py SLICE_REPORT TOP_REPORT")


def rail_drops(path):
    """Drop of each rail in percent, from a sign-off report's ir check."""
    report_path = Path(path)
    if not report_path.is_file():
        sys.exit(f"ir_budget: FAIL no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_budget: FAIL no ir check in {report_path}: {error}")

    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            sys.exit(f"ir_budget: FAIL unreadable item {item.get('name')} in {report_path}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        sys.exit(f"ir_budget: FAIL no rail drop in {report_path}")
    return drops


# ===========================================================================
# Sum per rail
# ===========================================================================

slice_drops = rail_drops(sys.argv[1])
top_drops = rail_drops(sys.argv[2])

failed = False
for rail in sorted(set(slice_drops) | set(top_drops)):
    if rail not in slice_drops or rail not in top_drops:
        print(f"ir_budget: FAIL rail {rail} is missing at one level")
        failed = True
        continue
    total = slice_drops[rail] + top_drops[rail]
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir_budget: {verdict} {rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}%"
          f" = {total:.3f}% (at most {LIMIT_PCT:.0f}%)")

sys.exit(1 if failed else 0)
