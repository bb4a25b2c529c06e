#!/usr/bin/env python3
"""GDS hash without dates

Print the SHA-256 of a GDSII stream with the modification and access dates of the
library and of every structure set to zero, so that two writes of one layout agree.
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def content_hash(path):
    with open(path, "rb") as stream:
        data = memoryview(stream.read())

    # Find the date fields
    dates = []
    position = 0
    ended = False
    while position + 4 <= len(data) and not ended:
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record of {length} bytes at offset {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at offset {position}")
            dates.append(position + 4)
        ended = record == ENDLIB
        position += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")

    # Hash the stream with every date field cleared
    digest = hashlib.sha256()
    start = 0
    for field in dates:
        digest.update(data[start:field])
        digest.update(bytes(24))
        start = field + 24
    digest.update(data[start:position])
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_content_hash.py FILE.gds ...")
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{content_hash(path)}  {path}")
        except (OSError, ValueError) as problem:
            print(f"gds_content_hash: {problem}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
