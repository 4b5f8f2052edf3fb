#!/usr/bin/env python3
"""Write release 2.1's design descriptions from release 2.0's with this release's copies, or compare with --check."""
import argparse
import json
import sys

from metal_design import DesignError, patched_files, source_of

COPIES = "build/etb_1400_lp"

# each release 2.1 description and the release 2.0 one it follows
RELEASED = {
    "designs/etb_hist_1400_lp.json": "designs/etb_hist_1400.json",
    "designs/etb_1400_lp.json": "designs/etb_1400.json",
}


# release 2.1's copies take the place of every file that a patch changes, at both levels:
# the partition now takes the patched lane, and the top's files hold the partition's RTL
def substituted(design, names):
    lists = [design["files"], design["bench"]["files"]]
    found = [source_of(entry) for files in lists for entry in files if source_of(entry) in names]
    if sorted(found) != sorted(names):
        raise DesignError("expected each of %s once, found %s" % (sorted(names), sorted(found)))
    for files in lists:
        files[:] = ["%s/%s" % (COPIES, source_of(entry)) if source_of(entry) in names else entry for entry in files]
    if source_of(design.get("model", "")) in names:
        design["model"] = "%s/%s" % (COPIES, source_of(design["model"]))
    return design


# Synthesis of the partition also reads the synchronizer, which only the top instantiates,
# so an unpatched file may stand among the bench's files instead. A copy never may.
def unlisted(design, synthesized):
    missing = []
    for name in synthesized.get(design["top"], []):
        if name in design["files"]:
            continue
        if name == source_of(name) and name in design["bench"]["files"]:
            continue
        missing.append(name)
    return missing


def derived(design, names, synthesized):
    design = substituted(design, names)
    missing = unlisted(design, synthesized)
    if missing:
        raise DesignError("%s synthesizes %s, which the files list lacks" % (design["top"], " ".join(missing)))
    design["flow"]["config"] = "lowpower/%s/setup.tcl" % design["top"]
    return design


def expected(released, names, synthesized):
    with open(released) as f:
        return json.dumps(derived(json.load(f), names, synthesized), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patches", nargs="+", required=True, help="every patch that the copies take, in order")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pair", nargs=2, metavar=("RELEASED", "LOWPOWER"), help="one pair instead of the project's two")
    parser.add_argument("--synthesized", nargs="+", action="append", default=[], metavar=("TOP", "FILE"),
                        help="a level and the files that its synthesis reads, each of which its description must name")
    args = parser.parse_args()
    synthesized = {entry[0]: entry[1:] for entry in args.synthesized}
    pairs = {args.pair[1]: args.pair[0]} if args.pair else RELEASED
    try:
        names = patched_files(args.patches)
    except (OSError, DesignError) as error:
        sys.exit("FAIL lowpower design: %s" % error)

    failed = False
    for lowpower, released in pairs.items():
        try:
            text = expected(released, names, synthesized)
        except (OSError, ValueError, KeyError, DesignError) as error:
            print("FAIL %s: %s" % (released, error))
            failed = True
            continue
        if not args.check:
            with open(lowpower, "w") as f:
                f.write(text)
            print("wrote %s from %s" % (lowpower, released))
            continue
        try:
            with open(lowpower) as f:
                current = f.read()
        except OSError as error:
            print("FAIL %s: %s" % (lowpower, error))
            failed = True
            continue
        if current != text:
            print("FAIL %s differs from %s with release 2.1's copies: run make lowpower-designs" % (lowpower, released))
            failed = True
        else:
            print("PASS %s is %s with the copies in %s of %s" % (lowpower, released, COPIES, " ".join(names)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
