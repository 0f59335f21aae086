#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_zero_dates.py : clear the write dates of a GDS stream
# ------------------------------------------------------------------

import argparse
import os
import struct
import sys
import tempfile
from pathlib import Path

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
NAMES = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# Record header and twelve 2-byte date fields
DATED_LENGTH = 4 + 12 * 2


class StreamError(Exception):
    pass


def zero_dates(data):
    """Clear the dates in place and count the dated records by type."""
    size = len(data)
    if size < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise StreamError("does not start with a HEADER record")

    counts = {BGNLIB: 0, BGNSTR: 0}
    dated = 0
    offset = 0
    while True:
        if offset + 4 > size:
            raise StreamError(f"ends at byte {size} without an ENDLIB record")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2 or offset + length > size:
            raise StreamError(f"record 0x{record:04x} at byte {offset} has a bad length {length}")

        if record in counts:
            if length != DATED_LENGTH:
                raise StreamError(f"{NAMES[record]} at byte {offset} is {length} bytes, not {DATED_LENGTH}")
            fields = slice(offset + 4, offset + DATED_LENGTH)
            if any(data[fields]):
                dated += 1
            data[fields] = bytes(DATED_LENGTH - 4)
            counts[record] += 1

        offset += length
        if record == ENDLIB:
            break

    # Writers pad the stream to a block size with zero bytes.
    if any(data[offset:]):
        raise StreamError(f"{size - offset} bytes after ENDLIB are not zero padding")
    if counts[BGNLIB] != 1:
        raise StreamError(f"{counts[BGNLIB]} BGNLIB records, not one")
    return counts, dated


# The file is replaced only once it is written whole, and keeps its mode.
def write_atomic(path, data):
    folder = path.resolve().parent
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=f".{path.name}.")
    try:
        with os.fdopen(handle, "wb") as stream:
            stream.write(data)
        mode = path.stat().st_mode if path.exists() else 0o644
        os.chmod(temporary, mode & 0o7777)
        os.replace(temporary, path)
    except BaseException:
        os.unlink(temporary)
        raise


def main():
    parser = argparse.ArgumentParser(description="Set the dates of every BGNLIB and BGNSTR record of a GDS file to zero.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("-o", "--output", type=Path, help="file to write, the input itself if not given")
    arguments = parser.parse_args()

    try:
        data = bytearray(arguments.gds.read_bytes())
    except OSError as error:
        print(f"gds_zero_dates: {error}")
        return 1

    try:
        counts, dated = zero_dates(data)
    except StreamError as error:
        print(f"gds_zero_dates: {arguments.gds} is not a well-formed GDS stream: {error}")
        return 1

    output = arguments.output or arguments.gds
    write_atomic(output, data)
    print(f"gds_zero_dates: {output}: dates of {counts[BGNLIB] + counts[BGNSTR]} records set to zero "
          f"({counts[BGNLIB]} BGNLIB, {counts[BGNSTR]} BGNSTR), {dated} of them carried a date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
