#!/usr/bin/env python3
# usage: runs/gds_compare.py A.gds B.gds
# compares two GDS files byte for byte with the dates of the library and cell records blanked
import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = dated = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            sys.exit(f"{path}: record of length {length} at byte {position}")
        if data[position + 2] in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
        position += length
    return hashlib.md5(data).hexdigest(), dated


first, second = (digest(path) for path in sys.argv[1:3])
print(f"{first[0]} {sys.argv[1]} ({first[1]} dated records)")
print(f"{second[0]} {sys.argv[2]} ({second[1]} dated records)")
if first != second:
    sys.exit("the files differ beyond their dates")
print("the same apart from the dates")
