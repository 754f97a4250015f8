#!/usr/bin/env python3
"""Main figures of the hand-off views: python3 scripts/views_report.py RESULTS_DIR REPORT_FILE"""

import bisect
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
INTERFACES = (
    ("lookup", r"lk\d_"),
    ("flush and invalidation", r"(fl|inv)_"),
    ("context", r"ctx_"),
    ("core reset", r"core_rst_n$"),
    ("AXI", r"axi_"),
    ("APB", r"(presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)"),
    ("scan", r"scan_"),
    ("clocks", r"(core_clk|pclk)$"),
)


class ViewError(Exception):
    pass


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    raise ViewError(f"port {name} belongs to no interface")


def read(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    return path.read_text(errors="replace")


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# LEF

def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise ViewError(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise ViewError(f"{path}: no PIN")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                x1, y1, x2, y2 = map(float, found.groups())
                count, area = blocked.get(layer, (0, 0.0))
                blocked[layer] = (count + 1, area + (x2 - x1) * (y2 - y1))
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", text, re.M)
    return {"width": width, "height": height, "pins": pins, "blocked": blocked,
            "symmetry": symmetry.group(1).strip() if symmetry else None}


def edge(shape, width, height, slack=0.001):
    _, x1, y1, x2, y2 = shape
    if x1 <= slack:
        return "west"
    if x2 >= width - slack:
        return "east"
    if y1 <= slack:
        return "south"
    if y2 >= height - slack:
        return "north"
    return "inside"


def lef_section(lef):
    lines = [f"outline {lef['width']:.3f} x {lef['height']:.3f} um, "
             f"symmetry {lef['symmetry'] or 'none given (placed as drawn)'}"]
    counts = {}
    for name, (use, shapes) in lef["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        key = (edge(shapes[0], lef["width"], lef["height"]), shapes[0][0])
        counts.setdefault(key, {}).setdefault(interface(name), []).append(shapes[0])
    lines.append("")
    lines.append(f"{'edge':<7}{'layer':<7}{'pins':>5}  {'span (um)':<18}interfaces")
    for (side, layer), groups in sorted(counts.items()):
        shapes = [shape for group in groups.values() for shape in group]
        along = [shape[2] for shape in shapes] if side in ("west", "east") else [shape[1] for shape in shapes]
        names = ", ".join(f"{label} {len(group)}" for label, group in sorted(groups.items()))
        lines.append(f"{side:<7}{layer:<7}{len(shapes):>5}  {min(along):7.2f} to {max(along):7.2f}  {names}")
    lines.append("")
    lines.append("supply pins")
    for name, (use, shapes) in sorted(lef["pins"].items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        xs = sorted(shape[1] for shape in shapes)
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        lines.append(f"  {name} ({use}): {len(shapes)} shapes on {' '.join(layers)}, width {' '.join(map(str, widths))} um, "
                     f"pitch {' '.join(map(str, pitches))} um, x {xs[0]:.3f} to {xs[-1]:.3f}, "
                     f"y {min(s[2] for s in shapes):.3f} to {max(s[4] for s in shapes):.3f}")
    lines.append("")
    lines.append("obstructions by layer (rectangles, share of the outline)")
    area = lef["width"] * lef["height"]
    if not lef["blocked"]:
        lines.append("  none")
    for layer, (count, covered) in sorted(lef["blocked"].items()):
        lines.append(f"  {layer:<7}{count:>7}  {100 * covered / area:5.1f}%")
    return lines


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return node
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["args"] = name, args
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, args)
            else:
                raise ViewError(f"{path}: cannot parse near '{name} {tokens[position]}'")
        return node

    try:
        top = group()
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None
    libraries = [g for g in top["groups"] if g["type"] == "library"]
    if not libraries:
        raise ViewError(f"{path}: no library group")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip('" ')) if item]


def table(node, templates):
    template = templates.get(node["args"][0], {}) if node["args"] else {}
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    indexes = [numbers(node["attrs"].get(f"index_{n}", template.get(f"index_{n}", "0"))) for n in (1, 2)]
    rows = [numbers(row) for row in node["attrs"]["values"]]
    return variables, indexes, rows


def lookup(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def evaluate(node, templates, point):
    """Value of a table at {variable: value}; a variable not named takes the first index."""
    variables, indexes, rows = table(node, templates)
    wanted = [point.get(variable, index[0]) for variable, index in zip(variables, indexes)]
    if len(rows) == 1 and len(rows[0]) == len(indexes[0]) and len(indexes[0]) > 1:
        low, high, share = lookup(indexes[0], wanted[0])
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    r0, r1, rs = lookup(indexes[0], wanted[0])
    c0, c1, cs = lookup(indexes[1], wanted[1]) if len(rows[0]) > 1 else (0, 0, 0.0)
    top = rows[r0][c0] + cs * (rows[r0][c1] - rows[r0][c0])
    bottom = rows[r1][c0] + cs * (rows[r1][c1] - rows[r1][c0])
    return top + rs * (bottom - top)


def read_liberty(path):
    library = parse_liberty(read(path), path)
    templates = {g["args"][0]: g["attrs"] for g in library["groups"] if g["type"] == "lu_table_template"}
    cells = [g for g in library["groups"] if g["type"] == "cell"]
    if not cells:
        raise ViewError(f"{path}: no cell")
    cell = cells[0]
    pins = {}
    for node in cell["groups"]:
        members = [node] if node["type"] == "pin" else [g for g in node["groups"] if g["type"] == "pin"]
        for pin in members:
            pins[pin["args"][0]] = pin
    if not pins:
        raise ViewError(f"{path}: cell {cell['args'][0]} has no pin")
    means = dict(re.findall(r"(\S+) ([-\d.]+) ps", library["attrs"].get("comment", "")))
    return {"area": float(cell["attrs"].get("area", "nan")), "time_unit": library["attrs"].get("time_unit"),
            "templates": templates, "pins": pins, "means": {clock: float(value) for clock, value in means.items()}}


def port_loads():
    loads = []
    for line in read(ROOT / "constraints" / "loads.tcl").splitlines():
        found = re.match(r"set_load\s+([\d.]+)\s+\[get_ports \{?([^}\]]*)\}?\]", line)
        if found:
            loads += [(glob_regex(pattern), float(found.group(1))) for pattern in found.group(2).split()]
    if not loads:
        raise ViewError("constraints: no port loads found")
    return loads


def first_match(rules, name):
    for pattern, value in rules:
        if pattern.match(name):
            return value
    return None


def sdc_figures(path):
    """Clock periods and the -max port budgets {(direction, port, clock): ps} of a hand-off SDC."""
    text = read(path)
    periods = {m.group(1): float(m.group(2)) for m in re.finditer(r"create_clock -name (\S+) -period ([\d.]+)", text)}
    if not periods:
        raise ViewError(f"{path}: no clock")
    budgets = {}
    for line in text.splitlines():
        found = re.match(r"set_(input|output)_delay ([-\d.]+) .*\[get_ports \{([^}]*)\}\]$", line)
        clock = re.search(r" -clock \[get_clocks \{(\S+)\}\]", line)
        if found and clock and " -max" in line:
            for port in found.group(3).split():
                budgets[(found.group(1), port, clock.group(1))] = float(found.group(2))
    if {direction for direction, _, _ in budgets} != {"input", "output"}:
        raise ViewError(f"{path}: no input or output budgets found")
    return periods, budgets


def liberty_section(views, mode, periods, budgets, loads):
    lines = []
    for corner in CORNERS:
        model_file = f"stlb_{mode}_{corner}.lib"
        model = read_liberty(views / model_file)
        templates = model["templates"]
        lines.append(f"mode {mode}, corner {corner} ({model_file}): {len(model['pins'])} pins, area {model['area']:.1f} um2, "
                     f"time unit {model['time_unit']}")
        means = model["means"]
        if set(means) != set(periods):
            raise ViewError(f"{model_file}: the comment gives no mean arrival for {' '.join(sorted(set(periods) - set(means)))}")
        for clock in sorted(periods):
            pin = model["pins"].get(clock)
            if pin is None:
                raise ViewError(f"{model_file}: no pin {clock}")
            latency = {}
            for arc in (g for g in pin["groups"] if g["type"] == "timing"):
                kind = arc["attrs"].get("timing_type", "")
                if kind.endswith("clock_tree_path"):
                    latency[kind] = max(evaluate(g, templates, {}) for g in arc["groups"] if g["type"].startswith("cell_"))
            if len(latency) != 2:
                raise ViewError(f"{model_file}: {clock} has no clock tree paths")
            lines.append(f"  {clock} latency at 0 ps slew: min {latency['min_clock_tree_path']:.1f} ps, "
                         f"max {latency['max_clock_tree_path']:.1f} ps; mean register arrival from the pin "
                         f"{means[clock]:.1f} ps; period {periods[clock]:.0f} ps")
        rows = {}
        for name, pin in model["pins"].items():
            direction = pin["attrs"].get("direction")
            for arc in (g for g in pin["groups"] if g["type"] == "timing"):
                kind = arc["attrs"].get("timing_type", "")
                clock = arc["attrs"].get("related_pin")
                if clock not in periods:
                    continue
                row = rows.setdefault((interface(name), clock), {"pins": set()})
                row["pins"].add(name)
                tables = [g for g in arc["groups"] if g["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                if kind in ("setup_rising", "hold_rising"):
                    value = max(evaluate(g, templates, {}) for g in tables)
                    key = kind.split("_")[0]
                    if value > row.get(key, (-math.inf,))[0]:
                        row[key] = (value, name)
                    budget = budgets.get(("input", name, clock))
                    if budget is not None:
                        row["in"] = budget
                elif kind == "rising_edge" and direction == "output":
                    load = first_match(loads, name) or 0.0
                    values = [evaluate(g, templates, {"total_output_net_capacitance": load}) for g in tables]
                    if "sdf_cond" in arc["attrs"]:
                        if min(values) < row.get("early", (math.inf,))[0]:
                            row["early"] = (min(values), name)
                    elif max(values) > row.get("late", (-math.inf,))[0]:
                        row["late"] = (max(values), name)
                    budget = budgets.get(("output", name, clock))
                    if budget is not None:
                        row["out"] = budget
        lines.append("")
        lines.append("  Setup and hold at 0 ps slews, clock to output (max, min) at 0 ps clock slew and the SDC load, in ps.")
        lines.append("  Room is what the model leaves against the budget, both counted from the mean register arrival")
        lines.append("  behind the clock pin: period - setup - mean - budget in, mean - hold, period + mean - max - budget")
        lines.append("  out, and min - mean. The block's own uncertainty (35 ps setup, 8 ps hold) is not in the model.")
        header = (f"  {'interface':<24}{'clock':<10}{'pins':>5}{'setup':>8}{'hold':>8}{'budget':>8}{'room':>8}{'room':>7}"
                  f"{'max':>8}{'min':>8}{'budget':>8}{'room':>8}{'room':>7}")
        lines.append(header)
        for (label, clock), row in sorted(rows.items(), key=lambda item: ([i[0] for i in INTERFACES].index(item[0][0]), item[0][1])):
            if label == "clocks":
                continue
            period, mean = periods[clock], means[clock]

            def cell(key, width=8):
                return f"{row[key][0]:>{width}.1f}" if key in row else f"{'-':>{width}}"

            def room(value, width=8):
                return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"

            room_in = period - row["setup"][0] - mean - row["in"] if "setup" in row and "in" in row else None
            hold_in = mean - row["hold"][0] if "hold" in row else None
            room_out = period + mean - row["late"][0] - row["out"] if "late" in row and "out" in row else None
            hold_out = row["early"][0] - mean if "early" in row else None
            lines.append(f"  {label:<24}{clock:<10}{len(row['pins']):>5}{cell('setup')}{cell('hold')}"
                         f"{row['in'] if 'in' in row else '-':>8}{room(room_in)}{room(hold_in, 7)}"
                         f"{cell('late')}{cell('early')}{row['out'] if 'out' in row else '-':>8}"
                         f"{room(room_out)}{room(hold_out, 7)}")
        worst = [(row[key][0], row[key][1], key) for row in rows.values() for key in ("setup", "hold", "late") if key in row]
        for key in ("setup", "hold", "late"):
            found = [item for item in worst if item[2] == key]
            if not found:
                raise ViewError(f"{model_file}: no {key} arc")
            value, name, _ = max(found)
            lines.append(f"  worst {'clock to output' if key == 'late' else key}: {value:.1f} ps at {name}")
        lines.append("")
    return lines


# Netlist and SPEF

def netlist_section(path):
    text = read(path)
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module")
    body = module.group(3)
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    cells = spares = 0
    masters = {}
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = found.group(1), found.group(2).lstrip("\\")
        if master in keywords:
            continue
        cells += 1
        masters[master] = masters.get(master, 0) + 1
        if name.startswith("spare_") or name.split(".")[-1].startswith("spare_"):
            spares += 1
    nets = 0
    for found in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;", body, re.M):
        nets += abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
    if cells == 0:
        raise ViewError(f"{path}: no cell instance")
    macros = sum(count for master, count in masters.items() if master.startswith("fakeram"))
    return [f"netlist {path.name}: {cells} cells ({macros} SRAM macros, {spares} named spare_*), "
            f"{cells - spares} without the spares, {nets} nets and ports (bits)"], spares


def spef_section(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    names = {}
    nets = spare_nets = 0
    capacitance = 0.0
    c_unit = None
    in_map = False
    in_conn = False
    touches_spare = False
    with path.open(errors="replace") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                c_unit = line.split()[1:3]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                elif parts and not parts[0][1:].isdigit():
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                nets += 1
                capacitance += float(line.split()[2])
                touches_spare = False
                in_conn = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*END"):
                if in_conn and touches_spare:
                    spare_nets += 1
                in_conn = False
            elif in_conn and line.startswith("*I "):
                instance = line.split()[1].rsplit(":", 1)[0]
                instance = names.get(instance, instance).lstrip("\\")
                if instance.startswith("spare_") or instance.split(".")[-1].startswith("spare_"):
                    touches_spare = True
    if nets == 0 or c_unit is None:
        raise ViewError(f"{path}: no *D_NET or no *C_UNIT")
    return [f"SPEF {path.name}: {nets} nets, {spare_nets} of them on spare_* cells, "
            f"total capacitance {capacitance * float(c_unit[0]):.1f} {c_unit[1]}"]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    results, report = Path(sys.argv[1]), Path(sys.argv[2])
    views = results / "views"
    try:
        lines = [f"Seaside-STLB views in {views}", "", "LEF stlb.lef"]
        lines += ["  " + line if line else "" for line in lef_section(read_lef(views / "stlb.lef"))]
        missing = [f"stlb_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS
                   if not (views / f"stlb_{mode}_{corner}.lib").is_file()]
        if missing:
            raise ViewError(f"{views}: no {', '.join(missing)}")
        loads = port_loads()
        lines += ["", "Liberty"]
        for mode in MODES:
            periods, budgets = sdc_figures(views / f"stlb_{mode}_ss.sdc")
            lines += liberty_section(views, mode, periods, budgets, loads)
        netlist, _ = netlist_section(views / "final.v")
        lines += ["Netlist and parasitics"] + ["  " + line for line in netlist + spef_section(views / "final.spef")]
        gds = views / "final.gds"
        if not gds.is_file() or gds.stat().st_size == 0:
            raise ViewError(f"{gds} is missing or empty")
        lines += ["", f"GDS {gds.name}: {gds.stat().st_size / 1e6:.1f} MB"]
    except (ViewError, KeyError, IndexError, ValueError) as error:
        print(f"views-report: FAIL, {error}", file=sys.stderr)
        return 1
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
