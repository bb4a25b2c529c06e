#!/usr/bin/env python3
"""LEF abstract against the routed DEF and the specification's pin order"""

import argparse
import bisect
import os
import re
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SOUTH_ORDER, bits  # noqa: E402
import check_routed  # noqa: E402

GENERATOR = "scripts/write_lef.py"
MACRO = "mrc"
CLOSED_LAYERS = ["M%d" % index for index in range(1, 6)] + ["M8"]
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
SUPPLY_LAYER = "M9"

# West edge, ascending from the south
WEST_ORDER = (bits("scan_in", 16) + bits("scan_out", 16) + ["scan_en", "scan_mode"]
              + ["core_rst_n", "core_clk", "ahb_hclk", "ahb_hresetn"]
              + ["ahb_hsel"] + bits("ahb_haddr", 12) + bits("ahb_htrans", 2) + ["ahb_hwrite"]
              + bits("ahb_hsize", 3) + bits("ahb_hwdata", 32) + ["ahb_hready"]
              + bits("ahb_hrdata", 32) + ["ahb_hreadyout", "ahb_hresp"])


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s  %-28s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def log(message):
    print("check_lef: %s" % message, flush=True)


def nm(text):
    return int(round(float(text) * 1000))


def read_lef(path):
    """Header comments, macro attributes, pins in file order and obstructions."""
    lef = {"comments": [], "macro": None, "class": None, "origin": None, "size": None,
           "pins": [], "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                lef["comments"].append(line[1:].strip())
                continue
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                lef["macro"] = words[1]
            elif lef["macro"] is None:
                continue
            elif pin is None and not in_obstructions:
                if words[0] == "CLASS":
                    lef["class"] = words[1]
                elif words[0] == "ORIGIN":
                    lef["origin"] = (nm(words[1]), nm(words[2]))
                elif words[0] == "SIZE":
                    lef["size"] = (nm(words[1]), nm(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                elif words[0] == "OBS":
                    in_obstructions = True
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pin["shapes"].append((layer, tuple(nm(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    lef["pins"].append(pin)
                    pin = None
            else:
                if words[0] == "LAYER":
                    layer = words[1]
                    lef["obstructions"].setdefault(layer, [])
                elif words[0] == "RECT":
                    lef["obstructions"][layer].append(tuple(nm(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 1:
                    in_obstructions = False
    return lef


def read_def(platform, def_file):
    """The routed DEF as the routed-database report reads it, with die, blockages and pin details."""
    layers, masters, design, vias, lines = check_routed.load(SimpleNamespace(platform=platform, def_file=def_file))
    design["die"] = None
    design["blockages"] = []
    design["pin_details"] = {}
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(numbers[:4]) if len(numbers) == 4 else None
        elif line.startswith("BLOCKAGES"):
            for _, words in check_routed.statements(lines, index + 1, "BLOCKAGES"):
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if words[1] == "LAYER" and "RECT" in words:
                    design["blockages"].append((words[2], tuple(numbers[:4])))
            break
    for _, words in check_routed.statements(lines, design["sections"]["PINS"] + 1, "PINS"):
        details = {"direction": None, "use": "SIGNAL"}
        for position, word in enumerate(words[:-1]):
            if word in ("DIRECTION", "USE"):
                details[word.lower()] = words[position + 1]
        design["pin_details"][words[1]] = details
    return layers, design, vias, lines


def uncovered(rectangles, box):
    """Parts of box that no rectangle covers, as boxes cut along x."""
    x0, y0, x1, y1 = box
    edges = sorted({x0, x1} | {min(max(r[0], x0), x1) for r in rectangles}
                   | {min(max(r[2], x0), x1) for r in rectangles})
    found = []
    for left, right in zip(edges, edges[1:]):
        if right <= left:
            continue
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        position = y0
        for low, high in spans:
            if low > position:
                found.append((left, position, right, min(low, y1)))
            position = max(position, high)
            if position >= y1:
                break
        if position < y1:
            found.append((left, position, right, y1))
    return [item for item in found if item[3] > item[1]]


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and box[2] <= other[2] and box[3] <= other[3]


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def side(box, die):
    x0, y0, x1, y1 = die
    if box[1] == y0:
        return "south"
    if box[0] == x0:
        return "west"
    if box[3] == y1:
        return "north"
    if box[2] == x1:
        return "east"
    return "inside"


def check_pins(checks, lef, design):
    die = design["die"]
    lef_signal = [pin for pin in lef["pins"] if pin["use"] not in ("POWER", "GROUND")]
    def_signal = {name: shapes for name, shapes in design["pins"].items()
                  if design["pin_details"][name]["use"] not in ("POWER", "GROUND")}
    specified = set(SOUTH_ORDER) | set(WEST_ORDER)
    names = [pin["name"] for pin in lef_signal]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    wrong_direction = [pin["name"] for pin in lef_signal if pin["name"] in def_signal
                       and pin["direction"] != design["pin_details"][pin["name"]]["direction"]]
    ok = set(names) == set(def_signal) == specified and not duplicates and not wrong_direction
    checks.report("pin names", ok,
                  "%d signal pins, as in the DEF and the specification, directions as in the DEF" % len(names)
                  if ok else "LEF lacks %s, DEF lacks %s, specification lacks %s, twice %s, direction %s" % (
                      sorted(specified - set(names))[:3], sorted(set(names) - set(def_signal))[:3],
                      sorted(set(names) - specified)[:3], duplicates[:3], wrong_direction[:3]))

    # Sides
    sides = {}
    for pin in lef_signal:
        boxes = [box for _, box in pin["shapes"]]
        sides[pin["name"]] = side(boxes[0], die) if len(boxes) == 1 else "%d shapes" % len(boxes)
    misplaced = [name for name in names if sides[name] != ("south" if name in SOUTH_ORDER else "west")]
    counts = {}
    for value in sides.values():
        counts[value] = counts.get(value, 0) + 1
    checks.report("pin sides", not misplaced and counts.get("south") == len(SOUTH_ORDER)
                  and counts.get("west") == len(WEST_ORDER),
                  ", ".join("%s %d" % item for item in sorted(counts.items()))
                  + ("; off their side: %s" % ", ".join("%s (%s)" % (name, sides[name]) for name in misplaced[:3])
                     if misplaced else ""))

    # Order in the file and along the edge
    for edge, expected, axis in (("south", SOUTH_ORDER, 0), ("west", WEST_ORDER, 1)):
        listed = [pin for pin in lef_signal if pin["name"] in expected]
        order = [pin["name"] for pin in listed]
        along = [pin["shapes"][0][1][axis] for pin in listed if pin["shapes"]]
        ascending = len(along) == len(listed) and all(a < b for a, b in zip(along, along[1:]))
        first = next((index for index, (got, want) in enumerate(zip(order, expected)) if got != want), None)
        ok = order == expected and ascending
        if ok:
            detail = "%d pins, %s to %s, listed and placed %s" % (
                len(order), order[0], order[-1], "from the west" if edge == "south" else "from the south")
        elif first is not None or len(order) != len(expected):
            detail = "position %s lists %s, the specification has %s" % (
                first, order[first] if first is not None else "-", expected[first] if first is not None else "-")
        else:
            wrong = next(index for index, (a, b) in enumerate(zip(along, along[1:])) if a >= b)
            detail = "%s lies at or before %s along the edge" % (order[wrong + 1], order[wrong])
        checks.report("%s pin order" % edge, ok, detail)

    # Positions and layers
    moved = []
    for pin in lef_signal:
        if pin["name"] in def_signal and sorted(pin["shapes"]) != sorted(def_signal[pin["name"]]):
            moved.append(pin["name"])
    layers = sorted({layer for pin in lef_signal for layer, _ in pin["shapes"]})
    checks.report("pin positions", not moved and lef_signal,
                  "every pin at its DEF shape, on %s" % " and ".join(layers) if not moved
                  else "%d pins differ from the DEF, first %s" % (len(moved), moved[0]))

    # Supply pins
    faults = []
    straps = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins = [pin for pin in lef["pins"] if pin["name"] == name]
        if len(pins) != 1:
            faults.append("%s %d times" % (name, len(pins)))
            continue
        pin = pins[0]
        if pin["use"] != use:
            faults.append("%s USE %s" % (name, pin["use"]))
        if sorted(pin["shapes"]) != sorted(design["pins"].get(name, [])):
            faults.append("%s shapes differ from the DEF" % name)
        if {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append("%s not on %s alone" % (name, SUPPLY_LAYER))
        centres = sorted((box[0] + box[2]) // 2 for _, box in pin["shapes"])
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        widths = sorted({box[2] - box[0] for _, box in pin["shapes"]})
        straps.append("%s %d straps %s um wide from x %.3f every %s um" % (
            name, len(centres), "/".join("%.3f" % (w / 1000) for w in widths), centres[0] / 1000 if centres else 0,
            "/".join("%.3f" % (s / 1000) for s in steps)))
    checks.report("supply pins", not faults, "; ".join(faults) if faults else ", ".join(straps))


def reserved_tracks(design, layers, layer):
    axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
    grids = [entry for entry in design["tracks"][layer] if entry[0] == axis]
    if not grids:
        return axis, None
    _, start, count, step = grids[0]
    return axis, [start + index * step for index in range(0, count, RESERVED_EVERY)]


def tech_spacing(platform, layer):
    """The plain SPACING of a routing layer in the technology LEF, in nm."""
    current = None
    with open(os.path.join(platform, "lef", check_routed.TECH_LEF)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                current = words[1]
            elif current == layer and len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
                return nm(words[1])
    raise SystemExit("check_lef: no SPACING for %s in the technology LEF" % layer)


def check_obstructions(checks, lef, design, layers, vias, lines, platform):
    die = design["die"]
    obstructions = lef["obstructions"]
    openings = {}

    # Reserved tracks, open across the block and nowhere else
    for layer in RESERVED_LAYERS:
        axis, tracks = reserved_tracks(design, layers, layer)
        if not tracks:
            checks.report("%s reserved tracks open" % layer, False, "the DEF has no %s tracks on %s" % (axis, layer))
            continue
        half = layers[layer]["width"] // 2
        reach = half + tech_spacing(platform, layer)
        if axis == "Y":
            expected = [(die[0], max(die[1], t - reach), die[2], min(die[3], t + reach)) for t in tracks]
        else:
            expected = [(max(die[0], t - reach), die[1], min(die[2], t + reach), die[3]) for t in tracks]
        openings[layer] = (axis, expected)
        flow = set()
        for blockage_layer, box in design["blockages"]:
            if blockage_layer == layer:
                flow.add((box[1] + box[3]) // 2 if axis == "Y" else (box[0] + box[2]) // 2)
        rectangles = obstructions.get(layer, [])
        closed = [index for index, box in enumerate(expected) if any(overlaps(box, r) for r in rectangles)]
        ok = not closed and flow == set(tracks) and rectangles
        detail = "%d of %d tracks open, %.3f um wide, first at %.3f um, every %.3f um" % (
            len(tracks) - len(closed), len(tracks), 2 * reach / 1000, tracks[0] / 1000,
            (tracks[1] - tracks[0]) / 1000 if len(tracks) > 1 else 0)
        if closed:
            detail += "; track at %.3f um obstructed" % (tracks[closed[0]] / 1000)
        if flow != set(tracks):
            detail += "; the flow blocked %d tracks, %d of them not reserved" % (len(flow), len(flow - set(tracks)))
        checks.report("%s reserved tracks open" % layer, ok, detail)

        lows = [box[1] if axis == "Y" else box[0] for box in expected]
        strays = []
        for box in uncovered(rectangles, die):
            index = bisect.bisect_right(lows, box[1] if axis == "Y" else box[0]) - 1
            if index < 0 or not inside(box, expected[index]):
                strays.append(box)
        checks.report("%s open nowhere else" % layer, not strays and rectangles,
                      "%d obstructions cover the rest of the block" % len(rectangles) if not strays
                      else "%d open places off the reserved tracks, first %.3f %.3f %.3f %.3f" % (
                          len(strays), *(value / 1000 for value in strays[0])))

    # Other layers, closed but at the pins
    faults = []
    for layer in CLOSED_LAYERS:
        rectangles = obstructions.get(layer, [])
        space = tech_spacing(platform, layer) if any(
            shape_layer == layer for pin in lef["pins"] for shape_layer, _ in pin["shapes"]) else 0
        clear = [(box[0] - space, box[1] - space, box[2] + space, box[3] + space)
                 for pin in lef["pins"] for shape_layer, box in pin["shapes"] if shape_layer == layer]
        for box in uncovered(rectangles, die):
            if not any(inside(box, other) for other in clear):
                faults.append((layer, box))
    extra = sorted(set(obstructions) - set(CLOSED_LAYERS) - set(RESERVED_LAYERS))
    checks.report("other layers closed", not faults and not extra,
                  "%s obstructed over the block but at their pins" % ", ".join(CLOSED_LAYERS) if not faults and not extra
                  else "obstructions on %s; %d open places, first on %s at %s" % (
                      extra, len(faults), faults[0][0] if faults else "-",
                      " ".join("%.3f" % (v / 1000) for v in faults[0][1]) if faults else "-"))

    # Openings free of the block's own metal
    def layer_width(layer, taper, rule=None):
        if rule and not taper and layer in design["ndr"].get(rule, {}):
            return design["ndr"][rule][layer]
        return layers.get(layer, {}).get("width", 0)

    lows = {layer: [box[1] if axis == "Y" else box[0] for box in expected]
            for layer, (axis, expected) in openings.items()}
    checked = 0
    hits = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for name, _, _, ndr, words, _ in check_routed.nets_section(lines, design, section):
            for layer, box, _, _ in check_routed.route_shapes(words, lambda l, t: layer_width(l, t, ndr), vias, special):
                if layer not in openings:
                    continue
                checked += 1
                axis, expected = openings[layer]
                high = box[3] if axis == "Y" else box[2]
                index = bisect.bisect_left(lows[layer], high) - 1
                if index >= 0 and overlaps(box, expected[index]):
                    hits.append((name, layer, box))
    checks.report("openings free of metal", checked > 0 and not hits,
                  "%d M6/M7 shapes of the layout, none in an opening" % checked if not hits
                  else "%d shapes in openings, first %s on %s at %.3f %.3f" % (
                      len(hits), hits[0][0], hits[0][1], hits[0][2][0] / 1000, hits[0][2][1] / 1000))


def make_bad_lef(source, target):
    """Copy a LEF with the first two figure bits swapped, one reserved M7 track closed,
    a gap cut into an M6 obstruction and the outline made taller."""
    with open(source) as handle:
        text = handle.read()

    # Swap the first two south pins
    rects = {}
    for name in ("fig_data[0]", "fig_data[1]"):
        match = re.search(r"PIN %s\n(?:.*\n)*?\s+RECT ([^;]*);" % re.escape(name), text)
        if not match:
            raise SystemExit("check_lef: no pin %s in %s" % (name, source))
        rects[name] = match
    first, second = rects["fig_data[0]"], rects["fig_data[1]"]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])

    # Close the reserved M7 track nearest the middle of the block
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    m7 = text[text.index("    LAYER M7 ;"):text.index("    LAYER M8 ;")]
    spans = sorted(tuple(float(value) for value in line.split()[1:4:2])
                   for line in m7.splitlines() if line.strip().startswith("RECT"))
    index = next(index for index, span in enumerate(spans) if span[1] > width / 2)
    gap = (spans[index][1] + spans[index + 1][0]) / 2
    closing = "      RECT %.3f 0.000 %.3f %.3f ;\n" % (spans[index][1], spans[index + 1][0], height)
    text = text.replace("    LAYER M8 ;", closing + "    LAYER M8 ;", 1)

    # Cut a 1 um gap into the M6 obstruction nearest the middle of the block
    m6_start = text.index("    LAYER M6 ;")
    m6 = text[m6_start:text.index("    LAYER M7 ;")]
    lines = [line for line in m6.splitlines() if line.strip().startswith("RECT")]
    line = min(lines, key=lambda item: abs(float(item.split()[2]) - height / 2))
    x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
    middle = (x0 + x1) / 2
    split = "      RECT %.3f %.3f %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;" % (
        x0, y0, middle - 0.5, y1, middle + 0.5, y0, x1, y1)
    text = text[:m6_start] + m6.replace(line, split, 1) + text[m6_start + len(m6):]

    # Make the outline taller
    text = text.replace(size.group(0), "SIZE %s BY %.3f ;" % (size.group(1), height + 1.0), 1)
    with open(target, "w") as handle:
        handle.write(text)
    log("wrote %s: fig_data[0] and fig_data[1] swapped, M7 closed at %.3f um, M6 cut open at %.3f %.3f um, "
        "outline %.3f um tall" % (target, gap, middle, (y0 + y1) / 2, height + 1.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="LEF abstract to check")
    parser.add_argument("--def", dest="def_file", help="routed DEF it was written from")
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    parser.add_argument("--make-bad-lef", nargs=2, metavar=("IN", "OUT"),
                        help="write a damaged copy of IN for the self-test")
    args = parser.parse_args()
    if args.make_bad_lef:
        make_bad_lef(*args.make_bad_lef)
        return 0
    if not args.lef or not args.def_file:
        parser.error("--lef and --def are required")

    checks = Checks()
    for path in (args.lef, args.def_file):
        if not os.path.isfile(path):
            checks.report("inputs", False, "%s is missing" % path)
            print("%d passed, %d failed" % (checks.passed, checks.failed))
            return 1

    log("reading %s" % args.lef)
    lef = read_lef(args.lef)
    log("reading %s" % args.def_file)
    layers, design, vias, lines = read_def(args.platform, args.def_file)
    die = design["die"]

    checks.report("generator", any(GENERATOR in comment for comment in lef["comments"][:3]),
                  "the header names %s" % GENERATOR)
    size = (die[2] - die[0], die[3] - die[1]) if die else None
    ok = (lef["macro"] == MACRO and lef["class"] == "BLOCK" and lef["origin"] == (0, 0)
          and die is not None and die[:2] == (0, 0) and lef["size"] == size)
    checks.report("outline", ok, "MACRO %s CLASS %s ORIGIN %s SIZE %s, DEF die %s" % (
        lef["macro"], lef["class"], lef["origin"], lef["size"], size))
    if die is None:
        print("%d passed, %d failed" % (checks.passed, checks.failed))
        return 1

    log("checking pins")
    check_pins(checks, lef, design)
    log("checking obstructions and reserved tracks")
    check_obstructions(checks, lef, design, layers, vias, lines, args.platform)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
