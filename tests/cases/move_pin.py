#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal


def pitch_of(tech_path, layer):
    with open(tech_path) as source:
        text = source.read()
    block = re.search(rf"^\s*LAYER {re.escape(layer)}\s*$(.*?)^\s*END {re.escape(layer)}\s*$", text, re.M | re.S)
    pitch = block and re.search(r"^\s*PITCH\s+([\d.]+)", block.group(1), re.M)
    if not pitch:
        sys.exit(f"{tech_path} gives no pitch for {layer}")
    return Decimal(pitch.group(1))


def pin_lines(lines, name):
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        return None
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", name])
    return start, end


def text_of(value):
    return f"{value.normalize():f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF that gives each layer's pitch")
    parser.add_argument("--move", required=True, help="pin whose shapes shift by one track along its edge")
    parser.add_argument("--delete", required=True, help="pin that is taken out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as source:
        lines = source.readlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit(f"{arguments.lef} has no SIZE")
    width = Decimal(size[1])

    # the moved pin
    span = pin_lines(lines, arguments.move)
    if span is None:
        sys.exit(f"{arguments.lef} has no pin {arguments.move}")
    layer = None
    moved = []
    for index in range(*span):
        words = lines[index].split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            step = pitch_of(arguments.tech, layer)

            # pins on the east and west edges move along y, the others along x
            if x0 <= 0 or x1 >= width:
                y0, y1 = y0 + step, y1 + step
            else:
                x0, x1 = x0 + step, x1 + step
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(text_of(value) for value in (x0, y0, x1, y1))} ;\n"
            moved.append(f"{layer} {' '.join(words[1:5])} by {step} um")
    if not moved:
        sys.exit(f"pin {arguments.move} has no RECT")

    # the deleted pin
    span = pin_lines(lines, arguments.delete)
    if span is None:
        sys.exit(f"{arguments.lef} has no pin {arguments.delete}")
    del lines[span[0]:span[1] + 1]

    with open(arguments.out, "w") as target:
        target.writelines(lines)
    print(f"{arguments.move} moved ({'; '.join(moved)}), {arguments.delete} deleted, written to {arguments.out}")


if __name__ == "__main__":
    main()
