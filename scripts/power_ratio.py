#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HARNESS = "power_harness"
DESIGN_SCOPE = [HARNESS, "bench", "dut"]
label = "power"
SPLIT_PARTS = ("clock", "registers", "logic", "leakage")
SPLIT_HEADINGS = {"clock": "clock network", "registers": "registers", "logic": "other logic", "leakage": "leakage"}


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def run(command, log_path, environment=None):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        return status, log.read()


def write_list(path, files):
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    with open(path, "w") as listing:
        listing.write("\n".join(files) + "\n")


def figure(text, name, log_path):
    match = re.search(rf"^FIGURE {name} (\S+)\s*$", text, re.MULTILINE)
    if not match:
        fail(f"no FIGURE {name} in {log_path}")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"cannot read FIGURE {name} {match.group(1)!r} in {log_path}")


def window_line(text, log_path):
    lines = re.findall(r"^WINDOW .*$", text, re.MULTILINE)
    if len(lines) != 1:
        fail(f"no window count in {log_path}")
    return lines[0].strip()


def simulate(arguments, test):
    out = arguments.out
    plusargs = f"+test={test} +period_ns={arguments.period_ns}"

    # the RTL run gives the window and must pass
    log_path = os.path.join(out, f"{test}.rtl.log")
    command = shlex.split(arguments.rtl_sim.format(files=arguments.rtl_files, top=HARNESS, plusargs=plusargs))
    status, text = run(command, log_path)
    if status != 0 or not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) or "BENCH FAIL" in text:
        fail(f"{test} does not pass on the RTL (see {log_path})")
    start = figure(text, "power_window_start_ns", log_path)
    end = figure(text, "power_window_end_ns", log_path)
    if end <= start:
        fail(f"{test}: the window {start} to {end} ns is empty")
    window = f"+window_start_ns={start:.3f} +window_end_ns={end:.3f}"

    # transfers inside the window on the RTL
    log_path = os.path.join(out, f"{test}.rtl_window.log")
    command = shlex.split(arguments.rtl_sim.format(files=arguments.rtl_files, top=HARNESS,
                                                   plusargs=f"{plusargs} {window}"))
    status, text = run(command, log_path)
    if status != 0:
        fail(f"{test}: the RTL run to the window's end failed (see {log_path})")
    expected = window_line(text, log_path)

    # the netlist over the same window, recording activity from its start
    activity = os.path.join(out, f"{test}.nets.saif")
    if os.path.exists(activity):
        os.remove(activity)
    log_path = os.path.join(out, f"{test}.gates.log")
    command = shlex.split(arguments.gate_sim.format(
        files=arguments.gate_files, top=HARNESS, plusargs=f"{plusargs} {window}", activity=activity,
        scope=".".join(DESIGN_SCOPE), start_ps=round(start * 1000)))
    status, text = run(command, log_path)
    if status != 0:
        fail(f"{test}: the netlist run failed (see {log_path})")
    received = window_line(text, log_path)
    if received != expected:
        fail(f"{test}: the netlist's window differs from the RTL's: '{received}' against '{expected}'")
    if not os.path.isfile(activity):
        fail(f"{test}: the netlist run wrote no activity")
    return test, start, end, activity, received


def read_split(text, test, log_path):
    lines = re.findall(rf"^SPLIT {re.escape(test)} (.*)$", text, re.MULTILINE)
    if len(lines) != 1:
        fail(f"{test}: no split of the standard-cell power in {log_path}")
    number = r"([0-9.eE+-]+)"
    match = re.fullmatch(rf"clock {number} registers {number} logic {number} leakage {number} mW\s*", lines[0])
    if not match:
        fail(f"{test}: cannot read the split '{lines[0].strip()}' in {log_path}")
    try:
        return dict(zip(SPLIT_PARTS, (float(value) for value in match.groups())))
    except ValueError:
        fail(f"{test}: cannot read the split '{lines[0].strip()}' in {log_path}")


def print_split(tests, power, split):
    print("  split of the standard-cell power, mW and share of the run's total")
    print(f"  {'run':<16}{'total':>9}" + "".join(f"{SPLIT_HEADINGS[part]:>16}" for part in SPLIT_PARTS))
    for test in tests:
        if power[test] <= 0:
            fail(f"{test} power is {power[test]} mW")
        cells = [f"{split[test][part]:.3f} {100.0 * split[test][part] / power[test]:5.1f}%" for part in SPLIT_PARTS]
        print(f"  {test:<16}{power[test]:9.3f}" + "".join(f"{cell:>16}" for cell in cells))


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL, models, bench and harness")
    parser.add_argument("--gates", nargs="+", required=True, help="netlists, cell and macro models, bench and harness")
    parser.add_argument("--netlist", action="append", required=True, help="the final netlists, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-sim", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--gate-sim", required=True,
                        help="command with {files}, {top}, {plusargs}, {activity}, {scope} and {start_ps}")
    parser.add_argument("--power", required=True, help="command of the power report, whose settings come from the environment")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--limit", nargs=2, action="append", required=True, metavar=("TEST", "PCT"))
    parser.add_argument("--limit-mw", nargs=2, action="append", default=[], metavar=("TEST", "MW"),
                        help="the most standard-cell power of a run, the full-load run among them")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ns", required=True, help="clk period of the testbench, which the constraints must give too")
    arguments = parser.parse_args()
    label = f"power {arguments.grade}"
    try:
        if float(arguments.period_ns) <= 0:
            raise ValueError
    except ValueError:
        fail(f"cannot take {arguments.period_ns!r} as the clk period")

    os.makedirs(arguments.out, exist_ok=True)
    arguments.rtl_files = os.path.join(arguments.out, "rtl.f")
    arguments.gate_files = os.path.join(arguments.out, "gates.f")
    write_list(arguments.rtl_files, arguments.rtl)
    write_list(arguments.gate_files, arguments.gates)
    tests = [arguments.full] + [test for test, _ in arguments.limit]
    for test, _ in arguments.limit_mw:
        if test not in tests:
            fail(f"{test} has a limit in mW but is not run")

    # simulations, side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tests)) as pool:
        runs = list(pool.map(lambda test: simulate(arguments, test), tests))

    # power of each window
    power = {}
    split = {}
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity_pins.py")
    for test, start, end, activity, window in runs:
        pins = os.path.join(arguments.out, f"{test}.pins.saif")
        command = [sys.executable, script, "--activity", activity, "--top", arguments.top,
                   "--scope", "/".join(DESIGN_SCOPE), "--duration-ps", str(round((end - start) * 1000)), "--out", pins]
        for path in arguments.netlist:
            command += ["--netlist", path]
        status, text = run(command, os.path.join(arguments.out, f"{test}.pins.log"))
        if status != 0:
            fail(f"{test}: {text.strip().splitlines()[-1] if text.strip() else 'the activity was not mapped to pins'}")

        environment = dict(os.environ, POWER_RUN=test, POWER_GRADE=arguments.grade, POWER_ACTIVITY=pins,
                           POWER_SCOPE="/".join(DESIGN_SCOPE), POWER_PERIOD_NS=arguments.period_ns)
        log_path = os.path.join(arguments.out, f"{test}.power.log")
        status, text = run(shlex.split(arguments.power), log_path, environment)
        verdict = re.findall(r"^FAIL .*$", text, re.MULTILINE)
        if status != 0 or verdict:
            fail(verdict[0][5:] if verdict else f"{test}: the power report failed (see {log_path})")
        match = re.search(rf"^POWER {re.escape(test)} ([0-9.eE+-]+) mW standard cells", text, re.MULTILINE)
        if not match:
            fail(f"{test}: no power figure in {log_path}")
        power[test] = float(match.group(1))
        split[test] = read_split(text, test, log_path)
        print(f"  {test}: {power[test]:.3f} mW standard cells over {end - start:.1f} ns ({window})")

    print_split([test for test, _ in arguments.limit] + [arguments.full], power, split)

    full = power[arguments.full]
    if full <= 0:
        fail(f"{arguments.full} power is {full} mW")
    problems = []
    shares = []
    for test, limit in arguments.limit:
        share = 100.0 * power[test] / full
        shares.append(f"{test} {share:.1f}% (limit {float(limit):g}%)")
        if share > float(limit):
            problems.append(f"{test} {share:.1f}% of {arguments.full}, limit {float(limit):g}%")
    # a limit in mW is a recorded figure, so the run is held to it at the same three places
    for test, limit in arguments.limit_mw:
        shares.append(f"{test} {power[test]:.3f} mW (limit {float(limit):g} mW)")
        if round(power[test], 3) > float(limit):
            problems.append(f"{test} {power[test]:.3f} mW, limit {float(limit):g} mW")
    if problems:
        fail("; ".join(problems))
    print(f"PASS {label}: clk {arguments.period_ns} ns, {arguments.full} {full:.3f} mW, {', '.join(shares)}")


if __name__ == "__main__":
    main()
