#!/usr/bin/env python3
import argparse
import os
import sys

VIEWS = ("model", "flat")
DELAYS = ("setup", "hold")
label = "view timing"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def number(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read slack {text!r} in {path}")


def read_ports(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ports = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                fail(f"cannot read {line.strip()!r} in {path}")
            ports[fields[0]] = (fields[1], number(fields[2], path), number(fields[3], path))
    if not ports:
        fail(f"{path} lists no ports")
    return ports


def read_worst(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    worst = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields and fields[0] in DELAYS:
                worst[fields[0]] = number(fields[1], path)
    for delay in DELAYS:
        if delay not in worst:
            fail(f"no worst {delay} slack in {path}")
    return worst


def text(value):
    return "none" if value is None else f"{value:+.1f}"


def compare(run, case, tolerance):
    name, _, grade = case.partition(":")
    corner, mode = name.split(".")[:2]
    folder = os.path.join(run, name)
    ports = {view: read_ports(os.path.join(folder, view, "ports.tsv")) for view in VIEWS}
    worst = {view: read_worst(os.path.join(folder, view, "summary.tsv")) for view in VIEWS}
    if set(ports["model"]) != set(ports["flat"]):
        missing = sorted(set(ports["model"]) ^ set(ports["flat"]))
        fail(f"{grade} {corner} {mode}: the views have different ports, e.g. {missing[0]}")

    result = {"grade": grade, "corner": corner, "mode": mode, "worst": worst, "ports": {}, "spread": {}, "faults": []}
    for index, delay in enumerate(DELAYS, start=1):
        differences = []
        for direction in ("input", "output"):
            pins = [pin for pin, entry in ports["flat"].items() if entry[0] == direction]
            timed = [pin for pin in pins if ports["flat"][pin][index] is not None]
            if timed:
                pin = min(timed, key=lambda name: ports["flat"][name][index])
                result["ports"][(direction, delay)] = (pin, ports["model"][pin][index], ports["flat"][pin][index])
        for pin, entry in sorted(ports["flat"].items()):
            model, flat = ports["model"][pin][index], entry[index]
            if (model is None) != (flat is None):
                result["faults"].append(f"{pin} {delay}: {text(model)} ps on the view, {text(flat)} ps flat")
                continue
            if model is None:
                continue
            differences.append((model - flat, pin))
            if model - flat > tolerance:
                result["faults"].append(f"{pin} {delay}: the view is {model - flat:.1f} ps optimistic")
        if differences:
            result["spread"][delay] = (min(differences), max(differences))
    return result


def table(results):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Grade, corner, mode",
        "     - Worst setup, view / flat",
        "     - Worst hold, view / flat",
        "     - Port, setup",
        "     - View / flat",
        "     - Port, hold",
        "     - View / flat",
        "     - View minus flat, every port, setup / hold",
    ]
    for result in results:
        worst = result["worst"]
        row = [
            f"{result['grade']} {result['corner']} {result['mode']}",
            f"{text(worst['model']['setup'])} / {text(worst['flat']['setup'])}",
            f"{text(worst['model']['hold'])} / {text(worst['flat']['hold'])}",
        ]
        for delay in DELAYS:
            found = [entry for key, entry in result["ports"].items() if key[1] == delay]
            if not found:
                row += ["none", ""]
                continue
            pin, model, flat = min(found, key=lambda entry: entry[2])
            row += [pin, f"{text(model)} / {text(flat)}"]
        spread = []
        for delay in DELAYS:
            if delay in result["spread"]:
                low, high = result["spread"][delay]
                spread.append(f"{low[0]:+.1f} to {high[0]:+.1f}")
            else:
                spread.append("none")
        row.append(" / ".join(spread))
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--case", nargs="+", required=True, metavar="CORNER.MODE[.GRADE]:LABEL",
                        help="folders of the runs under --run, each with its grade's label")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    for case in arguments.case:
        if ":" not in case or case.count(".") not in (1, 2):
            fail(f"cannot read the run {case!r}")
    grades = sorted({case.partition(":")[2] for case in arguments.case})
    label = "view timing " + (" ".join(grade for grade in grades if "/" not in grade) or " ".join(grades))
    results = [compare(arguments.run, case, arguments.tolerance_ps) for case in arguments.case]
    with open(os.path.join(arguments.run, "table.rst"), "w") as output:
        output.write(table(results))

    faults = 0
    for result in results:
        worst = result["worst"]
        print(f"  {result['grade']} {result['corner']} {result['mode']}: worst setup {text(worst['model']['setup'])} ps on the view,"
              f" {text(worst['flat']['setup'])} ps flat; worst hold {text(worst['model']['hold'])}"
              f" and {text(worst['flat']['hold'])} ps")
        for (direction, delay), (pin, model, flat) in sorted(result["ports"].items()):
            print(f"    {direction}s {delay}: {pin} {text(model)} ps on the view, {text(flat)} ps flat")
        for delay, (low, high) in result["spread"].items():
            print(f"    view minus flat, {delay}: {low[0]:+.1f} ps at {low[1]} to {high[0]:+.1f} ps at {high[1]}")
        for fault in result["faults"][:10]:
            print(f"    {fault}")
        faults += len(result["faults"])
    if faults:
        fail(f"{faults} port slacks on the partition's view are optimistic by more than"
             f" {arguments.tolerance_ps:g} ps or have no counterpart flat")
    print(f"PASS {label}: the partition's views are within {arguments.tolerance_ps:g} ps of flat timing"
          f" or pessimistic at every port, in {len(results)} runs of grade, corner and mode")

if __name__ == "__main__":
    main()
