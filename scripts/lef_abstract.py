"""Readers shared by the view checks. Coordinates are integers in database
units (nm), so that edges and positions compare exactly."""

import re

DBU = 1000


class LefError(Exception):
    pass


def to_dbu(text):
    return int(round(float(text) * DBU))


def read_abstract(path):
    """The first MACRO of a LEF: its size, pins and obstructions.

    Every statement that the abstract writer uses is read, and any other line
    raises LefError, so that nothing in the file goes unchecked."""
    macro = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"

            if section is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
                    continue
                if keyword == "UNITS" or line == "END UNITS":
                    continue
                if keyword == "MACRO":
                    if macro is not None:
                        raise LefError(f"{where}: second MACRO {words[1]}")
                    macro = {"name": words[1], "class": None, "size": None}
                    section = "macro"
                    continue
                if line == "END LIBRARY":
                    break
                raise LefError(f"{where}: unexpected line: {line}")

            if section == "macro":
                if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    continue
                if keyword == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif keyword == "SIZE":
                    macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "rects": []}
                    if pin["name"] in pins:
                        raise LefError(f"{where}: pin {pin['name']} twice")
                    pins[pin["name"]] = pin
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                    section = "done"
                else:
                    raise LefError(f"{where}: unexpected line in MACRO: {line}")
                continue

            if section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "SHAPE":
                    continue
                elif keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                    section = "macro"
                else:
                    raise LefError(f"{where}: unexpected line in PIN {pin['name']}: {line}")
                continue

            if section in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise LefError(f"{where}: RECT before LAYER")
                    if len(words) != 5:
                        raise LefError(f"{where}: unexpected RECT: {line}")
                    box = tuple(to_dbu(value) for value in words[1:5])
                    if section == "port":
                        pin["rects"].append((layer, box))
                    else:
                        obstructions.append((layer, box))
                elif keyword == "END" and len(words) == 1:
                    section = "pin" if section == "port" else "macro"
                else:
                    raise LefError(f"{where}: unexpected line: {line}")
                continue

            if section == "done":
                if line == "END LIBRARY":
                    break
                raise LefError(f"{where}: unexpected line after the MACRO: {line}")

    if macro is None or section != "done":
        raise LefError(f"{path}: no complete MACRO")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def read_layer_map(path):
    """GDS layer and datatypes of each routing layer from the platform's map:
    {name: {"number": n, "drawn": {datatypes}, "pin": d, "label": d}}."""
    layers = {}
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 4:
                continue
            name, kinds, number, datatype = words
            if name == "NAME":
                name = kinds.split("/")[0]
                entry = layers.setdefault(name, {"number": int(number), "drawn": set()})
                entry["label"] = int(datatype)
                continue
            entry = layers.setdefault(name, {"number": int(number), "drawn": set()})
            if int(number) != entry["number"]:
                raise LefError(f"{path}: {name} on two GDS layers")
            kinds = kinds.split(",")
            if "LEFOBS" in kinds:
                continue
            entry["drawn"].add(int(datatype))
            if kinds == ["PIN", "LEFPIN"]:
                entry["pin"] = int(datatype)
    return layers


def read_ports(netlist):
    """{port bit: direction} from the module header of a flat netlist."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(netlist) as handle:
        for raw in handle:
            if re.match(r"^\s*(wire|assign|endmodule)\b", raw):
                break
            match = declaration.match(raw)
            if not match:
                continue
            direction, high, low, name = match.groups()
            direction = direction.upper()
            if high is None:
                ports[name] = direction
            else:
                high, low = int(high), int(low)
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
    if not ports:
        raise LefError(f"{netlist}: no ports read")
    return ports
