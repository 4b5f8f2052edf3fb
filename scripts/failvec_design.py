#!/usr/bin/env python3
"""Write the design descriptions of releases 1.5 and 2.2 from those of the releases they mend with the copies of the patched files, or compare with --check."""
import argparse
import json
import sys

from metal_design import DesignError, patched_files, source_of

# the copies take the place of every file that a patch changes
def substituted(design, names, copies):
    lists = [design["files"], design["bench"]["files"]]
    found = [source_of(entry) for files in lists for entry in files if source_of(entry) in names]
    if sorted(found) != sorted(names):
        raise DesignError("expected each of %s once, found %s" % (sorted(names), sorted(found)))
    for files in lists:
        files[:] = ["%s/%s" % (copies, source_of(entry)) if source_of(entry) in names else entry for entry in files]
    if source_of(design.get("model", "")) in names:
        design["model"] = "%s/%s" % (copies, source_of(design["model"]))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patches", nargs="+", required=True, help="every patch that the copies take, in order")
    parser.add_argument("--copies", required=True, help="folder of the copies")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("RELEASED", "NEW"))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    try:
        names = patched_files(args.patches)
    except (OSError, DesignError) as error:
        sys.exit("FAIL failvec design: %s" % error)

    failed = False
    for released, new in args.pair:
        try:
            with open(released) as f:
                text = json.dumps(substituted(json.load(f), names, args.copies), indent=2) + "\n"
        except (OSError, ValueError, KeyError, DesignError) as error:
            print("FAIL %s: %s" % (released, error))
            failed = True
            continue
        if not args.check:
            with open(new, "w") as f:
                f.write(text)
            continue
        try:
            with open(new) as f:
                current = f.read()
        except OSError as error:
            print("FAIL %s: %s" % (new, error))
            failed = True
            continue
        if current != text:
            print("FAIL %s differs from %s with the copies: run make failvec-designs" % (new, released))
            failed = True
        else:
            print("PASS %s is %s with the copies of %s" % (new, released, " ".join(names)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
