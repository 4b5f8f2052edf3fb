#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="AO21x1_ASAP7_75t_R", help="the first instance of this cell is changed")
    parser.add_argument("--pins", nargs=2, default=["A1", "B"], help="the two inputs whose nets are exchanged")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    header = re.search(r"^\s*" + re.escape(arguments.cell) + r"\s+(\S+)\s*\(", text, re.M)
    if not header:
        sys.exit(f"no instance of {arguments.cell} in {arguments.netlist}")
    end = text.index(");", header.end())
    body = text[header.end():end]

    nets = {}
    for pin in arguments.pins:
        match = re.search(r"\." + pin + r"\(([^)]*)\)", body)
        if not match:
            sys.exit(f"{header.group(1)} has no pin {pin}")
        nets[pin] = match.group(1)
    first, second = arguments.pins
    body = re.sub(r"\.(" + first + "|" + second + r")\(([^)]*)\)",
                  lambda pin: f".{pin.group(1)}({nets[second if pin.group(1) == first else first]})", body)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as target:
        target.write(text[:header.end()] + body + text[end:])
    print(f"{header.group(1)} ({arguments.cell}): {first} takes {nets[second]} and {second} takes {nets[first]}")


if __name__ == "__main__":
    main()
