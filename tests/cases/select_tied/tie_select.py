#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="u_rx_core.u_classifier.u_boundary.u_macro")
parser.add_argument("--pin", default="csb1")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*sky130_sram_\w+\s+\\?" + re.escape(args.instance) + r"\s+\((.*?)\);", re.M | re.S)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"tie select: {len(matches)} macros named {args.instance}, expected 1")
match = matches[0]
connection = re.compile(r"\." + re.escape(args.pin) + r"\([^()]*\)")
if not connection.search(match.group(1)):
    sys.exit(f"tie select: {args.instance} has no {args.pin} pin")

# hold the select active for good
start, end = match.span()
edited = connection.sub(f".{args.pin}(1'b0)", text[start:end], count=1)
open(args.output, "w").write(text[:start] + edited + text[end:])
print(f"tie select: {args.pin} of {args.instance} tied low")
