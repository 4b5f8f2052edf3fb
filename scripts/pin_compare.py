#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SHOWN = 20
IN_VERDICT = 3
CATEGORIES = [
    ("missing", "missing"),
    ("added", "added"),
    ("edge", "on another edge"),
    ("layer", "on another layer"),
    ("moved", "moved or resized"),
    ("direction", "with another direction"),
    ("use", "with another use"),
]


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            self.items.extend((token, number) for token in TOKEN.findall(line.split("#", 1)[0]))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise LefError(f"{self.path} ends early")
        return self.items[self.index][0]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.items)

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.next())
        self.next()
        return words

    def error(self, message):
        raise LefError(f"{self.path} line {self.line()}: {message}")


def number(tokens, word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        tokens.error(f"'{word}' is not a number")
    if not value.is_finite():
        tokens.error(f"'{word}' is not a number")
    return value


def read_port(tokens):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        keyword = tokens.next()
        words = tokens.statement()
        if keyword == "LAYER" and words:
            layer = words[0]
        elif keyword == "RECT" and len(words) == 4:
            if layer is None:
                tokens.error("a RECT before any LAYER")
            x0, y0, x1, y1 = (number(tokens, word) for word in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), " ".join(words)))
        else:
            tokens.error(f"cannot read '{keyword} {' '.join(words)}' in a PORT")
    tokens.next()
    if not shapes:
        tokens.error("a PORT without a shape")
    return shapes


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                tokens.error(f"PIN {name} closed as {closing}")
            break
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if keyword == "DIRECTION" and words:
            pin["direction"] = " ".join(words)
        elif keyword == "USE" and len(words) == 1:
            pin["use"] = words[0]
        elif keyword.startswith("ANTENNA"):
            # antenna figures belong to each layout's own routing
            continue
        else:
            tokens.error(f"cannot read '{keyword} {' '.join(words)}' in PIN {name}")
    if pin["direction"] is None:
        tokens.error(f"PIN {name} has no DIRECTION")
    if not pin["ports"]:
        tokens.error(f"PIN {name} has no PORT")
    return pin


def skip_obstructions(tokens):
    while tokens.peek() != "END":
        tokens.next()
        tokens.statement()
    tokens.next()


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                tokens.error(f"MACRO {name} closed as {closing}")
            break
        if keyword == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.error(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if keyword == "OBS":
            skip_obstructions(tokens)
            continue
        words = tokens.statement()
        if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif keyword == "ORIGIN" and len(words) == 2:
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
            continue
        else:
            tokens.error(f"cannot read '{keyword} {' '.join(words)}' in MACRO {name}")
    if macro["size"] is None:
        tokens.error(f"MACRO {name} has no SIZE")
    if not macro["pins"]:
        tokens.error(f"MACRO {name} has no pin")
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        keyword = tokens.next()
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next()))
        elif keyword == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            if tokens.next() != "UNITS":
                tokens.error("UNITS closed by another name")
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            break
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.error(f"cannot read '{keyword}' outside a MACRO")
    if not tokens.done():
        tokens.error("text after END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


# an edge is one the shape touches; power straps inside the outline touch none
def edges_of(pin, size):
    width, height = size
    edges = set()
    for port in pin["ports"]:
        for _, x0, y0, x1, y1, _ in port:
            if y1 >= height:
                edges.add("north")
            if y0 <= 0:
                edges.add("south")
            if x1 >= width:
                edges.add("east")
            if x0 <= 0:
                edges.add("west")
    return "+".join(sorted(edges)) or "none"


def layers_of(pin):
    return "+".join(sorted({shape[0] for shape in shapes_of(pin)}))


def geometry(pin):
    return sorted(sorted(shape[:5] for shape in port) for port in pin["ports"])


def written(shapes, limit=3):
    shapes = list(shapes)
    text = "; ".join(f"{shape[0]} {shape[5]}" for shape in shapes[:limit])
    if len(shapes) > limit:
        text += f" and {len(shapes) - limit} more"
    return text or "nothing"


def shapes_of(pin):
    return [shape for port in pin["ports"] for shape in port]


# shapes found on one side only, as written there
def unmatched(pin, other):
    others = {shape[:5] for shape in shapes_of(other)}
    return [shape for shape in shapes_of(pin) if shape[:5] not in others]


def compare(reference, new):
    differences = []
    counts = collections.Counter()
    if reference["name"] != new["name"]:
        differences.append(f"macro {reference['name']} -> {new['name']}")
        counts["macro"] += 1
    for key, label in (("size", "outline"), ("origin", "origin")):
        if reference[key] != new[key]:
            before = " x ".join(str(value) for value in reference[key])
            after = " x ".join(str(value) for value in new[key])
            differences.append(f"{label} {before} -> {after}")
            counts[label] += 1

    pins_differing = set()
    for name in sorted(reference["pins"].keys() | new["pins"].keys()):
        before = reference["pins"].get(name)
        after = new["pins"].get(name)
        if after is None:
            differences.append(f"{name} missing ({written(shapes_of(before))})")
            counts["missing"] += 1
            pins_differing.add(name)
            continue
        if before is None:
            differences.append(f"{name} added ({written(shapes_of(after))})")
            counts["added"] += 1
            pins_differing.add(name)
            continue
        found = []
        edge_before, edge_after = edges_of(before, reference["size"]), edges_of(after, new["size"])
        if edge_before != edge_after:
            found.append(("edge", f"edge {edge_before} -> {edge_after}"))
        layer_before, layer_after = layers_of(before), layers_of(after)
        if layer_before != layer_after:
            found.append(("layer", f"layer {layer_before} -> {layer_after}"))
        if geometry(before) != geometry(after):
            lost, gained = unmatched(before, after), unmatched(after, before)
            if lost or gained:
                found.append(("moved", f"shapes {written(lost)} -> {written(gained)}"))
            else:
                found.append(("moved", f"the same shapes in other ports or repeated ({len(shapes_of(before))} -> {len(shapes_of(after))} shapes)"))
        for key in ("direction", "use"):
            if before[key] != after[key]:
                found.append((key, f"{key} {before[key]} -> {after[key]}"))
        for category, text in found:
            counts[category] += 1
        if found:
            pins_differing.add(name)
            differences.append(f"{name}: " + ", ".join(text for _, text in found))
    return differences, counts, len(pins_differing), len(reference["pins"].keys() | new["pins"].keys())


def summary(reference, new):
    tallies = {}
    for column, macro in enumerate((reference, new)):
        for pin in macro["pins"].values():
            key = (edges_of(pin, macro["size"]), layers_of(pin))
            tallies.setdefault(key, [0, 0])[column] += 1
    rows = [("edge", "layer", "reference", "new")]
    rows += [(edge, layer, str(before), str(after)) for (edge, layer), (before, after) in sorted(tallies.items())]
    rows.append(("all", "", str(len(reference["pins"])), str(len(new["pins"]))))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--level", required=True)
    parser.add_argument("--names", nargs=2, metavar=("REFERENCE", "NEW"), help="labels of the two files, such as releases")
    arguments = parser.parse_args()
    label = f"pin comparison {arguments.level}"

    names = [arguments.reference, arguments.new]
    if arguments.names:
        names = [f"{path} ({name})" for path, name in zip(names, arguments.names)]

    try:
        reference = read_lef(arguments.reference)
        new = read_lef(arguments.new)
    except LefError as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)

    print(f"pins of {names[0]} and {names[1]} by edge and layer")
    for line in summary(reference, new):
        print(line)

    differences, counts, pins_differing, pins_named = compare(reference, new)
    if not differences:
        width, height = new["size"]
        print(f"PASS {label}: {len(new['pins'])} pins of {names[1]} equal to {names[0]} "
              f"in outline ({width} x {height} um), direction, use, edge, layer and every shape")
        return

    for difference in differences[:SHOWN]:
        print(f"  {difference}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    parts = [f"{counts[key]} {text}" for key, text in CATEGORIES if counts[key]]
    parts += [f"{key} differs" for key in ("macro", "outline", "origin") if counts[key]]
    print(f"FAIL {label}: {pins_differing} of {pins_named} pins differ from {names[0]} "
          f"({', '.join(parts)}); first: {'; '.join(differences[:IN_VERDICT])}")
    sys.exit(1)


if __name__ == "__main__":
    main()
