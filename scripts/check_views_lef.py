"""Usage: check_views_lef.py LEF FINAL_DIR (with klayout's Python)"""

import os
import re
import sys

import klayout.db as kdb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_abstract import LefError, read_abstract, read_layer_map, read_ports  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STRIP = ["u_map0.u_macro", "u_map1.u_macro", "u_qbuf0.u_macro", "u_qbuf1.u_macro"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
COVERED_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


def read_def_plan(path):
    """Die size and the lower-left corners of the SRAM strip, in DEF units."""
    die = None
    macros = {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+" + SRAM + r"\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for raw in handle:
            if raw.startswith("UNITS DISTANCE MICRONS"):
                if int(raw.split()[3]) != 1000:
                    raise LefError(f"{path}: DEF units are not 1000 per um")
            elif raw.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", raw)]
                if len(numbers) != 4 or numbers[0] or numbers[1]:
                    raise LefError(f"{path}: unexpected DIEAREA: {raw.strip()}")
                die = (numbers[2], numbers[3])
            elif SRAM in raw:
                match = placement.match(raw)
                if match:
                    name, x, y, orientation = match.groups()
                    macros[name] = (int(x), int(y), orientation)
            elif raw.startswith("END COMPONENTS"):
                break
    if die is None:
        raise LefError(f"{path}: no DIEAREA")
    missing = [name for name in STRIP if name not in macros]
    if missing or len(macros) != len(STRIP):
        raise LefError(f"{path}: SRAM placements {sorted(macros)}, expected {STRIP}")
    return die, macros


def sram_size():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", SRAM + ".lef")
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not match:
        raise LefError(f"{path}: no SIZE")
    return round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000)


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[0])
        return 2
    lef_path, final_dir = sys.argv[1:]
    errors = []
    try:
        abstract = read_abstract(lef_path)
        ports = read_ports(os.path.join(final_dir, "vsync.v"))
        die, macros = read_def_plan(os.path.join(final_dir, "vsync.def"))
        width, height = sram_size()
        layer_map = read_layer_map(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))
    except (LefError, OSError, KeyError, ValueError) as error:
        print(f"check_views_lef: FAIL cannot read the inputs: {error}")
        return 1

    # outline
    if abstract["name"] != "vsync" or abstract["class"] != "BLOCK":
        errors.append(f"MACRO {abstract['name']} CLASS {abstract['class']}, expected vsync CLASS BLOCK")
    if abstract["size"] != die:
        errors.append(f"SIZE {abstract['size']} differs from the DEF die {die}")
    die_width, die_height = die
    for name in STRIP:
        if macros[name][2] != "N":
            errors.append(f"{name} placed {macros[name][2]}, the plan has R0")

    # pin plan, from the floorplan: FFT input on the south edge under the map
    # SRAMs, corrected output on the north edge east of the strip, the rest on
    # the west edge below the strip; Metal2 on north and south, Metal3 on west
    map_west = macros["u_map0.u_macro"][0]
    map_east = macros["u_map1.u_macro"][0] + width
    strip_east = macros["u_qbuf1.u_macro"][0] + width
    strip_south = min(macros[name][1] for name in STRIP)

    def side_of(name):
        if name.startswith("s_axis_fft_"):
            return "south"
        if name.startswith("m_axis_corr_"):
            return "north"
        return "west"

    def on_plan(side, layer, box):
        x0, y0, x1, y1 = box
        if side == "south":
            return layer == "Metal2" and y0 == 0 and map_west <= x0 and x1 <= map_east
        if side == "north":
            return layer == "Metal2" and y1 == die_height and strip_east <= x0 and x1 <= die_width
        return layer == "Metal3" and x0 == 0 and y0 >= 0 and y1 <= strip_south

    pins = abstract["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        errors.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        errors.append(f"pin {name} is no port of the netlist")
    counts = {"south": 0, "north": 0, "west": 0}
    for name, pin in sorted(signal_pins.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name]:
            errors.append(f"pin {name} DIRECTION {pin['direction']}, the netlist has {ports[name]}")
        if not pin["rects"]:
            errors.append(f"pin {name} has no shape")
            continue
        side = side_of(name)
        for layer, box in pin["rects"]:
            if not on_plan(side, layer, box):
                errors.append(f"pin {name} on {layer} at {tuple(value / 1000 for value in box)}, "
                              f"the plan has the {side} edge on {'Metal3' if side == 'west' else 'Metal2'}")
        counts[side] += 1

    # supply pins
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted((name, pin["use"]) for name, pin in supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
        errors.append(f"supply pins {sorted((name, pin['use']) for name, pin in supplies.items())}, expected VDD POWER and VSS GROUND")
    for name, pin in sorted(supplies.items()):
        if not pin["rects"]:
            errors.append(f"supply pin {name} has no shape")
        for layer, box in pin["rects"]:
            if layer != SUPPLY_LAYER:
                errors.append(f"supply pin {name} has a shape on {layer}")
            elif not (0 <= box[0] and box[2] <= die_width and 0 <= box[1] and box[3] <= die_height):
                errors.append(f"supply pin {name} has a shape outside the die")

    # nothing on the chip's layer, nothing outside the known layers
    for name, pin in sorted(pins.items()):
        for layer, box in pin["rects"]:
            if layer not in COVERED_LAYERS or layer == CHIP_LAYER:
                errors.append(f"pin {name} has a shape on {layer}")
    for layer, box in abstract["obstructions"]:
        if layer not in COVERED_LAYERS or layer == CHIP_LAYER:
            errors.append(f"obstruction on {layer}")

    # obstructions cover what is drawn
    layout = kdb.Layout()
    layout.read(os.path.join(final_dir, "vsync.gds"))
    if abs(layout.dbu - 0.001) > 1e-9:
        errors.append(f"GDS database unit {layout.dbu}, expected 0.001")
    top = layout.top_cell()
    covered = []
    for layer in COVERED_LAYERS:
        blocked = kdb.Region()
        for shape_layer, box in abstract["obstructions"]:
            if shape_layer == layer:
                blocked.insert(kdb.Box(*box))
        for pin in pins.values():
            for shape_layer, box in pin["rects"]:
                if shape_layer == layer:
                    blocked.insert(kdb.Box(*box))
        blocked.merge()
        entry = layer_map[layer]
        drawn_somewhere = False
        for datatype in sorted(entry["drawn"]):
            index = layout.find_layer(entry["number"], datatype)
            if index is None:
                continue
            extent = top.bbox_per_layer(index)
            if extent.empty():
                continue
            drawn_somewhere = True
            # the extent alone settles it when the obstructions cover it
            if (kdb.Region(extent) - blocked).is_empty():
                continue
            drawn = kdb.Region(top.begin_shapes_rec(index))
            uncovered = drawn - blocked
            if not uncovered.is_empty():
                box = uncovered.bbox()
                errors.append(f"{layer} ({entry['number']}/{datatype}) drawn outside the obstructions, "
                              f"{uncovered.count()} pieces within {box.to_dtype(layout.dbu)}")
        if drawn_somewhere:
            covered.append(layer)
        elif layer != CHIP_LAYER:
            errors.append(f"nothing drawn on {layer} in the GDS, which the grid or the signals must use")

    print(f"check_views_lef: {len(signal_pins)} signal pins ({counts['west']} west, {counts['south']} south, "
          f"{counts['north']} north), {sum(len(pin['rects']) for pin in supplies.values())} supply shapes on {SUPPLY_LAYER}, "
          f"{len(abstract['obstructions'])} obstructions, drawn layers {' '.join(covered)}")
    for error in errors:
        print(f"check_views_lef: {error}")
    print(f"check_views_lef: {'FAIL' if errors else 'PASS'} {lef_path}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
