#!/usr/bin/env python3
# =============================================================================
# drop_map.py           Picture of a level's static drop by tile
# =============================================================================

import argparse
import collections
import csv
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.voltage.csv")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[], help="macro LEFs, for their sizes")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=0.4, help="drop share in percent, drawn as a line")
parser.add_argument("--tile", type=float, default=2.0)
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Macro sizes and places
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

die = None
macros = []
for line in open(args.def_path):
    match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        die = [int(value) / 1000 for value in match.groups()]
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
    if match and match.group(2) in sizes:
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(match.group(3)) / 1000, int(match.group(4)) / 1000, width, height))
    if line.startswith("END COMPONENTS"):
        break
if die is None:
    raise SystemExit("drop_map: no DIEAREA in " + args.def_path)

# Worst drop per tile, both rails
figure, axes = plt.subplots(1, 2, figsize=(15, 6.6))
for axis, net, level in zip(axes, ("VDD", "VSS"), (args.supply, 0.0)):
    worst = collections.defaultdict(float)
    peak = (0.0, None)
    rows = 0
    for row in csv.DictReader(open(f"{args.ir}/{net}.voltage.csv")):
        x = float(row["X location"])
        y = float(row["Y location"])
        drop = abs(level - float(row["Voltage"])) * 1000
        key = (int(x // args.tile), int(y // args.tile))
        worst[key] = max(worst[key], drop)
        if drop > peak[0]:
            peak = (drop, (x, y))
        rows += 1
    if not rows:
        raise SystemExit(f"drop_map: {net}.voltage.csv has no rows")
    columns = int(die[2] // args.tile) + 1
    lines = int(die[3] // args.tile) + 1
    grid = np.full((lines, columns), np.nan)
    for (i, j), drop in worst.items():
        grid[j, i] = drop
    limit_mv = args.limit / 100 * args.supply * 1000
    image = axis.imshow(grid, origin="lower", extent=(0, columns * args.tile, 0, lines * args.tile),
                        cmap="inferno", vmin=0, vmax=max(limit_mv * 1.8, peak[0]), interpolation="nearest")
    for x, y, width, height in macros:
        axis.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="cyan", lw=1))
    axis.plot([peak[1][0]], [peak[1][1]], marker="x", color="lime", ms=10, mew=2)
    percent = peak[0] / (args.supply * 1000) * 100
    axis.set_title(f"{net}: worst {peak[0]:.2f} mV ({percent:.3f}%) at ({peak[1][0]:.1f}, {peak[1][1]:.1f})",
                   fontsize=10)
    axis.set_xlim(0, die[2])
    axis.set_ylim(0, die[3])
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.contour(np.arange(columns) * args.tile + args.tile / 2, np.arange(lines) * args.tile + args.tile / 2,
                 np.nan_to_num(grid), levels=[limit_mv], colors="white", linewidths=0.8)
    figure.colorbar(image, ax=axis, fraction=0.04,
                    label=f"worst drop in a {args.tile:g} um tile (mV), line at {args.limit}%")
    print(f"{net} worst {peak[0]:.3f} mV {percent:.4f}% at {peak[1][0]:.3f} {peak[1][1]:.3f}")
figure.suptitle(args.title)
figure.tight_layout()
figure.savefig(args.out, dpi=80)
