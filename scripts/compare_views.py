#!/usr/bin/env python3
"""Compare the GDS and SPEF views of separate builds byte for byte.

The first folder is the reference. Exits 1 when a view differs, and 2 when a
view that must be there is missing or cannot be read, so that a comparison
that did not run never passes.
"""
import argparse
import hashlib
import os
import struct
import sys

GDS_RECORDS = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
               0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
               0x0a: "SREF", 0x0b: "AREF", 0x0c: "TEXT", 0x0d: "LAYER", 0x0e: "DATATYPE", 0x10: "XY",
               0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING"}
CHUNK = 1 << 22


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


def first_byte(reference, other):
    """Offset of the first byte where two files differ."""
    offset = 0
    with open(reference, "rb") as left, open(other, "rb") as right:
        while True:
            a, b = left.read(CHUNK), right.read(CHUNK)
            if a != b:
                return offset + next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
            if not a:
                return None
            offset += len(a)


def gds_difference(reference, other):
    offset = first_byte(reference, other)
    with open(reference, "rb") as handle:
        data = handle.read(offset + 4 if offset is not None else 0)
    position = 0
    while position + 4 <= len(data):
        length, record, _ = struct.unpack_from(">HBB", data, position)
        if length < 4:
            break
        if position + length > offset:
            name = GDS_RECORDS.get(record, f"0x{record:02x}")
            return f"byte {offset}, in record {name} at byte {position}"
        position += length
    return f"byte {offset}"


def spef_difference(reference, other):
    with open(reference, "rb") as left, open(other, "rb") as right:
        for number, (a, b) in enumerate(zip(left, right), 1):
            if a != b:
                return f"line {number}: {a.decode(errors='replace').strip()!r} against {b.decode(errors='replace').strip()!r}"
    return "length"


def difference(view, reference, other):
    return (gds_difference if view.endswith(".gds") else spef_difference)(reference, other)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", action="append", default=[], help="NAME=FOLDER, the reference first")
    parser.add_argument("--partial", action="append", default=[],
                        help="a folder that holds only some of the views, at least one")
    parser.add_argument("views", nargs="+", help="views as REVISION/LEVEL/FILE")
    args = parser.parse_args()

    folders = []
    for item in args.folder:
        name, _, folder = item.partition("=")
        if not name or not folder:
            parser.error(f"{item}: NAME=FOLDER expected")
        folders.append((name, folder))
    if len(folders) < 2:
        parser.error("two folders at least")
    if folders[0][0] in args.partial:
        parser.error("the reference must hold every view")

    missing = []
    rows = []
    notes = []
    differing = 0
    compared = {name: 0 for name, _ in folders}
    for view in args.views:
        reference_name, reference_folder = folders[0]
        reference = os.path.join(reference_folder, view)
        if not os.path.isfile(reference):
            missing.append(f"{reference_name}: {view}")
            rows.append((view, "missing", ["-"] * (len(folders) - 1)))
            continue
        digest = sha256(reference)
        compared[reference_name] += 1
        cells = []
        for name, folder in folders[1:]:
            path = os.path.join(folder, view)
            if not os.path.isfile(path):
                cells.append("-")
                if name not in args.partial:
                    missing.append(f"{name}: {view}")
                continue
            compared[name] += 1
            if sha256(path) == digest:
                cells.append("same")
            else:
                cells.append("differs")
                differing += 1
                notes.append(f"{view}: {name} differs from {reference_name} at {difference(view, reference, path)}")
        rows.append((view, digest, cells))

    names = [name for name, _ in folders[1:]]
    width = max(len(view) for view in args.views)
    print(f"{'view':<{width}}  {'sha256 (' + folders[0][0] + ')':<64}  " + "  ".join(f"{name:<8}" for name in names))
    for view, digest, cells in rows:
        print(f"{view:<{width}}  {digest:<64}  " + "  ".join(f"{cell:<8}" for cell in cells))
    for note in notes:
        print(note)

    empty = [name for name, count in compared.items() if not count]
    if missing or empty:
        for item in missing:
            print(f"ERROR missing view {item}")
        for name in empty:
            print(f"ERROR no view of {name} to compare")
        print("VIEWS ERROR: the comparison is incomplete")
        return 2
    counts = ", ".join(f"{name} {compared[name]}" for name in names)
    if differing:
        print(f"VIEWS FAIL {differing} of {sum(compared[name] for name in names)} views differ from {folders[0][0]} ({counts})")
        return 1
    print(f"VIEWS PASS every view equals {folders[0][0]}'s ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
