#!/usr/bin/env python3
"""LEF abstract of the routed block"""

import argparse
import os
import re
import sys

TECH_LEF = "asap7_tech_1x_201209.lef"
BLOCKED_LAYERS = ["M%d" % index for index in range(1, 9)]
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4


def log(message):
    print("write_lef: %s" % message, flush=True)


def read_tech_lef(path):
    """Direction, width and spacing of each routing layer, in microns."""
    layers = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
                layers[layer] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer is None:
                continue
            elif words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif words[0] in ("WIDTH", "SPACING") and len(words) >= 3 and words[2] == ";":
                layers[layer].setdefault(words[0].lower(), float(words[1]))
    return layers


def unescape(name):
    return name.replace("\\", "")


def statements(handle, section):
    """Yield the statements of a DEF section, each as its list of words."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise SystemExit("write_lef: section %s does not end" % section)


def read_def(path):
    """Die, tracks, pins, routing blockages and clock nets of the DEF."""
    design = {"units": None, "die": None, "tracks": {}, "pins": [], "blockages": [], "clock_nets": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise SystemExit("write_lef: the die is not a rectangle: %s" % line.strip())
                design["die"] = tuple(numbers)
            elif words[0] == "TRACKS":
                layer = words[words.index("LAYER") + 1]
                design["tracks"].setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "PINS":
                for statement in statements(handle, "PINS"):
                    design["pins"].append(parse_pin(statement))
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle, "BLOCKAGES"):
                    numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                    if statement[1] == "LAYER" and "RECT" in statement and len(numbers) == 4:
                        design["blockages"].append((statement[2], tuple(numbers)))
            elif words[0] == "NETS":
                for statement in statements(handle, "NETS"):
                    if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                        design["clock_nets"].add(unescape(statement[1]))
    if design["units"] is None or design["die"] is None:
        raise SystemExit("write_lef: %s has no UNITS or DIEAREA" % path)
    return design


def parse_pin(words):
    pin = {"name": unescape(words[1]), "net": None, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    shapes = []
    origin = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            shapes.append((words[index + 1], tuple(numbers[:4])))
        elif word in ("PLACED", "FIXED"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            if words[index + 5] != "N":
                raise SystemExit("write_lef: pin %s has orientation %s, only N is read" % (
                    pin["name"], words[index + 5]))
        index += 1
    if origin is None:
        raise SystemExit("write_lef: pin %s is not placed" % pin["name"])
    pin["shapes"] = [(layer, (origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d))
                     for layer, (a, b, c, d) in shapes]
    return pin


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    box = pin["shapes"][0][1]
    if box[1] == y0:
        return "south"
    if box[0] == x0:
        return "west"
    if box[3] == y1:
        return "north"
    if box[2] == x1:
        return "east"
    return "inside"


def subtract(low, high, holes):
    """Pieces of [low, high] left outside the holes."""
    pieces = []
    position = low
    for hole_low, hole_high in sorted(holes):
        if hole_low > position:
            pieces.append((position, min(hole_low, high)))
        position = max(position, hole_high)
        if position >= high:
            break
    if position < high:
        pieces.append((position, high))
    return [(a, b) for a, b in pieces if b > a]


def complement(die, holes, slab_axis):
    """Rectangles that cover the die except the holes, cut into slabs along one axis."""
    x0, y0, x1, y1 = die
    if slab_axis == "y":
        flipped = [(b[1], b[0], b[3], b[2]) for b in holes]
        return [(b[1], b[0], b[3], b[2]) for b in complement((y0, x0, y1, x1), flipped, "x")]
    edges = sorted({x0, x1} | {min(max(b[0], x0), x1) for b in holes} | {min(max(b[2], x0), x1) for b in holes})
    rectangles = []
    previous = None
    for left, right in zip(edges, edges[1:]):
        spanning = [(b[1], b[3]) for b in holes if b[0] <= left and b[2] >= right]
        pieces = subtract(y0, y1, spanning)
        if previous is not None and previous[1] == pieces:
            previous[0][1] = right
            continue
        previous = ([left, right], pieces)
        rectangles.append(previous)
    return [(span[0], low, span[1], high) for span, pieces in rectangles for low, high in pieces]


def reserved_tracks(design, layers, layer, units):
    """Centres of the reserved tracks of a layer, checked against the flow's blockages."""
    axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
    if (layer, axis) not in design["tracks"]:
        raise SystemExit("write_lef: the DEF has no %s tracks on %s" % (axis, layer))
    start, count, step = design["tracks"][(layer, axis)]
    tracks = [start + index * step for index in range(0, count, RESERVED_EVERY)]
    x0, y0, x1, y1 = design["die"]
    half = round(layers[layer]["width"] * units) // 2
    blocked = set()
    for blockage_layer, (a, b, c, d) in design["blockages"]:
        if blockage_layer != layer:
            continue
        if axis == "Y" and a <= x0 and c >= x1 and d - b == 2 * half:
            blocked.add((b + d) // 2)
        elif axis == "X" and b <= y0 and d >= y1 and c - a == 2 * half:
            blocked.add((a + c) // 2)
        else:
            raise SystemExit("write_lef: %s blockage %s is not a reserved track" % (layer, (a, b, c, d)))
    if blocked != set(tracks):
        raise SystemExit("write_lef: %s blockages %d, reserved tracks %d, %d apart" % (
            layer, len(blocked), len(tracks), len(blocked ^ set(tracks))))
    return axis, tracks


def microns(value, units):
    return "%.3f" % (value / units)


def write_lef(design, layers, output):
    units = design["units"]
    die = design["die"]
    x0, y0, x1, y1 = die

    # Signal pins by edge, in order along it
    signal = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply = sorted((pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")),
                    key=lambda pin: (pin["use"] != "POWER", pin["name"]))
    edges = {"south": [], "west": [], "north": [], "east": [], "inside": []}
    for pin in signal:
        if len(pin["shapes"]) != 1:
            raise SystemExit("write_lef: pin %s has %d shapes, one is read" % (pin["name"], len(pin["shapes"])))
        edges[edge_of(pin, die)].append(pin)
    order = (sorted(edges["south"], key=lambda pin: pin["shapes"][0][1][0])
             + sorted(edges["west"], key=lambda pin: pin["shapes"][0][1][1])
             + sorted(edges["north"], key=lambda pin: pin["shapes"][0][1][0])
             + sorted(edges["east"], key=lambda pin: pin["shapes"][0][1][1])
             + sorted(edges["inside"], key=lambda pin: pin["name"]))
    log("%d signal pins: %s" % (len(signal), ", ".join(
        "%s %d" % (edge, len(pins)) for edge, pins in edges.items() if pins)))

    # Obstructions
    obstructions = {}
    for layer in BLOCKED_LAYERS:
        if layer in RESERVED_LAYERS:
            axis, tracks = reserved_tracks(design, layers, layer, units)
            reach = round((layers[layer]["width"] / 2 + layers[layer]["spacing"]) * units)
            if axis == "Y":
                holes = [(x0, track - reach, x1, track + reach) for track in tracks]
                obstructions[layer] = complement(die, holes, "x")
            else:
                holes = [(track - reach, y0, track + reach, y1) for track in tracks]
                obstructions[layer] = complement(die, holes, "y")
            log("%s: %d reserved tracks left open, %.3f um wide" % (layer, len(tracks), 2 * reach / units))
            continue
        keep_clear = []
        for pin in signal:
            pin_layer, (a, b, c, d) = pin["shapes"][0]
            if pin_layer == layer:
                space = round(layers[layer]["spacing"] * units)
                keep_clear.append((a - space, b - space, c + space, d + space))
        by_x = complement(die, keep_clear, "x")
        by_y = complement(die, keep_clear, "y")
        obstructions[layer] = by_x if len(by_x) <= len(by_y) else by_y
        if keep_clear:
            log("%s: obstructed but for %d pins and their spacing" % (layer, len(keep_clear)))

    with open(output, "w") as lef:
        lef.write("# Abstract of the mrc block, written by scripts/write_lef.py from the routed DEF.\n")
        lef.write("# Pins follow the south edge from the west, then the west edge from the south.\n")
        lef.write("# Every fourth M6 and M7 track, from the first of the kit's grid, is left open\n")
        lef.write("# across the block for the chip's own buses. The supply pins are the M9 straps.\n\n")
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        lef.write("MACRO mrc\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mrc 0 0 ;\n")
        lef.write("  SIZE %s BY %s ;\n" % (microns(x1 - x0, units), microns(y1 - y0, units)))
        for pin in order:
            use = "CLOCK" if pin["net"] in design["clock_nets"] else pin["use"]
            layer, box = pin["shapes"][0]
            lef.write("  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n    PORT\n" % (pin["name"], pin["direction"], use))
            lef.write("      LAYER %s ;\n        RECT %s ;\n    END\n  END %s\n" % (
                layer, " ".join(microns(value, units) for value in box), pin["name"]))
        for pin in supply:
            lef.write("  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n    PORT\n" % (
                pin["name"], pin["direction"], pin["use"]))
            previous = None
            for layer, box in sorted(pin["shapes"], key=lambda shape: (shape[0], shape[1])):
                if layer != previous:
                    lef.write("      LAYER %s ;\n" % layer)
                    previous = layer
                lef.write("        RECT %s ;\n" % " ".join(microns(value, units) for value in box))
            lef.write("    END\n  END %s\n" % pin["name"])
        lef.write("  OBS\n")
        for layer in BLOCKED_LAYERS:
            lef.write("    LAYER %s ;\n" % layer)
            for box in sorted(obstructions[layer]):
                lef.write("      RECT %s ;\n" % " ".join(microns(value, units) for value in box))
        lef.write("  END\nEND mrc\n\nEND LIBRARY\n")
    log("wrote %s: %d signal pins, %s, obstructions on %s" % (
        output, len(order), ", ".join("%s on %d straps" % (pin["name"], len(pin["shapes"])) for pin in supply),
        " to ".join((BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1]))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layers = read_tech_lef(os.path.join(args.platform, "lef", TECH_LEF))
    for layer in BLOCKED_LAYERS:
        if "direction" not in layers.get(layer, {}):
            raise SystemExit("write_lef: the technology LEF gives %s no direction" % layer)
    log("reading %s" % args.def_file)
    design = read_def(args.def_file)
    write_lef(design, layers, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
