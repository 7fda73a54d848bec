#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : which windows of the die sign-off's DRC runs drew, and
# which of the late change's cells lie in them
# =============================================================================
#
# Sign-off runs the deck on a draw of the die's 10 um windows (a fifth of
# them on this die) and each --seed draws others. This report reads the
# window clips of one or more sign-off runs, places each on the grid of
# windows, and counts the changed cells of the late change's record that
# the drawn windows hold. It reports what was run; it judges nothing.
#
# usage: $PYTHON_EXE scripts/drc_windows.py --def build/eco/pnr/6_final.def \
#          --record runs/late_change_cells.txt build/signoff/eco3 ...
# (without --record, for a database with no late change record, it counts
# the windows alone)

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The die holds 21 x 21 windows; sign-off names the count in its note.
WINDOWS_PER_SIDE = 21
MACRO = "fakeram_256x64"
CHANGED = re.compile(r"^(?:added|resized|spare|moved)\s+(\S+)", re.M)


def die_and_cells(path, names):
    """The die's side and the placed origin of each named cell, in um."""
    side = None
    units = None
    places = {}
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                side = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.strip().startswith("- "):
                name = line.split()[1]
                where = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if name in names and where:
                    places[name] = (int(where.group(1)), int(where.group(2)))
    if units is None or side is None:
        sys.exit("%s: no UNITS or DIEAREA line" % path)
    return (side[0] / units, side[1] / units), {name: (x / units, y / units) for name, (x, y) in places.items()}


def macro_boxes(path, lef):
    """The placed outlines of the SRAM macros, in um, from the DEF and the
    macro's SIZE in its LEF (both orientations of the die keep it)."""
    size = None
    with open(lef) as stream:
        for line in stream:
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found:
                size = (float(found.group(1)), float(found.group(2)))
                break
    if size is None:
        sys.exit("%s: no SIZE line" % lef)
    boxes = []
    units = None
    section = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and MACRO in line:
                where = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                if not where:
                    sys.exit("%s: a macro without a placement: %s" % (path, line.strip()))
                x, y = int(where.group(1)) / units, int(where.group(2)) / units
                width, height = size if where.group(3) in ("N", "S", "FN", "FS") else size[::-1]
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit("%s: no %s placed" % (path, MACRO))
    return boxes


def macro_share(place, pitch, boxes):
    """The share of one window that the macros cover."""
    x0, y0 = place[0] * pitch[0], place[1] * pitch[1]
    x1, y1 = x0 + pitch[0], y0 + pitch[1]
    area = 0.0
    for a0, b0, a1, b1 in boxes:
        area += max(0.0, min(x1, a1) - max(x0, a0)) * max(0.0, min(y1, b1) - max(y0, b0))
    return area / (pitch[0] * pitch[1])


def drawn(folder, pitch):
    """The grid places of the windows one run drew. A clip holds whole
    shapes that cross it, so its place is taken from its narrowest layer
    in each direction, the one that the clip cut."""
    found = set()
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        sys.exit("%s: no window clips under drc/" % folder)
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()]
        if not boxes:
            sys.exit("%s: an empty clip" % path)
        narrow_x = min(boxes, key=lambda box: box.width())
        narrow_y = min(boxes, key=lambda box: box.height())
        found.add((int(narrow_x.center().x // pitch[0]), int(narrow_y.center().y // pitch[1])))
    return found, len(clips)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database the runs judged")
    parser.add_argument("--record", help="record of the late change; without it, no cell is counted")
    parser.add_argument("--macro-lef", help="the SRAM macro's LEF; with it, the windows are counted by how much of them the macros cover")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    arguments = parser.parse_args()

    names = set()
    if arguments.record:
        with open(arguments.record) as stream:
            names = set(CHANGED.findall(stream.read()))
    side, cells = die_and_cells(arguments.def_file, names)
    if len(cells) != len(names):
        sys.exit("%d of %d changed cells not found in %s" % (len(names) - len(cells), len(names), arguments.def_file))
    pitch = (side[0] / WINDOWS_PER_SIDE, side[1] / WINDOWS_PER_SIDE)
    holding = {}
    for name, (x, y) in cells.items():
        holding.setdefault((int(x // pitch[0]), int(y // pitch[1])), []).append(name)

    union = set()
    print("%-24s %8s %8s %14s %14s" % ("run", "clips", "windows", "change windows", "changed cells"))
    for folder in arguments.runs:
        places, clips = drawn(folder, pitch)
        union |= places
        print("%-24s %8d %8d %14d %14d" % (
            os.path.basename(folder.rstrip("/")), clips, len(places),
            len(places & set(holding)), sum(len(holding[place]) for place in places & set(holding))))
    print("%-24s %8s %8d %14d %14d" % (
        "together", "", len(union), len(union & set(holding)),
        sum(len(holding[place]) for place in union & set(holding))))
    print("windows of the die %d, holding changed cells %d, changed cells %d"
          % (WINDOWS_PER_SIDE ** 2, len(holding), len(cells)))
    if arguments.macro_lef:
        boxes = macro_boxes(arguments.def_file, arguments.macro_lef)
        counts = {}
        for i in range(WINDOWS_PER_SIDE):
            for j in range(WINDOWS_PER_SIDE):
                share = macro_share((i, j), pitch, boxes)
                kind = "all macro" if share > 0.999 else ("part macro" if share > 0 else "no macro")
                total, seen = counts.get(kind, (0, 0))
                counts[kind] = (total + 1, seen + ((i, j) in union))
        for kind in ("no macro", "part macro", "all macro"):
            total, seen = counts.get(kind, (0, 0))
            print("windows with %-10s %4d, drawn %4d, never drawn %4d" % (kind, total, seen, total - seen))
    for place in sorted(set(holding) - union):
        print("not drawn: window %d,%d with %s" % (place[0], place[1], ", ".join(sorted(holding[place]))))


if __name__ == "__main__":
    main()
