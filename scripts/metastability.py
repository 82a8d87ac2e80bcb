#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import threading

import numpy as np

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = f"{PDK_ROOT}/sky130A/libs.tech/combined/sky130.lib.spice"
CELLS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"

CORNERS = {
    "ss": {"section": "ss", "supply": 1.60, "temperature": 100},
    "tt": {"section": "tt", "supply": 1.80, "temperature": 25},
}
EDGES = ("rise", "fall")

# stimulus, times in seconds
FIRST_EDGE = 1.0e-9
FIRST_FALL = 2.0e-9
TEST_EDGE = 3.0e-9
CLOCK_SLEW = 100e-12
DATA_SLEW = 100e-12
STOP = 7.0e-9
BRACKET = (-1.0e-9, 1.0e-9)
COMMAND_TIMEOUT = 600

# static pin ties, by pin name
TIES = {"RESET_B": "vdd", "SCD": "0", "SCE": "0", "VGND": "0", "VNB": "0", "VPB": "vdd", "VPWR": "vdd"}

DOMAINS = (("rx", 8.888e-9), ("tx", 10.0e-9), ("reg", 20.0e-9))
SECONDS_PER_YEAR = 365.25 * 24 * 3600


class RunError(Exception):
    pass


def cell_pins(cells, cell):
    pattern = re.compile(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", re.IGNORECASE)
    with open(cells) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                return match.group(1).split()
    raise RunError(f"cell {cell} is not in {cells}")


def data_pulse(edge, supply, offset):
    # the data edge crosses mid-supply at TEST_EDGE + offset
    low, high = (0.0, supply) if edge == "rise" else (supply, 0.0)
    delay = TEST_EDGE + offset - DATA_SLEW / 2
    return f"{low:g} {high:g} {delay:.15e} {DATA_SLEW:g} {DATA_SLEW:g} 20e-9 40e-9"


def write_deck(path, args, corner, edge):
    setting = CORNERS[corner]
    supply = setting["supply"]
    pins = cell_pins(args.cells, args.cell)
    nodes = {"CLK": "clk", "D": "d", "Q": "q", **TIES}
    missing = [pin for pin in pins if pin not in nodes]
    if missing or "Q" not in pins or "D" not in pins or "CLK" not in pins:
        raise RunError(f"cell {args.cell} has pins {' '.join(pins)}, expected CLK, D, Q and the ties")

    # the first edge loads the old value, and the clock stays high after the test edge
    half = CLOCK_SLEW / 2
    clock = [(0.0, 0.0), (FIRST_EDGE - half, 0.0), (FIRST_EDGE + half, supply), (FIRST_FALL - half, supply),
             (FIRST_FALL + half, 0.0), (TEST_EDGE - half, 0.0), (TEST_EDGE + half, supply)]
    clock_text = " ".join(f"{time:.6e} {level:g}" for time, level in clock)

    lines = [
        f"metastability of {args.cell}, {corner} {supply:.2f} V {setting['temperature']} C, data {edge}",
        "* written by scripts/metastability.py",
        f".lib {args.models} {setting['section']}",
        f".include {args.cells}",
        f".temp {setting['temperature']}",
        f"vdd vdd 0 {supply:g}",
        f"vclk clk 0 pwl({clock_text})",
        f"vd d 0 pulse({data_pulse(edge, supply, BRACKET[0])})",
        f"xflop {' '.join(nodes[pin] for pin in pins)} {args.cell}",
        f"cload q 0 {args.load:g}",
        f".options method=gear reltol={args.reltol:g} abstol={args.reltol * 1e-9:g} vntol={args.reltol * 1e-3:g}",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


class Session:
    def __init__(self, folder, deck, log):
        self.log = open(log, "w")
        self.count = 0
        self.process = subprocess.Popen(
            ["ngspice", "-p", deck], cwd=folder, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.command("echo loaded")

    def command(self, text):
        self.count += 1
        mark = f"@@done {self.count}"
        try:
            self.process.stdin.write(f"{text}\necho {mark}\n")
            self.process.stdin.flush()
        except BrokenPipeError:
            raise RunError("ngspice ended early")
        output = []
        watchdog = threading.Timer(COMMAND_TIMEOUT, self.process.kill)
        watchdog.start()
        try:
            for line in self.process.stdout:
                self.log.write(line)
                if line.strip() == mark:
                    break
                output.append(line)
            else:
                raise RunError(f"ngspice ended early, last lines: {''.join(output[-5:])}")
        finally:
            watchdog.cancel()
        errors = [line.strip() for line in output if re.search(r"error|interrupted|too small|singular", line, re.I)
                  and "out of interval" not in line and "failed!" not in line]
        if errors:
            raise RunError("; ".join(errors[:3]))
        return output

    def close(self):
        try:
            self.process.stdin.write("quit\n")
            self.process.stdin.close()
        except BrokenPipeError:
            pass
        self.process.wait(timeout=60)
        self.log.close()


def measure(session, edge, supply, offset, step):
    # one transient, returns the clock-to-Q delay or None when the old value stays
    session.command(f"alter @vd[pulse] = [ {data_pulse(edge, supply, offset)} ]")
    session.command(f"tran {step:g} {STOP:g} 0 {step:g}")
    values = {}
    for line in session.command(
            f"meas tran qold find v(q) at={TEST_EDGE - 0.2e-9:g}\n"
            f"meas tran qend find v(q) at={STOP:g}\n"
            f"meas tran tclk when v(clk)={supply / 2:g} rise=2\n"
            f"meas tran tq when v(q)={supply / 2:g} cross=last"):
        match = re.match(r"^(qold|qend|tclk|tq)\s*=\s*(\S+)", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    for name in ("qold", "qend", "tclk"):
        if name not in values:
            raise RunError(f"measurement {name} missing at offset {offset:.6e}")
    old, new = (0.0, supply) if edge == "rise" else (supply, 0.0)
    if abs(values["qold"] - old) > 0.05 * supply:
        raise RunError(f"Q was {values['qold']:.3f} V before the test edge, expected {old:g} V")
    if abs(values["qend"] - new) < 0.05 * supply:
        if "tq" not in values:
            raise RunError(f"measurement tq missing at offset {offset:.6e}")
        if values["tq"] > STOP - 0.5e-9:
            raise RunError(f"Q settled only {(STOP - values['tq']) * 1e12:.0f} ps before the end at offset {offset:.6e}")
        return values["tq"] - values["tclk"]
    if abs(values["qend"] - old) < 0.05 * supply:
        return None
    raise RunError(f"Q unresolved at {values['qend']:.3f} V at offset {offset:.6e}")


def characterize(args, corner, edge):
    folder = os.path.join(args.out, f"{corner}_{edge}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        # ngspice otherwise evaluates devices on every core, so each session is held to one thread
        init.write("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
    deck = os.path.join(folder, "flop.sp")
    write_deck(deck, args, corner, edge)
    supply = CORNERS[corner]["supply"]
    session = Session(folder, "flop.sp", os.path.join(folder, "ngspice.log"))
    points = []
    try:
        # balance point by bisection, captured below, missed above
        early, late = BRACKET
        if measure(session, edge, supply, early, args.max_step) is None:
            raise RunError(f"data {early * 1e12:.0f} ps before the clock was not captured")
        if measure(session, edge, supply, late, args.max_step) is not None:
            raise RunError(f"data {late * 1e12:.0f} ps after the clock was captured")
        while late - early > args.resolution:
            middle = (early + late) / 2
            delay = measure(session, edge, supply, middle, args.max_step)
            points.append((middle, delay))
            if delay is None:
                late = middle
            else:
                early = middle
        balance = (early + late) / 2

        # delays at log-spaced distances on the capturing side
        for distance in np.logspace(math.log10(args.nearest), math.log10(args.farthest), args.points):
            offset = balance - distance
            delay = measure(session, edge, supply, offset, args.max_step)
            if delay is None:
                raise RunError(f"offset {offset:.6e}, {distance:.3e} s before the balance point, was not captured")
            points.append((offset, delay))
    finally:
        session.close()

    with open(os.path.join(folder, "balance.txt"), "w") as summary:
        summary.write(f"{balance:.15e} {late - early:.3e}\n")
    with open(os.path.join(folder, "points.csv"), "w") as table:
        table.write("offset_s,distance_s,clock_to_q_s\n")
        for offset, delay in sorted(points):
            text = "" if delay is None else f"{delay:.9e}"
            table.write(f"{offset:.15e},{balance - offset:.9e},{text}\n")
    return {"corner": corner, "edge": edge, "balance": balance, "bracket": late - early, "points": points}


def reload(args, corner, edge):
    folder = os.path.join(args.out, f"{corner}_{edge}")
    try:
        with open(os.path.join(folder, "balance.txt")) as summary:
            balance, bracket = (float(value) for value in summary.read().split())
        points = []
        with open(os.path.join(folder, "points.csv")) as table:
            next(table)
            for line in table:
                offset, _, delay = line.strip().split(",")
                points.append((float(offset), float(delay) if delay else None))
    except (OSError, ValueError) as error:
        raise RunError(f"no earlier points in {folder}: {error}")
    return {"corner": corner, "edge": edge, "balance": balance, "bracket": bracket, "points": points}


def fit(result, nearest, farthest):
    # t_cq = t0 - tau ln(dt0 - dt), with dt0 free near the bisected balance point
    # Distances are in fs and delays in ps to keep the normal equations scaled.
    balance = result["balance"]
    chosen = [((balance - offset) * 1e15, delay * 1e12) for offset, delay in result["points"]
              if delay is not None and nearest * 0.999 <= balance - offset <= farthest * 1.001]
    if len(chosen) < 5:
        raise RunError(f"{result['corner']} {result['edge']}: {len(chosen)} points in the fit range, need 5")
    distance = np.array([point[0] for point in chosen])
    delay = np.array([point[1] for point in chosen])

    slope, intercept = np.polyfit(np.log(distance), delay, 1)
    parameters = np.array([intercept, -slope, 0.0])

    def residual(values):
        return delay - (values[0] - values[1] * np.log(distance + values[2]))

    damping = 1e-3
    error = np.sum(residual(parameters) ** 2)
    converged = False
    for _ in range(200):
        start, tau, shift = parameters
        jacobian = np.column_stack([np.ones_like(distance), -np.log(distance + shift), -tau / (distance + shift)])
        normal = jacobian.T @ jacobian
        gradient = jacobian.T @ residual(parameters)
        step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), gradient)
        trial = parameters + step
        if np.all(distance + trial[2] > 0):
            trial_error = np.sum(residual(trial) ** 2)
            if trial_error <= error:
                parameters, error, damping = trial, trial_error, max(damping / 10, 1e-12)
                if np.all(np.abs(step) <= 1e-9 * (np.abs(parameters) + 1e-3)):
                    converged = True
                    break
                continue
        damping *= 10
        if damping > 1e12:
            break
    if not converged:
        raise RunError(f"{result['corner']} {result['edge']}: fit did not converge")
    start, tau, shift = parameters
    if tau <= 0:
        raise RunError(f"{result['corner']} {result['edge']}: fitted tau {tau:.3g} ps is not positive")
    left = residual(parameters)

    # Both sides of the balance point are counted, the side that keeps the old value
    # taken as the mirror image of the measured one.
    window = 2 * 1e-15 * math.exp(start / tau)
    return {
        "tau": tau * 1e-12, "delay_1fs": start * 1e-12, "window": window,
        "shift": shift * 1e-15, "rms": math.sqrt(np.mean(left ** 2)) * 1e-12,
        "worst": float(np.max(np.abs(left))) * 1e-12, "count": len(chosen),
        "range": (float(distance.min()) * 1e-15, float(distance.max()) * 1e-15),
        "delays": (float(delay.min()) * 1e-12, float(delay.max()) * 1e-12),
    }


def log10_mtbf(tau, window, resolution, clock, events):
    return resolution / tau / math.log(10) - math.log10(window * clock * events)


def main():
    parser = argparse.ArgumentParser(description="metastability figures of a standard-cell flip-flop with ngspice")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__sdfrtp_1")
    parser.add_argument("--models", default=MODELS)
    parser.add_argument("--cells", default=CELLS)
    parser.add_argument("--corners", default="ss,tt")
    parser.add_argument("--load", type=float, default=10e-15, help="Q load in F")
    parser.add_argument("--max-step", type=float, default=0.5e-12, help="largest time step in s")
    parser.add_argument("--reltol", type=float, default=1e-6)
    parser.add_argument("--resolution", type=float, default=0.01e-15, help="bisection bracket in s")
    parser.add_argument("--nearest", type=float, default=0.1e-15, help="nearest swept distance in s")
    parser.add_argument("--farthest", type=float, default=100e-12, help="farthest swept distance in s")
    parser.add_argument("--points", type=int, default=31)
    parser.add_argument("--fit-nearest", type=float, default=1e-15)
    parser.add_argument("--fit-farthest", type=float, default=100e-15)
    parser.add_argument("--path", type=float, default=3e-9, help="logic and setup after the flip-flop in s")
    parser.add_argument("--events", type=float, default=1.0, help="asynchronous data changes per second")
    parser.add_argument("--refit", action="store_true", help="fit the points of an earlier run again")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/metastability")
    args = parser.parse_args()

    corners = args.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    args.out = os.path.abspath(args.out)
    for path in (args.models, args.cells):
        if not os.path.isfile(path):
            print(f"metastability: {path} not found", file=sys.stderr)
            return 1
    try:
        cell_pins(args.cells, args.cell)
    except RunError as error:
        print(f"metastability: {error}", file=sys.stderr)
        return 1

    runs = [(corner, edge) for corner in corners for edge in EDGES]
    results = {}
    failed = False
    work = reload if args.refit else characterize
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(work, args, corner, edge): (corner, edge) for corner, edge in runs}
        for future in concurrent.futures.as_completed(futures):
            corner, edge = futures[future]
            try:
                results[corner, edge] = future.result()
            except (RunError, OSError, subprocess.SubprocessError) as error:
                print(f"metastability: {corner} {edge}: {error}", file=sys.stderr)
                failed = True
    if failed:
        return 1

    figures = {}
    for key in runs:
        try:
            figures[key] = fit(results[key], args.fit_nearest, args.fit_farthest)
        except (RunError, np.linalg.LinAlgError) as error:
            print(f"metastability: {error}", file=sys.stderr)
            failed = True
    if failed:
        return 1

    print(f"cell {args.cell}, Q load {args.load * 1e15:g} fF, clock and data slew {CLOCK_SLEW * 1e12:g} ps")
    print(f"{'corner':8} {'data':5} {'dt0 ps':>12} {'tau ps':>8} {'t_cq(1fs)':>10} {'T0 s':>10} "
          f"{'fit range fs':>16} {'t_cq ps':>14} {'points':>6} {'rms ps':>7} {'worst ps':>8} {'shift fs':>9}")
    for corner, edge in runs:
        result, figure = results[corner, edge], figures[corner, edge]
        low, high = figure["range"]
        print(f"{corner:8} {edge:5} {result['balance'] * 1e12:12.6f} {figure['tau'] * 1e12:8.2f} "
              f"{figure['delay_1fs'] * 1e12:10.1f} {figure['window']:10.3e} {low * 1e15:7.2f} to {high * 1e15:6.0f} "
              f"{figure['delays'][0] * 1e12:6.1f} to {figure['delays'][1] * 1e12:5.1f} {figure['count']:6d} "
              f"{figure['rms'] * 1e12:7.3f} {figure['worst'] * 1e12:8.3f} {figure['shift'] * 1e15:9.4f}")

    print(f"MTBF with {args.path * 1e9:g} ns of logic and setup after the flip-flop, "
          f"f_event {args.events:g} per second")
    for corner in corners:
        # the worse data edge sets the figure
        tau = max(figures[corner, edge]["tau"] for edge in EDGES)
        window = max(figures[corner, edge]["window"] for edge in EDGES)
        for domain, period in DOMAINS:
            resolution = period - args.path
            exponent = log10_mtbf(tau, window, resolution, 1 / period, args.events)
            years = exponent - math.log10(SECONDS_PER_YEAR)
            print(f"{corner:8} {domain:4} t_r {resolution * 1e9:6.3f} ns  t_r/tau {resolution / tau:7.1f}  "
                  f"MTBF 10^{exponent:.1f} s = 10^{years:.1f} years")
    return 0


if __name__ == "__main__":
    sys.exit(main())
