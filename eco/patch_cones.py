#!/usr/bin/env python3
# Functional patch by register cone: the changed registers' fan-in cones of the new synthesis,
# to be copied into the 1.5 final database, and the old cones that they leave without a load.
#
# usage: patch_cones.py OLD_SYNTH.v NEW_SYNTH.v FINAL.v LIBRARY_LIST WORK_DIR PATCH.tsv REPORT.txt

import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, is_clock_gate, is_flop, is_macro, pin_direction  # noqa: E402
from next_state import compare  # noqa: E402

sys.setrecursionlimit(200000)

PREFIX = "eco16"


def main(old_path, new_path, final_path, library_list, work, patch_path, report_path):
    libraries = [line.strip() for line in open(library_list) if line.strip()]
    libraries = [name for name in libraries if "SEQ" not in name and "fakeram" not in name]
    old = Netlist(old_path)
    new = Netlist(new_path)
    final = Netlist(final_path)
    report = []

    # Changed registers: new ones, and those whose next state is not proved equal
    status, old_model, new_model = compare(old, new, libraries, work, os.path.join(work, "prove.log"))
    counts = defaultdict(int)
    for key, value in status.items():
        counts[(key.split(":")[0], value)] += 1
    report.append("Next-state comparison of %s against %s" % (new_path, old_path))
    for (kind, value), number in sorted(counts.items()):
        report.append("  %-9s %-10s %6d" % (kind, value, number))
    unchanged = ("same structure", "proved equal")
    bad = [key for key, value in status.items() if value not in unchanged and not key.startswith("reg:")]
    if bad:
        raise SystemExit("points other than registers changed, which the patch does not cover: %s" % ", ".join(sorted(bad)[:10]))
    gone = [key for key, value in status.items() if value == "removed"]
    if gone:
        raise SystemExit("registers removed by the change: %s" % ", ".join(gone[:10]))
    changed = sorted(key[4:] for key, value in status.items() if key.startswith("reg:") and value not in unchanged)
    report.append("")
    report.append("Changed registers: %d" % len(changed))
    for name in changed:
        report.append("  %-10s %s" % (status["reg:" + name], name))
    missing = [name for name in changed if status["reg:" + name] != "new" and name not in final.instances]
    if missing:
        raise SystemExit("changed registers not in the final netlist: %s" % ", ".join(missing[:10]))

    # Cones in the new synthesis, down to registers, macros, ports and constants
    owner = {}
    order = []
    new_gates = {}
    new_flops = [name for name in changed if status["reg:" + name] == "new"]

    def walk(register, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current.startswith("1'b"):
                continue
            driver = new.driver.get(current)
            if driver is None:
                raise SystemExit("net %s of the new synthesis has no driver" % current)
            instance, pin, _ = driver
            if instance == "" or instance in owner:
                continue
            cell, pins = new.instances[instance]
            if is_flop(cell) or is_macro(cell):
                continue
            if is_clock_gate(cell):
                raise SystemExit("clock gate %s in the data cone of %s" % (instance, register))
            owner[instance] = register
            order.append(instance)
            for input_pin, bits in pins.items():
                if pin_direction(cell, input_pin) == "input":
                    stack.extend(bits)

    for name in changed:
        cell, pins = new.instances[name]
        walk(name, pins["D"][0])
        clock = new.driver.get(pins["CLK"][0])
        if clock and clock[0] and is_clock_gate(new.instances[clock[0]][0]) and clock[0] not in old.instances:
            gate = clock[0]
            if gate not in new_gates:
                new_gates[gate] = name
                walk(name, new.instances[gate][1]["ENA"][0])

    # Net of the final database that stands for a leaf of a cone
    def leaf(net):
        if net.startswith("1'b"):
            return "const:" + net[-1]
        driver = new.driver[net]
        instance, pin, index = driver
        if instance == "":
            return "scan_en" if pin == "scan_en" else "port:" + net
        if instance in owner:
            return "new:" + net_name(net)
        cell, pins = new.instances[instance]
        if is_flop(cell):
            if instance in new_flops:
                return "new:" + net_name(net)
            if instance not in final.instances:
                raise SystemExit("register %s is not in the final netlist" % instance)
            return "pin:%s/QN" % instance
        if is_macro(cell):
            width = len(pins[pin])
            return "pin:%s/%s[%d]" % (instance, pin, width - 1 - index)
        raise SystemExit("leaf %s is driven by %s (%s)" % (net, instance, cell))

    names = {}

    def net_name(net):
        if net not in names:
            names[net] = "%s_net_%d" % (PREFIX, len(names))
        return names[net]

    cell_names = {instance: "%s_%d" % (PREFIX, index) for index, instance in enumerate(order)}

    # Patch lines: new cells, new flops and gates, their pins, and the rewired data pins
    lines = []
    for instance in order:
        cell, pins = new.instances[instance]
        lines.append("cell\t%s\t%s\t%s\t%s" % (cell_names[instance], cell, owner[instance], instance))
    for name in new_flops:
        cell, pins = new.instances[name]
        lines.append("flop\t%s\t%s" % (name, cell))
    for gate, register in new_gates.items():
        lines.append("gate\t%s\t%s\t%s" % (gate, new.instances[gate][0], register))
    for instance in order:
        cell, pins = new.instances[instance]
        for pin, bits in pins.items():
            if pin_direction(cell, pin) == "output":
                net = bits[0]
                if new.loads.get(net):
                    lines.append("pin\t%s\t%s\tnew:%s" % (cell_names[instance], pin, net_name(net)))
            else:
                lines.append("pin\t%s\t%s\t%s" % (cell_names[instance], pin, leaf(bits[0])))
    for name in new_flops:
        cell, pins = new.instances[name]
        lines.append("pin\t%s\tD\t%s" % (name, leaf(pins["D"][0])))
        lines.append("pin\t%s\tQN\tnew:%s" % (name, net_name(pins["QN"][0])))
        clock = new.driver.get(pins["CLK"][0])
        if clock[0] == "":
            lines.append("pin\t%s\tCLK\tclock:%s" % (name, clock[1]))
        else:
            lines.append("pin\t%s\tCLK\tgate:%s" % (name, clock[0]))
    for gate in new_gates:
        cell, pins = new.instances[gate]
        lines.append("pin\t%s\tENA\t%s" % (gate, leaf(pins["ENA"][0])))
        source = new.driver.get(pins["CLK"][0])
        lines.append("pin\t%s\tCLK\tclock:%s" % (gate, source[1] if source else "none"))
        lines.append("pin\t%s\tSE\t%s" % (gate, leaf(pins["SE"][0])))
    rewired = [name for name in changed if name not in new_flops]
    for name in rewired:
        cell, pins = new.instances[name]
        lines.append("rewire\t%s\tD\t%s" % (name, leaf(pins["D"][0])))

    # Cells of the final database left without a load once the data pins are rewired
    removed = {}
    dropped_pins = set((name, "D") for name in rewired)
    work_list = []
    for name in rewired:
        net = final.instances[name][1]["D"][0]
        work_list.append((net, name))
    while work_list:
        net, register = work_list.pop()
        driver = final.driver.get(net)
        if driver is None or driver[0] == "" or driver[0] in removed:
            continue
        instance = driver[0]
        cell, pins = final.instances[instance]
        if is_flop(cell) or is_macro(cell) or is_clock_gate(cell):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if pin_direction(cell, pin) == "output"]
        live = False
        for output in outputs:
            for load, load_pin, _ in final.loads.get(output, []):
                if load == "" or (load not in removed and (load, load_pin) not in dropped_pins):
                    live = True
        if live:
            continue
        removed[instance] = register
        for pin, bits in pins.items():
            if pin_direction(cell, pin) == "input":
                for bit in bits:
                    work_list.append((bit, register))
    for instance, register in removed.items():
        lines.append("remove\t%s\t%s\t%s" % (instance, final.instances[instance][0], register))

    with open(patch_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report by register cone
    added_by = defaultdict(list)
    for instance in order:
        added_by[owner[instance]].append(instance)
    removed_by = defaultdict(list)
    for instance, register in removed.items():
        removed_by[register].append(instance)
    report.append("")
    report.append("Cells by register cone: %d added (%d logic, %d registers, %d clock gates), %d removed" % (
        len(order) + len(new_flops) + len(new_gates), len(order), len(new_flops), len(new_gates), len(removed)))
    report.append("%-52s %6s %8s" % ("register", "added", "removed"))
    for name in changed:
        report.append("%-52s %6d %8d" % (name, len(added_by[name]) + (name in new_flops), len(removed_by[name])))
    report.append("")
    report.append("Cells added (new name, cell, cone, name in the new synthesis) and removed (name, cell, cone)")
    for name in changed:
        if name in new_flops:
            report.append("add    %s  %s  register" % (name, new.instances[name][0]))
        for gate, register in new_gates.items():
            if register == name:
                report.append("add    %s  %s  clock gate of %s" % (gate, new.instances[gate][0], name))
        for instance in added_by[name]:
            report.append("add    %s  %s  %s  %s" % (cell_names[instance], new.instances[instance][0], name, instance))
        for instance in removed_by[name]:
            report.append("remove %s  %s  %s" % (instance, final.instances[instance][0], name))
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:report.index("Cells added (new name, cell, cone, name in the new synthesis) and removed (name, cell, cone)")]))


if __name__ == "__main__":
    if len(sys.argv) != 8:
        raise SystemExit(__doc__ or "usage: patch_cones.py OLD_SYNTH.v NEW_SYNTH.v FINAL.v LIBRARY_LIST WORK_DIR PATCH.tsv REPORT.txt")
    main(*sys.argv[1:])
