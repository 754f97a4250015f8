#!/usr/bin/env python3
"""Hold the clock report of one layout to that of another: every figure, line by line, must match."""

import os
import re
import sys

# Numbers inside names (g_way[0], level2) belong to the label, not to the figures.
FIGURE = re.compile(r"(?<![\w\[.])-?\d+(?:\.\d+)?(?![\w\]])")


def read_report(path):
    with open(path) as stream:
        lines = [line.rstrip() for line in stream if line.strip()]
    return [(" ".join(FIGURE.sub("#", line).split()), FIGURE.findall(line)) for line in lines]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_compare.py REFERENCE_REPORT REPORT")
    reference_path, path = sys.argv[1:]
    for name in (reference_path, path):
        if not os.path.isfile(name):
            print(f"clock compare: FAIL, no report {name}")
            return 1
    reference = read_report(reference_path)
    report = read_report(path)

    differences = []
    if len(reference) != len(report):
        differences.append(f"{len(report)} lines against {len(reference)}")
    figures = 0
    for number, ((reference_text, reference_figures), (text, found)) in enumerate(zip(reference, report), 1):
        label = text.split("#")[0].strip(" ,")
        if text != reference_text:
            differences.append(f"line {number} reads '{text}' where the reference has '{reference_text}'")
            continue
        figures += len(found)
        for position, (wanted, figure) in enumerate(zip(reference_figures, found), 1):
            if float(wanted) != float(figure):
                differences.append(f"{label}, figure {position}: {figure} against {wanted}")

    if differences:
        print(f"clock compare: FAIL, {path} differs from {reference_path}")
        for difference in differences:
            print(f"  {difference}")
        return 1
    print(f"clock compare: PASS, {figures} figures of {path} equal those of {reference_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
