#!/usr/bin/env python3
"""GDS hash without dates"""
import argparse
import hashlib
import sys

# record types whose data are the library's or a structure's two dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def date_free_hash(path):
    digest = hashlib.sha256()
    records = dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: cut-off record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        record_type = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]

        # zero the twelve date words of BGNLIB and BGNSTR
        if record_type in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[record_type]} of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        records += 1
        position += length
        if record_type == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description="sha256 of a GDS file with its dates zeroed")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for path in arguments.gds:
        try:
            plain = hashlib.sha256(open(path, "rb").read()).hexdigest()
            hash_value, records, dated = date_free_hash(path)
        except (OSError, ValueError) as error:
            print(f"gds_hash: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{path}: sha256 {plain[:16]}, without dates {hash_value[:16]} "
              f"({records} records, {dated} dated)")
    return status


if __name__ == "__main__":
    sys.exit(main())
