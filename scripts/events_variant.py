#!/usr/bin/env python3
"""Write a copy of the event counters whose counters do not wrap, as a bad input for the wrap bench."""
import argparse
import pathlib
import sys

ORIGINAL = "count <= count + 32'(step_q[k]);"

# saturate: an add that would pass 2^32 - 1 leaves all ones
# stop: an add that would pass 2^32 - 1 leaves the count where it was
VARIANTS = {
    "saturate": "count <= ({1'b0, count} + 33'(step_q[k]) > 33'hFFFF_FFFF) ? '1 : count + 32'(step_q[k]);",
    "stop": "count <= ({1'b0, count} + 33'(step_q[k]) > 33'hFFFF_FFFF) ? count : count + 32'(step_q[k]);",
}

parser = argparse.ArgumentParser()
parser.add_argument("variant", choices=sorted(VARIANTS))
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()

text = args.source.read_text()
if text.count(ORIGINAL) != 1:
    sys.exit(f"events_variant: the counter update was found {text.count(ORIGINAL)} times in {args.source}, not once")
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text.replace(ORIGINAL, VARIANTS[args.variant]))
print(f"events_variant: {args.variant} counters in {args.output}")
