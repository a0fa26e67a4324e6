#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# Record types whose body starts with modification and access times
TIMED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
TIME_BYTES = 24


def digest(path):
    """SHA-256 of a GDS stream with the library and cell times set to zero."""
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: cut record header at byte {position}")
        length, record_type = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if record_type in TIMED_RECORDS:
            if length < 4 + TIME_BYTES:
                raise ValueError(f"{path}: short {TIMED_RECORDS[record_type]} record at byte {position}")
            record[4:4 + TIME_BYTES] = bytes(TIME_BYTES)
        sha.update(record)
        records += 1
        position += length
        if record_type == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="Checksum GDS files without their time stamps.")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"error: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {path}  ({records} records)")
    return status


if __name__ == "__main__":
    sys.exit(main())
