#!/usr/bin/env python3
import argparse
import os
import re
import sys

BLOCK = re.compile(r"^(primitive\b.*?^endprimitive\b|module\b.*?^endmodule\b)", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = []
    primitives = []
    for path in arguments.kit:
        if not os.path.isfile(path):
            print(f"FAIL kit cell models: {path} is missing")
            sys.exit(1)
        with open(path) as source:
            text = source.read()
        for block in BLOCK.findall(text):
            (primitives if block.startswith("primitive") else modules).append(block)
    if not modules:
        print("FAIL kit cell models: no modules in the kit's files")
        sys.exit(1)

    # the kit has RVT models only, and the other flavours behave alike
    names = set()
    with open(arguments.out + ".new", "w") as target:
        target.write("`timescale 1ns/10ps\n")
        for block in dict.fromkeys(primitives):
            target.write(block + "\n\n")
        for flavour in arguments.flavours:
            for block in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block)
                name = re.match(r"module\s+(\S+?)\s*[(;]", renamed).group(1)
                if name in names:
                    continue
                names.add(name)
                target.write(renamed + "\n\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"kit cell models: {len(names)} cells in {arguments.out}")


if __name__ == "__main__":
    main()
