import argparse
import os
import re
import struct
import sys

# GDS record types that carry modification and access times
BGNLIB = 0x0102
BGNSTR = 0x0502


def clear_gds_times(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"{path}: time record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == 0x0400:
            break
    if cleared == 0:
        sys.exit(f"{path}: no BGNLIB or BGNSTR record")
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"{path}: times cleared in {cleared} records")


def clear_spef_date(path):
    temporary = path + ".tmp"
    replaced = False
    with open(path, "r") as source, open(temporary, "w") as target:
        while True:
            line = source.readline()
            if not line:
                break
            if not replaced and line.startswith("*DATE "):
                line = '*DATE ""\n'
                replaced = True
            target.write(line)
            if not replaced and re.match(r"\*(NAME_MAP|PORTS|D_NET)\b", line):
                break
        if not replaced:
            target.close()
            os.remove(temporary)
            sys.exit(f"{path}: no *DATE line in the header")
        for block in iter(lambda: source.read(1 << 20), ""):
            target.write(block)
    os.replace(temporary, path)
    print(f"{path}: date cleared")


# The GDS and SPEF writers stamp the time of the run, so a rebuild would never give the released files.
parser = argparse.ArgumentParser()
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--spef", action="append", default=[])
arguments = parser.parse_args()
for path in arguments.gds:
    clear_gds_times(path)
for path in arguments.spef:
    clear_spef_date(path)
