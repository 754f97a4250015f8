#!/usr/bin/env python3
"""Copies of the RTL with one surviving mutant of sign-off each: python3 scripts/mutant_rtl.py OUT_DIR [M13|M18|LOST]..."""

import difflib
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_rtl: {where}: expected the text once, found it {count} times:\n{old}")
    return text.replace(old, new)


def module_copy(text, name, new_name, old, new, where):
    # The copy starts at the module keyword, so the file's title line stays with the original.
    start = text.find(f"module {name}\n")
    if start < 0 or text.count(f"module {name}\n") != 1:
        sys.exit(f"mutant_rtl: {where}: module {name} not found exactly once")
    body = text[start:]
    body = replace_once(body, f"module {name}\n", f"module {new_name}\n", where)
    body = replace_once(body, old, new, where)
    return text.rstrip("\n") + "\n\n" + body


# M13: the fill gate of the walk cache alone takes the inverted clock at the cell's CLK pin
def m13(files):
    where = "stlb_clock_gate.sv"
    files[where] = module_copy(files[where], "stlb_clock_gate", "stlb_clock_gate_inverted_clock",
                               "    .CLK  (clk),\n", "    .CLK  (~clk),\n", where)
    where = "stlb_walk_cache.sv"
    files[where] = replace_once(files[where], "  stlb_clock_gate u_fill_gate (\n",
                                "  stlb_clock_gate_inverted_clock u_fill_gate (\n", where)


# M18: the first stage of the CSR's request synchronizer resets with bit 0 of RESET_VALUE inverted
def m18(files):
    where = "stlb_sync.sv"
    files[where] = module_copy(files[where], "stlb_sync", "stlb_sync_first_stage_flipped",
                               "      first_stage <= RESET_VALUE;\n",
                               "      first_stage <= RESET_VALUE ^ WIDTH'(1);\n", where)
    where = "stlb_csr.sv"
    files[where] = replace_once(
        files[where],
        "  stlb_sync #(\n    .WIDTH       (1),\n    .RESET_VALUE (1'b1)\n  ) u_request_sync (\n",
        "  stlb_sync_first_stage_flipped #(\n    .WIDTH       (1),\n    .RESET_VALUE (1'b1)\n  ) u_request_sync (\n",
        where)


# LOST: lost_slot loses its reset arm. The arbiter has one instance, so it is changed in place.
def lost(files):
    instances = sum(text.count("stlb_arbiter u_") for text in files.values())
    if instances != 1:
        sys.exit(f"mutant_rtl: stlb_arbiter has {instances} instances, expected 1")
    where = "stlb_arbiter.sv"
    files[where] = replace_once(
        files[where],
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      lost_slot <= 1'b0;\n"
        "    end else begin\n"
        "      lost_slot <= lost_slot_next;\n"
        "    end\n"
        "  end\n",
        "  always_ff @(posedge clk) begin\n"
        "    lost_slot <= lost_slot_next;\n"
        "  end\n",
        where)


MUTANTS = {"M13": m13, "M18": m18, "LOST": lost}

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b\n?", re.MULTILINE | re.DOTALL)


def modules(files):
    return {match.group(1): match.group(0) for text in files.values() for match in MODULE.finditer(text)}


# A miter reads rtl/ and this file together. Modules that the mutant adds keep their names, and
# modules that it edits get _mutant, so that neither copy shadows the other.
def miter_modules(originals, files):
    before = modules(originals)
    after = modules(files)
    edited = [name for name in after if name in before and after[name] != before[name]]
    added = [name for name in after if name not in before]
    text = []
    for name in edited + added:
        body = after[name]
        for other in edited:
            body = re.sub(rf"\b{other}\b", f"{other}_mutant", body)
        text.append(body)
    return "\n".join(text)


def write_mutant(name, out_dir):
    originals = {path.name: path.read_text() for path in sorted(RTL.glob("*.sv"))}
    files = dict(originals)
    MUTANTS[name](files)

    target = out_dir / f"rtl_{name}"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for file_name, text in files.items():
        (target / file_name).write_text(text)

    diff = []
    for file_name in sorted(files):
        if files[file_name] != originals[file_name]:
            diff += difflib.unified_diff(originals[file_name].splitlines(keepends=True),
                                         files[file_name].splitlines(keepends=True),
                                         f"rtl/{file_name}", f"{target}/{file_name}")
    (out_dir / f"rtl_{name}.diff").write_text("".join(diff))
    changed = sorted(f for f in files if files[f] != originals[f])
    (out_dir / f"miter_{name}.sv").write_text(miter_modules(originals, files))
    print(f"{name}: {target} ({', '.join(changed)} changed), diff in {out_dir}/rtl_{name}.diff, "
          f"miter modules in {out_dir}/miter_{name}.sv")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    out_dir = Path(sys.argv[1])
    names = sys.argv[2:] or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            sys.exit(f"mutant_rtl: unknown mutant {name}, known: {' '.join(MUTANTS)}")
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in names:
        write_mutant(name, out_dir)


if __name__ == "__main__":
    main()
