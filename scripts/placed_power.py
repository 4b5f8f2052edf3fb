#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratio  # noqa: E402

label = "placed power"
PARTS = ("clock", "registers", "logic", "cells")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True, help="the layouts' name in the result")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL, models, bench and harness")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--block-db", required=True)
    parser.add_argument("--netlister", required=True, help="command that writes a database's netlist, with settings from the environment")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models of the netlist run")
    parser.add_argument("--bench", nargs="+", required=True, help="bench and harness of the netlist run")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--rtl-sim", required=True)
    parser.add_argument("--gate-sim", required=True)
    parser.add_argument("--power", required=True, help="command of the per-level report, whose settings come from the environment")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--test", default="workload")
    arguments = parser.parse_args()
    label = f"placed power {arguments.name}"
    power_ratio.label = label

    os.makedirs(arguments.out, exist_ok=True)
    arguments.netlist = []
    for level, db in (("top", arguments.top_db), ("partition", arguments.block_db)):
        path = os.path.join(arguments.out, f"{level}.v")
        if os.path.exists(path):
            os.remove(path)
        environment = dict(os.environ, NETLIST_DB=db, NETLIST_OUT=path)
        status, text = power_ratio.run(shlex.split(arguments.netlister), os.path.join(arguments.out, f"{level}.netlist.log"), environment)
        if status != 0 or not os.path.isfile(path):
            fail(f"no netlist from {db}")
        arguments.netlist.append(path)
    arguments.gates = arguments.models + arguments.netlist[::-1] + arguments.bench
    arguments.rtl_files = os.path.join(arguments.out, "rtl.f")
    arguments.gate_files = os.path.join(arguments.out, "gates.f")
    power_ratio.write_list(arguments.rtl_files, arguments.rtl)
    power_ratio.write_list(arguments.gate_files, arguments.gates)
    test, start, end, activity, window = power_ratio.simulate(arguments, arguments.test)

    pins = os.path.join(arguments.out, f"{test}.pins.saif")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "activity_pins.py"),
               "--activity", activity, "--top", arguments.top, "--scope", "/".join(power_ratio.DESIGN_SCOPE),
               "--duration-ps", str(round((end - start) * 1000)), "--out", pins]
    for path in arguments.netlist:
        command += ["--netlist", path]
    status, text = power_ratio.run(command, os.path.join(arguments.out, f"{test}.pins.log"))
    if status != 0:
        fail(f"{test}: the activity was not mapped to pins")

    scope = "/".join(power_ratio.DESIGN_SCOPE)
    levels = [("top", arguments.top_db, [scope]),
              ("partition", arguments.block_db, [f"{scope}/u_hist{copy}" for copy in range(arguments.copies)])]
    total = dict.fromkeys(PARTS, 0.0)
    for level, db, scopes in levels:
        log_path = os.path.join(arguments.out, f"{test}.{level}.log")
        environment = dict(os.environ, POWER_LEVEL=level, POWER_DB=db, POWER_ACTIVITY=pins, POWER_SCOPES=" ".join(scopes))
        status, text = power_ratio.run(shlex.split(arguments.power), log_path, environment)
        lines = re.findall(r"^PLACED (\S+) clock (\S+) registers (\S+) logic (\S+) cells (\S+) mW$", text, re.MULTILINE)
        if status != 0 or len(lines) != len(scopes):
            verdict = re.findall(r"^FAIL .*$", text, re.MULTILINE)
            fail(verdict[0][5:] if verdict else f"{level}: the power report failed (see {log_path})")
        for line in lines:
            values = dict(zip(PARTS, (float(value) for value in line[1:])))
            print(f"  {line[0]:<36}" + "".join(f"{part} {values[part]:8.3f}  " for part in PARTS))
            for part in PARTS:
                total[part] += values[part]
    print(f"PASS {label}: {total['cells']:.3f} mW standard cells (clock {total['clock']:.3f}, registers "
          f"{total['registers']:.3f}, logic {total['logic']:.3f}) over {end - start:.1f} ns ({window})")


if __name__ == "__main__":
    main()
