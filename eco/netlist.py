# Reader for the flat gate-level netlists of synthesis and layout

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    """Ports, instances and their pin connections, one net name per bit."""

    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.order = []
        self.instances = {}
        self._parse(list(tokens(open(path).read())))
        self._index()

    def _parse(self, items):
        position = 0

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        def peek():
            return items[position]

        while take() != ("name", "module"):
            pass
        self.module = take()[1]
        while take() != ("symbol", ";"):
            pass
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                low = high = None
                if peek() == ("symbol", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                names = []
                while True:
                    names.append(take()[1])
                    if take() == ("symbol", ";"):
                        break
                for name in names:
                    if value != "wire":
                        self.ports[name] = value
                        self.order.append(name)
                    if high is not None:
                        self.widths[name] = (high, low)
                continue
            if kind != "name":
                raise ValueError("unexpected %r in %s" % (value, self.module))
            cell = value
            name = take()[1]
            if take() != ("symbol", "("):
                raise ValueError("instance %s has no pin list" % name)
            pins = {}
            while True:
                item = take()
                if item == ("symbol", ")"):
                    break
                if item == ("symbol", ","):
                    continue
                if item != ("symbol", "."):
                    raise ValueError("instance %s: %r" % (name, item))
                pin = take()[1]
                take()
                pins[pin] = self._expression(take, peek)
            if take() != ("symbol", ";"):
                raise ValueError("instance %s is not closed" % name)
            self.instances[name] = (cell, pins)

    def _expression(self, take, peek):
        # returns the bits of a pin's connection, most significant first; ")" ends it
        bits = []
        item = take()
        if item == ("symbol", ")"):
            return bits
        if item == ("symbol", "{"):
            while True:
                item = take()
                if item == ("symbol", "}"):
                    break
                if item == ("symbol", ","):
                    continue
                bits.extend(self._operand(item, take, peek))
        else:
            bits.extend(self._operand(item, take, peek))
        if take() != ("symbol", ")"):
            raise ValueError("pin expression is not closed")
        return bits

    def _operand(self, item, take, peek):
        kind, value = item
        if kind == "const":
            return constant_bits(value)
        if peek() == ("symbol", "["):
            take()
            high = int(take()[1])
            if take() == ("symbol", ":"):
                low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            return ["%s[%d]" % (value, high)]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [value]

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def _index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction = pin_direction(cell, pin)
                for index, net in enumerate(bits):
                    if direction == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))
        for port, direction in self.ports.items():
            for net in self.port_bits(port):
                if direction == "input":
                    self.driver[net] = ("", port, 0)
                else:
                    self.loads[net].append(("", port, 0))


# Output pins of the ASAP7 cells and macros that the netlists hold
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def pin_direction(cell, pin):
    if cell.startswith("fakeram"):
        return "output" if pin == "rd_out" else "input"
    if cell.startswith(("TIEHI", "TIELO")):
        return "output"
    return "output" if pin in OUTPUT_PINS else "input"


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")
