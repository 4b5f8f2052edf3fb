#!/usr/bin/env python3
"""Write a copy of a DEF that keeps only the given nets, with their wires, pins and cells, for a picture."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--keep", nargs="+", required=True, help="masters kept besides the nets' cells, glob-free prefixes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as source:
        wanted = {line.strip() for line in source if line.strip()}
    with open(arguments.def_path) as source:
        text = source.read()

    # the nets, with the cells on them
    nets_start = text.index("\nNETS ")
    nets_end = text.index("END NETS", nets_start)
    statements = re.findall(r"^\s*- .*?;\s*$", text[nets_start:nets_end], re.M | re.S)
    nets = []
    cells = set()
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        if name not in wanted:
            continue
        nets.append(statement.rstrip())
        cells.update(cell.replace("\\", "") for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]))
    found = {statement.split()[1].replace("\\", "") for statement in nets}
    if found != wanted:
        raise SystemExit("metal_picture_def: nets missing from %s: %s" % (arguments.def_path, ", ".join(sorted(wanted - found))))

    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    kept = []
    for statement in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
        fields = statement.split()
        if fields[1].replace("\\", "") in cells or fields[2].startswith(tuple(arguments.keep)):
            kept.append(statement.rstrip())
    components = "\nCOMPONENTS %d ;\n%s\n" % (len(kept), "\n".join(kept))
    middle = text[end:nets_start] + "\nNETS %d ;\n%s\n" % (len(nets), "\n".join(nets)) + text[nets_end:]

    # groups and regions name cells that are gone, and the supply wiring and the blockages
    # hide the change
    middle = re.sub(r"\nGROUPS \d+ ;.*?END GROUPS\n", "\n", middle, flags=re.S)
    middle = re.sub(r"\nSPECIALNETS \d+ ;.*?END SPECIALNETS\n", "\n", middle, flags=re.S)
    middle = re.sub(r"\nBLOCKAGES \d+ ;.*?END BLOCKAGES\n", "\n", middle, flags=re.S)
    head = re.sub(r"\nREGIONS \d+ ;.*?END REGIONS\n", "\n", text[:start], flags=re.S)
    pins_start = middle.index("\nPINS ")
    pins_end = middle.index("END PINS", pins_start)
    pins = [statement.rstrip() for statement in re.findall(r"^\s*- .*?;\s*$", middle[pins_start:pins_end], re.M | re.S)
            if statement.split()[4].replace("\\", "") in wanted]
    middle = middle[:pins_start] + "\nPINS %d ;\n%s\n" % (len(pins), "\n".join(pins)) + middle[pins_end:]
    with open(arguments.out, "w") as out:
        out.write(head + components + middle)


if __name__ == "__main__":
    main()
