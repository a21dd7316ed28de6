#!/usr/bin/env python3
# =============================================================================
# view_flat_compare.py  The engine's timing views against its flat timing,
#                       port class by port class
# =============================================================================
#
# Reads the port tables of flow/port_timing.tcl, one from the view and one
# from flat timing at each corner, and compares the slack of every port that
# both time. A class passes at a corner when no port's setup or hold slack
# differs by more than the tolerance and both sources time the same ports.
# Ports named by --no-hold are those that the engine's constraints and the
# integration constraints give no hold relation: there the view may carry no
# hold arc, and flat timing's figure is listed but not compared. Writes a
# table and prints one line a class and corner, then the verdict.

import argparse
import csv
import fnmatch
import sys

CLASSES = ["lane_in", "lane_out", "tx_ready", "rx_ready", "scan", "tap", "reset"]


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("port", "class", "setup_ps", "hold_ps"):
            if field not in (reader.fieldnames or []):
                raise ValueError("%s has no column %s" % (path, field))
        for row in reader:
            values = {}
            for side in ("setup", "hold"):
                text = row[side + "_ps"]
                values[side] = None if text == "NA" else float(text)
            rows[row["port"]] = (row["class"], values)
    if not rows:
        raise ValueError("%s has no ports" % path)
    return rows


def compare(view, flat, corner, tolerance, no_hold):
    """Rows of (corner, class, side, ports, view worst, flat worst, max diff,
    worst port, one-sided ports, ports without a hold relation, verdict)."""
    if set(view) != set(flat):
        raise ValueError("at %s the view lists %d ports and flat timing %d"
                         % (corner, len(view), len(flat)))
    results = []
    for klass in CLASSES:
        names = [name for name in view if view[name][0] == klass]
        for side in ("setup", "hold"):
            both = []
            one_sided = []
            unrelated = []
            for name in names:
                a = view[name][1][side]
                b = flat[name][1][side]
                if a is None and b is None:
                    continue
                if side == "hold" and a is None and any(fnmatch.fnmatchcase(name, p) for p in no_hold):
                    unrelated.append(name)
                    continue
                if a is None or b is None:
                    one_sided.append(name)
                    continue
                both.append((abs(a - b), name, a, b))
            if not both and not one_sided:
                results.append((corner, klass, side, 0, None, None, None, "", [], unrelated, "not timed"))
                continue
            worst_view = min((a for _, _, a, _ in both), default=None)
            worst_flat = min((b for _, _, _, b in both), default=None)
            diff, port = max(((d, n) for d, n, _, _ in both), default=(None, ""))
            ok = not one_sided and diff is not None and diff <= tolerance
            results.append((corner, klass, side, len(both), worst_view, worst_flat, diff, port,
                            one_sided, unrelated, "pass" if ok else "FAIL"))
    return results


def number(value):
    return "-" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", required=True,
                        help="CORNER=VIEW_CSV,FLAT_CSV")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--no-hold", action="append", default=[],
                        help="port pattern without a hold relation, where the view may have no hold arc")
    parser.add_argument("--out", required=True, help="table to write")
    options = parser.parse_args()

    results = []
    try:
        for case in options.case:
            corner, files = case.split("=", 1)
            view_path, flat_path = files.split(",")
            results += compare(read_table(view_path), read_table(flat_path), corner, options.tolerance,
                               options.no_hold)
    except (OSError, ValueError) as error:
        print("CHECK FAIL views against flat: %s" % error)
        sys.exit(1)

    lines = ["corner  class     side   ports  view worst  flat worst  max diff  at port",
             "------  --------  -----  -----  ----------  ----------  --------  -------"]
    failed = 0
    for corner, klass, side, count, worst_view, worst_flat, diff, port, one_sided, unrelated, verdict in results:
        notes = ""
        if one_sided:
            notes += "  (%d timed by one source only, first %s)" % (len(one_sided), one_sided[0])
        if unrelated:
            notes += "  (%d without a hold relation, not in the view, first %s)" % (len(unrelated), unrelated[0])
        lines.append("%-6s  %-8s  %-5s  %5d  %10s  %10s  %8s  %s%s" % (
            corner, klass, side, count, number(worst_view), number(worst_flat), number(diff), port, notes))
        label = "%s %s %s" % (corner, klass, side)
        if verdict == "FAIL":
            failed += 1
            print("FAIL  %s: %d ports, max difference %s ps at %s, %d one-sided (tolerance %.1f ps)"
                  % (label, count, number(diff), port or "-", len(one_sided), options.tolerance))
        elif verdict == "pass":
            print("PASS  %s: %d ports, view %s ps, flat %s ps, max difference %s ps"
                  % (label, count, number(worst_view), number(worst_flat), number(diff)))
        else:
            print("INFO  %s: no port compared%s" % (label, " (%d without a hold relation)" % len(unrelated)
                                                     if unrelated else ""))
    with open(options.out, "w") as handle:
        handle.write("Engine timing views against flat timing, slack in ps, engine's own share\n\n")
        handle.write("\n".join(lines) + "\n")
    print("CHECK FAIL (%d)" % failed if failed else "CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
