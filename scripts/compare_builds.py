"""Usage: compare_builds.py FIRST_FLOW_DIR SECOND_FLOW_DIR"""
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose contents are the time of writing
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    data = path.read_bytes()
    offset = 0
    digest = hashlib.sha256()
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        digest.update(struct.pack(">HH", length, kind))
        if kind not in GDS_DATED:
            digest.update(body)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest(), records


def spef_lines(path):
    digest = hashlib.sha256()
    lines = 0
    with path.open("rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
            lines += 1
    return digest.hexdigest(), lines


def whole_file(path):
    data = path.read_bytes()
    return hashlib.sha256(data).hexdigest(), len(data)


COMPARED = [
    ("final/vsync.v", whole_file, "bytes"),
    ("final/vsync.def", whole_file, "bytes"),
    ("final/vsync.spef", spef_lines, "lines, *DATE left out"),
    ("final/vsync.gds", gds_records, "records, BGNLIB and BGNSTR dates left out"),
    ("views/vsync.lef", whole_file, "bytes"),
    ("views/vsync_slow.lib", whole_file, "bytes"),
    ("views/vsync_typ.lib", whole_file, "bytes"),
    ("views/vsync_fast.lib", whole_file, "bytes"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    differ = 0
    for name, reader, unit in COMPARED:
        for build in (first, second):
            if not (build / name).is_file():
                print(f"compare_builds: {build / name} missing")
                sys.exit(1)
        (digest_a, count_a), (digest_b, count_b) = reader(first / name), reader(second / name)
        same = digest_a == digest_b and count_a == count_b
        differ += not same
        print(f"compare_builds: {name:22} {'equal' if same else 'DIFFERENT'} ({count_a} and {count_b} {unit})")
    if differ:
        print(f"compare_builds: FAIL {differ} of {len(COMPARED)} results differ")
        sys.exit(1)
    print(f"compare_builds: PASS {len(COMPARED)} results equal")


if __name__ == "__main__":
    main()
