#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# SHA-256 of a GDS file with its library and structure dates left out
# ============================================================================

"""Prints the SHA-256 of a GDSII stream in which the dates of BGNLIB and
BGNSTR records are zeroed, so that two streams of the same layout written
at different times have the same digest (flow/stage.sh). Fails on a file
that does not parse as a stream ending in ENDLIB."""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py FILE.gds")
    try:
        print(digest(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"gds_digest: {error}")
