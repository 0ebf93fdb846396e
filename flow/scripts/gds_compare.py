# ====================================================================
# gds_compare.py : two GDS files compared record by record
# ====================================================================
#
# KLayout writes the time of writing into the BGNLIB and BGNSTR records,
# so two streams of one layout differ in those bytes. This compares every
# record of both files with the dates set aside, and exits 1 if anything
# else differs.

import argparse
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR: modification and access dates


def records(path):
    data = open(path, "rb").read()
    out = []
    i = 0
    while i + 4 <= len(data):
        size, kind = struct.unpack(">HH", data[i:i + 4])
        if size < 4:
            break
        body = data[i + 4:i + size]
        if kind in DATED:
            body = b""
        out.append((kind, body))
        i += size
    return out


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
args = parser.parse_args()

a = records(args.first)
b = records(args.second)
if not a or not b:
    print("FAIL no GDS records read")
    sys.exit(1)
if a == b:
    print(f"PASS {len(a)} records, equal apart from the dates")
    sys.exit(0)
first = next((n for n, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
print(f"FAIL {len(a)} and {len(b)} records, first difference at record {first}")
sys.exit(1)
