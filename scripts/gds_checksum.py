#!/usr/bin/env python3
"""Checksums of a layout's masks: the DEF as written and the GDS without its dates.

The GDS stream writes the time of writing into every BGNLIB and BGNSTR record, so two streams of the
same layout differ in those records only. The GDS sum here is taken over the stream with the twelve date
words of each such record set to zero; every other byte counts.

    gds_checksum.py sum FILE.def|FILE.gds ...       print a line "<sha256>  <file>" for each
    gds_checksum.py check RECORD NAME DEF GDS       compare with the line of NAME in RECORD
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB and BGNSTR, each with two six-word dates


def gds_sum(path):
    """sha256 of a GDS stream with the date words of BGNLIB and BGNSTR zeroed."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit("gds_checksum: %s ends inside a record header at byte %d" % (path, at))
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise SystemExit("gds_checksum: %s has a record of %d bytes at byte %d" % (path, length, at))
        record = data[at:at + length]
        if kind in DATED_RECORDS:
            if length != 28:
                raise SystemExit("gds_checksum: %s has a date record of %d bytes at byte %d" % (path, length, at))
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        at += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    if dated == 0:
        raise SystemExit("gds_checksum: %s has no BGNLIB or BGNSTR record" % path)
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) >= 2 and argv[0] == "sum":
        for path in argv[1:]:
            print("%s  %s" % (file_sum(path), path))
        return 0
    if len(argv) == 5 and argv[0] == "check":
        record, name, def_file, gds_file = argv[1:]
        wanted = {}
        with open(record) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == name:
                    wanted[words[1]] = words[2]
        status = 0
        for kind, path in (("def", def_file), ("gds", gds_file)):
            if kind not in wanted:
                print("masks: FAIL %s has no %s line for %s" % (record, kind, name))
                status = 1
                continue
            found = file_sum(path)
            if found == wanted[kind]:
                print("masks: %s %s %s matches the record" % (name, kind, found[:16]))
            else:
                print("masks: FAIL %s %s is %s, the record has %s" % (path, kind, found[:16], wanted[kind][:16]))
                status = 1
        return status
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
