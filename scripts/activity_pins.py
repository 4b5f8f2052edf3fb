#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOKEN = re.compile(r'\s*(\(|\)|"[^"]*"|(?:\\.|[^\s()])+)')


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def parse(text):
    stack = [[]]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"cannot read the activity file near {text[position:position + 40]!r}")
            break
        position = match.end()
        word = match.group(1)
        if word == "(":
            stack.append([])
        elif word == ")":
            if len(stack) < 2:
                fail("the activity file has an unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(word)
    if len(stack) != 1:
        fail("the activity file ends inside a group")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def find(group, path):
    for name in path:
        for item in group:
            if isinstance(item, list) and len(item) >= 2 and item[0] == "INSTANCE" and unescape(item[1]) == name:
                group = item
                break
        else:
            fail(f"no scope {name} in the activity file")
    return group


def nets_of(scope):
    found = {}
    for item in scope:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                if isinstance(entry, list) and entry:
                    found[unescape(entry[0])] = entry[1:]
    return found


def render(item):
    if isinstance(item, list):
        return "(" + " ".join(render(part) for part in item) + ")"
    return item


# the simulator records each net, the power tool reads each pin, so every standard
# cell gets a scope whose pins carry the activity of their nets
def expand(scope, module, modules, counts):
    nets = nets_of(scope)
    added = []
    for instance in module.instances.values():
        if instance.cell in modules:
            child = find(scope, [plain(instance.name)])
            expand(child, modules[instance.cell], modules, counts)
            continue
        if "_ASAP7_75t_" not in instance.cell:
            continue
        pins = []
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                continue
            counts["pins"] += 1
            values = nets.get(plain(bits[0]))
            if values is None:
                counts["missing"] += 1
                continue
            pins.append([escape(pin)] + values)
        if pins:
            added.append(["INSTANCE", escape(plain(instance.name)), ["NET"] + pins])
    scope.extend(added)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope, with / between levels")
    parser.add_argument("--duration-ps", type=int, required=True, help="the window's length")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.activity] + arguments.netlist:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(arguments.activity) as source:
        tree = parse(source.read())
    if len(tree) != 1 or not isinstance(tree[0], list) or tree[0][:1] != ["SAIFILE"]:
        fail(f"{arguments.activity} is not a SAIF file")
    root = tree[0]

    # the file's span must be the window, or every rate would be off
    durations = [item for item in root if isinstance(item, list) and item[:1] == ["DURATION"]]
    if len(durations) != 1 or not durations[0][1].isdigit():
        fail(f"{arguments.activity} has no duration")
    scale = [item for item in root if isinstance(item, list) and item[:1] == ["TIMESCALE"]]
    if not scale or "".join(scale[0][1:]).replace(" ", "") != "1ps":
        fail(f"{arguments.activity} is not in ps")
    duration = int(durations[0][1])
    if abs(duration - arguments.duration_ps) > 1000:
        fail(f"{arguments.activity} spans {duration} ps, the window {arguments.duration_ps} ps")

    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, ValueError) as error:
        fail(f"cannot read the netlists: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")

    counts = {"pins": 0, "missing": 0}
    design = find(root, arguments.scope.split("/"))
    expand(design, modules[arguments.top], modules, counts)
    with open(arguments.out + ".new", "w") as target:
        target.write(render(root) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    share = 100.0 * (counts["pins"] - counts["missing"]) / max(1, counts["pins"])
    print(f"activity: {counts['pins']} cell pins, {share:.1f}% on recorded nets, in {arguments.out}")


if __name__ == "__main__":
    main()
