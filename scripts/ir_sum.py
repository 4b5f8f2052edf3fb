#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
label = "ir sum"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def level_drops(path, layout):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    name = report.get("name", path)

    # the report must describe the layout that stands now
    inputs = report.get("inputs", {})
    if layout not in inputs:
        fail(f"{path} does not name {layout} among its inputs")
    if not os.path.isfile(layout):
        fail(f"{layout} is missing")
    if inputs[layout] != digest(layout):
        fail(f"{path} was made from another {layout} than the one in place")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not value:
            fail(f"{path}: cannot read the drop of {match.group(1)} from {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path} gives no drop for {rail}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(1.0, figure):
        fail(f"{path}: ir_drop_pct {figure} is not the worst rail's drop {max(drops.values())}")
    return name, drops


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("REPORT", "LAYOUT"),
                        help="a level's sign-off report and the layout file it must have read")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--grade", required=True)
    arguments = parser.parse_args()
    label = f"ir sum {arguments.grade}"

    # static drop scales with current, and the levels' drops add on each rail
    levels = [level_drops(report, layout) for report, layout in arguments.level]
    worst = 0.0
    problems = []
    for rail in RAILS:
        parts = [drops[rail] for _, drops in levels]
        total = arguments.scale * sum(parts)
        worst = max(worst, total)
        shares = " + ".join(f"{name} {drops[rail]:.3f}%" for name, drops in levels)
        print(f"  {rail}: {arguments.scale:g} x ({shares}) = {total:.3f}%")
        if total > arguments.limit_pct:
            problems.append(f"{rail} {total:.3f}%")
    if problems:
        fail(f"summed drop over {arguments.limit_pct:g}% at {arguments.scale:g} times full load: {', '.join(problems)}")
    print(f"PASS {label}: worst rail {worst:.3f}% at {arguments.scale:g} times full load, limit {arguments.limit_pct:g}%")


if __name__ == "__main__":
    main()
