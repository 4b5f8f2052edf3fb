#!/usr/bin/env python3
"""Write the spare configurations' design descriptions from the released ones, or compare with --check."""
import argparse
import json
import sys

# each spare description and the released one it follows; spare cells change no RTL,
# bench or clock, so each is the released description as it stands
RELEASED = {
    "designs/etb_hist_spare.json": "designs/etb_hist.json",
    "designs/etb_hist_spare_1300.json": "designs/etb_hist_1300.json",
    "designs/etb_spare.json": "designs/etb_eco.json",
    "designs/etb_spare_1300.json": "designs/etb_eco_1300.json",
}


def expected(released):
    with open(released) as f:
        return json.dumps(json.load(f), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pair", nargs=2, metavar=("RELEASED", "SPARE"), help="one pair instead of the project's four")
    args = parser.parse_args()
    pairs = {args.pair[1]: args.pair[0]} if args.pair else RELEASED
    failed = False
    for spare, released in pairs.items():
        text = expected(released)
        if not args.check:
            with open(spare, "w") as f:
                f.write(text)
            continue
        try:
            with open(spare) as f:
                current = f.read()
        except OSError as error:
            print("FAIL %s: %s" % (spare, error))
            failed = True
            continue
        if current != text:
            print("FAIL %s differs from %s: run make spare-designs" % (spare, released))
            failed = True
        else:
            print("PASS %s follows %s" % (spare, released))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
