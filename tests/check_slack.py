#!/usr/bin/env python3
# =============================================================================
# check_slack.py        Flow slack against the pending list
# =============================================================================

"""Fails on negative setup or hold slack in a flow timing report unless
signoff/pending lists the level's slack (LEVEL:slack, or flow_slack_LEVEL),
on a report that is missing or unreadable, and on a report whose mbist_mode
switch has no setup or hold check or no mbist_mode lines at all."""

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

# The mbist_mode switch is timed from the top's synchronizer into every
# pipe's pin register and on from it, in every mode
MODE_LINE = re.compile(r"^mbist_mode (.+?):(.*)$", re.M)
MODE_GROUPS = {"mup_pipe": 2, "mup_engine": 5}


def check_mode_switch(level, mode, corner, report):
    lines = MODE_LINE.findall(report.read_text())
    failures = 0
    if len(lines) != MODE_GROUPS[level]:
        print(f"FAIL  {level} {mode} {corner}: {len(lines)} mbist_mode lines in {report}, "
              f"want {MODE_GROUPS[level]}")
        failures += 1
    for what, figures in lines:
        if "untimed" in figures or "no pins" in figures:
            print(f"FAIL  {level} {mode} {corner}: mbist_mode {what}:{figures}")
            failures += 1
        else:
            print(f"PASS  {level} {mode} {corner}: mbist_mode {what}:{figures}")
    return failures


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
            if (corner, kind) != ("slow", "hold"):
                failures += check_mode_switch(level, mode, corner, report)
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
