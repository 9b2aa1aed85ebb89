#!/usr/bin/env python3
"""Clear the dates that GDS and SPEF writers put into their files, in place.

A GDS file gets zero dates in its BGNLIB and BGNSTR records, as KLayout writes
them when told to leave time stamps out. A SPEF file gets an empty *DATE, as the
router's own extraction writes it. A file that cannot be read as its format is
left as it was, and the script exits with 2.
"""

import argparse
import os
import struct
import sys
import tempfile

GDS_HEADER, GDS_BGNLIB, GDS_ENDLIB, GDS_BGNSTR, GDS_ENDSTR = 0x00, 0x01, 0x04, 0x05, 0x07
GDS_DATES = 24
SPEF_DATE = b'*DATE ""\n'
SPEF_HEADER_LINES = 40


class UnreadableFile(Exception):
    pass


def clear_gds(data):
    """Zero the dates of a GDS stream held in a bytearray; return its count of structures."""
    position = 0
    structures = 0
    inside = False
    while True:
        if position + 4 > len(data):
            raise UnreadableFile(f"record header cut off at byte {position} of {len(data)}, before ENDLIB")
        length, record, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise UnreadableFile(f"record 0x{record:02x} of length {length} at byte {position} of {len(data)}")
        if (position == 0) != (record == GDS_HEADER):
            raise UnreadableFile(f"record 0x{record:02x} at byte {position} where the HEADER was due")
        if record == GDS_BGNLIB and position != 6:
            raise UnreadableFile(f"BGNLIB at byte {position}, not right after the HEADER")
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length - 4 != GDS_DATES or datatype != 0x02:
                raise UnreadableFile(f"date record 0x{record:02x} at byte {position} holds {length - 4} bytes")
            if record == GDS_BGNSTR:
                if inside:
                    raise UnreadableFile(f"BGNSTR at byte {position} inside another structure")
                inside = True
                structures += 1
            data[position + 4:position + length] = bytes(GDS_DATES)
        elif record == GDS_ENDSTR:
            if not inside:
                raise UnreadableFile(f"ENDSTR at byte {position} outside a structure")
            inside = False
        position += length
        if record == GDS_ENDLIB:
            break
    if inside:
        raise UnreadableFile("ENDLIB inside a structure")
    if any(data[position:]):
        raise UnreadableFile(f"{len(data) - position} bytes after ENDLIB that are not padding")
    if not structures:
        raise UnreadableFile("no structure in the library")
    return structures


def write_beside(path, chunks):
    """Write chunks to a new file beside path, then put it in path's place."""
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".clear_dates.")
    try:
        with os.fdopen(handle, "wb") as out:
            for chunk in chunks:
                out.write(chunk)
        os.chmod(temporary, os.stat(path).st_mode & 0o777)
        os.replace(temporary, path)
    except BaseException:
        os.unlink(temporary)
        raise


def gds(path):
    with open(path, "rb") as handle:
        original = handle.read()
    data = bytearray(original)
    structures = clear_gds(data)
    if data == original:
        return f"{path}: GDS, {structures} structures, dates already clear"
    write_beside(path, [data])
    return f"{path}: GDS, {structures} structures, dates cleared"


def spef(path):
    with open(path, "rb") as handle:
        header = []
        for _ in range(SPEF_HEADER_LINES):
            line = handle.readline()
            if not line:
                break
            header.append(line)
        if not header or not header[0].startswith(b"*SPEF "):
            raise UnreadableFile("first line is not *SPEF")
        dates = [index for index, line in enumerate(header) if line.split(None, 1)[:1] == [b"*DATE"]]
        end = next((index for index, line in enumerate(header)
                    if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET", b"*POWER_NETS", b"*GROUND_NETS"))),
                   len(header))
        if len(dates) != 1 or dates[0] >= end:
            raise UnreadableFile(f"{len(dates)} *DATE lines in the first {len(header)} lines, one expected in the header")
        if header[dates[0]] == SPEF_DATE:
            return f"{path}: SPEF, date already clear"
        header[dates[0]] = SPEF_DATE

        def rest():
            yield b"".join(header)
            while True:
                chunk = handle.read(1 << 22)
                if not chunk:
                    return
                yield chunk

        write_beside(path, rest())
    return f"{path}: SPEF, date cleared"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="files ending in .gds or .spef")
    args = parser.parse_args()
    readers = {".gds": gds, ".spef": spef}
    status = 0
    for path in args.files:
        reader = readers.get(os.path.splitext(path)[1])
        try:
            if reader is None:
                raise UnreadableFile("neither .gds nor .spef")
            print(reader(path))
        except (UnreadableFile, OSError) as error:
            print(f"ERROR {path}: {error}; file left as it was", file=sys.stderr)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
