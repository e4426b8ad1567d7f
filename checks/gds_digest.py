#!/usr/bin/env python3
"""Digest of a GDS stream with the dates of its library and structures left out."""
import hashlib
import sys

# BGNLIB and BGNSTR carry the time of writing, so two streams of one layout
# differ there and nowhere else.
DATED_RECORDS = (0x01, 0x05)


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: broken record at byte {position}")
        if data[position + 2] in DATED_RECORDS:
            data[position + 4:position + 28] = bytes(24)
        if data[position + 2] == 0x04:
            return hashlib.sha256(data[:position + length]).hexdigest()
        position += length
    sys.exit(f"{path}: no ENDLIB record")


for name in sys.argv[1:]:
    print(f"{digest(name)}  {name}")
