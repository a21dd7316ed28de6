#!/usr/bin/env python3
# =============================================================================
# spef_match.py         A level's extraction against sign-off's
# =============================================================================

import argparse
import sys

# Header lines that name the writer and its time, not the parasitics
HEADER_SKIP = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


def body(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith(HEADER_SKIP):
                yield number, line.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files line by line, header dates aside")
    parser.add_argument("--pair", action="append", required=True, metavar="NAME=OURS,THEIRS")
    args = parser.parse_args()

    failed = 0
    for pair in args.pair:
        name, files = pair.split("=", 1)
        ours, theirs = files.split(",", 1)
        try:
            lines = 0
            difference = None
            for (our_number, our_line), (their_number, their_line) in zip(body(ours), body(theirs)):
                lines += 1
                if our_line != their_line:
                    difference = f"line {our_number}: '{our_line[:60]}' against line {their_number}: '{their_line[:60]}'"
                    break
            if difference is None:
                remaining = sum(1 for _ in body(ours)) - sum(1 for _ in body(theirs))
                if remaining:
                    difference = f"{abs(remaining)} more lines in {'ours' if remaining > 0 else 'theirs'}"
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if lines == 0:
            print(f"FAIL  {name}: no lines read")
            failed += 1
        elif difference:
            print(f"FAIL  {name}: {ours} differs from {theirs} at {difference}")
            failed += 1
        else:
            print(f"PASS  {name}: {lines} lines equal to {theirs}")
            print(f"FIGURE extraction_lines_{name} {lines}")

    print(f"CHECK {'PASS' if failed == 0 else 'FAIL'} extraction: {len(args.pair) - failed} of {len(args.pair)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
