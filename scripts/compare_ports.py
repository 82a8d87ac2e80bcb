#!/usr/bin/env python3
import sys
from pathlib import Path

GROUPS = [
    ("adc inputs", ("adc_i", "adc_q")),
    ("trigger inputs", ("seq_trig_valid", "seq_trig_tag", "seq_trig_set", "seq_trig_reset")),
    ("trigger outputs", ("seq_trig_ready", "seq_meas_valid", "seq_meas_qubits")),
    ("drive outputs", ("drv_valid", "drv_data")),
    ("register inputs", ("csr_req", "csr_we", "csr_addr", "csr_wdata", "res_ready")),
    ("register outputs", ("csr_ack", "csr_err", "csr_rdata", "res_valid", "res_data")),
    ("scan inputs", ("scan_in",)),
    ("scan outputs", ("scan_out",)),
    ("reset", ("rst_n",)),
]

# A clock port's slack in the flat design is that of the paths inside, which
# the model has no part of. Case analysis holds scan_en and test_mode in both
# modes, so the model has no arcs for them.
SKIPPED = ("rx_clk", "tx_clk", "reg_clk", "scan_en", "test_mode", "VDD", "VSS")


def group_of(port):
    base = port.split("[")[0]
    for name, members in GROUPS:
        if base in members:
            return name
    return "other"


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines()[1:]:
        port, direction, setup, hold = line.replace("{", "").replace("}", "").split()
        slacks[port] = (setup, hold)
    return slacks


def value(text):
    return None if text.upper() == "INF" else float(text)


folder = Path(sys.argv[1])
runs = sys.argv[2].split()
tolerance = float(sys.argv[3])
exempt = {tuple(entry.split(":")) for entry in sys.argv[4].split()} if len(sys.argv) > 4 else set()
failures = 0
print(f"model minus flat slack at each port, worst of each group in ps (limit {tolerance:.0f})")
for run in runs:
    mode = run.split("_")[0]
    flat = read_slacks(folder / f"flat_{run}.txt")
    model = read_slacks(folder / f"model_{run}.txt")
    worst = {}
    for port, flat_slacks in flat.items():
        if port in SKIPPED:
            continue
        if port not in model:
            print(f"FAIL {run} {port} is not in the model")
            failures += 1
            continue
        excused = (mode, port.split("[")[0]) in exempt
        for check, flat_text, model_text in zip(("setup", "hold"), flat_slacks, model[port]):
            key = (group_of(port), check)
            flat_slack, model_slack = value(flat_text), value(model_text)
            if flat_slack is None or model_slack is None:
                if flat_slack != model_slack:
                    print(f"FAIL {run} {port} {check}: flat {flat_text}, model {model_text}")
                    failures += 1
                continue
            difference = 1000 * (model_slack - flat_slack)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, excused)
            if abs(difference) > tolerance and not excused:
                failures += 1
    print(f"\n{run}")
    print(f"{'group':18} {'setup':>9} {'at':18} {'hold':>9} {'at':18}")
    for name, _ in GROUPS:
        cells = []
        for check in ("setup", "hold"):
            entry = worst.get((name, check))
            if entry is None:
                cells += ["-", ""]
            else:
                cells += [f"{entry[0]:+.1f}" + ("*" if entry[2] else ""), entry[1]]
        print(f"{name:18} {cells[0]:>9} {cells[1]:18} {cells[2]:>9} {cells[3]:18}")
print(f"\n* exempt: {' '.join(sorted(':'.join(entry) for entry in exempt)) or 'none'}")
if failures:
    print(f"FAIL port timing: {failures} differences over {tolerance:.0f} ps or unmatched")
    sys.exit(1)
print("PASS port timing")
