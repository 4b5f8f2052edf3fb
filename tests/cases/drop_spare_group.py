#!/usr/bin/env python3
import argparse
import re
import sys


def statements(lines, start):
    """(first, last) line indices of each statement of the section that starts at line start."""
    index = start + 1
    while not lines[index].startswith("END "):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield first, index
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--group", required=True, help="two digits")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_path) as source:
        lines = source.readlines()
    design = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), None)
    if design is None:
        sys.exit(f"{arguments.def_path} names no design")
    prefix = f"spare_{design}_{arguments.group}_"
    owner = re.compile(r"\(\s+" + re.escape(prefix) + r"\S+\s+\S+\s+\)")

    # the group's cells
    components = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    dropped_lines = set()
    dropped = 0
    for first, last in statements(lines, components):
        if lines[first].split()[1].startswith(prefix):
            dropped_lines.update(range(first, last + 1))
            dropped += 1
    if not dropped:
        sys.exit(f"{arguments.def_path} has no cell of group {arguments.group}")
    lines[components] = f"COMPONENTS {int(lines[components].split()[1]) - dropped} ;\n"

    # their pins: nets with nothing else go, the others lose those connections
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    nets_dropped = 0
    for first, last in statements(lines, nets):
        text = "".join(lines[first:last + 1])
        if not owner.search(text):
            continue
        head = text.split(" + ")[0] if " + " in text else text
        if not re.search(r"\(\s+\S+\s+\S+\s+\)", owner.sub("", head)):
            dropped_lines.update(range(first, last + 1))
            nets_dropped += 1
            continue
        for index in range(first, last + 1):
            lines[index] = owner.sub("", lines[index])
    lines[nets] = f"NETS {int(lines[nets].split()[1]) - nets_dropped} ;\n"

    with open(arguments.out, "w") as target:
        target.writelines(line for index, line in enumerate(lines) if index not in dropped_lines)
    print(f"group {arguments.group} of {design}: {dropped} cells and {nets_dropped} nets removed, written to {arguments.out}")


if __name__ == "__main__":
    main()
