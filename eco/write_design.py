#!/usr/bin/env python3
# =============================================================================
# write_design.py : design file of the patched tree
# =============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tree", default="", help="folder of the patched tree")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=NEW",
                        help="an RTL file and the file that stands in its place")
    parser.add_argument("--period", type=float, help="clock period in ns")
    parser.add_argument("--config", help="synthesis settings")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail when the output differs")
    arguments = parser.parse_args()

    # Sources, bench and flow settings come from the tree, and everything
    # else, the bench runs too, from the frozen design file.
    design = json.load(open(arguments.design))
    tree = arguments.tree.rstrip("/") + "/" if arguments.tree else ""
    design["files"] = [tree + path for path in design["files"]]
    design["inc"] = [tree + path for path in design["inc"]]
    design["bench"]["files"] = [tree + path for path in design["bench"]["files"]]
    design["bench"]["inc"] = [tree + path for path in design["bench"]["inc"]]
    design["flow"]["config"] = tree + design["flow"]["config"]

    # A speed grade replaces some files and sets its own period and settings.
    for item in arguments.replace:
        old, new = item.split("=", 1)
        if old not in design["files"]:
            sys.exit("write_design: %s is not a file of %s" % (old, arguments.design))
        design["files"][design["files"].index(old)] = new
    if arguments.period is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = arguments.period
            clock["target_ns"] = arguments.period
    if arguments.config:
        design["flow"]["config"] = arguments.config
    text = json.dumps(design, indent=2) + "\n"

    if arguments.check:
        try:
            current = open(arguments.output).read()
        except FileNotFoundError:
            current = ""
        if current != text:
            sys.exit("write_design: %s differs from %s; write it again with this script"
                     % (arguments.output, arguments.design))
        return
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
