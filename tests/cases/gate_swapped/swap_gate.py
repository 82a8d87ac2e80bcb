#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--liberty", required=True)
parser.add_argument("--flip-flop", default="u_register_port.csr_ack")
args = parser.parse_args()

PREFIX = "sky130_fd_sc_hd__"

# AND and OR forms of one cell family share their pins
SWAPS = [
    (r"a(\d[\db]*)oi", r"o\1ai"),
    (r"o(\d[\db]*)ai", r"a\1oi"),
    (r"a(\d[\db]*)o", r"o\1a"),
    (r"o(\d[\db]*)a", r"a\1o"),
    (r"nand(\d)", r"nor\1"),
    (r"nor(\d)", r"nand\1"),
    (r"and(\d)", r"or\1"),
    (r"or(\d)", r"and\1"),
]

library = set(re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)', open(args.liberty).read()))
text = open(args.netlist).read()

instances = list(re.finditer(r"^\s*(" + PREFIX + r"\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
drivers = {}
for index, instance in enumerate(instances):
    for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", instance.group(3), re.S):
        if pin in ("X", "Y"):
            drivers[net] = index


def swapped_cell(cell):
    function, size = cell[len(PREFIX):].rsplit("_", 1)
    for pattern, replacement in SWAPS:
        if re.fullmatch(pattern, function):
            twin = PREFIX + re.sub(pattern, replacement, function) + "_" + size
            return twin if twin in library else None
    return None


flip_flops = [instance for instance in instances
              if re.match(r"s?df", instance.group(1)[len(PREFIX):])
              and instance.group(2).lstrip("\\").startswith(args.flip_flop + "$")]
if len(flip_flops) != 1:
    sys.exit(f"swap gate: {len(flip_flops)} flip-flops named {args.flip_flop}, expected 1")
data = re.search(r"\.D\(\s*(.*?)\s*\)", flip_flops[0].group(3), re.S).group(1)

# first swappable gate in the cone of the data pin, nearest first
queue = [data]
seen = set()
while queue:
    net = queue.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    instance = instances[drivers[net]]
    twin = swapped_cell(instance.group(1))
    if twin:
        break
    queue += [net for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", instance.group(3), re.S)
              if pin not in ("X", "Y")]
else:
    sys.exit(f"swap gate: no gate with an AND/OR twin drives {args.flip_flop}")

start, end = instance.span(1)
open(args.output, "w").write(text[:start] + twin + text[end:])
print(f"swap gate: {instance.group(2)} {instance.group(1)} -> {twin}, in the data cone of {args.flip_flop}")
