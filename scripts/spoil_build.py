"""Usage: spoil_build.py FLOW_DIR SPOILED_FLOW_DIR"""
import shutil
import struct
import sys
from pathlib import Path

source, spoiled = Path(sys.argv[1]), Path(sys.argv[2])
for name in ("final/vsync.v", "final/vsync.def", "final/vsync.spef", "final/vsync.gds",
             "views/vsync.lef", "views/vsync_slow.lib", "views/vsync_typ.lib", "views/vsync_fast.lib"):
    (spoiled / name).parent.mkdir(parents=True, exist_ok=True)
    (spoiled / name).unlink(missing_ok=True)
    shutil.copyfile(source / name, spoiled / name)

# one coordinate of the first boundary moved by one database unit
gds = bytearray((spoiled / "final/vsync.gds").read_bytes())
offset = 0
while True:
    length, kind = struct.unpack(">HH", gds[offset:offset + 4])
    if kind == 0x1003:
        x = struct.unpack(">i", gds[offset + 4:offset + 8])[0]
        gds[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        break
    offset += length
(spoiled / "final/vsync.gds").write_bytes(gds)

# the SPEF only redated, which must still compare equal
spef = spoiled / "final/vsync.spef"
lines = spef.read_bytes().split(b"\n")
lines = [b'*DATE "00:00:00 Thursday January 1, 1970"' if line.startswith(b"*DATE ") else line for line in lines]
spef.write_bytes(b"\n".join(lines))
print(f"spoil_build: {spoiled} holds the results of {source}, one GDS coordinate moved and the SPEF redated")
