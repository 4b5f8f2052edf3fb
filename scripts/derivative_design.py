#!/usr/bin/env python3
"""Write release 2.0's design descriptions from release 1.4's at 0.714 ns, or compare with --check."""
import argparse
import json
import sys

from metal_design import DesignError, patched_files, source_of

PERIOD_NS = 0.714
COPIES = "build/etb_1400"

# each release 2.0 description and the release 1.4 one it follows; release 1.4 kept
# release 1.3's partition, whose 1.3 GHz description is release 1.1's
RELEASED = {
    "designs/etb_hist_1400.json": "designs/etb_hist_1300.json",
    "designs/etb_1400.json": "designs/etb_metal_1300.json",
}


# release 2.0's own copies take the place of every file that a patch changes, whichever
# earlier release's copy the released description named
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


# The partition's bench runs release 2.0's testbench on release 2.0's top, so its bench
# files name the copies too.
def derived(design, names, synthesized):
    design = substituted(design, names)
    missing = [f for f in synthesized.get(design["top"], []) if f not in design["files"]]
    if missing:
        raise DesignError("%s synthesizes %s, which the files list lacks" % (design["top"], " ".join(missing)))
    clocks = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clocks) != 1:
        raise DesignError("expected one clock on port clk, found %d" % len(clocks))
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    design["flow"]["config"] = "derivative/%s/setup.tcl" % design["top"]
    return design


def expected(released, names, synthesized):
    with open(released) as f:
        return json.dumps(derived(json.load(f), names, synthesized), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patches", nargs="+", required=True, help="every patch that the copies take, in order")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pair", nargs=2, metavar=("RELEASED", "DERIVED"), help="one pair instead of the project's two")
    parser.add_argument("--synthesized", nargs="+", action="append", default=[], metavar=("TOP", "FILE"),
                        help="a level and the files that its synthesis reads, each of which its files list must name")
    args = parser.parse_args()
    synthesized = {entry[0]: entry[1:] for entry in args.synthesized}
    pairs = {args.pair[1]: args.pair[0]} if args.pair else RELEASED
    try:
        names = patched_files(args.patches)
    except (OSError, DesignError) as error:
        sys.exit("FAIL derivative design: %s" % error)

    failed = False
    for derivative, released in pairs.items():
        try:
            text = expected(released, names, synthesized)
        except (OSError, ValueError, KeyError, DesignError) as error:
            print("FAIL %s: %s" % (released, error))
            failed = True
            continue
        if not args.check:
            with open(derivative, "w") as f:
                f.write(text)
            print("wrote %s from %s at %s ns" % (derivative, released, PERIOD_NS))
            continue
        try:
            with open(derivative) as f:
                current = f.read()
        except OSError as error:
            print("FAIL %s: %s" % (derivative, error))
            failed = True
            continue
        if current != text:
            print("FAIL %s differs from %s at %s ns with the patched copies: run make derivative-designs"
                  % (derivative, released, PERIOD_NS))
            failed = True
        else:
            print("PASS %s is %s at %s ns with the copies in %s of %s"
                  % (derivative, released, PERIOD_NS, COPIES, " ".join(names)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
