# Compares two GDSII files record by record, leaving out the dates that BGNLIB and BGNSTR carry, for the
# run records' rebuild comparisons.
#
#   python3 scripts/compare_gds.py A.gds B.gds
#
# Prints the record count and exits 0 when every other record is equal; prints the first differing
# record and exits 1 otherwise, or 2 when a file ends inside a record.
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"error: {path} ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"error: {path} has a record of length {length} at byte {offset}")
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        yield offset, kind, (b"" if kind in (BGNLIB, BGNSTR) else body)
        offset += length


def main():
    first, second = sys.argv[1:3]
    count = 0
    left = records(first)
    right = records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            print(f"equal: {count} records, dates left out")
            return 0
        if a is None or b is None or a[1:] != b[1:]:
            where = [x[0] if x else "end" for x in (a, b)]
            print(f"differ at record {count} (byte {where[0]} of {first}, {where[1]} of {second})")
            return 1
        count += 1


if __name__ == "__main__":
    sys.exit(main())
