#!/usr/bin/env python3
"""Focused mutant draw

Write a sign-off configuration that takes a level's own configuration and keeps every
RTL module but the chosen ones free of mutants, so that the whole draw falls on them.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="level whose configuration the draw takes")
    parser.add_argument("--mutate", nargs="+", required=True, help="modules left open to mutants")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Modules of the RTL and the modules that each instantiates
    texts = {}
    for path in sorted(pathlib.Path("rtl").glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^module\s+(\w+)", text, re.MULTILINE):
            texts[name] = text
    children = {}
    for name, text in texts.items():
        found = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.MULTILINE)
        children[name] = sorted({child for child in found if child in texts and child != name})
    missing = [name for name in args.mutate if name not in texts]
    if missing:
        sys.exit(f"focused_draw: no module {', '.join(missing)} in rtl/")

    # Keep the highest modules outside the focus, since a module inside a kept one has no instance of its own
    keep = set()
    open_modules = ["mrc"] + list(args.mutate)
    seen = set()
    while open_modules:
        name = open_modules.pop()
        if name in seen:
            continue
        seen.add(name)
        for child in children.get(name, []):
            if child in args.mutate:
                open_modules.append(child)
            else:
                keep.add(child)
    config = pathlib.Path(f"signoff/{args.level}.toml")
    if not config.is_file():
        sys.exit(f"focused_draw: {config} is missing")

    # Write the configuration
    lines = [f'include = "{config}"', ""]
    for name in sorted(keep):
        lines += ["[[mutants.keep]]", f'module = "{name}"',
                  f'reason = "draw focused on {", ".join(args.mutate)}"', ""]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"focused_draw: {output} keeps {', '.join(sorted(keep))} and mutates the rest")

if __name__ == "__main__":
    main()
