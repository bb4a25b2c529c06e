#!/usr/bin/env python3
"""Layer changes between two routed DEFs."""

import argparse
import re
import sys


def read_nets(path):
    """Return the routing statements of every signal net, and the layers of each via."""
    with open(path) as stream:
        text = stream.read()
    vias = {}
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                vias[match.group(1)] = set(layers.groups())
            else:
                vias[match.group(1)] = set(re.findall(r"\+ RECT (\S+)", entry))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        statements = set()
        for part in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
            statement = " ".join(part.split()).rstrip(";").strip()
            statement = re.sub(r"\s*\+ USE \S+.*$", "", statement)
            if statement:
                statements.add(statement)
        nets[name] = statements
    return nets, vias


def statement_layers(statement, vias):
    """Name the mask layers that one routing statement draws on."""
    words = statement.split()
    layers = {words[0]}
    last = words[-1]
    if last in vias:
        layers |= vias[last]
    else:
        match = re.fullmatch(r"VIA(\d)(\d)", last)
        if match:
            low, high = match.groups()
            layers |= {f"M{low}", f"V{low}", f"M{high}"}
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    print(f"layer changes: {args.before} -> {args.after}", flush=True)
    before, vias_before = read_nets(args.before)
    after, vias_after = read_nets(args.after)
    vias = {**vias_before, **vias_after}
    if not before or not after:
        print("FAIL  no routed nets read", file=sys.stderr)
        return 1

    changed_nets = {}
    shapes_by_layer = {}
    nets_by_layer = {}
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        if old == new:
            continue
        kind = "added" if name not in before else "removed" if name not in after else "rerouted"
        changed_nets[name] = kind
        for statement in old ^ new:
            for layer in statement_layers(statement, vias):
                shapes_by_layer[layer] = shapes_by_layer.get(layer, 0) + 1
                nets_by_layer.setdefault(layer, set()).add(name)

    def order(layer):
        return (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V")

    for kind in ("added", "removed", "rerouted"):
        names = [name for name, what in changed_nets.items() if what == kind]
        print(f"nets {kind}: {len(names)}")
    print("layer  shapes  nets")
    for layer in sorted(shapes_by_layer, key=order):
        print(f"{layer:5s}  {shapes_by_layer[layer]:6d}  {len(nets_by_layer[layer]):4d}")
    metals = [layer for layer in shapes_by_layer if layer.startswith("M")]
    cuts = [layer for layer in shapes_by_layer if layer.startswith("V")]
    print(f"changed layers: {len(metals)} metal ({' '.join(sorted(metals, key=order))}), "
          f"{len(cuts)} via ({' '.join(sorted(cuts, key=order))}), {len(metals) + len(cuts)} masks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
