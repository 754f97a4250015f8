#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and hold them to the block's scan rules."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

CORE_CHAINS = 7
SPARE_PREFIX = "spare_"
BALANCE = 0.05
CHAIN_CLOCKS = {index: "core_clk" for index in range(CORE_CHAINS)}
CHAIN_CLOCKS[CORE_CHAINS] = "pclk"


# Liberty

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(direction)\s*:\s*"?(\w+)'
    r'|\b(function)\s*:\s*"([^"]*)"'
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\b(ff|latch)\s*\('
    r'|\b(clock)\s*:\s*"?true'
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), Cell(match.group(2)))
                pin = None
            elif cell is None:
                continue
            elif match.group(1) in ("pin", "bus"):
                pin = match.group(2)
            elif match.group(3) and pin is not None and pin not in cell.directions:
                cell.directions[pin] = match.group(4)
            elif match.group(5) and pin is not None and pin not in cell.functions:
                cell.functions[pin] = match.group(6)
            elif match.group(7):
                cell.gate = True
            elif match.group(8):
                cell.sequential = True
            elif match.group(9) and pin is not None:
                cell.clock_pins.add(pin)
    return cells


def default_liberty(netlist_cells):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    suffixes = {name.rsplit("_", 1)[-1] for name in netlist_cells if "_ASAP7_75t_" in name}
    thresholds = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    paths = []
    for suffix in sorted(suffixes):
        if suffix in thresholds:
            paths += glob.glob(f"{kit}/asap7sc7p5t_*_{thresholds[suffix]}_TT_*.lib*")
    for name in netlist_cells:
        macro = os.path.join(kit, name + ".lib")
        if os.path.exists(macro):
            paths.append(macro)
    return sorted(path for path in paths if "FAKE" not in path)


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=#]"
)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.ports = []
        self.port_directions = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.top = None
        self.parse(path)

    def parse(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            tokens = VERILOG_TOKEN.findall(strip_comments(stream.read()))
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise SystemExit(f"scan chains: {path} holds {len(modules)} modules, a flat netlist has one")
        self.tokens = tokens
        self.position = modules[0] + 1
        self.top = identifier(self.next())
        self.skip_to(";")
        while self.peek() != "endmodule":
            self.statement()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_to(self, token):
        while self.next() != token:
            pass

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f"scan chains: expected '{token}' near token {self.position}, found '{found}'")

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def declared_bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token in (")", ","):
            self.position -= 1
            return []
        name = identifier(token)
        if self.peek() != "[":
            return self.declared_bits(name)
        self.next()
        first = int(self.next())
        if self.peek() == ":":
            self.next()
            last = int(self.next())
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def statement(self):
        keyword = self.next()
        if keyword in ("input", "output", "inout", "wire"):
            bounds = self.range()
            while True:
                name = identifier(self.next())
                if bounds is not None:
                    self.ranges[name] = bounds
                if keyword != "wire":
                    self.port_directions[name] = keyword
                    self.ports.append(name)
                if self.next() == ";":
                    return
        elif keyword == "assign":
            while True:
                target = self.expression()
                self.expect("=")
                source = self.expression()
                for left, right in zip(reversed(target), reversed(source)):
                    self.alias[left] = right
                if self.next() == ";":
                    return
        else:
            cell = keyword
            if self.peek() == "#":
                depth = 0
                while True:
                    token = self.next()
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        break
            name = identifier(self.next())
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = identifier(self.next())
                self.expect("(")
                bits = self.expression()
                self.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if self.peek() == ",":
                    self.next()
            self.expect(")")
            self.expect(";")
            self.instances[name] = (cell, pins)


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.input_ports = set()
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise SystemExit(f"scan chains: no Liberty for {len(missing)} cells, such as {missing[0]}")
        for port in netlist.ports:
            if netlist.port_directions[port] == "input":
                self.input_ports.update(netlist.declared_bits(port))
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers.setdefault(self.resolve(net), []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.alias and net not in seen:
            seen.add(net)
            net = self.netlist.alias[net]
        return net

    def direction(self, cell, pin):
        library = self.cells[cell]
        return library.directions.get(pin, library.directions.get(pin.split("[")[0]))

    def driver(self, net):
        """The port, constant or instance pin that drives a net, as (kind, name, pin)."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("constant", net, None)
        if net in self.input_ports:
            return ("port", net, None)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "contended", net, None)
        return ("cell",) + found[0]

    def inputs(self, instance):
        cell, pins = self.netlist.instances[instance]
        return [pin for pin in pins if self.direction(cell, pin) == "input"]

    def single_input(self, instance, pin):
        """Parity of a buffer or an inverter, else None."""
        cell, _ = self.netlist.instances[instance]
        inputs = self.inputs(instance)
        if len(inputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.cells[cell].functions.get(pin, ""))
        if function == inputs[0]:
            return 0
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return 1
        return None

    def trace_back(self, net, through_gates=False):
        """Follow buffers and inverters (and clock gates) back from a net, returning the source
        as (kind, name, pin) and the number of inversions."""
        inversions = 0
        for _ in range(256):
            kind, name, pin = self.driver(net)
            if kind != "cell":
                return (kind, name, pin), inversions
            cell, pins = self.netlist.instances[name]
            library = self.cells[cell]
            if through_gates and library.gate:
                clock = next(iter(library.clock_pins & set(pins)), None)
                if clock is None:
                    return (kind, name, pin), inversions
                net = pins[clock]
                continue
            parity = self.single_input(name, pin)
            if parity is None or library.sequential:
                return (kind, name, pin), inversions
            inversions += parity
            net = pins[self.inputs(name)[0]]
        return ("loop", net, None), inversions


# Scan rules

def synchronizer_first_stages(rtl_dir):
    """Instance names of the synchronizer and the name of its first register, from the RTL."""
    with open(os.path.join(rtl_dir, "stlb_sync.sv")) as stream:
        source = strip_comments(stream.read())
    first = re.search(r"(\w+)\s*<=\s*async_in\b", source)
    if first is None:
        raise SystemExit("scan chains: no register samples async_in in stlb_sync.sv")
    instances = set()
    for path in glob.glob(os.path.join(rtl_dir, "*.sv")):
        with open(path) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r"\bstlb_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
            instances.add(match.group(1))
    return sorted(instances), first.group(1)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def read_stitch_report(path):
    expected = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+): (\d+) flops, ends at (.*\S)", line)
            if match:
                expected[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""))
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="chain list (JSON) for the bench generator")
    parser.add_argument("--liberty", nargs="*", help="Liberty files; default: the kit's typical set")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronizer's first stage")
    parser.add_argument("--stitch-report", help="the stitch step's chain report, whose lengths and ends must match")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    used_cells = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(arguments.liberty or default_liberty(used_cells))
    design = Design(netlist, cells)
    errors = []

    # Scan ports
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.port_directions:
            raise SystemExit(f"scan chains: the netlist has no port {port}")
    scan_in = sorted(netlist.declared_bits("scan_in"), key=bit_index)
    scan_out = sorted(netlist.declared_bits("scan_out"), key=bit_index)
    if len(scan_in) != len(scan_out) or len(scan_out) != CORE_CHAINS + 1:
        errors.append(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, expected {CORE_CHAINS + 1} each")

    # Flops and their clocks
    # Spare flops (spare_*) are plain flops kept for ECOs. They are listed apart and must stay off the chains.
    flops = {}
    spares = set()
    for name, (cell, pins) in netlist.instances.items():
        library = cells[cell]
        if not library.sequential or library.gate:
            continue
        if name.startswith(SPARE_PREFIX):
            spares.add(name)
            continue
        scan = {"SI", "SE"} <= set(library.directions)
        clock_pin = next(iter(library.clock_pins & set(pins)), None)
        clock = None
        if clock_pin is not None:
            (kind, source, _), inversions = design.trace_back(pins[clock_pin], through_gates=True)
            if kind == "port" and inversions % 2 == 0:
                clock = source
        flops[name] = {"cell": cell, "scan": scan, "clock": clock}
        if not scan:
            errors.append(f"{name} ({cell}) is not a scan flop")
            continue
        if clock is None:
            errors.append(f"{name}: no clock port reaches its clock pin without inversion")
        (kind, source, _), inversions = design.trace_back(pins["SE"])
        if kind != "port" or source != "scan_en" or inversions % 2:
            errors.append(f"{name}: SE is not driven by scan_en")

    # Chains, traced back from each scan output
    chains = []
    owner = {}
    chained_spares = set()
    for index, output in enumerate(scan_out):
        members = []
        stage_inversions = []
        broken = None
        net = output
        while True:
            (kind, source, pin), inversions = design.trace_back(net)
            if kind == "port":
                stage_inversions.append(inversions)
                wanted = scan_in[index] if index < len(scan_in) else None
                if source != wanted:
                    broken = f"starts at port {source}, not at {wanted}"
                break
            if kind == "cell" and source in spares:
                broken = f"takes the spare flop {source}"
                chained_spares.add(source)
                break
            if kind != "cell" or source not in flops or pin not in ("QN", "Q"):
                broken = f"broken at {kind} {source}" + (f" pin {pin}" if pin else "")
                break
            if source in owner or source in members:
                broken = f"reaches {source} again" if source in members else f"joins chain {owner[source]} at {source}"
                break
            members.append(source)
            stage_inversions.append(inversions + (1 if pin == "QN" else 0))
            _, pins = netlist.instances[source]
            if "SI" not in pins:
                broken = f"broken at {source}, which has no SI pin"
                break
            net = pins["SI"]
        for member in members:
            owner[member] = index
        members.reverse()
        stage_inversions.reverse()
        if broken:
            errors.append(f"chain {index}: {broken} ({len(members)} flops traced back from {output})")
        chains.append({
            "index": index,
            "scan_in": scan_in[index] if index < len(scan_in) else None,
            "scan_out": output,
            "length": len(members),
            "inversions": sum(stage_inversions),
            "parity": sum(stage_inversions) % 2,
            "clock": None,
            "flops": members,
            "broken": bool(broken),
        })

    # Every flop in one chain
    for name in sorted(set(flops) - set(owner)):
        errors.append(f"{name} is in no chain")

    # Clocks by chain
    for chain in chains:
        wanted = CHAIN_CLOCKS.get(chain["index"])
        clocks = sorted({str(flops[name]["clock"]) for name in chain["flops"]})
        chain["clock"] = clocks[0] if len(clocks) == 1 else None
        for name in chain["flops"]:
            if flops[name]["clock"] != wanted:
                errors.append(f"chain {chain['index']} holds {name}, clocked by {flops[name]['clock']}, not {wanted}")

    # Balance of the core chains
    # One flop of difference always passes, because chains of fewer than 20 flops can't split closer.
    core_lengths = [chain["length"] for chain in chains[:CORE_CHAINS]]
    if core_lengths and max(core_lengths) - min(core_lengths) > max(1, BALANCE * min(core_lengths)):
        errors.append(f"core chains of {min(core_lengths)} to {max(core_lengths)} flops differ by more than {BALANCE:.0%}")

    # Chain ends
    sync_instances, first_register = synchronizer_first_stages(arguments.rtl)
    first_stage = re.compile(
        r"(^|\.)(" + "|".join(map(re.escape, sync_instances)) + r")(\[\d+\])?\." + re.escape(first_register) + r"\b"
    ) if sync_instances else None
    first_stages = sorted(name for name in flops if first_stage and first_stage.search(name))
    if sync_instances and not first_stages:
        errors.append(f"no flop of the synchronizers {', '.join(sync_instances)} is named {first_register}")
    for chain in chains:
        if chain["flops"] and chain["flops"][-1] in first_stages:
            errors.append(f"chain {chain['index']} ends on the synchronizer first stage {chain['flops'][-1]}")

    # Lengths and ends against the stitch report
    if arguments.stitch_report:
        expected = read_stitch_report(arguments.stitch_report)
        for chain in chains:
            if chain["index"] not in expected:
                errors.append(f"chain {chain['index']} is missing from {arguments.stitch_report}")
                continue
            length, last = expected[chain["index"]]
            found_last = chain["flops"][-1] if chain["flops"] else None
            if chain["length"] != length or found_last != last:
                errors.append(f"chain {chain['index']}: {chain['length']} flops ending at {found_last}, "
                              f"the stitch wrote {length} ending at {last}")

    # Chain list for the bench
    ports = []
    for port in netlist.ports:
        bits = netlist.declared_bits(port)
        bounds = netlist.ranges.get(port)
        ports.append({"name": port, "direction": netlist.port_directions[port], "width": len(bits),
                      "msb": bounds[0] if bounds else None, "lsb": bounds[1] if bounds else None})
    result = {
        "netlist": os.path.abspath(arguments.netlist),
        "top": netlist.top,
        "ports": ports,
        "cells": sorted(used_cells),
        "synchronizer_first_stages": first_stages,
        "spare_flops": sorted(spares),
        "chains": chains,
        "errors": errors,
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as stream:
        json.dump(result, stream, indent=1)

    # Summary
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'inversions':>10}  last flop")
    for chain in chains:
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{chain['index']:>5} {str(chain['clock']):>8} {chain['length']:>6} {chain['inversions']:>10}  {last}")
    print(f"{len(flops)} flops, {len(owner)} in chains, {len(first_stages)} synchronizer first stages")
    print(f"spare flops outside the chains: {len(spares) - len(chained_spares)}")
    for error in errors[:40]:
        print(f"error: {error}")
    if len(errors) > 40:
        print(f"error: ... and {len(errors) - 40} more")
    print("SCAN CHAINS " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
