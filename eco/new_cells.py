#!/usr/bin/env python3
# Cells of the ECO netlist that the start netlist lacks, one name a line
#
# usage: new_cells.py START_FINAL.v ECO_FINAL.v

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

if len(sys.argv) != 3:
    raise SystemExit("usage: new_cells.py START_FINAL.v ECO_FINAL.v")
start = Netlist(sys.argv[1])
for name in Netlist(sys.argv[2]).instances:
    if name not in start.instances:
        print(name)
