#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slack.py
# Routed slack of each level against the pending list
# ---------------------------------------------------------------------------

import re
import sys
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

# A miss may stand only under the routed_slack key, which names the level
pending = {}
for line in pending_path.read_text().splitlines():
    fields = line.split(None, 1)
    if len(fields) == 2 and fields[0] == "routed_slack":
        level = fields[1].split()[0].rstrip(":")
        pending[level] = fields[1]

# ===========================================================================
# Slack of each level
# ===========================================================================

failed = False
for log in logs:
    level = log.parent.name
    if not log.is_file():
        print(f"check_slack: FAIL {level}: no stage log {log}")
        failed = True
        continue

    text = log.read_text()
    setup = re.findall(r"^worst slack max (-?[0-9.]+)$", text, re.M)
    hold = re.findall(r"^worst slack min (-?[0-9.]+)$", text, re.M)
    if not setup or not hold:
        print(f"check_slack: FAIL {level}: no worst slack in {log}")
        failed = True
        continue

    setup_ps = float(setup[-1])
    hold_ps = float(hold[-1])
    figures = f"setup {setup_ps:.1f} ps at SS, hold {hold_ps:.1f} ps at FF"
    if setup_ps >= 0 and hold_ps >= 0:
        print(f"check_slack: PASS {level}: {figures}")
    elif level in pending:
        print(f"check_slack: PENDING {level}: {figures} ({pending[level]})")
    else:
        print(f"check_slack: FAIL {level}: {figures}, not in {pending_path}")
        failed = True

sys.exit(1 if failed else 0)
