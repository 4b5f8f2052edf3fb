#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. pin table begin"
END = ".. pin table end"
EDGE_ORDER = {"north": 0, "east": 1, "south": 2, "west": 3}


def fail(message):
    print(f"FAIL pin table: {message}")
    sys.exit(1)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"no macro {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        fail(f"no size for {macro} in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block.group(1), re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes or not direction:
            fail(f"pin {name} has no direction or shape in {path}")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1).lower(), "shapes": shapes}
    return width, height, pins


def read_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    clocks = {}
    for match in re.finditer(r"^set_(?:input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", text, re.M):
        clocks.setdefault(match.group(2), set()).add(match.group(1))
    for match in re.finditer(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, re.M):
        clocks[match.group(1)] = {"clock pin"}
    for match in re.finditer(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M):
        clocks[match.group(2)] = {f"static ({match.group(1)} in this mode)"}
    if not clocks:
        fail(f"no port constraints in {path}")
    return clocks


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.01:
        fail(f"a pin shape at ({x0}, {y0}) is not on the outline")
    position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, position


def split_bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_pins(width, height, pins, clocks):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = split_bus(name)
        places = {edge_of(shape, width, height) for shape in pin["shapes"]}
        edges = {edge for edge, _ in places}
        if len(edges) != 1:
            fail(f"pin {name} lies on more than one edge")
        edge = edges.pop()
        clock = ", ".join(sorted(clocks.get(name, {"none"})))
        key = (base, edge, pin["direction"], clock)
        entry = groups.setdefault(key, {"indices": [], "layers": set(), "positions": []})
        if index is not None:
            entry["indices"].append(index)
        entry["layers"].update(shape[0] for shape in pin["shapes"])
        entry["positions"].extend(position for _, position in places)
    rows = []
    for (base, edge, direction, clock), entry in groups.items():
        name = base
        if entry["indices"]:
            low, high = min(entry["indices"]), max(entry["indices"])
            if len(entry["indices"]) != high - low + 1:
                name = f"{base}[{', '.join(str(i) for i in sorted(entry['indices'], reverse=True))}]"
            else:
                name = f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
        low, high = min(entry["positions"]), max(entry["positions"])
        span = f"{low:.3f}" if abs(high - low) < 0.001 else f"{low:.3f} to {high:.3f}"
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((EDGE_ORDER[edge], low, name, edge, direction, ", ".join(sorted(entry["layers"])), f"{axis} {span}", clock))
    rows.sort()
    return [row[2:] for row in rows]


def table(rows, source):
    lines = [
        BEGIN,
        "",
        f"The table is generated from {source} by",
        "scripts/pin_table.py (make pin-table), and is regenerated rather than edited.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 8 8 10 22 28",
        "",
        "   * - Pins",
        "     - Edge",
        "     - Dir",
        "     - Layer",
        "     - Position (um)",
        "     - Clock",
    ]
    for name, edge, direction, layers, span, clock in rows:
        lines += [f"   * - {name}", f"     - {edge}", f"     - {direction}", f"     - {layers}", f"     - {span}", f"     - {clock}"]
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="the functional constraints of every speed grade")
    parser.add_argument("--doc", help="replace the table between the markers in this document")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef, arguments.macro)
    # the grades differ in period and budgets, never in the clock that times a pin
    clocks = read_clocks(arguments.sdc[0])
    for path in arguments.sdc[1:]:
        other = read_clocks(path)
        for name in sorted(set(clocks) | set(other)):
            if clocks.get(name) != other.get(name):
                fail(f"{name} is timed against {sorted(clocks.get(name, ['nothing']))} in {arguments.sdc[0]}"
                     f" and against {sorted(other.get(name, ['nothing']))} in {path}")
    rows = group_pins(width, height, pins, clocks)
    grades = " at every speed grade" if len(arguments.sdc) > 1 else ""
    text = table(rows, f"the hand-off abstract and functional constraints of {arguments.macro}{grades}")
    if not arguments.doc:
        sys.stdout.write(text)
        return
    document = open(arguments.doc).read()
    start, stop = document.find(BEGIN), document.find(END)
    if start < 0 or stop < start:
        fail(f"no '{BEGIN}' and '{END}' markers in {arguments.doc}")
    with open(arguments.doc, "w") as output:
        output.write(document[:start] + text + document[stop + len(END) + 1:])
    print(f"pin table: {len(rows)} rows of {sum(1 for pin in pins.values() if pin['use'] not in ('POWER', 'GROUND'))} pins written to {arguments.doc}")


if __name__ == "__main__":
    main()
