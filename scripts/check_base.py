#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

FILES = ("final.def", "final.gds", "final.v")
HEADER = ["File", "SHA-256"]
BORDER = re.compile(r"^=+(?: +=+)+ *$")
# further columns after the sum (a note such as 'equal') are allowed
ROW = re.compile(r"^(\S+) +([0-9a-fA-F]{64})(?: +\S.*)? *$")


class CheckError(Exception):
    pass


# The sums table is found by its header row, whatever the heading above it.
def read_record(path):
    if not Path(path).is_file():
        raise CheckError(f"missing record {path}")
    lines = Path(path).read_text().splitlines()
    headers = [index for index in range(1, len(lines) - 1)
               if lines[index].split()[:2] == HEADER and BORDER.match(lines[index - 1]) and BORDER.match(lines[index + 1])]
    if len(headers) != 1:
        raise CheckError(f"{path}: {len(headers)} tables headed {' '.join(HEADER)}, expected exactly 1")

    sums = {}
    index = headers[0] + 2
    while index < len(lines) and not BORDER.match(lines[index]):
        match = ROW.match(lines[index])
        if not match:
            raise CheckError(f"{path}: line {index + 1} not understood: {lines[index].strip()!r}")
        name, digest = match.group(1), match.group(2).lower()
        if name in sums:
            raise CheckError(f"{path}: line {index + 1}: {name} given twice")
        sums[name] = digest
        index += 1
    if index == len(lines):
        raise CheckError(f"{path}: the sums table has no closing border")
    if not sums:
        raise CheckError(f"{path}: the sums table has no rows")
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="release record with the sums table")
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder holding the level's final files")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL check_base {args.level}: {error}")
        return 1

    failures = 0
    for name in FILES:
        key = f"{args.level}/{name}"
        path = Path(args.dir) / name
        expected = record.get(key)
        if expected is None:
            print(f"FAIL {key}: no row in {args.record}")
            failures += 1
            continue
        if not path.is_file():
            print(f"FAIL {key}: missing {path}, record {expected}")
            failures += 1
            continue
        actual = file_sum(path)
        if actual != expected:
            print(f"FAIL {key}: {path} has {actual}, record {expected}")
            failures += 1
        else:
            print(f"{key}: {actual}")

    if failures:
        print(f"FAIL check_base {args.level}: {failures} of {len(FILES)} files in {args.dir} "
              f"not as in {args.record}")
        return 1
    print(f"PASS check_base {args.level}: {', '.join(FILES)} in {args.dir} equal {args.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
