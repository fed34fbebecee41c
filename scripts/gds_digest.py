#!/usr/bin/env python3
"""SHA-256 of a GDS stream with its time stamps cleared.

GDSII records BGNLIB and BGNSTR carry the dates of writing, so two streams of one layout differ in
those bytes alone. This digest zeroes them and hashes every record, so that equal digests mean
equal layouts as streamed. Fails on a truncated or malformed stream.
  gds_digest.py FILE...            prints 'DIGEST  FILE' for each
  gds_digest.py --check LIST       compares each 'DIGEST  FILE' line of LIST with the file now
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve 2-byte date fields


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position, records, ended = 0, 0, False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length == 0 and ended:
            break  # padding after ENDLIB
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        ended = kind == 0x0400  # ENDLIB
        position += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    if args[0] == "--check":
        failed = 0
        lines = [l.split() for l in open(args[1]) if l.strip() and not l.startswith("#")]
        if not lines:
            sys.exit(f"gds_digest: {args[1]} lists no file")
        for expected, path in lines:
            try:
                found = digest(path)[0]
            except (OSError, ValueError) as error:
                print(f"fail {path}: {error}")
                failed += 1
                continue
            verdict = "equal" if found == expected else "differs"
            failed += verdict != "equal"
            print(f"{verdict} {path}: {found[:16]} against {expected[:16]}")
        sys.exit(1 if failed else 0)
    for path in args:
        try:
            print(f"{digest(path)[0]}  {path}")
        except (OSError, ValueError) as error:
            sys.exit(f"gds_digest: {error}")


if __name__ == "__main__":
    main()
