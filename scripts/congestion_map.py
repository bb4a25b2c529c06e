#!/usr/bin/env python3
"""Global route congestion map"""

import argparse
import os
import struct
import sys
import zlib

import numpy as np

TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEFS = ["fakeram7_64x256.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef"]
LAYERS = ["M%d" % index for index in range(2, 8)]
DERATING = 0.25
WORST_COUNT = 3
SKIPPED_SECTIONS = ("VIAS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES", "SLOTS")
WIDE_ORIENTATIONS = ("E", "W", "FE", "FW")

FONT_TABLE = """
    0 0e11131519110e  1 040c040404040e  2 0e11010204081f  3 1f02040201110e  4 02060a121f0202  5 1f101e0101110e
    6 0608101e11110e  7 1f010204080808  8 0e11110e11110e  9 0e11110f01020c  A 0e11111f111111  B 1e11111e11111e
    C 0e11101010110e  D 1c12111111121c  E 1f10101e10101f  F 1f10101e101010  G 0e11101711110f  H 1111111f111111
    I 0e04040404040e  J 0702020202120c  K 11121418141211  L 1010101010101f  M 111b1515111111  N 11111915131111
    O 0e11111111110e  P 1e11111e101010  Q 0e11111115120d  R 1e11111e141211  S 0f10100e01011e  T 1f040404040404
    U 1111111111110e  V 11111111110a04  W 1111111515150a  X 11110a040a1111  Y 1111110a040404  Z 1f01020408101f
    a 00000e010f110f  b 1010161911111e  c 00000e1010110e  d 01010d1311110f  e 00000e111f100e  f 0609081c080808
    g 0f1111130d010e  h 10101619111111  i 04000c0404040e  j 0200060202120c  k 10101214181412  l 0c04040404040e
    m 00001a15151111  n 00001619111111  o 00000e1111110e  p 161911111e1010  q 0d1311110f0101  r 00001619101010
    s 00000e100e011e  t 08081c08080906  u 0000111111130d  v 00001111110a04  w 0000111115150a  x 0000110a040a11
    y 111111130d010e  z 00001f0204081f  % 18190204081303  ( 02040808080402  ) 08040202020408  + 0004041f040400
    , 000000000c0408  - 0000001f000000  . 00000000000c0c  / 00010204081000  : 000c0c000c0c00  ; 000c0c000c0408
    = 00001f001f0000  < 02040810080402  > 08040201020408  _ 0000000000001f  [ 0e08080808080e  ] 0e02020202020e
    ? 0e110102040004
""".split()
FONT = dict(zip(FONT_TABLE[0::2], FONT_TABLE[1::2]))
DESCENDERS = "gpqy"

COLOUR_STOPS = [0.0, 0.35, 0.7, 1.0]
COLOUR_VALUES = [(30, 50, 170), (40, 170, 70), (245, 215, 30), (215, 25, 25)]
BACKGROUND = (255, 255, 255)
INK = (20, 20, 20)
OUTLINE = (255, 255, 255)


def fail(message):
    raise SystemExit("congestion_map: error: %s" % message)


def log(message):
    print("congestion_map: %s" % message, flush=True)


def read_tech_lef(path):
    """Routing direction of each layer."""
    directions = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif layer is not None and words[:2] == ["END", layer]:
                layer = None
            elif layer is not None and words and words[0] == "DIRECTION":
                directions[layer] = words[1]
    return directions


def read_macro_lef(path, macros):
    """Size in microns of each block in a LEF."""
    name = None
    size = None
    block = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, block = words[1], None, False
            elif name is None:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                block = True
            elif words[:2] == ["END", name]:
                if block and size:
                    macros[name] = size
                name = None


def statements(path):
    """Yield each DEF statement outside the skipped sections with its line number."""
    section = None
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line_words = line.split()
            if section is not None:
                if line_words[:2] == ["END", section]:
                    section = None
                continue
            if not line_words or line_words[0].startswith("#"):
                continue
            if not words:
                start = number
                if line_words[0] in SKIPPED_SECTIONS:
                    section = line_words[0]
                    continue
            words.extend(line_words)
            if words[-1].endswith(";") or words[0] == "END":
                yield start, words
                words = []


def integer(path, number, word):
    try:
        return int(word)
    except ValueError:
        fail("%s:%d: cannot parse '%s' as a number" % (path, number, word))


def points(path, number, words):
    """Coordinates of the ( x y ) pairs in a list of words."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                fail("%s:%d: cannot parse point in '%s'" % (path, number, " ".join(words)))
            found.append((integer(path, number, words[index + 1]), integer(path, number, words[index + 2])))
            index += 4
        else:
            index += 1
    return found


def read_def(path, macro_sizes):
    """Die, tracks, gcell grid, macros and layer blockages of a DEF."""
    design = {"units": None, "die": None, "tracks": {}, "gcells": {"X": [], "Y": []},
              "macros": [], "blockages": {}}
    section = None
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "END":
            section = None
        elif keyword in ("COMPONENTS", "BLOCKAGES"):
            section = keyword
        elif section == "COMPONENTS" and keyword == "-":
            read_component(path, number, words, macro_sizes, design)
        elif section == "BLOCKAGES" and keyword == "-":
            read_blockage(path, number, words, design)
        elif keyword == "UNITS":
            design["units"] = integer(path, number, words[3])
        elif keyword == "DIEAREA":
            corners = points(path, number, words)
            if len(corners) < 2:
                fail("%s:%d: cannot parse DIEAREA" % (path, number))
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "TRACKS":
            read_tracks(path, number, words, design)
        elif keyword == "GCELLGRID":
            if len(words) < 7 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP":
                fail("%s:%d: cannot parse GCELLGRID statement" % (path, number))
            start, count, step = (integer(path, number, words[index]) for index in (2, 4, 6))
            design["gcells"][words[1]].extend(start + step * index for index in range(count))
    if design["units"] is None or design["die"] is None:
        fail("%s has no UNITS or no DIEAREA" % path)
    return design


def read_tracks(path, number, words, design):
    if len(words) < 9 or words[1] not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" \
            or "LAYER" not in words:
        fail("%s:%d: cannot parse TRACKS statement" % (path, number))
    start, count, step = (integer(path, number, words[index]) for index in (2, 4, 6))
    positions = start + step * np.arange(count, dtype=np.int64)
    for layer in words[words.index("LAYER") + 1:]:
        layer = layer.rstrip(";")
        if layer:
            axes = design["tracks"].setdefault(layer, {"X": [], "Y": []})
            axes[words[1]].append(positions)


def read_component(path, number, words, macro_sizes, design):
    if len(words) < 3 or words[2] not in macro_sizes:
        return
    status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not status:
        log("macro %s is not placed, left out of the map" % words[1])
        return
    index = status[0]
    if index + 5 >= len(words):
        fail("%s:%d: cannot parse placement of %s" % (path, number, words[1]))
    x, y = points(path, number, words[index + 1:index + 5])[0]
    width, height = (round(size * design["units"]) for size in macro_sizes[words[2]])
    if words[index + 5] in WIDE_ORIENTATIONS:
        width, height = height, width
    design["macros"].append((words[1], words[2], (x, y, x + width, y + height)))


def read_blockage(path, number, words, design):
    if len(words) < 3 or words[1] != "LAYER":
        return
    rectangles = design["blockages"].setdefault(words[2], [])
    shapes = [index for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
    if not shapes:
        fail("%s:%d: cannot parse blockage on %s" % (path, number, words[2]))
    shapes.append(len(words))
    for begin, end in zip(shapes, shapes[1:]):
        corners = points(path, number, words[begin:end])
        if len(corners) < 2:
            fail("%s:%d: cannot parse blockage on %s" % (path, number, words[2]))
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        rectangles.append((min(xs), min(ys), max(xs), max(ys)))


def read_guide(path, directions):
    """Guide boxes per layer as arrays of net index and corners."""
    if not os.path.isfile(path):
        fail("guide file %s does not exist" % path)
    if os.path.getsize(path) == 0:
        fail("guide file %s is empty" % path)
    boxes = {layer: [] for layer in LAYERS}
    other = 0
    net = None
    nets = 0
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("] and net is not None and not inside:
                inside = True
            elif words == [")"] and inside:
                inside = False
                net = None
            elif len(words) == 1 and not inside and net is None and words[0] not in ("(", ")"):
                net = words[0]
                nets += 1
            elif len(words) == 5 and inside and all(word.lstrip("-").isdigit() for word in words[:4]):
                layer = words[4]
                if layer in boxes:
                    boxes[layer].append([nets - 1] + [int(word) for word in words[:4]])
                elif layer in directions:
                    other += 1
                else:
                    fail("%s:%d: unknown layer %s" % (path, number, layer))
            else:
                fail("%s:%d: cannot parse '%s'" % (path, number, line.rstrip("\n")))
    if inside or net is not None:
        fail("%s is cut short and ends inside the guides of net %s" % (path, net))
    if nets == 0:
        fail("guide file %s holds no nets" % path)
    arrays = {layer: np.array(rows, dtype=np.int64).reshape(-1, 5) for layer, rows in boxes.items()}
    return nets, arrays, other


def grid_lines(design, axis, guides):
    """Gcell boundaries along one axis, from GCELLGRID or else from the guide boxes."""
    low, high = (design["die"][0], design["die"][2]) if axis == "X" else (design["die"][1], design["die"][3])
    lines = design["gcells"][axis]
    if lines:
        inside = sorted(set(line for line in lines if low < line < high))
        return np.array([low] + inside + [high], dtype=np.int64), "taken from GCELLGRID"

    # Take the commonest box size along the axis as the gcell, and let the last gcell
    # absorb the remainder at the die edge, as the router does
    columns = (1, 3) if axis == "X" else (2, 4)
    edges = np.concatenate([boxes[:, list(columns)] for boxes in guides.values() if len(boxes)])
    sizes = np.concatenate([boxes[:, columns[1]] - boxes[:, columns[0]] for boxes in guides.values()
                            if len(boxes)])
    sizes = sizes[sizes > 0]
    if len(sizes) == 0:
        fail("no guide box has a size along %s to infer the gcell from" % axis)
    values, counts = np.unique(sizes, return_counts=True)
    step = int(values[np.argmax(counts)])
    offsets, counts = np.unique((edges.ravel() - low) % step, return_counts=True)
    origin = low + int(offsets[np.argmax(counts)])
    count = max(1, (high - origin) // step)
    inside = [origin + step * index for index in range(count) if low < origin + step * index < high]
    return np.array([low] + inside + [high], dtype=np.int64), "inferred from the guide boxes"


def cell_span(lines, low, high):
    """First and last gcell that a box from low to high covers."""
    count = len(lines) - 1
    first = np.clip(np.searchsorted(lines, low, side="right") - 1, 0, count - 1)
    last = np.clip(np.searchsorted(lines, high, side="left") - 1, 0, count - 1)
    return first, np.maximum(first, last)


# The map counts demand from the guides alone, which is not quite what the router counts.
# Guides span whole gcells, so a box counts as one track use in every gcell it covers,
# while the router counts wires on the edges between gcells. A wire's end gcell and the
# one-gcell boxes at pins and via stacks therefore count here and cost the router nothing.
# On M2 and M3, where every pin has such a box, the map reads well above the router.
# Each net counts once per gcell and layer however many of its boxes overlap there.
def demand(boxes, xlines, ylines):
    width = len(xlines) - 1
    height = len(ylines) - 1
    cells = width * height
    if len(boxes) == 0:
        return np.zeros((height, width), dtype=np.int64)
    x0, x1 = cell_span(xlines, boxes[:, 1], boxes[:, 3])
    y0, y1 = cell_span(ylines, boxes[:, 2], boxes[:, 4])
    across = x1 - x0 + 1
    counts = across * (y1 - y0 + 1)
    owner = np.repeat(np.arange(len(boxes)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = x0[owner] + offset % across[owner]
    row = y0[owner] + offset // across[owner]
    keys = np.unique(boxes[owner, 0] * cells + row * width + column)
    return np.bincount(keys % cells, minlength=cells).reshape(height, width)


# Capacity is the tracks in the routing direction that cross a gcell, less those under a
# blockage of the layer (the reserved M6 and M7 tracks), less the derating, rounded down
# as the router rounds. The router also takes out the tracks under the macros' own
# obstructions (M1 to M4 over each SRAM) and under the supply rails and straps (M2 and M5),
# which this map leaves in, so it reads low on M2 and M5 and at the macro pin gcells on M4.
def capacity(design, layer, direction, xlines, ylines, derating):
    horizontal = direction == "HORIZONTAL"
    tracks = np.unique(np.concatenate(design["tracks"][layer]["Y" if horizontal else "X"]))
    across_lines, along_lines = (ylines, xlines) if horizontal else (xlines, ylines)
    tracks = tracks[(tracks >= across_lines[0]) & (tracks <= across_lines[-1])]
    per_line = np.histogram(tracks, bins=across_lines)[0].astype(float)
    free = np.repeat(per_line[:, None], len(along_lines) - 1, axis=1)

    # Remove each blocked track for the part of each gcell that the blockage covers
    lengths = np.diff(along_lines).astype(float)
    blocked = 0
    for x0, y0, x1, y1 in design["blockages"].get(layer, []):
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        covered = tracks[(tracks >= low) & (tracks <= high)]
        if len(covered) == 0:
            continue
        blocked += len(covered)
        overlap = np.clip(np.minimum(end, along_lines[1:]) - np.maximum(start, along_lines[:-1]), 0, None)
        share = overlap / lengths
        lines, counts = np.unique(cell_span(across_lines, covered, covered)[0], return_counts=True)
        free[lines] -= counts[:, None] * share[None, :]
    free = np.maximum(free, 0.0)
    result = np.floor(free * (1.0 - derating) + 1e-6)
    if not horizontal:
        result = result.T
    return result, len(tracks), blocked


def ratio_of(used, available):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(available > 0, used / np.maximum(available, 1), np.where(used > 0, np.inf, 0.0))


def worst_cells(ratio, count):
    order = np.argsort(-np.nan_to_num(ratio, posinf=1e9).ravel(), kind="stable")[:count]
    return [divmod(int(index), ratio.shape[1]) for index in order]


def cell_text(ratio, used, available, row, column, lines, units):
    xlines, ylines = lines
    return "%4.0f %% (%d/%d) at (%.2f, %.2f) - (%.2f, %.2f) um" % (
        100 * min(ratio[row, column], 9.99), used[row, column], available[row, column],
        xlines[column] / units, ylines[row] / units, xlines[column + 1] / units, ylines[row + 1] / units)


def colours(ratio):
    level = np.clip(np.nan_to_num(ratio, posinf=1.0), 0.0, 1.0)
    channels = [np.interp(level, COLOUR_STOPS, [value[channel] for value in COLOUR_VALUES])
                for channel in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, x, y, text, scale, colour=INK):
    for character in text:
        glyph = FONT.get(character, FONT["?"]) if character != " " else None
        if glyph is not None:
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        top = y + (row + 2 * (character in DESCENDERS)) * scale
                        left = x + column * scale
                        image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def text_width(text, scale):
    return 6 * scale * len(text)


def draw_frame(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def render(path, title, source, panels, legend, table, macros, xlines, ylines):
    width = len(xlines) - 1
    height = len(ylines) - 1
    pixel = max(1, 460 // width)
    text = 2
    margin = 16
    heading = 9 * text + 6
    panel_width = width * pixel
    panel_height = height * pixel
    columns = 2
    rows = (len(panels) + 2) // columns
    image_width = columns * panel_width + (columns + 1) * margin
    line_height = 9 * text + 2
    first_top = 9 * 3 + 2 * margin
    legend_height = 26 + 9 * text + 8 + (len(legend) + 1 + len(table)) * line_height
    last_top = first_top + (rows - 1) * (heading + panel_height + margin)
    image_height = max(first_top + rows * (heading + panel_height + margin), last_top + legend_height + margin)
    image = np.zeros((image_height, image_width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    draw_text(image, margin, margin, title, 3)
    draw_text(image, margin + text_width(title + " ", 3), margin + 7, source, text)

    # Map each macro to pixels through the gcell boundaries
    xscale = np.arange(width + 1) * pixel
    yscale = np.arange(height + 1) * pixel
    outlines = []
    for _, _, (x0, y0, x1, y1) in macros:
        left, right = (int(round(value)) for value in np.interp([x0, x1], xlines, xscale))
        bottom, top = (panel_height - int(round(value)) for value in np.interp([y0, y1], ylines, yscale))
        outlines.append((left, top, right, bottom))

    # Draw the panels row by row, two to a row
    slots = []
    for index in range(rows * columns):
        left = margin + (index % columns) * (panel_width + margin)
        slots.append((left, first_top + (index // columns) * (heading + panel_height + margin)))
    for (left, top), (label, ratio) in zip(slots, panels):
        draw_text(image, left, top, label, text)
        block = colours(ratio)[::-1]
        block = np.repeat(np.repeat(block, pixel, axis=0), pixel, axis=1)
        image[top + heading:top + heading + panel_height, left:left + panel_width] = block
        for x0, y0, x1, y1 in outlines:
            draw_frame(image, left + x0, top + heading + y0, left + x1, top + heading + y1, OUTLINE)
        draw_frame(image, left - 1, top + heading - 1, left + panel_width + 1,
                   top + heading + panel_height + 1, INK)

    # Put the colour scale, the legend and the table in the last slot
    left, top = slots[len(panels)]
    bar_width = min(panel_width, 400)
    level = np.linspace(0.0, 1.0, bar_width)
    image[top:top + 18, left:left + bar_width] = colours(level)[None, :, :]
    draw_frame(image, left - 1, top - 1, left + bar_width + 1, top + 19, INK)
    for percent in (0, 25, 50, 75, 100):
        x = left + int(round(percent / 100.0 * (bar_width - 1)))
        image[top + 18:top + 23, x:x + 1] = INK
        label = "%d %%" % percent
        offset = min(max(x - text_width(label, text) // 2, left), left + bar_width - text_width(label, text))
        draw_text(image, offset, top + 26, label, text)
    y = top + 26 + 9 * text + 8
    for line in legend + [""] + table:
        draw_text(image, left, y, line, text)
        y += line_height
    write_png(path, image)
    return image_width, image_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--guide", required=True, help="route guides of global_route -guide_file")
    parser.add_argument("--png", required=True, help="map to write")
    parser.add_argument("--derating", type=float, default=DERATING,
                        help="share of each layer's tracks held back by the router (%.2f)" % DERATING)
    args = parser.parse_args()

    # Read the kit's layers and macro sizes
    for name in [TECH_LEF] + MACRO_LEFS:
        if not os.path.isfile(os.path.join(args.platform, "lef", name)):
            fail("%s is missing from %s/lef" % (name, args.platform))
    directions = read_tech_lef(os.path.join(args.platform, "lef", TECH_LEF))
    macro_sizes = {}
    for name in MACRO_LEFS:
        read_macro_lef(os.path.join(args.platform, "lef", name), macro_sizes)
    for layer in LAYERS:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            fail("%s gives no routing direction for %s" % (TECH_LEF, layer))

    # Read the layout and the guides
    if not os.path.isfile(args.def_file):
        fail("DEF %s does not exist" % args.def_file)
    log("reading %s" % args.def_file)
    design = read_def(args.def_file, macro_sizes)
    units = float(design["units"])
    die = design["die"]
    blockage_count = sum(len(rectangles) for rectangles in design["blockages"].values())
    log("die %.3f x %.3f um, %d macros, %d layer blockages" % (
        (die[2] - die[0]) / units, (die[3] - die[1]) / units, len(design["macros"]), blockage_count))
    for layer in LAYERS:
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        if not design["tracks"].get(layer, {}).get(axis):
            fail("%s has no TRACKS %s for %s, which routes %s" % (
                args.def_file, axis, layer, directions[layer].lower()))
    log("reading %s" % args.guide)
    nets, guides, other = read_guide(args.guide, directions)
    log("%d nets, %d boxes on %s to %s, %d boxes on other layers left out" % (
        nets, sum(len(boxes) for boxes in guides.values()), LAYERS[0], LAYERS[-1], other))
    xlines, xsource = grid_lines(design, "X", guides)
    ylines, _ = grid_lines(design, "Y", guides)
    gcell = int(np.median(np.diff(xlines)))
    log("gcell grid %d x %d of %.3f um, %s" % (len(xlines) - 1, len(ylines) - 1, gcell / units, xsource))

    # Work out demand over capacity per layer
    ratios = {}
    table = ["layer  worst  >=90 %  >=100 %"]
    print("layer  tracks   blocked  capacity/gcell  >=90 %  >=100 %  worst", flush=True)
    for layer in LAYERS:
        available, tracks, blocked = capacity(design, layer, directions[layer], xlines, ylines, args.derating)
        used = demand(guides[layer], xlines, ylines)
        ratio = ratio_of(used, available)
        ratios[layer] = (ratio, used, available)
        near = int(np.count_nonzero(ratio >= 0.9))
        full = int(np.count_nonzero(ratio >= 1.0))
        worst = float(np.nan_to_num(ratio.max(), posinf=9.99))
        print("%-5s  %6d  %8d  %14.1f  %6d  %7d  %4.0f %%" % (
            layer, tracks, blocked, available.mean(), near, full, 100 * worst), flush=True)
        for row, column in worst_cells(ratio, WORST_COUNT):
            if used[row, column] == 0:
                break
            print("       " + cell_text(ratio, used, available, row, column, (xlines, ylines), units),
                  flush=True)
        table.append("%-5s  %4.0f %%  %6d  %7d" % (layer, 100 * worst, near, full))

    # Take the worst layer of each gcell
    stack = np.stack([ratios[layer][0] for layer in LAYERS])
    top = np.nan_to_num(stack, posinf=9.99).max(axis=0)
    which = np.nan_to_num(stack, posinf=9.99).argmax(axis=0)
    near = int(np.count_nonzero(top >= 0.9))
    full = int(np.count_nonzero(top >= 1.0))
    print("worst layer per gcell: %d gcells at or above 90 %%, %d at or above 100 %%" % (near, full),
          flush=True)
    for row, column in worst_cells(top, WORST_COUNT):
        layer = LAYERS[which[row, column]]
        ratio, used, available = ratios[layer]
        print("       %s on %s" % (cell_text(ratio, used, available, row, column, (xlines, ylines), units), layer),
              flush=True)
    table.append("any    %4.0f %%  %6d  %7d" % (100 * top.max(), near, full))

    # Draw the map
    panels = [("%s, %s" % (layer, directions[layer].lower()), ratios[layer][0]) for layer in LAYERS]
    panels.append(("Worst layer per gcell", top))
    legend = [
        "Demand over capacity per gcell",
        "Demand: guide boxes of distinct nets,",
        "one use in every gcell a box covers",
        "Capacity: routing-direction tracks,",
        "less reserved, less %.0f %% derating" % (100 * args.derating),
        "Outlines: macros, gcell %.2f um" % (gcell / units),
    ]
    source = "%s on %s" % (os.path.basename(args.guide), os.path.basename(args.def_file))
    image_width, image_height = render(args.png, "Global route congestion", source, panels, legend, table,
                                       design["macros"], xlines, ylines)
    log("wrote %s, %d x %d pixels" % (args.png, image_width, image_height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
