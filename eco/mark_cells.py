#!/usr/bin/env python3
# Marks the cells of the ECO on the layout picture of its final DEF, drawn over the whole die
#
# usage: mark_cells.py FINAL.def CELLS.txt PICTURE.png MARKED.png

import re
import subprocess
import sys


def main(def_path, cells_path, picture_path, marked_path):
    wanted = set(line.strip() for line in open(cells_path) if line.strip())
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        if name in wanted:
            places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = wanted - set(places)
    if missing:
        raise SystemExit("%d cells are not in %s, such as %s" % (len(missing), def_path, sorted(missing)[0]))

    # The picture shows the die with an equal margin on every side.
    size = subprocess.run(["identify", "-format", "%w %h", picture_path], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale = (height - width) / ((y1 - y0) - (x1 - x0))
    margin = (width / scale - (x1 - x0)) / 2
    commands = ["fill none", "stroke red", "stroke-width 2"]
    for x, y in places.values():
        px = (x - x0 + margin) * scale
        py = (y1 - y + margin) * scale
        commands.append("circle %.1f,%.1f %.1f,%.1f" % (px, py, px + 3, py))
    subprocess.run(["convert", picture_path, "-draw", " ".join(commands), marked_path], check=True)
    print("marked %d cells, scale %.3f px/um, margin %.2f um" % (len(places), scale, margin))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: mark_cells.py FINAL.def CELLS.txt PICTURE.png MARKED.png")
    main(*sys.argv[1:])
