# Next-state comparison of two synthesized netlists, register by register
#
# Each netlist is cut at its registers and macros: a register's output becomes an input named after
# the register, and its next state (the data when its clock gate enables it, else its own output)
# becomes an output. The two cut netlists share inputs by name, and each common point is proved
# equal by SAT on its whole cone. A point that is not proved counts as changed.

import os
import re
import subprocess

from netlist import is_clock_gate, is_flop, is_macro, pin_direction


class CutModel:
    def __init__(self, netlist, tag):
        self.netlist = netlist
        self.tag = tag
        self.wire = {}
        self.inputs = {}
        self.points = {}
        self.clock_roots = {}
        self.lines = []

    def net(self, name):
        if name.startswith("1'b"):
            return name
        if name not in self.wire:
            self.wire[name] = "w%d" % len(self.wire)
        return self.wire[name]

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = "i%d" % len(self.inputs)
        return self.inputs[key]

    def enable_of(self, clock_net):
        # (enable expression, clock root) of a register's or macro's clock pin
        driver = self.netlist.driver.get(clock_net)
        if driver is None:
            return None, "undriven"
        instance, pin, _ = driver
        if instance == "":
            return "1'b1", pin
        cell, pins = self.netlist.instances[instance]
        if is_clock_gate(cell):
            root = self.netlist.driver.get(pins["CLK"][0])
            root = root[1] if root and root[0] == "" else "unknown"
            return "(%s | %s)" % (self.net(pins["ENA"][0]), self.net(pins["SE"][0])), root
        return None, "through %s" % cell

    def structure(self, names):
        # canonical form of every point: equal forms in both netlists mean equal functions
        netlist = self.netlist
        memo = {}

        def form(net):
            if net.startswith("1'b"):
                return names.setdefault(("const", net), len(names))
            if net in memo:
                return memo[net]
            driver = netlist.driver.get(net)
            if driver is None:
                key = ("undriven", net)
            else:
                instance, pin, index = driver
                if instance == "":
                    key = ("port", pin if pin not in netlist.widths else net)
                else:
                    cell, pins = netlist.instances[instance]
                    if is_flop(cell):
                        key = ("register", instance)
                    elif is_macro(cell) or is_clock_gate(cell):
                        key = ("box", instance, pin, index)
                    else:
                        inputs = tuple(sorted((input_pin, form(bits[0])) for input_pin, bits in pins.items()
                                              if input_pin != pin and pin_direction(cell, input_pin) == "input"))
                        key = ("cell", cell, pin, inputs)
            memo[net] = names.setdefault(key, len(names))
            return memo[net]

        forms = {}
        for port, direction in netlist.ports.items():
            if direction == "output":
                for bit in netlist.port_bits(port):
                    forms["out:" + bit] = form(bit)
        for name, (cell, pins) in netlist.instances.items():
            if is_flop(cell):
                clock = netlist.driver.get(pins["CLK"][0])
                enable = None
                if clock and clock[0]:
                    gate = netlist.instances[clock[0]][1]
                    enable = (form(gate["ENA"][0]), form(gate["SE"][0]), form(gate["CLK"][0]))
                elif clock:
                    enable = clock[1]
                forms["reg:" + name] = (form(pins["D"][0]), enable)
            elif is_macro(cell):
                for pin, bits in pins.items():
                    if pin not in ("rd_out", "clk"):
                        for index, bit in enumerate(bits):
                            forms["macro:%s/%s#%d" % (name, pin, index)] = form(bit)
                clock = netlist.driver.get(pins["clk"][0])
                if clock and clock[0]:
                    gate = netlist.instances[clock[0]][1]
                    forms["macroclk:" + name] = (form(gate["ENA"][0]), form(gate["SE"][0]), form(gate["CLK"][0]))
        return forms

    def build(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.lines.append("  assign %s = %s;" % (self.net(bit), self.input("port:" + bit)))
                else:
                    self.points["out:" + bit] = self.net(bit)
        for name, (cell, pins) in netlist.instances.items():
            if is_flop(cell):
                q = self.input("reg:" + name)
                self.lines.append("  assign %s = ~%s;" % (self.net(pins["QN"][0]), q))
                enable, root = self.enable_of(pins["CLK"][0])
                self.clock_roots[name] = root
                if enable is None:
                    self.points["reg:" + name] = None
                    continue
                data = self.net(pins["D"][0])
                self.points["reg:" + name] = "(%s ? %s : %s)" % (enable, data, q)
            elif is_macro(cell):
                for index, bit in enumerate(pins["rd_out"]):
                    self.lines.append("  assign %s = %s;" % (self.net(bit), self.input("macro:%s/rd_out#%d" % (name, index))))
                for pin, bits in pins.items():
                    if pin in ("rd_out", "clk"):
                        continue
                    for index, bit in enumerate(bits):
                        self.points["macro:%s/%s#%d" % (name, pin, index)] = self.net(bit)
                enable, root = self.enable_of(pins["clk"][0])
                self.clock_roots[name] = root
                self.points["macroclk:" + name] = enable
            elif is_clock_gate(cell):
                continue
            else:
                connections = ", ".join(".%s(%s)" % (pin, self.net(bits[0])) for pin, bits in pins.items())
                self.lines.append("  %s c%d (%s);" % (cell, len(self.lines), connections))

    def module(self, inputs, points):
        # the cut netlist as a module of two buses: x, the shared inputs, and y, the points
        text = ["module cut (x, y);", "  input [%d:0] x;" % (len(inputs) - 1), "  output [%d:0] y;" % (len(points) - 1)]
        text += ["  wire %s;" % wire for wire in self.wire.values()]
        text += ["  wire %s;" % wire for wire in self.inputs.values()]
        for index, key in enumerate(inputs):
            if key in self.inputs:
                text.append("  assign %s = x[%d];" % (self.inputs[key], index))
        text += self.lines
        for index, key in enumerate(points):
            text.append("  assign y[%d] = %s;" % (index, self.points[key]))
        text.append("endmodule")
        return "\n".join(text) + "\n"


def compare(old_netlist, new_netlist, libraries, work, log):
    """Returns (status by point, clock roots of both), status one of equal, differs, new, removed."""
    os.makedirs(work, exist_ok=True)
    old = CutModel(old_netlist, "old")
    new = CutModel(new_netlist, "new")
    old.build()
    new.build()
    status = {}
    for key in new.points:
        if key not in old.points:
            status[key] = "new"
    for key in old.points:
        if key not in new.points:
            status[key] = "removed"
    common = [key for key in new.points if key in old.points]
    for key in common:
        if old.points[key] is None or new.points[key] is None:
            status[key] = "undecided"
        elif key.startswith(("reg:", "macroclk:")) and old.clock_roots.get(key.split(":", 1)[1]) != \
                new.clock_roots.get(key.split(":", 1)[1]):
            status[key] = "differs"
    # Points of the same structure in both netlists are equal without a proof.
    names = {}
    old_forms = old.structure(names)
    new_forms = new.structure(names)
    for key in common:
        if key not in status and key in old_forms and old_forms.get(key) == new_forms.get(key):
            status[key] = "same structure"
    proved = [key for key in common if key not in status]
    inputs = sorted(set(old.inputs) | set(new.inputs))

    # Rounds of the equivalence checker on the two cut netlists: the points that it finds to differ
    # leave the next round, until a round proves the rest equal. A round without a verdict leaves
    # every point open, and open points count as changed.
    command = os.environ.get("ECO_EQUIVALENCE")
    if not command:
        raise RuntimeError("ECO_EQUIVALENCE names no command for the proof of the cut netlists")
    remaining = list(proved)
    for round_number in range(1, 21):
        folder = os.path.join(work, "round%d" % round_number)
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        with open(os.path.join(folder, "in", "old.v"), "w") as out:
            out.write(old.module(inputs, remaining))
        with open(os.path.join(folder, "in", "new.v"), "w") as out:
            out.write(new.module(inputs, remaining))
        with open(log, "a") as out:
            out.write("round %d: %d points\n" % (round_number, len(remaining)))
            out.flush()
            result = subprocess.run(command.split() + [folder], stdout=out, stderr=subprocess.STDOUT)
        verdict_path = os.path.join(folder, "verdict.txt")
        lines = open(verdict_path).read().split() if os.path.exists(verdict_path) else []
        verdict = lines[0] if lines else "none"
        with open(log, "a") as out:
            out.write("round %d: %s, exit %d, %d points differ\n" % (round_number, verdict, result.returncode, len(lines) - 1))
        if verdict == "equal" and result.returncode == 0:
            for key in remaining:
                status[key] = "proved equal"
            return status, old, new
        if verdict != "differ" or len(lines) < 2:
            break
        differing = set(int(index) for index in lines[1:])
        for index in differing:
            status[remaining[index]] = "differs"
        remaining = [key for index, key in enumerate(remaining) if index not in differing]
        if not remaining:
            return status, old, new
    for key in remaining:
        status[key] = "not proved"
    return status, old, new
