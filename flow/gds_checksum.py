#!/usr/bin/env python3
# =============================================================================
# gds_checksum.py       SHA-256 of a GDS that carries no dates
# =============================================================================
#
# The levels' GDS files are written without dates (flow/gds_stream.py), so
# that two streams of one layout are equal byte for byte and a plain SHA-256
# names the layout. This walks the file's records, fails on a date that is
# not zero, a malformed record or data after the end of the library, and
# prints the SHA-256 of the whole file.

import argparse
import hashlib
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE_BYTES = 24


def plain_digest(path):
    """SHA-256 of the file, after checking that every date record is zero.
    Returns the digest and the number of date records read."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    dates = 0
    libraries = 0
    ended = False
    size = len(data)
    while offset + 4 <= size:
        length = data[offset] << 8 | data[offset + 1]
        record = data[offset + 2]
        if length < 4 or length & 1 or offset + length > size:
            raise ValueError("record of %d bytes at byte %d" % (length, offset))
        if record == BGNLIB or record == BGNSTR:
            if length != 4 + DATE_BYTES:
                raise ValueError("date record of %d bytes at byte %d" % (length, offset))
            if any(data[offset + 4:offset + length]):
                raise ValueError("dated %s record at byte %d"
                                 % ("BGNLIB" if record == BGNLIB else "BGNSTR", offset))
            dates += 1
            libraries += record == BGNLIB
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if data[offset:].strip(b"\0"):
        raise ValueError("data after ENDLIB")
    if libraries != 1:
        raise ValueError("%d BGNLIB records" % libraries)
    return hashlib.sha256(data).hexdigest(), dates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--name", help="file name to print beside the digest")
    options = parser.parse_args()
    try:
        digest, dates = plain_digest(options.gds)
    except (OSError, ValueError) as error:
        print("CHECK FAIL gds checksum %s: %s" % (options.gds, error))
        sys.exit(1)
    print("%s  %s" % (digest, options.name or options.gds))
    print("gds checksum: %d date records, all zero" % dates, file=sys.stderr)


if __name__ == "__main__":
    main()
