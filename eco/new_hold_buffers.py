#!/usr/bin/env python3
# Hold buffers of the ECO layout that the 1.5 layout lacks, by the pin at the end of their chain
#
# usage: new_hold_buffers.py START_FINAL.v ECO_FINAL.v ECO_HOLD_REPORT.txt

import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402


def main(start_path, eco_path, report_path):
    start = Netlist(start_path)
    eco = Netlist(eco_path)
    total = re.search(r"checkpoint final: (\d+) hold buffers", open(report_path).read())
    if not total:
        raise SystemExit("no hold buffer count in %s" % report_path)
    new = [name for name in eco.instances if name.startswith("hold") and name not in start.instances]
    kept = [name for name in start.instances if name.startswith("hold") and name in eco.instances]
    classes = Counter()
    for name in new:
        net = eco.instances[name][1]["Y"][0]
        seen = set()
        while True:
            loads = eco.loads.get(net, [])
            if len(loads) == 1 and loads[0][0].startswith("hold") and loads[0][0] not in seen:
                seen.add(loads[0][0])
                net = eco.instances[loads[0][0]][1]["Y"][0]
                continue
            break
        pins = set()
        for load, pin, _ in loads:
            if load == "":
                pins.add("output port")
            else:
                pins.add({"SI": "scan-in", "D": "data", "SE": "scan enable"}.get(pin, "other (%s)" % pin))
        classes[" and ".join(sorted(pins)) or "no load"] += 1
    print("hold buffers on the ECO layout: %s, of which %d from 1.5 and %d added by the ECO" % (total.group(1), len(kept), len(new)))
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print("  %-24s %5d" % (kind, count))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: new_hold_buffers.py START_FINAL.v ECO_FINAL.v ECO_HOLD_REPORT.txt")
    main(*sys.argv[1:])
