#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=500)
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")

# scan input net to flip-flop, and flip-flop to its output net
flop_by_scan_net = {}
output_of = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin.findall(body))
    if re.match(r"sky130_fd_sc_hd__se?df", master) and "SCD" in pins:
        flop_by_scan_net[pins["SCD"].strip()] = (name, match)
        output_of[name] = pins["Q"].strip()
    elif re.match(r"sky130_fd_sc_hd__(clk)?buf_", master) and "A" in pins:
        flop_by_scan_net.setdefault(pins["A"].strip(), ("buffer " + name, match))
        output_of["buffer " + name] = pins["X"].strip()

net = f"scan_in[{args.chain}]"
flops = 0
while flops < args.position:
    if net not in flop_by_scan_net:
        sys.exit(f"cut chain: chain {args.chain} ends after {flops} flip-flops at {net}")
    name, match = flop_by_scan_net[net]
    net = output_of[name]
    if not name.startswith("buffer "):
        flops += 1

# leave the scan input of the chosen flip-flop open
start, end = match.span()
edited = re.sub(r"\.SCD\([^()]*\)", ".SCD()", text[start:end], count=1)
open(args.output, "w").write(text[:start] + edited + text[end:])
print(f"cut chain: scan input of {name.strip()} left open, flip-flop {args.position} of chain {args.chain}")
