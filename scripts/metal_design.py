#!/usr/bin/env python3
"""Write release 1.4's design descriptions from release 1.3's with the patched copies, or compare with --check."""
import argparse
import json
import sys

# each release 1.4 description and the release 1.3 one it follows
RELEASED = {
    "designs/etb_metal.json": "designs/etb_spare.json",
    "designs/etb_metal_1300.json": "designs/etb_spare_1300.json",
}
COPIES = "build/etb_metal"


class DesignError(Exception):
    pass


# files that the patches change, as paths in the checkout (patch -p1)
def patched_files(patches):
    names = []
    for path in patches:
        with open(path) as f:
            for line in f:
                if line.startswith("--- /dev/null"):
                    raise DesignError("%s creates a file, which no released description lists" % path)
                if not line.startswith("+++ "):
                    continue
                target = line[4:].split("\t")[0].strip()
                if target == "/dev/null":
                    continue
                if "/" not in target:
                    raise DesignError("%s: cannot strip one level from %s" % (path, target))
                name = target.split("/", 1)[1]
                if name not in names:
                    names.append(name)
    if not names:
        raise DesignError("the patches %s change no file" % " ".join(patches))
    return names


# the checkout's file behind an earlier release's copy
def source_of(entry):
    parts = entry.split("/")
    if len(parts) > 2 and parts[0] == "build":
        return "/".join(parts[2:])
    return entry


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


def expected(released, names):
    with open(released) as f:
        return json.dumps(substituted(json.load(f), names), indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patches", nargs="+", required=True, help="every patch that the copies take, in order")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--pair", nargs=2, metavar=("RELEASED", "METAL"), help="one pair instead of the project's two")
    args = parser.parse_args()
    pairs = {args.pair[1]: args.pair[0]} if args.pair else RELEASED
    try:
        names = patched_files(args.patches)
    except (OSError, DesignError) as error:
        sys.exit("FAIL metal design: %s" % error)

    failed = False
    for metal, released in pairs.items():
        try:
            text = expected(released, names)
        except (OSError, ValueError, KeyError, DesignError) as error:
            print("FAIL %s: %s" % (released, error))
            failed = True
            continue
        if not args.check:
            with open(metal, "w") as f:
                f.write(text)
            continue
        try:
            with open(metal) as f:
                current = f.read()
        except OSError as error:
            print("FAIL %s: %s" % (metal, error))
            failed = True
            continue
        if current != text:
            print("FAIL %s differs from %s with the patched copies: run make metal-designs" % (metal, released))
            failed = True
        else:
            print("PASS %s is %s with the copies of %s" % (metal, released, " ".join(names)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
