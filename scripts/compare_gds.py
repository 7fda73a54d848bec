#!/usr/bin/env python3
# =============================================================================
# compare_gds.py : two GDS files record by record, dates set aside
# =============================================================================
"""Compare two GDS streams record by record.

The date fields of BGNLIB and BGNSTR records are the only differences
allowed: a stream written again from the same database differs there
alone. Prints the record count and the differences, and exits 1 when the
record counts differ or any other record differs.

    python3 scripts/compare_gds.py A.gds B.gds
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def records(path):
    """Yield (record type, raw bytes) for each record of a GDS stream."""
    with open(path, 'rb') as stream:
        data = stream.read()
    index = 0
    while index + 4 <= len(data):
        length, kind = struct.unpack('>HH', data[index:index + 4])
        if length < 4:
            break
        yield kind >> 8, data[index:index + length]
        index += length


def main(first, second):
    a = list(records(first))
    b = list(records(second))
    if len(a) != len(b):
        print(f'compare_gds: record counts differ, {len(a)} and {len(b)}')
        return 1
    dates = other = 0
    for (kind_a, raw_a), (kind_b, raw_b) in zip(a, b):
        if raw_a == raw_b:
            continue
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR):
            dates += 1
        else:
            other += 1
    print(f'compare_gds: {len(a)} records, {dates} differ in dates '
          f'(BGNLIB, BGNSTR), {other} differ otherwise')
    return 1 if other or not a else 0


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
