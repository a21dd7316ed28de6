#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py   Manifest of the engine's hand-off views
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    "mup_engine_ss.spef and mup_engine_ff.spef are the same routed extraction, byte for byte. "
    "ASAP7 has one RC set, which sign-off extracts once and uses at every corner, so the FF file "
    "stands for minimum RC.",
    "The timing views hold the functional mode only. Each was written in a session with its own "
    "corner alone, from the engine constraints without driving cells, and times the pipes by their "
    "views of the same corner.",
    "The timing views' input checks hold the engine's on-chip variation derates, 5% each way, and "
    "their clock-to-output arcs hold none, since the layout tool's view writer leaves derates out "
    "of them. Where the engine is read as its view, mup_engine_integration.sdc derates its instance "
    "by 5% each way on cell delays and sets its cell-check derate to 1.0, so that the chip needs "
    "no derate of its own for the engine.",
    "mup_pipe.v and mup_pipe.spef are the pipe's routed netlist and extraction, for flat timing "
    "of the engine with mup_engine.v and its extraction. The one extraction serves all four pipe "
    "instances, u_pipe0 to u_pipe3.",
    "The abstract blocks M1 to M7 over the whole engine. M8 and M9 carry only the engine's supply "
    "straps, which the abstract gives as VDD and VSS pins, so that the chip's straps can join them.",
    "The pin table lists the signal pins. The supply pins are the M8 and M9 straps of the abstract.",
    "The GDS is written without dates (every BGNLIB and BGNSTR date is zero), so two streams of one "
    "layout are equal byte for byte, and its SHA-256 above is a plain checksum of the file. "
    "mup_engine_gds.sha256 holds the same checksum.",
    "The scan chain files give every engine chain in shift order, from scan_in to scan_out.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """HEAD, marked +dirty where the work tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("handoff manifest: FAIL no commit: %s" % error)
    return head + ("+dirty" if status.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--gds-checksum", required=True,
                        help="checksum file of the GDS, written by gds_checksum.py, relative to --dir")
    parser.add_argument("files", nargs="+", help="views, relative to --dir")
    options = parser.parse_args()
    if not options.run.strip():
        sys.exit("handoff manifest: FAIL no run name")

    rows = []
    for name in options.files:
        path = os.path.join(options.dir, name)
        if not os.path.isfile(path):
            sys.exit("handoff manifest: FAIL no view %s" % path)
        rows.append((name, str(os.path.getsize(path)), sha256(path)))

    # The two extractions must be one file, as the notes say
    corners = [os.path.join(options.dir, "mup_engine_%s.spef" % corner) for corner in ("ss", "ff")]
    if sha256(corners[0]) != sha256(corners[1]):
        sys.exit("handoff manifest: FAIL the SS and FF extractions differ")

    # The checksum file must name the GDS as listed, with the same digest
    with open(os.path.join(options.dir, options.gds_checksum)) as handle:
        fields = handle.read().split()
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit("handoff manifest: FAIL unreadable %s" % options.gds_checksum)
    listed = {name: digest for name, _, digest in rows}
    if listed.get(fields[1]) != fields[0]:
        sys.exit("handoff manifest: FAIL %s does not match the SHA-256 of %s" % (options.gds_checksum, fields[1]))

    width = max(len(row[0]) for row in rows)
    size_width = max(len(row[1]) for row in rows)
    lines = ["Tumen-MUP engine hand-off views", "",
             "run     %s" % options.run.strip(),
             "commit  %s" % commit(), "",
             "%-*s  %*s  %s" % (width, "file", size_width, "bytes", "sha256")]
    lines += ["%-*s  %*s  %s" % (width, name, size_width, size, digest) for name, size, digest in rows]
    lines += ["", "Notes", ""]
    for number, note in enumerate(NOTES, 1):
        words = note.split()
        line = "%d. " % number
        for word in words:
            if len(line) + len(word) > 76:
                lines.append(line.rstrip())
                line = "   "
            line += word + " "
        lines.append(line.rstrip())
    with open(os.path.join(options.dir, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff manifest: %d views of run %s" % (len(options.files), options.run.strip()))


if __name__ == "__main__":
    main()
