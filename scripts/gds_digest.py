# ============================================================================
# gds_digest.py : MD5 of a GDS without its time stamps
# ============================================================================

# The GDS writer stamps the time of writing into every library and structure
# header, so two streams of one layout differ in MD5. This digest reads the
# stream record by record and zeroes the twelve date words of each BGNLIB
# and BGNSTR record, so that it changes only with the layout.

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    md5 = hashlib.md5()
    stamps = 0
    with open(path, "rb") as channel:
        data = channel.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {at}")
        record = bytearray(data[at:at + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"{path}: header record of {length} bytes at byte {at}")
            record[4:28] = bytes(24)
            stamps += 1
        md5.update(record)
        at += length
        if kind == 0x04:
            break
    if stamps == 0:
        raise SystemExit(f"{path}: no library or structure header")
    return md5.hexdigest(), stamps


for path in sys.argv[1:]:
    value, stamps = digest(path)
    print(f"{value}  {path}  ({stamps} time stamps zeroed)")
