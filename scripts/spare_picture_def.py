#!/usr/bin/env python3
"""Write a copy of a DEF that keeps only its macros and spare cells, for a picture."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--keep", nargs="+", required=True, help="masters kept besides the spares, glob-free prefixes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_path) as source:
        text = source.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    body = text[start:end]
    statements = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)
    kept = []
    for statement in statements:
        fields = statement.split()
        name, master = fields[1], fields[2]
        if name.startswith("spare_") or master.startswith(tuple(arguments.keep)):
            kept.append(statement.rstrip())
    if not any(" spare_" in statement for statement in kept):
        raise SystemExit("spare_picture_def: no spare cell in %s" % arguments.def_path)
    components = "\nCOMPONENTS %d ;\n%s\n" % (len(kept), "\n".join(kept))
    nets_start = text.find("\nNETS ")
    nets_end = text.find("END NETS", nets_start)
    tail = text[end:]
    if nets_start >= 0:
        tail = text[end:nets_start] + "\nNETS 0 ;\n" + text[nets_end:]

    # groups and regions name cells that are gone
    tail = re.sub(r"\nGROUPS \d+ ;.*?END GROUPS\n", "\n", tail, flags=re.S)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + components + tail)


if __name__ == "__main__":
    main()
