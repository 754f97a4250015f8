#!/usr/bin/env python3
"""Fail on any shape of a GDS on a layer that the product stack drops (M8, M9, V7, V8)."""
import sys

import klayout.db as db

DROPPED = {"M8", "M9", "V7", "V8"}


def dropped_layer_numbers(map_path):
    """GDS layer numbers of the dropped layers, from a LEF/DEF layer map."""
    numbers = {}
    with open(map_path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name = fields[2].split("/")[0] if fields[0] == "NAME" else fields[0]
            if name in DROPPED:
                numbers.setdefault(name, set()).add(int(fields[-2]))
    missing = DROPPED - numbers.keys()
    if missing:
        sys.exit(f"check_layers: the layer map {map_path} does not name {', '.join(sorted(missing))}")
    return numbers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_layers.py LAYOUT.gds LAYERS.map")
    gds_path, map_path = sys.argv[1:]
    numbers = dropped_layer_numbers(map_path)
    by_number = {number: name for name, found in numbers.items() for number in found}

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    failures = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in by_number:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            failures.append(f"{by_number[info.layer]} ({info.layer}/{info.datatype}): {shapes} shapes")

    checked = ", ".join(f"{name} {sorted(numbers[name])}" for name in sorted(numbers))
    if failures:
        print(f"check_layers: FAIL on {gds_path}")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"check_layers: PASS, no shape on {checked} in {gds_path} (top cell {top.name})")


if __name__ == "__main__":
    main()
