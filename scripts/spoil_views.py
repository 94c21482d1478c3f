"""Usage: spoil_views.py VIEW_DIR CORNER OUT_DIR

Spoiled copies for check-views-bad: moved_pin.lef (m_axis_corr_tvalid on the
west edge, on Metal3), renamed_pin.lef (irq as irq_n), chip_layer.lef (an
obstruction on TopMetal2), and the corner's model with the clock-to-output
arc of m_axis_corr_tdata[5] 0.2 ns slower, beside its unchanged hold model."""

import os
import re
import shutil
import sys


def pin_block(text, name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        sys.exit(f"spoil_views: no PIN {name}")
    return match


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[0])
    view_dir, corner, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(view_dir, "vsync.lef")) as handle:
        lef = handle.read()

    # a north-edge pin put on the west edge, as a west pin would be
    block = pin_block(lef, "m_axis_corr_tvalid")
    moved = re.sub(r"LAYER Metal2 ;\n(\s*)RECT .*? ;", r"LAYER Metal3 ;\n\1RECT  0 100.1 0.72 100.3 ;", block.group(0), count=1)
    if moved == block.group(0):
        sys.exit("spoil_views: m_axis_corr_tvalid has no Metal2 shape")
    with open(os.path.join(out_dir, "moved_pin.lef"), "w") as handle:
        handle.write(lef[:block.start()] + moved + lef[block.end():])

    block = pin_block(lef, "irq")
    renamed = block.group(0).replace("PIN irq\n", "PIN irq_n\n").replace("END irq\n", "END irq_n\n")
    with open(os.path.join(out_dir, "renamed_pin.lef"), "w") as handle:
        handle.write(lef[:block.start()] + renamed + lef[block.end():])

    if "  OBS\n" not in lef:
        sys.exit("spoil_views: no OBS")
    chip_layer = lef.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", 1)
    with open(os.path.join(out_dir, "chip_layer.lef"), "w") as handle:
        handle.write(chip_layer)

    # one clock-to-output arc 0.2 ns slower in the model
    with open(os.path.join(view_dir, f"vsync_{corner}.lib")) as handle:
        model = handle.read()
    match = re.search(r'pin\("m_axis_corr_tdata\[5\]"\) \{.*?cell_rise\(\w+\) \{.*?values\("([^"]*)"\)', model, re.S)
    if not match:
        sys.exit("spoil_views: no clock-to-output arc of m_axis_corr_tdata[5]")
    slower = ",".join(f"{float(value) + 0.2:.5f}" for value in match.group(1).split(","))
    model = model[:match.start(1)] + slower + model[match.end(1):]
    with open(os.path.join(out_dir, f"vsync_{corner}.lib"), "w") as handle:
        handle.write(model)
    shutil.copyfile(os.path.join(view_dir, f"vsync_{corner}_min.lib"), os.path.join(out_dir, f"vsync_{corner}_min.lib"))


if __name__ == "__main__":
    main()
