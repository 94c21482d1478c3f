"""Usage: check_views_pins.py LEF GDS (with klayout's Python)

Each LEF pin shape must equal a shape on its layer's pin datatype and carry a
label of its name, and each pin shape and label of the GDS must belong to a
LEF pin."""

import collections
import os
import sys

import klayout.db as kdb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_abstract import LefError, read_abstract, read_layer_map  # noqa: E402


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[0])
        return 2
    lef_path, gds_path = sys.argv[1:]
    errors = []
    try:
        abstract = read_abstract(lef_path)
        layer_map = read_layer_map(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map"))
        layout = kdb.Layout()
        layout.read(gds_path)
    except (LefError, OSError, KeyError, RuntimeError) as error:
        print(f"check_views_pins: FAIL cannot read the inputs: {error}")
        return 1
    if abs(layout.dbu - 0.001) > 1e-9:
        print(f"check_views_pins: FAIL GDS database unit {layout.dbu}, expected 0.001")
        return 1
    top = layout.top_cell()
    if top.name != abstract["name"]:
        errors.append(f"GDS top cell {top.name}, LEF MACRO {abstract['name']}")

    # pin shapes and labels of the top cell, by layer name
    shapes = collections.defaultdict(list)
    labels = collections.defaultdict(list)
    for layer, entry in layer_map.items():
        if "pin" not in entry or "label" not in entry:
            continue
        index = layout.find_layer(entry["number"], entry["pin"])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                    box = shape.bbox()
                    shapes[layer].append((box.left, box.bottom, box.right, box.top))
                elif not shape.is_text():
                    errors.append(f"{layer} pin shape that is no rectangle at {shape.bbox().to_dtype(layout.dbu)}")
        index = layout.find_layer(entry["number"], entry["label"])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels[layer].append((shape.text.string, point.x, point.y))

    def inside(box, x, y):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    # each LEF pin in the GDS
    matched_shapes = set()
    matched_labels = set()
    compared = 0
    for name, pin in sorted(abstract["pins"].items()):
        if not pin["rects"]:
            errors.append(f"LEF pin {name} has no shape")
            continue
        compared += 1
        labelled = False
        for layer, box in pin["rects"]:
            if layer not in layer_map or "pin" not in layer_map[layer]:
                errors.append(f"LEF pin {name} on {layer}, which has no GDS pin datatype")
                continue
            if box in shapes[layer]:
                matched_shapes.add((layer, box))
            else:
                near = [other for other in shapes[layer] if other[0] <= box[2] and box[0] <= other[2]
                        and other[1] <= box[3] and box[1] <= other[3]]
                errors.append(f"LEF pin {name} {layer} {tuple(value / 1000 for value in box)} has no equal GDS pin shape"
                              + (f" (overlaps {tuple(value / 1000 for value in near[0])})" if near else ""))
            for label in labels[layer]:
                if label[0] == name and inside(box, label[1], label[2]):
                    labelled = True
                    matched_labels.add((layer,) + label)
        if not labelled:
            found = [(layer, x / 1000, y / 1000) for layer in labels for text, x, y in labels[layer] if text == name]
            errors.append(f"LEF pin {name} has no GDS label of its name on its shapes"
                          + (f" (labels at {found})" if found else " (no label of that name in the GDS)"))

    # each GDS pin shape and label in the LEF
    for layer in sorted(shapes):
        for box in shapes[layer]:
            if (layer, box) not in matched_shapes:
                errors.append(f"GDS pin shape {layer} {tuple(value / 1000 for value in box)} is no LEF pin shape")
    for layer in sorted(labels):
        for label in labels[layer]:
            if (layer,) + label not in matched_labels:
                text, x, y = label
                owner = "no LEF pin of that name" if text not in abstract["pins"] else "outside its LEF pin shapes"
                errors.append(f"GDS label {text} on {layer} at ({x / 1000}, {y / 1000}): {owner}")

    shape_count = sum(len(boxes) for boxes in shapes.values())
    label_count = sum(len(texts) for texts in labels.values())
    print(f"check_views_pins: {compared} LEF pins against {shape_count} GDS pin shapes and {label_count} labels "
          f"on {' '.join(sorted(set(shapes) | set(labels)))}")
    for error in errors:
        print(f"check_views_pins: {error}")
    print(f"check_views_pins: {'FAIL' if errors else 'PASS'} {lef_path} against {gds_path}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
