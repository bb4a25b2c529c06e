#!/usr/bin/env python3
"""Design description of a level."""

import argparse
import difflib
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed file instead of writing it")
    args = parser.parse_args()

    # Take the base description and change the core clock and the lane count
    with open(args.base) as handle:
        design = json.load(handle)
    core = design["clocks"][0]
    if core["port"] != "core_clk":
        sys.exit("level_design: the first clock of %s is %s, not core_clk" % (args.base, core["port"]))

    # The base level's own description is checked as it stands
    if args.output == args.base:
        wanted = (args.period_ps / 1000.0, args.period_ps / 1000.0, ["MRC_LANES=%d" % args.lanes])
        found = (core.get("period_ns"), core.get("target_ns"), design.get("defines"))
        if found != wanted:
            sys.exit("level_design: FAIL, %s gives period, target and defines %s, not %s" % (args.base, found, wanted))
        print("level_design: PASS, %s gives LANES %d and a core period of %d ps" % (args.base, args.lanes, args.period_ps))
        return
    core["period_ns"] = args.period_ps / 1000.0
    core["target_ns"] = args.period_ps / 1000.0
    design["defines"] = ["MRC_LANES=%d" % args.lanes]
    text = json.dumps(design, indent=2) + "\n"

    # Write the file, or compare it
    if not args.check:
        with open(args.output, "w") as handle:
            handle.write(text)
        print("level_design: wrote %s (LANES %d, core period %d ps)" % (args.output, args.lanes, args.period_ps))
        return
    try:
        with open(args.output) as handle:
            committed = handle.read()
    except OSError as error:
        sys.exit("level_design: FAIL, %s" % error)
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                   args.output, "written from " + args.base))
        sys.exit("level_design: FAIL, %s differs from the description written from %s" % (args.output, args.base))
    print("level_design: PASS, %s is the description written from %s" % (args.output, args.base))


if __name__ == "__main__":
    main()
