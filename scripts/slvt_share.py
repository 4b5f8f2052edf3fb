#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import spare_groups  # noqa: E402

# fill, decap and taps carry no logic and are not counted
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


label = "slvt"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


# cells by flavour, unused spares and the tie cells that hold only them by flavour, and blocks
def count(module, spares):
    cells = {}
    spare_cells = {}
    blocks = {}
    for instance in module.instances.values():
        match = FLAVOUR.search(instance.cell)
        if match:
            if instance.cell.startswith(PHYSICAL):
                continue
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
            if instance.name in spares:
                spare_cells[match.group(1)] = spare_cells.get(match.group(1), 0) + 1
        else:
            blocks[instance.cell] = blocks.get(instance.cell, 0) + 1
    return cells, spare_cells, blocks


def spares_of(module, modules, directions):
    if directions is None:
        return set()
    cells, pins, members = spare_groups.netlist_connections(module, modules)
    unused, ties, _ = spare_groups.find_spares(cells, pins, members, directions)
    return unused | ties


def share(cells):
    total = sum(cells.values())
    return total, 100.0 * cells.get("SL", 0) / total if total else 0.0


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="one final netlist a level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--grade", required=True, help="the speed grades that these netlists serve")
    parser.add_argument("--lef", nargs="+", help="the kit's cell LEFs, whose pin directions tell unused spare cells")
    arguments = parser.parse_args()
    label = f"slvt {arguments.grade}"

    for path in arguments.netlist:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, ValueError) as error:
        fail(f"cannot read the netlists: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    directions = None
    if arguments.lef:
        for path in arguments.lef:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        try:
            directions = {name: master.directions for name, master in spare_groups.read_lef(arguments.lef).items()}
        except (spare_groups.ParseError, ValueError, OSError) as error:
            fail(f"cannot read the cell LEFs: {error}")

    # Each level alone. Unused spare cells and their tie cells are counted with the rest
    # and also apart, and the share without them must meet the limit too, since spares
    # are all RVT and would lower it.
    levels = {name: count(module, spares_of(module, modules, directions)) for name, module in modules.items()}
    shares = {}
    problems = []
    for name, (cells, spare_cells, blocks) in levels.items():
        total = sum(cells.values())
        if total == 0:
            fail(f"{name} has no standard cells")
        shares[name] = 100.0 * cells.get("SL", 0) / total
        flavours = ", ".join(f"{flavour} {cells[flavour]}" for flavour in sorted(cells))
        apart = ""
        if spare_cells:
            without = {flavour: number - spare_cells.get(flavour, 0) for flavour, number in cells.items()}
            design_total, design_share = share(without)
            apart = f"; {sum(spare_cells.values())} spare and tie cells apart, {design_total} cells, SLVT {design_share:.1f}%"
            if design_share > arguments.limit_pct:
                problems.append(f"{name} {design_share:.1f}% without spare cells")
        print(f"  {name}: {total} cells ({flavours}), SLVT {shares[name]:.1f}%{apart}")
        if shares[name] > arguments.limit_pct:
            problems.append(f"{name} {shares[name]:.1f}%")
        unknown = [cell for cell in blocks if cell not in modules and not cell.startswith(("fake",))]
        if unknown:
            fail(f"{name} instantiates cells of no known kind: {sorted(unknown)[:5]}")

    # the whole block, each hardened copy counted
    def expand(name, part, seen=()):
        if name in seen:
            fail(f"{name} instantiates itself")
        cells, blocks = levels[name][part], levels[name][2]
        totals = dict(cells)
        for block, copies in blocks.items():
            if block in modules:
                for flavour, number in expand(block, part, seen + (name,)).items():
                    totals[flavour] = totals.get(flavour, 0) + copies * number
        return totals

    overall = expand(arguments.top, 0)
    total, overall_share = share(overall)
    spare_overall = expand(arguments.top, 1)
    apart = ""
    if spare_overall:
        without = {flavour: number - spare_overall.get(flavour, 0) for flavour, number in overall.items()}
        design_total, design_share = share(without)
        apart = f"; {sum(spare_overall.values())} spare and tie cells apart, {design_total} cells, SLVT {design_share:.1f}%"
        if design_share > arguments.limit_pct:
            problems.append(f"overall {design_share:.1f}% without spare cells")
    print(f"  overall: {total} cells, SLVT {overall_share:.1f}%{apart}")
    if overall_share > arguments.limit_pct:
        problems.append(f"overall {overall_share:.1f}%")
    if len(modules) != len(arguments.netlist):
        fail(f"{len(arguments.netlist)} netlists hold {len(modules)} modules, one a level expected")

    if problems:
        fail(f"SLVT share over {arguments.limit_pct:g}%: {', '.join(problems)}")
    levels_text = ", ".join(f"{name} {value:.1f}%" for name, value in shares.items())
    print(f"PASS {label}: overall {overall_share:.1f}% of {total} cells ({levels_text}), limit {arguments.limit_pct:g}%{apart}")


if __name__ == "__main__":
    main()
