#!/usr/bin/env python3
# =============================================================================
# summed_drop.py        Static drop of both levels added
# =============================================================================

"""Adds the pipe's and the engine's static drop for each analysed case.

Each case names the sign-off reports of the two levels. A case passes when
both reports hold a drop check that ran and a drop figure, and the sum is
within the limit. A missing report, check or figure fails the case.
"""

import argparse
import json
import sys


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: unreadable ({error})"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{path}: no drop check in the report"
    if check.get("status") not in ("pass", "fail", "open"):
        return None, f"{path}: drop check has status {check.get('status')!r}"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"{path}: no ir_drop_pct figure"
    return float(figure), f"{path}: {report.get('name')} {figure:.3f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", required=True,
                        help="NAME=PIPE_REPORT,ENGINE_REPORT")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    args = parser.parse_args()

    failed = 0
    for case in args.case:
        name, _, paths = case.partition("=")
        reports = paths.split(",")
        if not name or len(reports) != 2:
            print(f"FAIL {case}: expected NAME=PIPE_REPORT,ENGINE_REPORT")
            failed += 1
            continue

        total = 0.0
        complete = True
        for path in reports:
            drop, text = level_drop(path)
            print(f"INFO {name}: {text}")
            if drop is None:
                complete = False
            else:
                total += drop
        if not complete:
            print(f"FAIL {name}: a level's drop could not be read")
            failed += 1
            continue

        print(f"FIGURE summed_drop_{name}_pct {total:.3f}")
        if total <= args.limit:
            print(f"PASS {name}: {total:.3f}% of the supply, limit {args.limit}%")
        else:
            print(f"FAIL {name}: {total:.3f}% of the supply, over the limit of {args.limit}%")
            failed += 1

    print("CHECK PASS" if failed == 0 else f"CHECK FAIL {failed} of {len(args.case)} cases")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
