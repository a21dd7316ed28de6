#!/usr/bin/env python3
# =============================================================================
# cut_spare_group.py    DEF copy with one spare group removed
# =============================================================================

import argparse
import re
import sys


def cut_section(lines, section, prefix):
    """Statements of one DEF section without those whose name starts with
    prefix, and the count removed."""
    result = []
    removed = 0
    inside = False
    dropping = False
    for line in lines:
        fields = line.split()
        if fields[:1] == [section]:
            inside = True
        elif fields[:2] == ["END", section]:
            inside = False
        elif inside and fields[:1] == ["-"]:
            dropping = len(fields) > 1 and fields[1].startswith(prefix)
            removed += dropping
        if not (inside and dropping):
            result.append(line)
        if dropping and line.rstrip().endswith(";"):
            dropping = False
    return result, removed


def recount(lines, section, removed):
    for number, line in enumerate(lines):
        match = re.match(r"(\s*%s\s+)(\d+)(\s*;.*)" % section, line, re.S)
        if match:
            lines[number] = "%s%d%s" % (match.group(1), int(match.group(2)) - removed, match.group(3))
            return
    raise SystemExit("cut_spare_group: no %s section" % section)


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF file without the cells and tie net of one spare group")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--group", type=int, default=0)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()

    prefix = "spare_g%d_" % args.group
    lines, cells = cut_section(lines, "COMPONENTS", prefix)
    lines, nets = cut_section(lines, "NETS", prefix)
    if not cells:
        print("cut_spare_group: no cell of %s* in %s" % (prefix, args.def_file), file=sys.stderr)
        return 1
    recount(lines, "COMPONENTS", cells)
    recount(lines, "NETS", nets)

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("cut_spare_group: removed %d cells and %d nets of %s*" % (cells, nets, prefix))
    return 0


if __name__ == "__main__":
    sys.exit(main())
