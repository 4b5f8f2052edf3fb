#!/usr/bin/env python3
import argparse
import os
import re
import sys

from spare_groups import PHYSICAL, Layout, ParseError, counted

# flip-flops and latches of the kit
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")

label = "strip cells"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def kind(layout, name):
    master = layout.cells[name]
    if master.startswith(PHYSICAL):
        return "fill and taps"
    if name in layout.unused or name in layout.spare_ties:
        return "spare"
    return "design"


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master that the DEF places")
    parser.add_argument("--level", required=True, help="the DEF's design, checked")
    parser.add_argument("--strip-above-um", type=float, required=True, help="lower edge of the north strip")
    parser.add_argument("--list", required=True, help="file for every cell in the strip")
    arguments = parser.parse_args()
    label = f"strip cells {arguments.level}"

    for path in [arguments.def_path] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        layout = Layout(arguments.def_path, arguments.lef)
        if layout.design != arguments.level:
            fail(f"{arguments.def_path} holds {layout.design}, not {arguments.level}")
        edge = round(arguments.strip_above_um * layout.units)
        boxes = {name: layout.box(name) for name in layout.components}
    except (ParseError, ValueError, IndexError, OSError) as error:
        fail(f"cannot read the layout: {error}")

    # a cell is in the strip when any part of it lies above the strip's lower edge
    inside = sorted(name for name, box in boxes.items() if box[3] > edge)
    group_name = re.compile(rf"^spare_{re.escape(layout.design)}_(\d\d)_")
    groups = sorted({match.group(1) for match in map(group_name.match, inside) if match})
    registers = [name for name in inside if REGISTER.match(layout.cells[name]) and not group_name.match(name)]

    # every cell, then a count by master
    def microns(value):
        return value / layout.units

    with open(arguments.list, "w") as listing:
        listing.write(f"# cells of {layout.design} above {arguments.strip_above_um} um in {arguments.def_path}\n")
        for name in inside:
            x0, y0, x1, y1 = boxes[name]
            listing.write(f"{name}\t{layout.cells[name]}\t{kind(layout, name)}\t"
                          f"{microns(x0):.3f}\t{microns(y0):.3f}\t{microns(x1):.3f}\t{microns(y1):.3f}\n")
    by_master = {}
    for name in inside:
        key = (kind(layout, name), layout.cells[name])
        by_master[key] = by_master.get(key, 0) + 1
    counts = {}
    for (cell_kind, _), number in by_master.items():
        counts[cell_kind] = counts.get(cell_kind, 0) + number
    summary = ", ".join(f"{counts.get(cell_kind, 0)} {cell_kind}" for cell_kind in ("design", "spare", "fill and taps"))
    print(f"  {layout.design}: {len(inside)} cells above {arguments.strip_above_um} um ({summary}), listed in {arguments.list}")
    for (cell_kind, master), number in sorted(by_master.items()):
        print(f"    {cell_kind:<14} {master:<28} {number:6d}")

    problems = []
    if registers:
        first = registers[0]
        problems.append(f"{counted(len(registers), 'register')} in the north strip, first {first} ({layout.cells[first]}) "
                        f"at y {microns(boxes[first][1]):.3f} um")
    if groups:
        problems.append(f"spare groups {' '.join(groups)} reach into the north strip")
    if problems:
        fail(f"{'; '.join(problems)} (strip above {arguments.strip_above_um} um)")
    print(f"PASS {label}: no register and no spare group above {arguments.strip_above_um} um, "
          f"{counts.get('design', 0)} design cells there")


if __name__ == "__main__":
    main()
