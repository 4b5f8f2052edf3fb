#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SI", "SE"), default="SI", help="the middle flop's pin that is tied low")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = netlist.read([arguments.netlist])
    design = scan_chains.Design(modules[arguments.top], modules, {})
    length, _, flops, problem = design.trace(arguments.chain)
    if problem or length < 3:
        sys.exit(f"chain {arguments.chain} cannot be cut: {problem or 'too short'}")
    victim = flops[len(flops) // 2]

    with open(arguments.netlist) as source:
        text = source.read()
    cell = modules[arguments.top].instances[victim].cell
    header = re.search(re.escape(cell) + r"\s+" + re.escape(victim) + r"\s*\(", text)
    if not header:
        sys.exit(f"{victim} not found in the text")
    match = re.compile(rf"\.{arguments.pin}\([^)]*\)").search(text, header.end())
    text = text[:match.start()] + f".{arguments.pin}(1'b0)" + text[match.end():]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"chain {arguments.chain}: {arguments.pin} of {victim} tied low, flop {len(flops) // 2 + 1} of {length}")


if __name__ == "__main__":
    main()
