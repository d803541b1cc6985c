#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structure headers left out, which the
writer sets to the time of writing; every other record counts byte for byte."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4]
        sha.update(record)
        records += 1
        position += length
    if records == 0:
        sys.exit(f"gds_digest: {path}: no records")
    return sha.hexdigest(), records


if __name__ == "__main__":
    for name in sys.argv[1:]:
        value, count = digest(name)
        print(f"{value}  {name}  ({count} records, header dates left out)")
