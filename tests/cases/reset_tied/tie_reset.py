#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="u_register_port.csr_ack")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*sky130_fd_sc_hd__s?df\w+\s+\\?(" + re.escape(args.instance) + r"\S*)\s*\((.*?)\);",
                      re.M | re.S)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"tie reset: {len(matches)} flip-flops named {args.instance}*, expected 1")
match = matches[0]
if ".RESET_B(" not in match.group(2):
    sys.exit(f"tie reset: {match.group(1)} has no RESET_B pin")

# hold the flip-flop out of reset for good
start, end = match.span()
edited = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end], count=1)
open(args.output, "w").write(text[:start] + edited + text[end:])
print(f"tie reset: RESET_B of {match.group(1)} tied high")
