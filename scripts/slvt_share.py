#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# fill, decap and taps carry no logic and are not counted
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


label = "slvt"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def count(module):
    cells = {}
    blocks = {}
    for instance in module.instances.values():
        match = FLAVOUR.search(instance.cell)
        if match:
            if instance.cell.startswith(PHYSICAL):
                continue
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
        else:
            blocks[instance.cell] = blocks.get(instance.cell, 0) + 1
    return cells, blocks


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="one final netlist a level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--grade", required=True, help="the speed grades that these netlists serve")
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

    # each level alone
    levels = {name: count(module) for name, module in modules.items()}
    shares = {}
    problems = []
    for name, (cells, blocks) in levels.items():
        total = sum(cells.values())
        if total == 0:
            fail(f"{name} has no standard cells")
        shares[name] = 100.0 * cells.get("SL", 0) / total
        flavours = ", ".join(f"{flavour} {cells[flavour]}" for flavour in sorted(cells))
        print(f"  {name}: {total} cells ({flavours}), SLVT {shares[name]:.1f}%")
        if shares[name] > arguments.limit_pct:
            problems.append(f"{name} {shares[name]:.1f}%")
        unknown = [cell for cell in blocks if cell not in modules and not cell.startswith(("fake",))]
        if unknown:
            fail(f"{name} instantiates cells of no known kind: {sorted(unknown)[:5]}")

    # the whole block, each hardened copy counted
    def expand(name, seen=()):
        if name in seen:
            fail(f"{name} instantiates itself")
        cells, blocks = levels[name]
        totals = dict(cells)
        for block, copies in blocks.items():
            if block in modules:
                for flavour, number in expand(block, seen + (name,)).items():
                    totals[flavour] = totals.get(flavour, 0) + copies * number
        return totals

    overall = expand(arguments.top)
    total = sum(overall.values())
    share = 100.0 * overall.get("SL", 0) / total
    print(f"  overall: {total} cells, SLVT {share:.1f}%")
    if share > arguments.limit_pct:
        problems.append(f"overall {share:.1f}%")
    if len(modules) != len(arguments.netlist):
        fail(f"{len(arguments.netlist)} netlists hold {len(modules)} modules, one a level expected")

    if problems:
        fail(f"SLVT share over {arguments.limit_pct:g}%: {', '.join(problems)}")
    levels_text = ", ".join(f"{name} {value:.1f}%" for name, value in shares.items())
    print(f"PASS {label}: overall {share:.1f}% of {total} cells ({levels_text}), limit {arguments.limit_pct:g}%")


if __name__ == "__main__":
    main()
