#!/usr/bin/env python3
"""Floorplan check of the placed block."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 52.0
# The core's edges are snapped to 2.16 um steps, which moves its area by at most
# 1.3 % of itself at this size, that is 0.7 points of utilization.
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.6
# The floorplan gives up to 0.02 of aspect for a utilization nearer the target.
ASPECT_TOLERANCE = 0.03
MIN_CHANNEL_UM = 20.0
MIN_HALO_UM = 2.0
SITE_UM = 0.054
SOUTH_COUNT = 196
WEST_COUNT = 124

STATE_MASTER = "fakeram7_64x256"
FRONT_MASTERS = ("fakeram_256x64", "fakeram7_256x32")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
MACRO_LEFS = ["%s.lef" % name for name in (STATE_MASTER,) + FRONT_MASTERS]


def bits(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


SOUTH_ORDER = (bits("fig_data", 128) + ["fig_valid", "fig_ready"]
               + bits("vio_data", 64) + ["vio_valid", "vio_ready"])
WEST_SET = set(
    bits("scan_in", 16) + bits("scan_out", 16) + ["scan_en", "scan_mode"]
    + ["core_rst_n", "core_clk", "ahb_hclk", "ahb_hresetn"]
    + ["ahb_hsel"] + bits("ahb_haddr", 12) + bits("ahb_htrans", 2) + ["ahb_hwrite"]
    + bits("ahb_hsize", 3) + bits("ahb_hwdata", 32) + ["ahb_hready"]
    + bits("ahb_hrdata", 32) + ["ahb_hreadyout", "ahb_hresp"])


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        status = "PASS" if ok else "FAIL"
        print("%s  %-28s %s" % (status, name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef(path, masters):
    """Collect each macro's size and its count of signal pins (clock included)."""
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "signal_pins": 0, "class": ""}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["signal_pins"] += 1
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["signal_pins"] -= 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    design = {"units": 1000, "rows": [], "tracks": defaultdict(list), "components": {},
              "pins": {}, "blockages": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]),
                                           int(words[11])))
                elif words[0] == "TRACKS":
                    layer = words[words.index("LAYER") + 1]
                    design["tracks"][(layer, words[1])].append(
                        (int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                parse_component(statement, design)
            elif section == "PINS":
                parse_pin(statement, design)
            elif section == "BLOCKAGES":
                parse_blockage(statement, design)
            statement = []
    return design


def parse_component(words, design):
    name = unescape(words[1])
    entry = {"master": words[2], "placed": False, "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            entry["placed"] = True
            entry["x"] = int(words[index + 2])
            entry["y"] = int(words[index + 3])
            entry["orient"] = words[index + 5]
            entry["status"] = word
        elif word == "HALO":
            offset = 2 if words[index + 1] == "SOFT" else 1
            entry["halo"] = [int(value) for value in words[index + offset:index + offset + 4]]
    design["components"][name] = entry


def parse_pin(words, design):
    name = unescape(words[1])
    entry = {"use": "SIGNAL", "layer": None}
    for index, word in enumerate(words):
        if word == "USE":
            entry["use"] = words[index + 1]
        elif word == "LAYER" and entry["layer"] is None:
            entry["layer"] = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["x"] = int(words[index + 2])
            entry["y"] = int(words[index + 3])
    design["pins"][name] = entry


def parse_blockage(words, design):
    if words[1] != "LAYER":
        return
    layer = words[2]
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if len(numbers) >= 4:
        design["blockages"].append((layer, numbers[:4]))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                settings[words[0]] = words[1:]
    return settings


def netlist_masters(path):
    counts = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout",
                                                 "assign"):
                counts[match.group(1)] += 1
    return counts


def make_bad_def(source, target):
    """Copy a DEF with the places of the first two south pins swapped."""
    with open(source) as handle:
        text = handle.read()
    places = {}
    for name in ("fig_data[0]", "fig_data[1]"):
        pattern = re.compile(r"(- " + re.escape(name) + r" [^;]*?(?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \))")
        match = pattern.search(text)
        if not match:
            sys.exit("cannot find pin %s in %s" % (name, source))
        places[name] = (pattern, match.group(2))
    for name, other in (("fig_data[0]", "fig_data[1]"), ("fig_data[1]", "fig_data[0]")):
        pattern = places[name][0]
        text = pattern.sub(lambda match: match.group(1) + "SWAP" + other + match.group(3), text,
                           count=1)
    for name in ("fig_data[0]", "fig_data[1]"):
        text = text.replace("SWAP" + name, places[name][1])
    with open(target, "w") as handle:
        handle.write(text)
    print("wrote %s with fig_data[0] and fig_data[1] swapped" % target)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="build/flow/2_floorplan.settings")
    parser.add_argument("--netlist", default=None,
                        help="synthesized netlist (default: the one the settings name)")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms", "asap7")))
    parser.add_argument("--make-bad-def", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    if args.make_bad_def:
        make_bad_def(*args.make_bad_def)
        return 0

    checks = Checks()
    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            checks.report("inputs", False, "%s is missing" % path)
            print("%d passed, %d failed" % (checks.passed, checks.failed))
            return 1

    print("reading %s" % args.def_file, flush=True)
    masters = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(args.platform, "lef", name), masters)
    for name in MACRO_LEFS:
        read_lef(os.path.join(args.platform, "lef", name), masters)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    units = design["units"]
    site = round(SITE_UM * units)
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Core from the rows
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + round(0.27 * units)
    core_width = (core_x1 - core_x0) / units
    core_height = (core_y1 - core_y0) / units
    core_area = core_width * core_height
    print("die %.2f x %.2f um, core %.2f x %.2f um" % (
        (die_x1 - die_x0) / units, (die_y1 - die_y0) / units, core_width, core_height))

    # Starting utilization from the synthesized netlist
    netlist = args.netlist or (settings.get("netlist") or [None])[0]
    if netlist and os.path.isfile(netlist):
        counts = netlist_masters(netlist)
        unknown = [name for name in counts if name not in masters]
        area = sum(count * masters[name]["width"] * masters[name]["height"]
                   for name, count in counts.items() if name in masters)
        utilization = 100.0 * area / core_area
        checks.report("starting utilization",
                      not unknown and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                      "%.2f %% of the core from %s, target %.0f +- %.1f%s" % (
                          utilization, netlist, UTILIZATION_TARGET, UTILIZATION_TOLERANCE,
                          ", unknown masters %s" % unknown[:3] if unknown else ""))
    else:
        checks.report("starting utilization", False, "synthesized netlist %s not found" % netlist)

    placed_area = 0.0
    for entry in design["components"].values():
        master = masters.get(entry["master"])
        if master and not master["class"].startswith("CORE SPACER"):
            placed_area += master["width"] * master["height"]
    print("placed utilization %.2f %% (cells, taps and macros over the core)" % (
        100.0 * placed_area / core_area))

    # Aspect and long edge
    aspect = core_width / core_height
    checks.report("aspect 1.6:1", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                  "core %.3f:1" % aspect)
    checks.report("long edge south", (die_x1 - die_x0) > (die_y1 - die_y0),
                  "die %.2f um wide, %.2f um tall" % ((die_x1 - die_x0) / units,
                                                     (die_y1 - die_y0) / units))

    # Pin sides and order
    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    edges = defaultdict(list)
    for name, pin in signal_pins.items():
        if "x" not in pin:
            edges["unplaced"].append(name)
            continue
        distances = {"south": pin["y"] - die_y0, "north": die_y1 - pin["y"],
                     "west": pin["x"] - die_x0, "east": die_x1 - pin["x"]}
        edge = min(distances, key=distances.get)
        if distances[edge] > units:
            edge = "inside"
        edges[edge].append(name)
    south = sorted(edges["south"], key=lambda name: signal_pins[name]["x"])
    checks.report("pin counts", len(south) == SOUTH_COUNT and len(edges["west"]) == WEST_COUNT
                  and sum(len(names) for names in edges.values()) == SOUTH_COUNT + WEST_COUNT,
                  ", ".join("%s %d" % (edge, len(names)) for edge, names in sorted(edges.items())))
    first_wrong = next((index for index, (got, want) in enumerate(zip(south, SOUTH_ORDER))
                        if got != want), None)
    checks.report("south pin order", south == SOUTH_ORDER,
                  "ascending from the west as specified" if south == SOUTH_ORDER else
                  "position %s holds %s, expected %s" % (
                      first_wrong, south[first_wrong] if first_wrong is not None else "-",
                      SOUTH_ORDER[first_wrong] if first_wrong is not None else "-"))
    checks.report("west pin members", set(edges["west"]) == WEST_SET,
                  "missing %s, extra %s" % (sorted(WEST_SET - set(edges["west"]))[:3],
                                            sorted(set(edges["west"]) - WEST_SET)[:3]))
    layers = sorted({pin["layer"] for pin in signal_pins.values()})
    checks.report("pin layers", all(re.fullmatch(r"M[1-7]", layer or "") for layer in layers),
                  "signal pins on %s" % ", ".join(str(layer) for layer in layers))

    # Macros: orientation, halos, keep-outs and island channels
    macros = {name: entry for name, entry in design["components"].items()
              if masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    bad_orient = [name for name, entry in macros.items()
                  if entry.get("orient") not in ("N", "FN")]
    checks.report("macro count", len(macros) == 8, "%d macros" % len(macros))
    checks.report("macro orientation R0 or MY", not bad_orient and macros,
                  "all N or FN" if not bad_orient else "wrong: %s" % bad_orient[:3])
    boxes = {}
    for name, entry in macros.items():
        master = masters[entry["master"]]
        boxes[name] = (entry["x"], entry["y"], entry["x"] + round(master["width"] * units),
                       entry["y"] + round(master["height"] * units))
    min_halo = round(MIN_HALO_UM * units)
    bad_halo = [name for name, entry in macros.items()
                if entry["halo"] is None or min(entry["halo"]) < min_halo]
    checks.report("macro halos", not bad_halo,
                  "every macro has a halo of %.1f um or more" % MIN_HALO_UM if not bad_halo
                  else "missing or small: %s" % bad_halo[:3])
    intruders = []
    for name, entry in design["components"].items():
        if name in macros or not entry["placed"]:
            continue
        master = masters.get(entry["master"])
        if master is None:
            continue
        x0, y0 = entry["x"], entry["y"]
        x1 = x0 + round(master["width"] * units)
        y1 = y0 + round(master["height"] * units)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            halo = macros[macro]["halo"] or [0, 0, 0, 0]
            if x1 > mx0 - halo[0] and x0 < mx1 + halo[2] and y1 > my0 - halo[1] \
                    and y0 < my1 + halo[3]:
                intruders.append(name)
                break
    checks.report("macro keep-outs", not intruders,
                  "no cell within a macro or its halo" if not intruders
                  else "%d cells inside, such as %s" % (len(intruders), intruders[:3]))
    off_grid = [name for name, (x0, y0, x1, y1) in boxes.items()
                if (x0 - core_x0) % site or (y0 - core_y0) % round(0.27 * units)
                or x0 < core_x0 or y0 < core_y0 or x1 > core_x1 or y1 > core_y1]
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    checks.report("macros legal", not off_grid and not overlaps,
                  "inside the core, on the site grid, no overlap" if not off_grid and not overlaps
                  else "off grid %s, overlaps %s" % (off_grid[:3], overlaps[:3]))
    state = sorted((name for name, entry in macros.items() if entry["master"] == STATE_MASTER),
                   key=lambda name: boxes[name][0])
    channels = []
    for name in state:
        x0, y0, x1, y1 = boxes[name]
        west_edges = [core_x0] + [box[2] for other, box in boxes.items()
                                  if other != name and box[2] <= x0 and box[1] < y1 and box[3] > y0]
        channels.append((x0 - max(west_edges)) / units)
    channel_text = ", ".join("%.2f" % value for value in channels[::2])
    checks.report("island channels", len(state) == 6 and min(channels or [0]) >= MIN_CHANNEL_UM
                  and all(macros[name]["orient"] == "N" for name in state),
                  "pins west, channels %s um, at least %.0f" % (channel_text, MIN_CHANNEL_UM))

    # Cell density by region, for the record
    if len(state) == 6:
        island_y0 = min(boxes[name][1] for name in state)
        front = [name for name, entry in macros.items() if entry["master"] in FRONT_MASTERS]
        west_x1 = max(boxes[name][2] for name in front) if front else core_x0
        regions = [("west column", (core_x0, island_y0, west_x1, core_y1))]
        previous_x1 = west_x1
        for label, name in zip(("vertical", "down-right", "down-left"), state[::2]):
            regions.append(("%s channel" % label, (previous_x1, island_y0, boxes[name][0], core_y1)))
            previous_x1 = boxes[name][2]
        regions.append(("band below islands", (core_x0, core_y0, core_x1, island_y0)))
        totals = {label: 0.0 for label, _ in regions}
        for name, entry in design["components"].items():
            master = masters.get(entry["master"])
            if master is None or name in macros or not entry["placed"]:
                continue
            centre_x = entry["x"] + master["width"] * units / 2
            centre_y = entry["y"] + master["height"] * units / 2
            for label, (x0, y0, x1, y1) in regions:
                if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                    totals[label] += master["width"] * master["height"]
                    break
        for label, (x0, y0, x1, y1) in regions:
            area = (x1 - x0) * (y1 - y0) / units / units
            for box in boxes.values():
                overlap_x = max(0, min(x1, box[2]) - max(x0, box[0]))
                overlap_y = max(0, min(y1, box[3]) - max(y0, box[1]))
                area -= overlap_x * overlap_y / units / units
            print("density %-20s %7.1f um2 of cells in %7.1f um2 free, %5.1f %%" % (
                label, totals[label], area, 100.0 * totals[label] / area if area > 0 else 0.0))

    # Routing layers of the flow
    layer_setting = settings.get("signal_layers", [])
    checks.report("signal layers M1 to M7", len(layer_setting) == 2
                  and all(re.fullmatch(r"M[1-7]", layer) for layer in layer_setting),
                  "flow routes signals on %s" % " to ".join(layer_setting))

    # Padding on every master with five or more signal pins
    needs_padding = {name for name, master in masters.items()
                     if master["class"] == "CORE" and master["signal_pins"] >= 5}
    flow_padded = set(settings.get("padded_masters", []))
    checks.report("padding setting", needs_padding == flow_padded,
                  "%d masters padded by the flow" % len(flow_padded) if needs_padding == flow_padded
                  else "flow misses %s, pads %s" % (sorted(needs_padding - flow_padded)[:3],
                                                    sorted(flow_padded - needs_padding)[:3]))
    rows = defaultdict(list)
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None or name in macros or not entry["placed"]:
            continue
        rows[entry["y"]].append((entry["x"], entry["x"] + round(master["width"] * units), name))
    padded_count = 0
    crowded = []
    for cells in rows.values():
        cells.sort()
        for index, (x0, x1, name) in enumerate(cells):
            if design["components"][name]["master"] not in needs_padding:
                continue
            padded_count += 1
            left_gap = x0 - cells[index - 1][1] if index > 0 else site
            right_gap = cells[index + 1][0] - x1 if index + 1 < len(cells) else site
            if left_gap < site or right_gap < site:
                crowded.append(name)
    checks.report("padding in placement", padded_count > 0 and not crowded,
                  "%d padded cells, each with a free site on both sides" % padded_count
                  if not crowded else "%d of %d padded cells touch a neighbour, such as %s" % (
                      len(crowded), padded_count, crowded[:3]))

    # Reserved tracks on M6 and M7
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        grids = design["tracks"].get((layer, axis), [])
        if not grids:
            checks.report("reserved %s tracks" % layer, False, "no %s tracks in the DEF" % layer)
            continue
        start, count, step = grids[0]
        reserved = [start + index * step for index in range(0, count, 4)]
        covered = set()
        for blockage_layer, (x0, y0, x1, y1) in design["blockages"]:
            if blockage_layer != layer:
                continue
            if axis == "Y":
                low, high, spans_die = y0, y1, x0 <= die_x0 and x1 >= die_x1
            else:
                low, high, spans_die = x0, x1, y0 <= die_y0 and y1 >= die_y1
            if not spans_die:
                continue
            centre = (low + high) // 2
            if (centre - start) % (4 * step) == 0:
                covered.add(centre)
        missing = [track for track in reserved if track not in covered]
        checks.report("reserved %s tracks" % layer, not missing,
                      "%d of %d tracks blocked over the die, every fourth from the first" % (
                          len(covered), count) if not missing
                      else "%d of %d reserved tracks not blocked" % (len(missing), len(reserved)))

    # Scan flops
    plain = [name for name, entry in design["components"].items()
             if entry["master"].startswith("DFF")]
    scan = [name for name, entry in design["components"].items()
            if entry["master"].startswith("SDF")]
    synchronizer = [name for name in plain
                    if re.match(r"^u_reset_sync(\\?[./])(first|second)_stage", name)]
    others = [name for name in plain if name not in synchronizer]
    checks.report("scan flops", scan and not others and len(synchronizer) == 2,
                  "%d scan flops; outside scan only the reset synchronizer's %d" % (
                      len(scan), len(synchronizer)) if not others
                  else "%d plain flops, such as %s" % (len(others), others[:3]))

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
