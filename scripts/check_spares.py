#!/usr/bin/env python3
"""Spare cell groups of the final layout"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_routed  # noqa: E402

ROLES = {
    "tie": "TIELOx1_ASAP7_75t_L",
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2xp5_ASAP7_75t_L",
    "nand1": "NAND2xp5_ASAP7_75t_L",
    "nor0": "NOR2xp67_ASAP7_75t_L",
    "nor1": "NOR2xp67_ASAP7_75t_L",
    "aoi": "AOI22xp5_ASAP7_75t_L",
    "oai": "OAI22xp5_ASAP7_75t_L",
    "xor": "XOR2xp5_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)$")
TIE_NET = "spare_g%s_tielo"
TIE_ROLE = "tie"
TIE_OUTPUT = "L"
FLOP_ROLE = "flop"
CLOCK_PIN = "CLK"
REGISTER = re.compile(r"^(SDF|DFF)")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|PHY_|FILLER|DECAP)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
MACRO_NAMES = re.compile(r"^fakeram")
REACH_UM = 25.0
HALO_UM = 2.16
RESERVED_LAYERS = ("M6", "M7")
SHARE_LIMIT = 2.5
READ_SECTIONS = ("VIAS", "COMPONENTS", "NETS")
USED_HEADER = ["instance", "role", "function", "pins"]
OPEN = "-"
REACH_TILE = 10000
SELFTEST_FUNCTION = "selftest"
SELFTEST_NET = "selftest_buffered"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s  %-20s %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def log(message):
    print("check_spares: %s" % message, flush=True)


def counted(number, singular, plural):
    return "%d %s" % (number, singular if number == 1 else plural)


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_used(path):
    """Rows of a spare usage list, in file order."""
    rows = []
    header = False
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in next(csv.reader([text]))]
            if not header:
                if fields != USED_HEADER:
                    raise Unreadable("%s line %d: header is not %s" % (path, number, ",".join(USED_HEADER)))
                header = True
                continue
            if len(fields) != len(USED_HEADER) or not all(fields):
                raise Unreadable("%s line %d: unparsed row: %s" % (path, number, text[:80]))
            instance, role, function, pin_text = fields
            pins = {}
            for word in pin_text.split():
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    raise Unreadable("%s line %d: unparsed pin %s" % (path, number, word))
                if pin in pins:
                    raise Unreadable("%s line %d: pin %s named twice" % (path, number, pin))
                pins[pin] = plain(net)
            rows.append({"instance": instance, "role": role, "function": function, "pins": pins, "line": number})
    if not header:
        raise Unreadable("%s has no header line" % path)
    return rows


def read_masters(platform, units):
    """Class, size and signal pins (direction, use) of every cell and macro of the kit."""
    masters = {}
    for name in check_routed.CELL_LEFS + check_routed.MACRO_LEFS:
        path = os.path.join(platform, "lef", name)
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "width": 0, "height": 0, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not master["class"]:
                    master["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    master["width"] = int(round(float(words[1]) * units))
                    master["height"] = int(round(float(words[3]) * units))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] in masters \
                        and masters[words[1]] is master:
                    master = None
    return masters


def signal_pins(master, direction):
    return sorted(pin for pin, info in master["pins"].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


def parse_component(words, number):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable("unparsed component at line %d: %s" % (number, " ".join(words[:6])))
    component = {"master": words[2], "location": None, "orient": None, "halo": None}
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable("unparsed component at line %d: %s" % (number, " ".join(words[:10])))
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable("unparsed location at line %d" % number)
            component["location"] = (int(words[index + 3]), int(words[index + 4]))
            component["orient"] = words[index + 6]
            index += 7
        elif key == "HALO":
            offset = index + 3 if words[index + 2] == "SOFT" else index + 2
            component["halo"] = tuple(int(value) for value in words[offset:offset + 4])
            index = offset + 4
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        else:
            raise Unreadable("unparsed component field %s at line %d" % (key, number))
    if component["location"] is None:
        raise Unreadable("component %s at line %d has no location" % (words[1], number))
    return component


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def parse_net_head(text, number):
    """Name and connections of a net, from its text up to the first option."""
    head = re.split(r"\s\+\s|\s;\s*$", text + " ", maxsplit=1)[0]
    match = re.match(r"^-\s+(\S+)(.*)$", head.strip())
    if not match:
        raise Unreadable("unparsed net at line %d: %s" % (number, text[:80]))
    connections = CONNECTION.findall(match.group(2))
    if CONNECTION.sub("", match.group(2)).strip():
        raise Unreadable("unparsed connection of net %s at line %d" % (match.group(1), number))
    return match.group(1), connections


def read_def(path, sections=READ_SECTIONS):
    """Units, vias, components and nets of a DEF, with the lines each statement takes.

    Only nets that reach a spare instance keep their routing words."""
    design = {"units": None, "design": None, "vias": {}, "components": {}, "nets": {}, "uses": {}, "routing": {},
              "declared": {}, "spans": {}, "net_spans": {}, "section_end": {}}
    section = None
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DESIGN":
                    design["design"] = words[1]
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                                  "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES"):
                    section = words[0]
                    if section in sections:
                        design["declared"][section] = int(words[1])
                continue
            if stripped.startswith("END " + section):
                if pending:
                    raise Unreadable("statement at line %d of %s is not closed" % (start, section))
                design["section_end"][section] = number
                if section == sections[-1]:
                    break
                section = None
                continue
            if section not in sections or not stripped:
                continue
            if not pending:
                start = number
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            if section == "NETS":
                text = " ".join(pending)
                name, connections = parse_net_head(text, start)
                design["nets"][name] = connections
                design["net_spans"][name] = (start, number)
                use = re.search(r"\s\+\s+USE\s+(\w+)", text)
                design["uses"][name] = use.group(1) if use else "SIGNAL"
                if name.startswith(SPARE_PREFIX) or any(instance.startswith(SPARE_PREFIX) for instance, _ in connections):
                    design["routing"][name] = text.split()
            elif section == "COMPONENTS":
                words = " ".join(pending).split()
                design["components"][words[1]] = parse_component(words, start)
                design["spans"][words[1]] = (start, number)
            elif section == "VIAS":
                words = " ".join(pending).split()
                shapes = check_routed.generated_via(words)
                if shapes is None:
                    shapes = []
                    for position, word in enumerate(words):
                        if word == "RECT":
                            numbers = [int(w) for w in words[position + 2:position + 10] if re.match(r"^-?\d+$", w)]
                            shapes.append((words[position + 1], tuple(numbers[:4])))
                design["vias"][words[1]] = shapes
            pending = []
    for section in sections:
        if section not in design["section_end"]:
            raise Unreadable("no complete %s section in %s" % (section, path))
    counts = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"]), "VIAS": len(design["vias"])}
    for section in sections:
        if design["declared"][section] != counts[section]:
            raise Unreadable("%s declares %d statements, %d were read" % (
                section, design["declared"][section], counts[section]))
    if design["units"] is None:
        raise Unreadable("no UNITS line in %s" % path)
    return design


def spare_instances(components):
    """Spare instances by group and role, and spare instances outside the naming."""
    groups = defaultdict(lambda: defaultdict(list))
    strays = []
    for name in sorted(components):
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in ROLES:
            groups[match.group(1)][match.group(2)].append(name)
        else:
            strays.append(name)
    return groups, strays


def box(component, master):
    x, y = component["location"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(component, master):
    x1, y1, x2, y2 = box(component, master)
    return ((x1 + x2) / 2.0, (y1 + y2) / 2.0)


def kind(name, master_name, masters):
    """spare, physical, macro or design."""
    if name.startswith(SPARE_PREFIX):
        return "spare"
    master_class = masters[master_name]["class"]
    if MACRO_NAMES.match(master_name) or master_class.startswith("BLOCK"):
        return "macro"
    if PHYSICAL_NAMES.match(master_name) or master_class.startswith(PHYSICAL_CLASSES):
        return "physical"
    return "design"


class Layout:
    """What the checks and the damaged copy need from one DEF."""

    def __init__(self, platform, def_path):
        log("reading the kit's LEFs from %s" % os.path.join(platform, "lef"))
        self.layers, lef_vias = check_routed.read_tech_lef(os.path.join(platform, "lef", check_routed.TECH_LEF), 1000)
        self.masters = read_masters(platform, 1000)
        log("reading %s" % def_path)
        self.design = read_def(def_path)
        if self.design["units"] != 1000:
            raise Unreadable("the DEF has %d units a micron, the kit's LEFs are read at 1000" % self.design["units"])
        self.vias = dict(lef_vias)
        self.vias.update(self.design["vias"])
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        unknown = sorted({component["master"] for component in self.components.values()} - set(self.masters))
        if unknown:
            raise Unreadable("%d masters are in no LEF of the kit, first %s" % (len(unknown), unknown[0]))
        for net, connections in self.nets.items():
            for instance, _ in connections:
                if instance != "PIN" and instance not in self.components:
                    raise Unreadable("net %s names a missing instance %s" % (net, instance))
        self.kinds = {name: kind(name, component["master"], self.masters)
                      for name, component in self.components.items()}
        self.groups, self.strays = spare_instances(self.components)
        self.net_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance.startswith(SPARE_PREFIX):
                    self.net_of[(instance, pin)] = net
        log("%d components (%d design cells, %d spare, %d macros, %d physical), %d nets" % (
            len(self.components), self.count("design"), self.count("spare"), self.count("macro"),
            self.count("physical"), len(self.nets)))
        self.used = {}
        self.unlisted = {}
        self.skip = set()

    def take_used(self, rows):
        """Note the listed spares, and the unlisted ones whose inputs a metal change moved."""
        for row in rows:
            self.used.setdefault(row["instance"], row)
        for roles in self.groups.values():
            for names in roles.values():
                for name in names:
                    moved = self.moved_inputs(name)
                    if name not in self.used and moved:
                        self.unlisted[name] = moved
        self.skip = {name for name in self.used if self.member(name)} | set(self.unlisted)

    def in_use(self):
        return bool(self.skip)

    def busy_groups(self):
        """Groups with a spare that is listed, in use or off its unused state."""
        busy = set()
        for number, roles in self.groups.items():
            for names in roles.values():
                if any(name in self.skip or not self.unused_state(name) for name in names):
                    busy.add(number)
        return busy

    def member(self, name):
        match = SPARE_NAME.match(name)
        if match and match.group(2) in ROLES and name in self.groups.get(match.group(1), {}).get(match.group(2), []):
            return match.group(1), match.group(2)
        return None

    def moved_inputs(self, name):
        """Inputs that should be tied but sit on another net, as (pin, net)."""
        number, role = self.member(name)
        moved = []
        for pin in signal_pins(self.master_of(name), "INPUT"):
            if role == FLOP_ROLE and pin == CLOCK_PIN:
                continue
            net = self.net_of.get((name, pin))
            if net is not None and net != TIE_NET % number:
                moved.append((pin, net))
        return moved

    def unused_state(self, name):
        number, role = self.member(name)
        tie_net = TIE_NET % number
        master = self.master_of(name)
        if role == TIE_ROLE:
            return self.net_of.get((name, TIE_OUTPUT)) == tie_net and all(
                instance.startswith(SPARE_PREFIX) for instance, _ in self.nets.get(tie_net, []))
        for pin in signal_pins(master, "INPUT"):
            net = self.net_of.get((name, pin))
            if role == FLOP_ROLE and pin == CLOCK_PIN:
                if net is None or not self.is_leaf(net):
                    return False
            elif net != tie_net:
                return False
        return not any((name, pin) in self.net_of for pin in signal_pins(master, "OUTPUT"))

    def count(self, wanted):
        return sum(1 for value in self.kinds.values() if value == wanted)

    def master_of(self, name):
        return self.masters[self.components[name]["master"]]

    def complete(self, number):
        roles = self.groups[number]
        return set(roles) == set(ROLES) and all(
            len(names) == 1 and self.components[names[0]]["master"] == ROLES[role] for role, names in roles.items())

    def group_centre(self, number):
        points = [centre(self.components[names[0]], self.master_of(names[0]))
                  for names in self.groups[number].values()]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def tied_inputs(self, number):
        """Input pins of a group's cells that its tie net must reach."""
        pins = set()
        for role, names in self.groups[number].items():
            if role == TIE_ROLE:
                continue
            for name in names:
                for pin in signal_pins(self.master_of(name), "INPUT"):
                    if not (role == FLOP_ROLE and pin == CLOCK_PIN):
                        pins.add((name, pin))
        return pins

    def is_leaf(self, net):
        for instance, pin in self.nets.get(net, []):
            if pin == CLOCK_PIN and instance != "PIN" and self.kinds[instance] == "design" \
                    and REGISTER.match(self.components[instance]["master"]):
                return True
        return False

    def design_centres(self):
        return [(name, centre(component, self.masters[component["master"]]))
                for name, component in self.components.items() if self.kinds[name] == "design"]

    def tie_nets(self):
        nets = {}
        for number, roles in self.groups.items():
            for name in roles.get(TIE_ROLE, []):
                net = self.net_of.get((name, TIE_OUTPUT))
                if net is not None:
                    nets[net] = number
        for net in self.nets:
            match = re.match(r"^spare_g(\d{3})_tielo$", net)
            if match:
                nets.setdefault(net, match.group(1))
        return nets

    def reserved_wire(self, net):
        """Metal shapes of a net's routing, and its first M6 or M7 shape or None."""
        words = self.design["routing"].get(net)
        if not words:
            return 0, None

        def layer_width(layer, taper):
            return self.layers.get(layer, {}).get("width", 0)

        shapes = 0
        for layer, shape, _, _ in check_routed.route_shapes(words, layer_width, self.vias, False):
            if layer.startswith("M"):
                shapes += 1
            if layer in RESERVED_LAYERS:
                return shapes, (layer, shape)
        return shapes, None


class SpareIndex:
    """Spare cells on a grid of tiles, to find those within the reach of a point."""

    def __init__(self, layout, limit, points=None):
        if points is None:
            points = {name: centre(layout.components[name], layout.master_of(name))
                      for roles in layout.groups.values() for names in roles.values() for name in names}
        self.layout = layout
        self.limit = limit
        self.tiles = defaultdict(list)
        for name, (x, y) in points.items():
            self.tiles[(int(x // REACH_TILE), int(y // REACH_TILE))].append((name, x, y))

    def cells_near(self, point):
        x, y = point
        span = int(self.limit // REACH_TILE) + 1
        column, row = int(x // REACH_TILE), int(y // REACH_TILE)
        found = []
        for tile_x in range(column - span, column + span + 1):
            for tile_y in range(row - span, row + span + 1):
                for name, px, py in self.tiles.get((tile_x, tile_y), ()):
                    if abs(x - px) + abs(y - py) <= self.limit:
                        found.append(name)
        return sorted(found)

    def groups_near(self, point):
        return {self.layout.member(name)[0] for name in self.cells_near(point)}


def nearest(point, centres):
    x, y = point
    best = None
    for number, (gx, gy) in centres:
        distance = abs(x - gx) + abs(y - gy)
        if best is None or distance < best[0]:
            best = (distance, number)
    return best


def check_contents(checks, layout):
    faults = []
    for number in sorted(layout.groups):
        roles = layout.groups[number]
        problems = ["%s missing" % role for role in ROLES if role not in roles]
        for role, names in sorted(roles.items()):
            if len(names) > 1:
                problems.append("%d of %s" % (len(names), role))
            for name in names:
                if layout.components[name]["master"] != ROLES[role]:
                    problems.append("%s is %s" % (role, layout.components[name]["master"]))
        if problems:
            faults.append("g%s (%s)" % (number, ", ".join(problems)))
    detail = "%d groups" % len(layout.groups)
    if faults:
        detail += ", %d incomplete, first %s" % (len(faults), faults[0])
    else:
        detail += ", each with its %d cells" % len(ROLES)
    if layout.strays:
        detail += "; %s, first %s" % (counted(len(layout.strays), "stray spare instance", "stray spare instances"),
                                       layout.strays[0])
    else:
        detail += ", no stray spare instance"
    checks.report("group contents", not faults and not layout.strays, detail)


def check_tie_nets(checks, layout):
    faults = []
    inputs = 0
    nets = 0
    for number in sorted(layout.groups):
        expected = {(name, pin) for name, pin in layout.tied_inputs(number) if name not in layout.skip}
        inputs += len(expected)
        ties = layout.groups[number].get(TIE_ROLE, [])
        if len(ties) != 1:
            faults.append("g%s has %d tie cells" % (number, len(ties)))
            continue
        net = layout.net_of.get((ties[0], TIE_OUTPUT))
        if net is None:
            faults.append("%s %s is open" % (ties[0], TIE_OUTPUT))
            continue
        nets += 1
        if net != TIE_NET % number:
            faults.append("%s drives %s, not %s" % (ties[0], net, TIE_NET % number))
            continue
        members = {(instance, pin) for instance, pin in layout.nets[net]
                   if instance not in layout.skip and (instance, pin) != (ties[0], TIE_OUTPUT)}
        # A listed tie cell may hold design inputs low on its own net
        if ties[0] in layout.used:
            members = {(instance, pin) for instance, pin in members if instance.startswith(SPARE_PREFIX)}
        missing = sorted(expected - members)
        extra = sorted(members - expected)
        if missing:
            instance, pin = missing[0]
            elsewhere = layout.net_of.get((instance, pin))
            faults.append("%s %s is %s, not on %s" % (
                instance, pin, "on %s" % elsewhere if elsewhere else "open", net))
        elif extra:
            instance, pin = extra[0]
            faults.append("%s also holds %s %s" % (net, instance, pin))
    detail = "%d spare inputs on %d tie nets" % (inputs, nets)
    if faults:
        detail += "; %s, first %s" % (counted(len(faults), "group with a fault", "groups with a fault"), faults[0])
    checks.report("tie nets", not faults, detail)


def check_flop_clocks(checks, layout):
    faults = []
    leaves = set()
    flops = 0
    for number in sorted(layout.groups):
        for flop in layout.groups[number].get(FLOP_ROLE, []):
            if flop in layout.skip:
                continue
            flops += 1
            net = layout.net_of.get((flop, CLOCK_PIN))
            if net is None:
                faults.append("%s %s is open" % (flop, CLOCK_PIN))
            elif not layout.is_leaf(net):
                faults.append("%s on %s" % (flop, net))
            else:
                leaves.add(net)
    detail = "%d spare flops on %d clock leaf nets" % (flops - len(faults), len(leaves))
    if faults:
        detail += "; %d off a leaf net, first %s" % (len(faults), faults[0])
    checks.report("spare flop clocks", not faults, detail)


def check_outputs(checks, layout):
    outputs = 0
    faults = []
    for number in sorted(layout.groups):
        for role, names in sorted(layout.groups[number].items()):
            if role == TIE_ROLE:
                continue
            for name in names:
                if name in layout.skip:
                    continue
                for pin in signal_pins(layout.master_of(name), "OUTPUT"):
                    outputs += 1
                    if (name, pin) in layout.net_of:
                        faults.append("%s %s on %s" % (name, pin, layout.net_of[(name, pin)]))
    for name in layout.strays:
        for pin in signal_pins(layout.master_of(name), "OUTPUT"):
            outputs += 1
            if (name, pin) in layout.net_of:
                faults.append("%s %s on %s" % (name, pin, layout.net_of[(name, pin)]))
    detail = "%d spare outputs, %d open" % (outputs, outputs - len(faults))
    if faults:
        detail += "; %s, first %s" % (counted(len(faults), "output pin on a net", "output pins on a net"), faults[0])
    checks.report("spare outputs open", not faults, detail)


def unused_spares(layout):
    """Centres of the spare cells that no change uses, by master."""
    points = defaultdict(list)
    for number in sorted(layout.groups):
        for role, names in sorted(layout.groups[number].items()):
            for name in names:
                if name in layout.skip or layout.components[name]["master"] != ROLES[role] \
                        or not layout.unused_state(name):
                    continue
                points[ROLES[role]].append((name, centre(layout.components[name], layout.master_of(name))))
    return points


def short_master(master):
    return master.split("_")[0]


def nearest_points(cells, points, limit):
    """Nearest point to every cell, as (distance, point), or None without points."""
    tiles = defaultdict(list)
    for name, (x, y) in cells:
        tiles[(int(x // REACH_TILE), int(y // REACH_TILE))].append((name, x, y))
    result = {}
    for (column, row), members in tiles.items():
        # Try the points near the tile first, which settles every cell in reach
        low_x, high_x = column * REACH_TILE - limit, (column + 1) * REACH_TILE + limit
        low_y, high_y = row * REACH_TILE - limit, (row + 1) * REACH_TILE + limit
        near = [(point, px, py) for point, (px, py) in points if low_x <= px <= high_x and low_y <= py <= high_y]
        for name, x, y in members:
            best = min(((abs(x - px) + abs(y - py), point) for point, px, py in near), default=None)
            if best is None or best[0] > limit:
                best = min(((abs(x - px) + abs(y - py), point) for point, (px, py) in points), default=None)
            result[name] = best
    return result


def check_role_reach(checks, layout):
    cells = layout.design_centres()
    points = unused_spares(layout)
    if not cells:
        checks.report("group reach", False, "no design cell")
        return
    units = layout.design["units"]
    limit = REACH_UM * units
    worst_by_role = {}
    worst = None
    beyond = {}
    for role in sorted(set(ROLES.values()), key=list(ROLES.values()).index):
        nearest = nearest_points(cells, points[role], limit)
        role_worst = None
        for name, _ in cells:
            found = nearest[name]
            distance = found[0] if found else float("inf")
            if distance > limit and name not in beyond:
                beyond[name] = (role, distance)
            if role_worst is None or distance > role_worst[0]:
                role_worst = (distance, name, found[1] if found else None)
        worst_by_role[role] = role_worst
        if worst is None or role_worst[0] > worst[0]:
            worst = role_worst
    distance, name, point = worst
    detail = "%d design cells, %d unused spare cells; worst by master %s um; worst %.2f um from %s (%s) to %s" % (
        len(cells), sum(len(value) for value in points.values()),
        ", ".join("%s %.2f" % (short_master(role), worst_by_role[role][0] / units) for role in worst_by_role),
        distance / units, name, layout.components[name]["master"], point or "no unused cell")
    if beyond:
        first = sorted(beyond)[0]
        detail += "; %d beyond %g um, first %s for %s" % (len(beyond), REACH_UM, first, short_master(beyond[first][0]))
    checks.report("group reach", not beyond, detail)


def check_reach(checks, layout):
    if layout.in_use():
        check_role_reach(checks, layout)
        return
    centres = [(number, layout.group_centre(number)) for number in sorted(layout.groups) if layout.complete(number)]
    cells = layout.design_centres()
    if not centres or not cells:
        checks.report("group reach", False, "%d complete groups, %d design cells" % (len(centres), len(cells)))
        return
    limit = REACH_UM * layout.design["units"]
    worst = None
    beyond = 0
    for name, point in cells:
        distance, number = nearest(point, centres)
        if distance > limit:
            beyond += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, number)
    distance, name, number = worst
    detail = "%d design cells, %d complete groups, worst %.2f um from %s (%s) to g%s" % (
        len(cells), len(centres), distance / layout.design["units"], name,
        layout.components[name]["master"], number)
    if beyond:
        detail += "; %d beyond %g um" % (beyond, REACH_UM)
    checks.report("group reach", beyond == 0, detail)


def check_keep_out(checks, layout):
    default = int(round(HALO_UM * layout.design["units"]))
    halos = []
    for name, component in layout.components.items():
        if layout.kinds[name] != "macro":
            continue
        x1, y1, x2, y2 = box(component, layout.masters[component["master"]])
        left, bottom, right, top = component["halo"] or (default,) * 4
        halos.append((name, (x1 - max(left, default), y1 - max(bottom, default),
                             x2 + max(right, default), y2 + max(top, default))))
    cells = 0
    inside = []
    for name, component in sorted(layout.components.items()):
        if layout.kinds[name] != "spare":
            continue
        cells += 1
        cell = box(component, layout.masters[component["master"]])
        for macro, area in halos:
            if cell[0] < area[2] and cell[2] > area[0] and cell[1] < area[3] and cell[3] > area[1]:
                inside.append("%s in the halo of %s" % (name, macro))
                break
    tie_nets = layout.tie_nets()
    on_reserved = []
    shapes = 0
    for net in sorted(tie_nets):
        count, shape = layout.reserved_wire(net)
        shapes += count
        if shape:
            layer, area = shape
            on_reserved.append("%s on %s at (%.3f, %.3f)" % (
                net, layer, area[0] / layout.design["units"], area[1] / layout.design["units"]))
    detail = "%d spare cells against %d macro halos, %d metal shapes of %d tie nets" % (
        cells, len(halos), shapes, len(tie_nets))
    if inside:
        detail += "; %s, first %s" % (counted(len(inside), "spare cell in a halo", "spare cells in a halo"), inside[0])
    if on_reserved:
        detail += "; %s, first %s" % (counted(len(on_reserved), "tie net on M6/M7", "tie nets on M6/M7"),
                                       on_reserved[0])
    checks.report("halos and M6/M7", bool(halos) and not inside and not on_reserved, detail)


def check_share(checks, layout):
    spares = layout.count("spare")
    ties = sum(1 for name, component in layout.components.items()
               if layout.kinds[name] == "spare" and component["master"] == ROLES[TIE_ROLE])
    cells = spares + layout.count("design")
    share = 100.0 * spares / cells
    detail = "%d groups, %d spare cells, %d tie cells, %.2f %% of %d standard cells, at most %g %%" % (
        len(layout.groups), spares, ties, share, cells, SHARE_LIMIT)
    checks.report("spare share", share <= SHARE_LIMIT, detail)


def check_used_list(checks, layout, rows):
    faults = []
    seen = set()
    for row in rows:
        name = row["instance"]
        if name in seen:
            faults.append("%s listed twice" % name)
            continue
        seen.add(name)
        if name not in layout.components:
            faults.append("%s is not in the DEF" % name)
            continue
        member = layout.member(name)
        if member is None:
            faults.append("%s is in no spare group" % name)
            continue
        role = member[1]
        if row["role"] != role:
            faults.append("%s is listed as %s" % (name, row["role"]))
            continue
        if layout.components[name]["master"] != ROLES[role]:
            faults.append("%s is %s, not %s" % (name, layout.components[name]["master"], ROLES[role]))
            continue
        master = layout.master_of(name)
        inputs = signal_pins(master, "INPUT")
        pins = inputs + signal_pins(master, "OUTPUT")
        missing = [pin for pin in pins if pin not in row["pins"]]
        unknown = sorted(pin for pin in row["pins"] if pin not in pins)
        open_inputs = [pin for pin in inputs if row["pins"].get(pin) == OPEN]
        if missing:
            faults.append("%s has no net listed for %s" % (name, " ".join(missing)))
        elif unknown:
            faults.append("%s has no pin %s" % (name, " ".join(unknown)))
        elif open_inputs:
            faults.append("%s input %s is listed open" % (name, " ".join(open_inputs)))
    detail = counted(len(rows), "row", "rows")
    if faults:
        detail += "; %s, first %s" % (counted(len(faults), "bad row", "bad rows"), faults[0])
    else:
        detail += ", each a spare with its planned master and role and all its pins"
    checks.report("used spare list", not faults, detail)


def check_used_pins(checks, layout):
    faults = []
    pins = 0
    for name, row in sorted(layout.used.items()):
        if name not in layout.skip:
            continue
        master = layout.master_of(name)
        inputs = signal_pins(master, "INPUT")
        for pin in inputs + signal_pins(master, "OUTPUT"):
            net = layout.net_of.get((name, pin))
            actual = plain(net) if net is not None else OPEN
            if pin in inputs and net is None:
                faults.append("%s %s is floating" % (name, pin))
                continue
            wanted = row["pins"].get(pin)
            if wanted is None:
                continue
            pins += 1
            if actual != wanted:
                faults.append("%s %s is %s, listed %s" % (
                    name, pin, "open" if actual == OPEN else "on " + actual, "open" if wanted == OPEN else wanted))
    detail = "%d pins of %s" % (pins, counted(len(layout.skip & set(layout.used)), "listed spare", "listed spares"))
    if faults:
        detail += "; %s, first %s" % (counted(len(faults), "pin fault", "pin faults"), faults[0])
    else:
        detail += ", each on its listed net"
    checks.report("used spare pins", not faults, detail)


def check_in_use(checks, layout):
    listed = sorted(name for name in layout.used if name in layout.skip)
    idle = [name for name in listed if layout.unused_state(name)]
    detail = "%s, %d listed" % (counted(len(listed) - len(idle) + len(layout.unlisted), "spare in use", "spares in use"),
                                len(layout.used))
    if idle:
        detail += "; %s, first %s" % (counted(len(idle), "listed spare unused", "listed spares unused"), idle[0])
    if layout.unlisted:
        name = sorted(layout.unlisted)[0]
        pin, net = layout.unlisted[name][0]
        detail += "; %s, first %s %s on %s" % (
            counted(len(layout.unlisted), "spare in use not listed", "spares in use not listed"), name, pin, net)
    checks.report("spares in use", not idle and not layout.unlisted, detail)


def run_checks(args):
    checks = Checks()
    if not os.path.isfile(args.def_file):
        checks.report("inputs", False, "%s is missing" % args.def_file)
        return checks
    try:
        layout = Layout(args.platform, args.def_file)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        checks.report("inputs", False, str(error))
        return checks
    if not layout.count("spare"):
        checks.report("inputs", False, "no spare instance in %s" % args.def_file)
        return checks
    rows = None
    if args.used:
        log("reading the usage list %s" % args.used)
        try:
            rows = read_used(args.used)
        except (Unreadable, OSError) as error:
            checks.report("inputs", False, str(error))
            return checks
        layout.take_used(rows)
        log("%s listed, %d in use without a row" % (counted(len(rows), "used spare", "used spares"),
                                                    len(layout.unlisted)))
    log("checking group contents")
    check_contents(checks, layout)
    log("checking tie nets")
    check_tie_nets(checks, layout)
    log("checking spare flop clocks")
    check_flop_clocks(checks, layout)
    log("checking spare outputs")
    check_outputs(checks, layout)
    log("checking the reach of the groups")
    check_reach(checks, layout)
    log("checking macro halos and M6/M7 on the tie nets")
    check_keep_out(checks, layout)
    check_share(checks, layout)
    if rows is not None:
        log("checking the used spares against the list")
        check_used_list(checks, layout, rows)
        check_used_pins(checks, layout)
        check_in_use(checks, layout)
    return checks


def remove_pin(lines, span, instance, pin):
    pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), re.escape(pin)))
    for index in range(span[0] - 1, span[1]):
        if lines[index] is not None and pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return
    raise SystemExit("check_spares: %s %s is not on the net at line %d" % (instance, pin, span[0]))


def add_pin(lines, span, instance, pin):
    first = span[0] - 1
    lines[first] = re.sub(r"^(\s*-\s+\S+ )", r"\1( %s %s ) " % (instance, pin), lines[first], count=1)


def drop(lines, span):
    for index in range(span[0] - 1, span[1]):
        lines[index] = None


def make_bad_def(args):
    """Write a copy with one group's xor removed, a spare output put on a design net, a
    spare input taken off its tie net, a spare flop clocked from a trunk net, a wire of
    a tie net moved to M6, a spare buffer pushed into a macro halo, the groups around one
    design cell deleted so that it falls out of reach, and groups copied until the spare
    share passes its limit. Groups with a used spare are left alone."""
    source, target = args.make_bad_def
    layout = Layout(args.platform, source)
    if args.used:
        layout.take_used(read_used(args.used))
    design = layout.design
    with open(source) as handle:
        lines = handle.readlines()
    busy = layout.busy_groups()
    complete = [number for number in sorted(layout.groups) if layout.complete(number) and number not in busy]
    if len(complete) < 8:
        raise SystemExit("check_spares: %d complete groups without a used spare, the damaged copy needs 8" %
                         len(complete))
    macros = sorted(name for name, value in layout.kinds.items() if value == "macro")
    if not macros:
        raise SystemExit("check_spares: no macro to put a spare cell beside")
    units = design["units"]

    # Find the design cell within reach of the fewest groups
    # Once spares are used, the reach counts single cells, so a group covers a design
    # cell as soon as one of its cells is in reach.
    centres = [(number, layout.group_centre(number)) for number in complete]
    limit = REACH_UM * units
    spare_cells = SpareIndex(layout, limit) if layout.in_use() else None
    fewest = None
    for cell, (x, y) in sorted(layout.design_centres()):
        covering = [number for number, (gx, gy) in centres if abs(x - gx) + abs(y - gy) <= limit]
        if spare_cells:
            covering = sorted(set(covering) | spare_cells.groups_near((x, y)))
        if any(number in busy or number not in complete for number in covering):
            continue
        if covering and (fewest is None or len(covering) < len(fewest[1])):
            fewest = (cell, covering)
    if fewest is None:
        raise SystemExit("check_spares: no design cell is within reach of a group")
    exposed, deleted = fewest

    # Damage the other items on groups that cover no design cell alone, where possible
    alone = defaultdict(int)
    for _, (x, y) in layout.design_centres():
        covering = [number for number, (gx, gy) in centres
                    if number not in deleted and abs(x - gx) + abs(y - gy) <= limit]
        if len(covering) == 1:
            alone[covering[0]] += 1
    others = sorted((number for number in complete if number not in deleted), key=lambda number: alone[number])
    if len(others) < 7:
        raise SystemExit("check_spares: %d complete groups left beside the deleted ones, 7 needed" % len(others))
    no_xor, driven, untied, moved_clock, on_m6, in_halo, copied = others[:7]
    name = "spare_g%s_%s"

    # Remove one xor
    xor = name % (no_xor, "xor")
    drop(lines, design["spans"][xor])
    for pin in signal_pins(layout.master_of(xor), "INPUT"):
        remove_pin(lines, design["net_spans"][TIE_NET % no_xor], xor, pin)
    removed_components = 1

    # Put an inverter output on the first design net
    design_net = next(net for net, connections in design["nets"].items()
                      if connections and not any(instance.startswith(SPARE_PREFIX) or instance == "PIN"
                                                 for instance, _ in connections))
    add_pin(lines, design["net_spans"][design_net], name % (driven, "inv0"), "Y")

    # Take one NAND input off its tie net
    remove_pin(lines, design["net_spans"][TIE_NET % untied], name % (untied, "nand0"), "B")

    # Clock one spare flop from a net that reaches no register
    flop = name % (moved_clock, FLOP_ROLE)
    leaf = layout.net_of[(flop, CLOCK_PIN)]
    trunk = next((net for net in sorted(design["nets"])
                  if design["uses"][net] == "CLOCK" and not layout.is_leaf(net)), None)
    if trunk is None:
        raise SystemExit("check_spares: no clock net without a register to move %s onto" % flop)
    remove_pin(lines, design["net_spans"][leaf], flop, CLOCK_PIN)
    add_pin(lines, design["net_spans"][trunk], flop, CLOCK_PIN)

    # Move one wire of a tie net to M6
    tie_net = TIE_NET % on_m6
    first, last = design["net_spans"][tie_net]
    wire = None
    for index in range(first - 1, last):
        match = re.match(r"^(\s*NEW )M[2-5]( \( \d+ \d+ \) \( [\d*]+ [\d*]+ \).*)$", lines[index].rstrip("\n"))
        if match:
            wire = index
            lines[index] = "%sM6%s\n" % (match.group(1), match.group(2))
            break
    if wire is None:
        raise SystemExit("check_spares: %s has no wire on M2 to M5 to move" % tie_net)

    # Push one buffer into the halo west of the first macro
    buffer = name % (in_halo, "buf")
    macro_box = box(layout.components[macros[0]], layout.master_of(macros[0]))
    old_place = "( %d %d )" % layout.components[buffer]["location"]
    new_place = "( %d %d )" % (macro_box[0] - int(round(HALO_UM * units)) + 54, macro_box[1] + 270)
    start = design["spans"][buffer][0]
    lines[start - 1] = lines[start - 1].replace(old_place, new_place, 1)
    if new_place not in lines[start - 1]:
        raise SystemExit("check_spares: the location of %s is not on its first line" % buffer)

    # Delete the groups in its reach with their tie nets and clock pins
    for number in deleted:
        for names in layout.groups[number].values():
            drop(lines, design["spans"][names[0]])
            removed_components += 1
        deleted_flop = name % (number, FLOP_ROLE)
        remove_pin(lines, design["net_spans"][layout.net_of[(deleted_flop, CLOCK_PIN)]], deleted_flop, CLOCK_PIN)
        drop(lines, design["net_spans"][TIE_NET % number])

    # Copy one group until the spare share passes its limit
    spares = layout.count("spare") - removed_components
    cells = layout.count("design") + spares
    copies = 0
    while 100.0 * (spares + copies * len(ROLES)) / (cells + copies * len(ROLES)) <= SHARE_LIMIT + 0.1:
        copies += 1
    free = [number for number in ("%03d" % value for value in range(1, 1000)) if number not in layout.groups]
    if copies > len(free):
        raise SystemExit("check_spares: %d group numbers free, %d copies needed" % (len(free), copies))
    source_flop = name % (copied, FLOP_ROLE)
    source_clock = layout.net_of[(source_flop, CLOCK_PIN)]
    new_components = []
    new_nets = []
    for number in free[:copies]:
        for role in ROLES:
            original = name % (copied, role)
            start, end = design["spans"][original]
            text = "".join(lines[start - 1:end])
            new_components.append(text.replace(original + " ", name % (number, role) + " ", 1))
        pins = [(name % (number, TIE_ROLE), TIE_OUTPUT)] + sorted(
            (instance.replace("_g%s_" % copied, "_g%s_" % number), pin) for instance, pin in layout.tied_inputs(copied))
        new_nets.append("    - %s %s + USE SIGNAL ;\n" % (
            TIE_NET % number, " ".join("( %s %s )" % pin for pin in pins)))
        add_pin(lines, design["net_spans"][source_clock], name % (number, FLOP_ROLE), CLOCK_PIN)
    components_end = design["section_end"]["COMPONENTS"] - 1
    lines[components_end] = "".join(new_components) + lines[components_end]
    nets_end = design["section_end"]["NETS"] - 1
    lines[nets_end] = "".join(new_nets) + lines[nets_end]

    # Correct the statement counts
    for section, change in (("COMPONENTS", copies * len(ROLES) - removed_components), ("NETS", copies - len(deleted))):
        for index, line in enumerate(lines):
            if line is not None and line.startswith(section + " "):
                lines[index] = "%s %d ;\n" % (section, design["declared"][section] + change)
                break
    with open(target, "w") as handle:
        handle.writelines(line for line in lines if line is not None)
    log("wrote %s" % target)
    log("g%s without its xor; %s Y on %s; %s B off its tie net" % (
        no_xor, name % (driven, "inv0"), design_net, name % (untied, "nand0")))
    log("%s clocked from %s; a wire of %s on M6 at line %d; %s at %s beside %s" % (
        flop, trunk, tie_net, wire + 1, buffer, new_place, macros[0]))
    log("%s deleted, so %s is out of reach; %d copies of g%s" % (
        ", ".join("g" + number for number in deleted), exposed, copies, copied))


def make_used_def(args):
    """Write a copy with one more spare buffer put in front of a design input, and the
    usage list with that buffer added."""
    source, target, target_list = args.make_used_def
    layout = Layout(args.platform, source)
    header = ",".join(USED_HEADER) + "\n"
    list_text = header
    if args.used:
        layout.take_used(read_used(args.used))
        with open(args.used) as handle:
            list_text = handle.read()
        if list_text and not list_text.endswith("\n"):
            list_text += "\n"
    design = layout.design
    if SELFTEST_NET in design["nets"]:
        raise SystemExit("check_spares: the DEF already has a net %s" % SELFTEST_NET)
    units = design["units"]
    limit = REACH_UM * units

    # Pick an unused buffer that no design cell needs alone
    buffers = unused_spares(layout)[ROLES["buf"]]
    index = SpareIndex(layout, limit, dict(buffers))
    sole = set()
    for _, point in layout.design_centres():
        near = index.cells_near(point)
        if len(near) == 1:
            sole.add(near[0])
    spare = next((name for name, _ in buffers if name not in sole), None)
    if spare is None:
        raise SystemExit("check_spares: every unused buffer is the only one in reach of some design cell")
    number, _ = layout.member(spare)
    spare_point = dict(buffers)[spare]

    # Find the nearest design input on a plain signal net
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    chosen = None
    for distance, cell in sorted((abs(x - spare_point[0]) + abs(y - spare_point[1]), cell)
                                 for cell, (x, y) in layout.design_centres()):
        for pin in signal_pins(layout.master_of(cell), "INPUT"):
            net = pin_net.get((cell, pin))
            if net is None or design["uses"][net] != "SIGNAL" or pin == CLOCK_PIN:
                continue
            connections = design["nets"][net]
            if len(connections) < 2 or any(instance == "PIN" or instance.startswith(SPARE_PREFIX)
                                            for instance, _ in connections):
                continue
            chosen = (cell, pin, net, distance)
            break
        if chosen:
            break
    if chosen is None:
        raise SystemExit("check_spares: no design input on a signal net to put %s in front of" % spare)
    cell, pin, net, distance = chosen

    # Rewire the copy: the buffer's input leaves the tie net for the design net
    with open(source) as handle:
        lines = handle.readlines()
    remove_pin(lines, design["net_spans"][net], cell, pin)
    add_pin(lines, design["net_spans"][net], spare, "A")
    remove_pin(lines, design["net_spans"][TIE_NET % number], spare, "A")
    nets_end = design["section_end"]["NETS"] - 1
    lines[nets_end] = "    - %s ( %s %s ) ( %s Y ) + USE SIGNAL ;\n" % (SELFTEST_NET, cell, pin, spare) + lines[nets_end]
    for position, line in enumerate(lines):
        if line is not None and line.startswith("NETS "):
            lines[position] = "NETS %d ;\n" % (design["declared"]["NETS"] + 1)
            break
    with open(target, "w") as handle:
        handle.writelines(lines)
    with open(target_list, "w") as handle:
        handle.write(list_text)
        handle.write("%s,buf,%s,A=%s Y=%s\n" % (spare, SELFTEST_FUNCTION, plain(net), SELFTEST_NET))
    log("wrote %s and %s" % (target, target_list))
    log("%s in front of %s %s (%s), %.2f um away, on %s" % (
        spare, cell, pin, layout.components[cell]["master"], distance / units, SELFTEST_NET))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="kit platform folder with lef/")
    parser.add_argument("--def", dest="def_file", help="final DEF to check")
    parser.add_argument("--used", help="usage list of the spares that a metal change uses")
    parser.add_argument("--make-bad-def", nargs=2, metavar=("IN", "OUT"),
                        help="write a damaged copy of IN for the self-test")
    parser.add_argument("--make-used-def", nargs=3, metavar=("IN", "OUT", "LIST"),
                        help="write a copy of IN with one more used spare, and its usage list")
    args = parser.parse_args()
    if args.make_bad_def:
        make_bad_def(args)
        return 0
    if args.make_used_def:
        make_used_def(args)
        return 0
    if not args.def_file:
        parser.error("--def is required")
    checks = run_checks(args)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
