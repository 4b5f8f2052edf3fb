#!/usr/bin/env python3
"""Write the ECO's design description from the release's, or compare with --check."""
import argparse
import json
import sys

# released files and the patched copies that the ECO's build makes of them
PATCHED = {
    "rtl/etb_apb.sv": "build/etb_eco/rtl/etb_apb.sv",
    "tb/etb_tb.sv": "build/etb_eco/tb/etb_tb.sv",
}


def patched(design):
    lists = [design["files"], design["bench"]["files"]]
    found = [name for files in lists for name in files if name in PATCHED]
    if sorted(found) != sorted(PATCHED):
        sys.exit("eco_design: expected each of %s once, found %s" % (sorted(PATCHED), sorted(found)))
    for files in lists:
        files[:] = [PATCHED.get(name, name) for name in files]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.release) as f:
        text = json.dumps(patched(json.load(f)), indent=2) + "\n"
    if args.check:
        try:
            with open(args.eco) as f:
                current = f.read()
        except OSError as error:
            sys.exit("FAIL %s: %s" % (args.eco, error))
        if current != text:
            sys.exit("FAIL %s differs from %s with the patched copies: run make grade-designs" % (args.eco, args.release))
        print("PASS %s is %s with the patched copies" % (args.eco, args.release))
        return
    with open(args.eco, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
