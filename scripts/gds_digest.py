#!/usr/bin/env python3
"""SHA-256 of a GDS file without the dates in its library and structure headers."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    checksum = hashlib.sha256()
    dated = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: {path} has a record of length {length} at byte {offset}")
        record = data[offset:offset + length]

        # Keep the record's header and leave out its modification and access dates
        if kind in (BGNLIB, BGNSTR):
            checksum.update(record[:4])
            dated += 1
        else:
            checksum.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"gds_digest: {path} has no ENDLIB record")
    return checksum.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        value, dated = digest(path)
        print(f"{value}  {path}  ({dated} dated headers left out)")


if __name__ == "__main__":
    main()
