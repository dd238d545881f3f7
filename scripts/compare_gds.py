#!/usr/bin/env python3
"""GDSII comparison without dates"""
import argparse
import hashlib
import sys

RECORD_NAMES = [
    "HEADER", "BGNLIB", "LIBNAME", "UNITS", "ENDLIB", "BGNSTR", "STRNAME", "ENDSTR", "BOUNDARY",
    "PATH", "SREF", "AREF", "TEXT", "LAYER", "DATATYPE", "WIDTH", "XY", "ENDEL", "SNAME", "COLROW",
    "TEXTNODE", "NODE", "TEXTTYPE", "PRESENTATION", "SPACING", "STRING", "STRANS", "MAG", "ANGLE",
    "UINTEGER", "USTRING", "REFLIBS", "FONTS", "PATHTYPE", "GENERATIONS", "ATTRTABLE", "STYPTABLE",
    "STRTYPE", "ELFLAGS", "ELKEY", "LINKTYPE", "LINKKEYS", "NODETYPE", "PROPATTR", "PROPVALUE", "BOX",
    "BOXTYPE", "PLEX", "BGNEXTN", "ENDEXTN", "TAPENUM", "TAPECODE", "STRCLASS", "RESERVED", "FORMAT",
    "MASK", "ENDMASKS", "LIBDIRSIZE", "SRFNAME", "LIBSECUR",
]
BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05
DATE_BYTES = 24


class Unreadable(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else f"type 0x{kind:02x}"


def read_stream(path):
    """Bytes of the file, the offsets of its date records and its record count."""
    print(f"compare_gds: reading {path}", flush=True)
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    dates = []
    count = 0
    offset = 0
    size = len(data)
    while True:
        if offset + 4 > size:
            raise Unreadable(f"{path}: the stream ends at byte {size} without ENDLIB")
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or length % 2 or offset + length > size:
            raise Unreadable(f"{path}: record {count + 1} at byte {offset} has a length of {length}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise Unreadable(f"{path}: {record_name(kind)} at byte {offset} holds {length - 4} bytes, not {DATE_BYTES}")
            dates.append(offset)
        count += 1
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        raise Unreadable(f"{path}: bytes other than zero follow ENDLIB at byte {offset}")
    print(f"compare_gds: {path}: {count} records, {len(dates)} of them with dates (BGNLIB and BGNSTR), "
          f"{size - offset} bytes of padding", flush=True)
    return data, dates, count, offset


def undated(data, dates):
    copy = bytearray(data)
    for offset in dates:
        copy[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
    return copy


def first_difference(first, second):
    """Offset of the first byte that differs, searched in blocks."""
    block = 1 << 20
    limit = min(len(first), len(second))
    start = 0
    while start < limit:
        end = min(start + block, limit)
        if first[start:end] != second[start:end]:
            for offset in range(start, end):
                if first[offset] != second[offset]:
                    return offset
        start = end
    return limit if len(first) != len(second) else None


def record_at(data, wanted):
    """Index, offset and type of the record that holds byte wanted."""
    offset = 0
    index = 0
    while True:
        length = (data[offset] << 8) | data[offset + 1]
        index += 1
        if offset + length > wanted or data[offset + 2] == ENDLIB:
            return index, offset, data[offset + 2]
        offset += length


def show(data, offset):
    length = (data[offset] << 8) | data[offset + 1]
    shown = data[offset:offset + min(length, 24)].hex(" ")
    return f"{record_name(data[offset + 2])} of {length} bytes: {shown}{' ...' if length > 24 else ''}"


def compare(first_path, second_path):
    first, first_dates, first_count, first_end = read_stream(first_path)
    second, second_dates, second_count, second_end = read_stream(second_path)

    # Compare with the date fields zeroed
    offset = first_difference(undated(first, first_dates), undated(second, second_dates))
    if offset is not None and offset >= min(first_end, second_end) and first_end == second_end:
        print(f"compare_gds: FAIL the records are equal, but the padding after ENDLIB is "
              f"{len(first) - first_end} bytes against {len(second) - second_end}")
        return 1
    if offset is not None:
        index, start, _ = record_at(first if offset < first_end else second, offset)
        print(f"compare_gds: FAIL first difference at record {index}, byte {offset} "
              f"({offset - start} into the record)")
        for path, data, end in ((first_path, first, first_end), (second_path, second, second_end)):
            print(f"  {path}: " + (show(data, start) if start < end else "ends before it"))
        return 1

    # Count the date records whose dates differ
    changed = sum(1 for a, b in zip(first_dates, second_dates)
                  if first[a + 4:a + 4 + DATE_BYTES] != second[b + 4:b + 4 + DATE_BYTES])
    print(f"compare_gds: PASS {first_count} records equal but for the dates of {changed} of "
          f"{len(first_dates)} BGNLIB and BGNSTR records")
    return 0


def digest(path):
    data, dates, _, _ = read_stream(path)
    print(f"{hashlib.sha256(undated(data, dates)).hexdigest()}  {path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDSII streams record by record, "
                                     "taking the BGNLIB and BGNSTR dates as equal")
    parser.add_argument("--digest", action="store_true",
                        help="print the SHA-256 of each stream with its dates zeroed")
    parser.add_argument("streams", nargs="+")
    args = parser.parse_args()
    try:
        if args.digest:
            return max(digest(path) for path in args.streams)
        if len(args.streams) != 2:
            parser.error("give two streams to compare, or --digest")
        return compare(*args.streams)
    except Unreadable as error:
        print(f"compare_gds: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
