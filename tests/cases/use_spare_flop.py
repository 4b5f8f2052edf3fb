#!/usr/bin/env python3
import argparse
import re
import sys

# A spare flop of the first group takes a functional net on its D input, as a metal-only
# change would, so it keeps its name and is used. The net is the output of the first
# functional flop by name.


def flops(text, pattern):
    return sorted(set(re.findall(pattern, text, re.MULTILINE)))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    spare = f"spare_{arguments.level}_00_sdfh0"

    with open(arguments.netlist or arguments.def_path) as file:
        text = file.read()

    if arguments.netlist:
        names = flops(text, r"^\s*SDFHx\S+\s+(\\?[A-Za-z_]\S*)\s*\(")
        functional = next((name for name in names if not name.startswith("spare_")), None)
        if functional is None or spare not in names:
            sys.exit(f"{arguments.netlist} has no {spare} or no functional flop")
        body = re.search(r"\s" + re.escape(functional) + r"\s*\((.*?)\);", text, re.DOTALL).group(1)
        net = re.search(r"\.QN\(([^)]*)\)", body).group(1).strip()
        text, changed = re.subn(r"(\s" + re.escape(spare) + r"\s*\(.*?\.D\()[^)]*\)", lambda match: match.group(1) + net + ")",
                                text, count=1, flags=re.DOTALL)
    else:
        names = flops(text, r"^\s*-\s+(\S+)\s+SDFHx\S+")
        functional = next((name for name in names if not name.startswith("spare_")), None)
        if functional is None or spare not in names:
            sys.exit(f"{arguments.def_path} has no {spare} or no functional flop")
        text, removed = re.subn(r"\(\s+" + re.escape(spare) + r"\s+D\s+\)", "", text, count=1)
        text, changed = re.subn(r"(\n\s*-\s+\S+\s[^;]*?\(\s+" + re.escape(functional) + r"\s+QN\s+\))",
                                lambda match: match.group(1) + f" ( {spare} D )", text, count=1)
        changed = min(changed, removed)
        net = "the net of its QN"
    if not changed:
        sys.exit(f"cannot connect {spare} D")
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"{spare} D now on {net} of {functional}, written to {arguments.out}")


if __name__ == "__main__":
    main()
