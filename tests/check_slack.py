#!/usr/bin/env python3
# =============================================================================
# check_slack.py        Flow slack against the pending list
# =============================================================================

"""Fails on negative setup or hold slack in a flow timing report unless
signoff/pending lists the level's slack (LEVEL:slack, or flow_slack_LEVEL),
and on a report that is missing or unreadable."""

import re
import sys
from pathlib import Path

LEVELS = ("mup_pipe", "mup_engine")
MODES = ("func", "capture", "mbist", "shift")
STAGE = sys.argv[1] if len(sys.argv) > 1 else "6_final"

pending = set()
for line in Path("signoff/pending").read_text().splitlines():
    line = line.strip()
    if line and not line.startswith("#"):
        pending.add(line.split()[0])

# Setup is judged at the slow corner, hold at both
CHECKS = (("slow", "setup"), ("slow", "hold"), ("fast", "hold"))

failures = 0
for level in LEVELS:
    for mode in MODES:
        for corner, kind in CHECKS:
            report = Path(f"build/{level}/timing_{STAGE}_{mode}_{corner}.txt")
            if not report.exists():
                print(f"FAIL  {level} {mode} {corner}: no report {report}")
                failures += 1
                continue
            match = re.search(rf"^worst {kind} slack (-?[0-9.]+) ps", report.read_text(), re.M)
            if not match:
                print(f"FAIL  {level} {mode} {corner}: no {kind} slack line in {report}")
                failures += 1
                continue
            slack = float(match.group(1))
            # Sign-off's own slack item, or the flow's timing under a key of
            # the project's where sign-off passes and the flow does not
            listed = f"{level}:slack" in pending or f"flow_slack_{level}" in pending
            if slack < 0 and not listed:
                print(f"FAIL  {level} {mode} {corner}: worst {kind} slack {slack} ps, not in signoff/pending")
                failures += 1
            else:
                note = " (listed in signoff/pending)" if slack < 0 else ""
                print(f"PASS  {level} {mode} {corner}: worst {kind} slack {slack} ps{note}")

sys.exit(1 if failures else 0)
