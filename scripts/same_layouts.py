#!/usr/bin/env python3
"""Compares built layouts with a manifest of release digests: 'sha256 DIGEST PATH' for a file taken
byte for byte, 'gds DIGEST PATH' for a GDS stream with its header dates left out (gds_digest.py)."""

import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import digest


def main():
    manifest, root = sys.argv[1], sys.argv[2]
    failures = 0
    checked = 0
    with open(manifest) as lines:
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in ("sha256", "gds"):
                sys.exit(f"FAIL same-layouts: unparsed line: {line.rstrip()}")
            kind, expected, path = words
            full = os.path.join(root, path)
            if not os.path.isfile(full):
                print(f"FAIL same-layouts: {path} is missing")
                failures += 1
                continue
            if kind == "sha256":
                with open(full, "rb") as data:
                    found = hashlib.sha256(data.read()).hexdigest()
            else:
                found = digest(full)[0]
            checked += 1
            if found != expected:
                print(f"FAIL same-layouts: {path} differs from the release ({kind} {found[:16]}, expected {expected[:16]})")
                failures += 1
            else:
                print(f"same-layouts: {path} equals the release ({kind} {found[:16]})")
    if checked == 0 and failures == 0:
        sys.exit("FAIL same-layouts: the manifest lists nothing")
    if failures:
        sys.exit(1)
    print(f"PASS same-layouts: {checked} files equal the release")


if __name__ == "__main__":
    main()
