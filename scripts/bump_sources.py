#!/usr/bin/env python3
"""Supply feed points of the bump assumption, as [power] sources for sign-off."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-steps", nargs=2, type=int, required=True, metavar=("ACROSS", "UP"))
    parser.add_argument("--step", type=float, default=2.16, help="core step and margin, um")
    parser.add_argument("--strap-offset", type=float, default=2.0, help="first M9 strap from the core edge, um")
    parser.add_argument("--strap-pitch", type=float, default=10.24, help="M9 pitch of one net, um")
    parser.add_argument("--strap-pair", type=float, default=5.12, help="VDD to VSS strap, um")
    parser.add_argument("--strap-width", type=float, default=1.6)
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--bump-first", type=float, default=10.0, help="first VDD bump from the die corner, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    args = parser.parse_args()

    # Find the die and the M9 straps of each net
    core_x0 = args.step
    core_x1 = args.step + args.step * args.core_steps[0]
    die_width = core_x1 + args.step
    die_height = args.step * (args.core_steps[1] + 2)
    straps = {"VDD": [], "VSS": []}
    x = core_x0 + args.strap_offset
    while x + args.strap_width / 2 <= core_x1:
        straps["VDD"].append(x)
        if x + args.strap_pair + args.strap_width / 2 <= core_x1:
            straps["VSS"].append(x + args.strap_pair)
        x += args.strap_pitch

    # Feed each bump on every strap of its net that its pad overlaps
    # VDD bumps stand on the bump pitch from the first one, and VSS bumps half a pitch further along both axes.
    for net, first in (("VDD", args.bump_first), ("VSS", args.bump_first + args.bump_pitch / 2)):
        points = []
        y = first
        while y < die_height:
            x = first
            while x < die_width:
                for strap in straps[net]:
                    if abs(strap - x) <= (args.pad + args.strap_width) / 2:
                        points.append('["M9", %.2f, %.1f]' % (strap, y))
                x += args.bump_pitch
            y += args.bump_pitch
        lines = ["sources.%s = [" % net]
        line = "  "
        for point in points:
            if len(line) + len(point) + 2 > 100:
                lines.append(line.rstrip())
                line = "  "
            line += point + ", "
        lines.append(line.rstrip())
        print("\n".join(lines))
        print("]")


if __name__ == "__main__":
    main()
