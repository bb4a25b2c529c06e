#!/usr/bin/env python3
"""Manufacturability report of the routed block."""

import argparse
import os
import re
import sys
from collections import defaultdict

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
MACRO_LEFS = ["fakeram7_64x256.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
CLOCK_PORTS = ("core_clk", "ahb_hclk")
TRUNK_LAYERS = ("M6", "M7")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
PADDED_PIN_COUNT = 5
# A piece of trunk wire below M6 is pin access when it reaches a pin of the net and
# stays within this distance of that pin's cell; the routed block's own pieces stay
# within 0.2 um.
ACCESS_UM = 1.0
ROUTING_LAYERS = ["M%d" % index for index in range(1, 10)]
CUT_BELOW = {"V%d" % index: "M%d" % index for index in range(1, 9)}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def log(message):
    print("check_routed: %s" % message, flush=True)


def read_tech_lef(path, units):
    """Layer widths and directions, and the metal shapes of the fixed vias."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"width": 0, "direction": None}
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = None if words[1] == layer else layer
                via = None if words[1] == via else via
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                vias[via].append((via_layer, tuple(int(round(v * units)) for v in values)))
            elif layer is not None and words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer is not None and re.match(r"^\s*WIDTH\s+[\d.]+\s*;", line):
                layers[layer]["width"] = int(round(float(words[1]) * units))
    return layers, vias


def read_cell_lef(path, masters, units):
    """Each macro's class, size and signal pins (clock included, supplies not)."""
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0, "height": 0, "signal_pins": 0, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name]["width"] = int(round(float(words[1]) * units))
                masters[name]["height"] = int(round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                pins = masters[name]["pins"].values()
                masters[name]["signal_pins"] = sum(1 for use in pins if use not in ("POWER", "GROUND"))
                name = None


def statements(lines, start, end_word):
    """Yield the statements of a DEF section, each as its list of words."""
    words = []
    index = start
    while index < len(lines):
        line = lines[index]
        index += 1
        stripped = line.strip()
        if stripped.startswith("END " + end_word):
            break
        if not stripped:
            continue
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield index, words
            words = []


def box_of_via(rule, origin):
    """Metal shapes of a via placed at origin, as (layer, box)."""
    x, y = origin
    return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in rule]


def generated_via(words):
    """Metal shapes of a DEF via given by a via rule."""
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "RECT" in fields or "VIARULE" not in fields:
        return None
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom, _, top = fields["LAYERS"]
    enclosure = [int(value) for value in fields["ENCLOSURE"]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_w = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_h = (rows * cut_y + (rows - 1) * space_y) / 2.0
    shapes = []
    for layer, enc_x, enc_y, off_x, off_y in (
            (bottom, enclosure[0], enclosure[1], offsets[0], offsets[1]),
            (top, enclosure[2], enclosure[3], offsets[2], offsets[3])):
        cx = origin_x + off_x
        cy = origin_y + off_y
        shapes.append((layer, (int(cx - half_w - enc_x), int(cy - half_h - enc_y),
                               int(cx + half_w + enc_x), int(cy + half_h + enc_y))))
    return shapes


def parse_def_header(lines):
    """Units, tracks, rows, vias, components and pins of the DEF."""
    design = {"units": 1000, "tracks": defaultdict(list), "vias": {}, "components": {},
              "pins": {}, "sections": {}, "ndr": {}}
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words:
            index += 1
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "TRACKS":
            design["tracks"][words[-2]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
        elif keyword in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            design["sections"][keyword] = index
            end = index + 1
            while not lines[end].startswith("END " + keyword):
                end += 1
            design["sections"][keyword + "_END"] = end
            index = end
        index += 1
    return design


def read_def_sections(design, lines):
    sections = design["sections"]
    if "VIAS" in sections:
        for _, words in statements(lines, sections["VIAS"] + 1, "VIAS"):
            name = words[1]
            shapes = generated_via(words)
            if shapes is None:
                shapes = []
                for position, word in enumerate(words):
                    if word == "RECT":
                        layer = words[position + 1]
                        numbers = [int(w) for w in words[position + 2:position + 10] if re.match(r"^-?\d+$", w)]
                        shapes.append((layer, tuple(numbers[:4])))
            design["vias"][name] = shapes
    if "NONDEFAULTRULES" in sections:
        for _, words in statements(lines, sections["NONDEFAULTRULES"] + 1, "NONDEFAULTRULES"):
            rule = words[1]
            design["ndr"][rule] = {}
            for position, word in enumerate(words):
                if word == "LAYER" and words[position + 2] == "WIDTH":
                    design["ndr"][rule][words[position + 1]] = int(words[position + 3])
    for line_number, words in statements(lines, sections["COMPONENTS"] + 1, "COMPONENTS"):
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[position + 2]), int(words[position + 3]))
                orient = words[position + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient,
                                      "line": line_number - 1}
    for _, words in statements(lines, sections["PINS"] + 1, "PINS"):
        name = words[1]
        shapes = []
        location = (0, 0)
        for position, word in enumerate(words):
            if word == "LAYER":
                layer = words[position + 1]
                numbers = [int(w) for w in words[position + 2:position + 10] if re.match(r"^-?\d+$", w)]
                shapes.append((layer, tuple(numbers[:4])))
            if word in ("PLACED", "FIXED"):
                location = (int(words[position + 2]), int(words[position + 3]))
        design["pins"][name] = [(layer, (location[0] + a, location[1] + b, location[0] + c, location[1] + d))
                                for layer, (a, b, c, d) in shapes]


def instance_box(component, masters):
    master = masters[component["master"]]
    x, y = component["location"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def route_shapes(words, layer_width, via_shapes, special):
    """Yield (layer, box, length, is_via) for each wire, via and patch of a net's routing."""
    layer = None
    width = 0
    previous = None
    count = len(words)
    index = count
    for position in range(count - 1):
        if words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
            index = position + 1
            break
    while index < count:
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            index += 2
            width = layer_width(layer, False)
            previous = None
            if special and index < count and re.match(r"^\d+$", words[index]):
                width = int(words[index])
                index += 1
            continue
        if word == "TAPER":
            width = layer_width(layer, True)
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if previous is not None:
                half = width // 2
                x1, x2 = sorted((previous[0], x))
                y1, y2 = sorted((previous[1], y))
                if y1 == y2:
                    box = (x1 - extension, y1 - half, x2 + extension, y1 + half)
                else:
                    box = (x1 - half, y1 - extension, x1 + half, y2 + extension)
                yield layer, box, (x2 - x1) + (y2 - y1), False
            previous = (x, y)
            index = end + 1
            continue
        if word == "RECT" and previous is not None and words[index + 1] == "(":
            end = words.index(")", index + 1)
            a, b, c, d = (int(value) for value in words[index + 2:end])
            yield layer, (previous[0] + a, previous[1] + b, previous[0] + c, previous[1] + d), 0, False
            index = end + 1
            continue
        if word in via_shapes and previous is not None:
            for via_layer, box in box_of_via(via_shapes[word], previous):
                yield via_layer, box, 0, True
            index += 1
            continue
        index += 1


def nets_section(lines, design, section):
    """Yield (name, connections, use, ndr, routing words, first line) for each net."""
    start = design["sections"][section] + 1
    for line_number, words in statements(lines, start, section):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        use = None
        ndr = None
        for position in range(index, len(words) - 1):
            if words[position] == "USE":
                use = words[position + 1]
            elif words[position] == "NONDEFAULTRULE":
                ndr = words[position + 1]
            elif words[position] == "ROUTED":
                break
        yield name, connections, use, ndr, words, line_number


def load(args):
    platform = args.platform
    units = 1000
    masters = {}
    layers, lef_vias = read_tech_lef(os.path.join(platform, "lef", TECH_LEF), units)
    for name in CELL_LEFS + MACRO_LEFS:
        read_cell_lef(os.path.join(platform, "lef", name), masters, units)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    design = parse_def_header(lines)
    if design["units"] != units:
        raise SystemExit("check_routed: the DEF has %d units a micron, the script reads %d" % (design["units"], units))
    read_def_sections(design, lines)
    vias = dict(lef_vias)
    vias.update(design["vias"])
    log("%d components, %d pins, %d vias read from %s" % (
        len(design["components"]), len(design["pins"]), len(vias), args.def_file))
    return layers, masters, design, vias, lines


def clock_trunk(design, masters, lines, port):
    """Names of a clock port's nets that reach no register or macro clock pin."""
    loads = {}
    drivers = {}
    for name, connections, _, _, _, _ in nets_section(lines, design, "NETS"):
        loads[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if (pin == "Y" and re.match(r"^(BUF|INV|HB)", master)) or (pin == "GCLK" and master.startswith("ICG")):
                drivers[instance] = name
    root = None
    for name, connections in loads.items():
        if ("PIN", port) in connections:
            root = name
    if root is None:
        return root, {}
    trunk = {}
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reaches_sink = False
        children = []
        for instance, pin in loads[net]:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if pin == "A" and re.match(r"^(BUF|INV|HB)", master) and instance in drivers:
                children.append(drivers[instance])
            elif pin == "CLK" and master.startswith("ICG") and instance in drivers:
                children.append(drivers[instance])
            elif masters.get(master, {}).get("pins", {}).get(pin) == "CLOCK" or pin == "clk":
                reaches_sink = True
        if not reaches_sink:
            trunk[net] = loads[net]
        pending.extend(children)
    return root, trunk


def touches(box, other):
    return box[0] <= other[2] and box[2] >= other[0] and box[1] <= other[3] and box[3] >= other[1]


def low_components(shapes):
    """Group a net's shapes below the trunk layers into pieces of connected metal."""
    parent = list(range(len(shapes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(shapes)):
        layer_a, box_a = shapes[first][0], shapes[first][1]
        for second in range(first + 1, len(shapes)):
            layer_b, box_b = shapes[second][0], shapes[second][1]
            linked = layer_a == layer_b
            if not linked and layer_a.startswith("V") != layer_b.startswith("V"):
                cut, metal = (layer_a, layer_b) if layer_a.startswith("V") else (layer_b, layer_a)
                linked = metal in (CUT_BELOW[cut], "M%d" % (int(cut[1:]) + 1))
            if linked and touches(box_a, box_b):
                parent[find(first)] = find(second)
    groups = defaultdict(list)
    for item in range(len(shapes)):
        groups[find(item)].append(shapes[item])
    return list(groups.values())


def reach(box, pins):
    """How far a shape reaches beyond the nearest of the given pin boxes."""
    return min(max(pin[0] - box[0], box[2] - pin[2], pin[1] - box[1], box[3] - pin[3], 0) for pin in pins)


def check_trunk(checks, layers, masters, design, vias, lines, port):
    """A clock's trunk wire must be on M6/M7; below them only pieces that reach a pin of
    the net and stay within ACCESS_UM of its cell, which are its pin access, are allowed."""
    check = "%s trunk layers" % port
    root, trunk = clock_trunk(design, masters, lines, port)
    if root is None or not trunk:
        checks.report(check, False, "no trunk nets found from port %s" % port)
        return
    reach_limit = ACCESS_UM * design["units"]
    low_layers = set("M%d" % index for index in range(1, int(TRUNK_LAYERS[0][1:])))
    low_cuts = set("V%d" % index for index in range(1, int(TRUNK_LAYERS[0][1:]) - 1))

    def layer_width(layer, taper, rule=None):
        if rule and not taper and layer in design["ndr"].get(rule, {}):
            return design["ndr"][rule][layer]
        return layers.get(layer, {}).get("width", 0)

    lengths = defaultdict(int)
    access = 0
    strays = []
    routed = 0
    for name, connections, _, ndr, words, _ in nets_section(lines, design, "NETS"):
        if name not in trunk:
            continue
        pins = []
        for instance, pin in connections:
            if instance == "PIN":
                pins.extend(box for _, box in design["pins"].get(pin, []))
            else:
                pins.append(instance_box(design["components"][instance], masters))
        if "ROUTED" in words:
            routed += 1
        low = []
        for layer, box, length, _ in route_shapes(words, lambda l, t: layer_width(l, t, ndr), vias, False):
            lengths[layer] += length
            if layer in low_layers or layer in low_cuts:
                low.append((layer, box, length))
            elif layer in ROUTING_LAYERS and layer not in TRUNK_LAYERS:
                strays.append((name, layer, box, length))
        for piece in low_components(low):
            metal = [(layer, box) for layer, box, _ in piece if layer in low_layers]
            touched = [pin for pin in pins if any(touches(box, pin) for _, box in metal)]
            if touched and max(reach(box, touched) for _, box in metal) <= reach_limit:
                access += 1
            elif metal:
                layer, box = metal[0]
                strays.append((name, layer, box, sum(length for _, _, length in piece)))
    total = sum(lengths.values())
    on_trunk = sum(lengths[layer] for layer in TRUNK_LAYERS)
    detail = "%d trunk nets of %s, %d routed, %.1f um of wire, %.2f %% on M6/M7, %d pin-access pieces" % (
        len(trunk), port, routed, total / 1000.0, 100.0 * on_trunk / max(total, 1), access)
    if strays:
        name, layer, box, length = strays[0]
        detail += "; %d pieces (%.1f um) off M6/M7 that are no pin access, first on %s of %s at (%.2f, %.2f)" % (
            len(strays), sum(item[3] for item in strays) / 1000.0, layer, name, box[0] / 1000.0, box[1] / 1000.0)
    checks.report(check, routed == len(trunk) and not strays, detail)


def check_padding(checks, masters, design):
    site = 54
    padded = {name for name, master in masters.items()
              if master["class"] == "CORE" and master["signal_pins"] >= PADDED_PIN_COUNT}
    rows = defaultdict(list)
    for name, component in design["components"].items():
        if component["location"] is None:
            continue
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        box = instance_box(component, masters)
        if master["class"].startswith("BLOCK"):
            for y in range(box[1], box[3], 270):
                rows[y].append((box[0], box[2], name, False))
            continue
        rows[box[1]].append((box[0], box[2], name, component["master"] in padded))
    checked = 0
    faults = []
    for y, cells in rows.items():
        cells.sort()
        for position, (x1, x2, name, is_padded) in enumerate(cells):
            if not is_padded:
                continue
            checked += 1
            left = cells[position - 1][1] if position > 0 else None
            right = cells[position + 1][0] if position + 1 < len(cells) else None
            if (left is not None and left > x1 - site) or (right is not None and right < x2 + site):
                faults.append((name, x1, y))
    used = set()
    for cells in rows.values():
        used.update(design["components"][name]["master"] for _, _, name, is_padded in cells if is_padded)
    detail = "%d instances of %d masters with %d or more signal pins" % (checked, len(used), PADDED_PIN_COUNT)
    if faults:
        name, x, y = faults[0]
        detail += "; %d without an empty site each side, first %s at (%.3f, %.3f)" % (
            len(faults), name, x / 1000.0, y / 1000.0)
    checks.report("padding", checked > 0 and not faults, detail)


def check_reserved(checks, layers, design, vias, lines):
    reserved = {}
    for layer in RESERVED_LAYERS:
        axis = "Y" if layers[layer]["direction"] == "HORIZONTAL" else "X"
        grids = [entry for entry in design["tracks"][layer] if entry[0] == axis]
        if not grids:
            checks.report("reserved tracks", False, "no %s tracks for %s in the DEF" % (axis, layer))
            return
        _, start, count, step = grids[0]
        reserved[layer] = (axis, start, count, step, layers[layer]["width"] // 2)

    def hits(layer, box):
        axis, start, count, step, half = reserved[layer]
        low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
        period = RESERVED_EVERY * step
        first = max(0, -(-(low - half - start) // period))
        last = (high + half - start) // period
        for k in range(first, last + 1):
            track = start + k * period
            if k * RESERVED_EVERY < count and low < track + half and high > track - half:
                return track
        return None

    def layer_width(layer, taper, rule=None):
        if rule and not taper and layer in design["ndr"].get(rule, {}):
            return design["ndr"][rule][layer]
        return layers.get(layer, {}).get("width", 0)

    shapes_checked = 0
    faults = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        if section not in design["sections"]:
            continue
        for name, _, _, ndr, words, _ in nets_section(lines, design, section):
            for layer, box, _, _ in route_shapes(words, lambda l, t: layer_width(l, t, ndr), vias, special):
                if layer in reserved:
                    shapes_checked += 1
                    track = hits(layer, box)
                    if track is not None:
                        faults.append((name, layer, track))
    for name, shapes in design["pins"].items():
        for layer, box in shapes:
            if layer in reserved:
                shapes_checked += 1
                track = hits(layer, box)
                if track is not None:
                    faults.append((name, layer, track))
    counts = ", ".join("%d of %d %s tracks" % ((entry[2] + RESERVED_EVERY - 1) // RESERVED_EVERY, entry[2], layer)
                       for layer, entry in sorted(reserved.items()))
    detail = "%s reserved, %d M6/M7 shapes checked" % (counts, shapes_checked)
    if faults:
        name, layer, track = faults[0]
        detail += "; %d on reserved tracks, first %s on %s at %.3f um" % (len(faults), name, layer, track / 1000.0)
    checks.report("reserved tracks", shapes_checked > 0 and not faults, detail)


def make_bad_def(args):
    """Write a copy with a trunk wire of each clock moved to M4, a padded cell pushed
    against its neighbour and a signal wire laid on a reserved M6 track."""
    layers, masters, design, vias, lines = load(args)
    lines = list(lines)
    trunk = {}
    moved_wires = []
    for port in CLOCK_PORTS:
        _, port_trunk = clock_trunk(design, masters, lines, port)
        trunk.update(port_trunk)

        # Move the clock's longest M6 trunk wire down to M4
        best = None
        for name, _, _, _, words, line_number in nets_section(lines, design, "NETS"):
            if name not in port_trunk:
                continue
            end = line_number
            start = end
            while not lines[start - 1].lstrip().startswith("- "):
                start -= 1
            for index in range(start - 1, end):
                match = re.match(r"^(\s*NEW )M6( \( (\d+) (\d+) \) \( (\d+) \* \))\s*$", lines[index])
                if match:
                    length = abs(int(match.group(5)) - int(match.group(3)))
                    if best is None or length > best[0]:
                        best = (length, index, match)
        if best is None:
            raise SystemExit("check_routed: no M6 trunk wire of %s to move" % port)
        _, index, match = best
        lines[index] = "%sM4%s\n" % (match.group(1), match.group(2))
        moved_wires.append("%s at line %d" % (port, index + 1))

    # Push a padded cell one site against its left neighbour
    padded = {name for name, master in masters.items()
              if master["class"] == "CORE" and master["signal_pins"] >= PADDED_PIN_COUNT}
    rows = defaultdict(list)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["location"] is None or master["class"].startswith("CORE SPACER"):
            continue
        box = instance_box(component, masters)
        rows[box[1]].append((box[0], box[2], name))
    moved = None
    for y in sorted(rows):
        cells = sorted(rows[y])
        for position in range(1, len(cells)):
            name = cells[position][2]
            if design["components"][name]["master"] in padded and cells[position][0] - cells[position - 1][1] == 54:
                moved = name
                break
        if moved:
            break
    if moved is None:
        raise SystemExit("check_routed: no padded cell with a one-site gap to its left")
    component = design["components"][moved]
    x, y = component["location"]
    line = lines[component["line"]]
    lines[component["line"]] = line.replace("( %d %d )" % (x, y), "( %d %d )" % (x - 54, y), 1)

    # Lay a short signal wire on the first reserved M6 track above the core's middle
    grids = [entry for entry in design["tracks"]["M6"] if entry[0] == "Y"]
    _, start, count, step = grids[0]
    period = RESERVED_EVERY * step
    die_mid = int(lines[[i for i, l in enumerate(lines) if l.startswith("DIEAREA")][0]].split()[7]) // 2
    track = start + ((die_mid - start) // period) * period
    for name, _, use, _, words, line_number in nets_section(lines, design, "NETS"):
        if name in trunk or use in ("CLOCK", "POWER", "GROUND") or "ROUTED" not in words:
            continue
        target = line_number - 1
        lines[target] = lines[target].rstrip().rstrip(";").rstrip() + \
            "\n      NEW M6 ( 100000 %d ) ( 101000 * ) ;\n" % track
        break
    with open(args.make_bad_def[1], "w") as handle:
        handle.writelines(lines)
    log("wrote %s: trunk wire on M4 (%s), %s moved one site, a wire on the M6 track at %.3f um" % (
        args.make_bad_def[1], ", ".join(moved_wires), moved, track / 1000.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    parser.add_argument("--def", dest="def_file", help="routed DEF to check")
    parser.add_argument("--make-bad-def", nargs=2, metavar=("IN", "OUT"),
                        help="write a damaged copy of IN for the self-test")
    args = parser.parse_args()
    if args.make_bad_def:
        args.def_file = args.make_bad_def[0]
        make_bad_def(args)
        return 0
    if not args.def_file:
        parser.error("--def is required")
    layers, masters, design, vias, lines = load(args)
    checks = Checks()
    for port in CLOCK_PORTS:
        log("checking the trunk of %s" % port)
        check_trunk(checks, layers, masters, design, vias, lines, port)
    log("checking padding")
    check_padding(checks, masters, design)
    log("checking reserved tracks")
    check_reserved(checks, layers, design, vias, lines)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
