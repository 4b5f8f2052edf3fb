#!/usr/bin/env python3
"""Write the 1.3 GHz grade's design description from the release's, or compare with --check."""
import argparse
import json
import sys

GRADE_PERIOD_NS = 0.769


# the grade's description differs only in clk's period and target
def graded(design):
    clocks = [c for c in design["clocks"] if c["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: expected one clock on port clk, found %d" % len(clocks))
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("grade")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.release) as f:
        text = json.dumps(graded(json.load(f)), indent=2) + "\n"
    if args.check:
        try:
            with open(args.grade) as f:
                current = f.read()
        except OSError as error:
            sys.exit("FAIL %s: %s" % (args.grade, error))
        if current != text:
            sys.exit("FAIL %s differs from %s at 0.769 ns: run make grade-designs" % (args.grade, args.release))
        print("PASS %s is %s at 0.769 ns" % (args.grade, args.release))
        return
    with open(args.grade, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
