#!/usr/bin/env python3
"""Simulation models of the kit's cells, made from its Liberty at run time.

Yosys turns each Liberty cell into a plain module. Cells without a function
(fill, decap, taps) come from the LEFs as empty modules, and the integrated
clock gates, which Liberty describes only by their class, are left to the
project's own clock-gate model.
"""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.liberty + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL cell models: {path} is missing")
            sys.exit(1)

    script = [f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty]
    script.append(f"write_verilog -noattr {arguments.out}.new")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(arguments.out + ".new"):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("FAIL cell models: Liberty could not be read")
        sys.exit(1)

    with open(arguments.out + ".new") as source:
        text = source.read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.MULTILINE))

    # physical cells
    empty = []
    for path in arguments.lef:
        with open(path) as lef:
            content = lef.read()
        for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([A-Z ]+?)\s*;", content, re.MULTILINE):
            if name not in defined and kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
                empty.append(f"module {name}();\nendmodule\n")
                defined.add(name)

    with open(arguments.out + ".new", "a") as target:
        target.write("\n".join(empty))
    os.replace(arguments.out + ".new", arguments.out)
    print(f"cell models: {len(defined)} cells in {arguments.out}")


if __name__ == "__main__":
    main()
