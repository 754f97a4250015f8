#!/usr/bin/env python3
# Writes the except list of the ECO's frozen table from the ECO stage's list of changed start cells
# The tree cells that only gain sinks (the gate's feed and the leaves that new flops join) are left
# out, since the frozen clock tree holds each new sink against the sink itself.
#
# usage: frozen_except.py CHANGES.txt CONFIG.toml

import sys

GROUPS = [
    ("removed", "Cells of the old cones that the patch removes (the read data and error flag of the "
                "register file, which now read EVENT 12)"),
    ("register", "Registers of the change: the lost-slot bit, the thirteenth step register and counter"),
    ("gate", "Clock gate of the new counter"),
    ("resized", "Tree cells whose threshold or size the skew trim and the SRAM tap trim change after "
                "the ECO's reroute"),
]
BEGIN = "# except list, written by eco/frozen_except.py from the ECO stage's list of changed start cells"
END = "# end of the except list"


def main(changes_path, config_path):
    names = {kind: [] for kind, _ in GROUPS}
    for line in open(changes_path):
        fields = line.split(" ", 2)
        if len(fields) < 2:
            continue
        if fields[0] == "sinks":
            continue
        if fields[0] not in names:
            raise SystemExit("unknown kind of change: %s" % line.strip())
        if fields[1] not in names[fields[0]]:
            names[fields[0]].append(fields[1])
    lines = [BEGIN, "except = ["]
    for kind, reason in GROUPS:
        if not names[kind]:
            continue
        lines.append("  # %s (%d)" % (reason, len(names[kind])))
        lines.extend('  "%s",' % name for name in sorted(names[kind]))
    lines.append("]")
    lines.append(END)
    text = open(config_path).read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        tail = rest.split(END, 1)[1]
        text = head + "\n".join(lines) + tail
    else:
        raise SystemExit("%s has no except block to write" % config_path)
    open(config_path, "w").write(text)
    print("frozen except: %s" % ", ".join("%d %s" % (len(names[kind]), kind) for kind, _ in GROUPS))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: frozen_except.py CHANGES.txt CONFIG.toml")
    main(*sys.argv[1:])
