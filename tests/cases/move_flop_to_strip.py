#!/usr/bin/env python3
import argparse
import re
import sys

# The first functional flop by name is moved up to the row just above the strip's lower
# edge, keeping its x and orientation, as a placement that ignored the register ceiling
# would leave it.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--strip-above-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        sys.exit(f"{arguments.def_path} gives no units")
    edge = round(arguments.strip_above_um * int(units.group(1)))

    placement = re.compile(r"^(\s*-\s+(\S+)\s+(?:SDF|DFF)\S*\s+\+\s+PLACED\s+\(\s+-?\d+\s+)(-?\d+)(\s+\))", re.MULTILINE)
    flops = sorted((match.group(2), match.start()) for match in placement.finditer(text)
                   if not match.group(2).startswith("spare_"))
    if not flops:
        sys.exit(f"{arguments.def_path} has no placed functional flop")
    name, start = flops[0]
    match = placement.match(text, start)
    text = text[:match.start(3)] + str(edge) + text[match.end(3):]
    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"{name} moved from y {int(match.group(3)) / int(units.group(1)):.3f} to {arguments.strip_above_um:.3f} um, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
