#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 16
DOMAINS = ["rx_clk", "tx_clk", "reg_clk"]
SIGNATURE_BITS = 32


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(report):
    try:
        text = Path(report).read_text()
    except OSError as error:
        fail(f"stitch report: {error}")
    lines = [line for line in text.splitlines() if line.startswith("scan stitch: scan_in[")]
    if len(lines) != 1:
        fail(f"stitch report: {report} has {len(lines)} chain summaries, expected 1")
    chains = {}
    for index, clock, length in re.findall(r"scan_in\[(\d+)\] (\w+) (\d+)", lines[-1]):
        chains[int(index)] = (clock, int(length))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"stitch report: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for index, (clock, length) in chains.items():
        if clock not in DOMAINS or length < 1:
            fail(f"stitch report: chain {index} on '{clock}' with {length} flip-flops")
    return chains


def read_netlist(netlist):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"netlist: {error}")
    if not re.search(r"^\s*module\s+parakou_rru\b", text, re.M):
        fail(f"netlist: {netlist} has no module parakou_rru")
    flops = len(re.findall(r"^\s*sky130_fd_sc_hd__se?df\w+\s", text, re.M))
    macros = sorted(name.lstrip("\\") for name in re.findall(r"^\s*sky130_sram_\w+\s+(\\\S+|\S+)", text, re.M))
    return flops, macros


# instance of the macro that a monitor sits in
def macro_of(monitor):
    name = monitor.strip()
    name = name.removeprefix("scan_shift_tb.dut.").removesuffix(".u_shift_monitor")
    return name.strip().lstrip("\\").rstrip()


# the signature names the chain, so a swapped or crossed pair shows up
def chain_stream(index, shifts):
    signature = (0xA5 << 24) | (index << 16) | ((~index & 0xFF) << 8) | 0x5A
    bits = [(signature >> (SIGNATURE_BITS - 1 - n)) & 1 for n in range(SIGNATURE_BITS)]
    generator = random.Random(f"scan chain {index}")
    bits += [generator.getrandbits(1) for _ in range(shifts - SIGNATURE_BITS)]
    return bits


def prepare(args):
    chains = read_chains(args.report)
    flops, macros = read_netlist(args.netlist)
    total = sum(length for _, length in chains.values())
    longest = max(length for _, length in chains.values())

    # every bit of the pattern is seen at least once past the longest chain
    shifts = 2 * longest + SIGNATURE_BITS
    streams = [chain_stream(index, shifts) for index in range(CHAINS)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.mem", "w") as stimulus:
        for shift in range(shifts):
            stimulus.write("".join(str(streams[index][shift]) for index in reversed(range(CHAINS))) + "\n")
    with open(out / "setup.mem", "w") as setup:
        setup.write(f"{shifts:x}\n")
        for index in range(CHAINS):
            setup.write(f"{DOMAINS.index(chains[index][0]):x}\n")
    (out / "observed.txt").unlink(missing_ok=True)
    (out / "macros.txt").unlink(missing_ok=True)
    state = {"netlist": args.netlist, "flops": flops, "shifts": shifts,
             "chains": {str(index): chains[index] for index in range(CHAINS)}, "macros": macros}
    (out / "chains.json").write_text(json.dumps(state, indent=1) + "\n")

    print(f"scan shift: {CHAINS} chains, {total} flip-flops in the stitch report, "
          f"{flops} scan flip-flops and {len(macros)} macros in {args.netlist}, {shifts} shifts")
    if flops != total:
        fail(f"scan coverage: the chains hold {total} flip-flops and the netlist has {flops}")


# length that explains the observed bits, for the report of a failed chain
def measured_length(observed, stream, limit):
    for length in range(1, limit + 1):
        known = [(shift, bit) for shift, bit in enumerate(observed[length - 1:], start=length - 1) if bit in "01"]
        if len(known) >= SIGNATURE_BITS and all(int(bit) == stream[shift - length + 1] for shift, bit in known):
            return length
    return None


def check(args):
    out = Path(args.out)
    try:
        state = json.loads((out / "chains.json").read_text())
        lines = (out / "observed.txt").read_text().split()
    except (OSError, ValueError) as error:
        fail(f"scan shift results: {error}")
    shifts = state["shifts"]
    if len(lines) != shifts + 1 or lines[-1] != "end":
        fail(f"scan shift results: {len(lines)} lines in observed.txt, expected {shifts} shifts and an end mark")
    rows = lines[:-1]
    if any(len(row) != CHAINS or not set(row) <= set("01xzXZ") for row in rows):
        fail("scan shift results: observed.txt has a malformed row")

    failed = 0
    for index in range(CHAINS):
        clock, length = state["chains"][str(index)]
        stream = chain_stream(index, shifts)
        observed = "".join(row[CHAINS - 1 - index] for row in rows).lower()

        # scan_out after shift k carries the bit shifted in at k - length + 1
        window = observed[length - 1:]
        expected = "".join(str(bit) for bit in stream[:len(window)])
        unknown = [shift for shift, bit in enumerate(window, start=length) if bit not in "01"]
        wrong = [shift for shift, (seen, want) in enumerate(zip(window, expected), start=length)
                 if seen in "01" and seen != want]
        label = f"chain {index} ({clock}, {length} flip-flops)"
        if not unknown and not wrong:
            print(f"PASS {label}: {len(window)} bits, signature after {length} shifts")
            continue

        failed += 1
        problems = []
        if unknown:
            problems.append(f"{len(unknown)} bits X from shift {unknown[0]}")
        if wrong:
            problems.append(f"{len(wrong)} bits wrong from shift {wrong[0]}")
        found = measured_length(observed, stream, shifts - SIGNATURE_BITS)
        problems.append(f"pattern seen after {found} shifts" if found else "pattern not seen")
        print(f"FAIL {label}: {', '.join(problems)}")

    print(f"scan shift: {CHAINS - failed} passed, {failed} failed")

    # macro selects and write enable while the chains shift
    try:
        records = (out / "macros.txt").read_text().splitlines()
    except OSError as error:
        fail(f"macro pins: {error}")
    if not records or records[-1] != "end":
        fail("macro pins: macros.txt has no end mark")
    monitored = {}
    for record in records[:-1]:
        fields = record.split(maxsplit=6)
        if len(fields) != 7:
            fail(f"macro pins: malformed line '{record}'")
        monitored[macro_of(fields[6])] = [int(field) for field in fields[:5]] + [float(fields[5])]

    macros = state["macros"]
    if not macros:
        fail("macro pins: the netlist has no macros")
    macros_failed = 0
    for macro in macros:
        if macro not in monitored:
            macros_failed += 1
            print(f"FAIL macro {macro}: not monitored")
            continue
        clk0_edges, clk1_edges, csb0_low, web0_low, csb1_low, first = monitored[macro]
        problems = [f"{pin} active at {count} of {edges} edges"
                    for pin, count, edges in (("csb0", csb0_low, clk0_edges), ("web0", web0_low, clk0_edges),
                                              ("csb1", csb1_low, clk1_edges)) if count]
        if not clk0_edges or not clk1_edges:
            problems.append(f"{clk0_edges} clk0 and {clk1_edges} clk1 edges")
        if not problems:
            print(f"PASS macro {macro}: deselected at {clk0_edges} clk0 and {clk1_edges} clk1 edges")
            continue
        macros_failed += 1
        if first >= 0:
            problems.append(f"first at {first:.0f} ns")
        print(f"FAIL macro {macro}: {', '.join(problems)}")
    for monitor in sorted(set(monitored) - set(macros)):
        macros_failed += 1
        print(f"FAIL macro {monitor}: monitored but not in the netlist")

    print(f"macro pins: {len(macros) - macros_failed} passed, {macros_failed} failed")
    if failed or macros_failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
