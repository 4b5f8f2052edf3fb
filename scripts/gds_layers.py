#!/usr/bin/env python3
"""Compare two GDS layouts layer by layer, flattened, and fail where a base layer differs."""
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

label = "mask layers"

try:
    import klayout.db as db
except ImportError:
    print(f"FAIL {label}: this Python has no klayout module")
    sys.exit(1)

# routing metals and vias, the layers that a metal-only release may change
ROUTING = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 10)]
MAX_THREADS = 8
TILE_UM = 20.0

# kit names start with their numbers ("19 / 0 M1 drawing")
NUMBERED_NAME = re.compile(r"^\d+\s*/\s*\d+\s+")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


# the kit's name of each layer and datatype, from its layer properties
def kit_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    for entry in root.iter("properties"):
        name = NUMBERED_NAME.sub("", (entry.findtext("name") or "").strip())
        source = (entry.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no named layers in {path}")
    return names


# a layer as L/D, L (every datatype) or the first word of its kit name (M1, GCut)
def matches(item, key, names):
    if "/" in item:
        return item == f"{key[0]}/{key[1]}"
    if item.isdigit():
        return int(item) == key[0]
    return names.get(key, "").split(" ")[0].lower() == item.lower()


def selected(items, keys, names):
    chosen = set()
    for item in items:
        found = [key for key in set(keys) | set(names) if matches(item, key, names)]
        if not found:
            fail(f"layer {item} is neither in the layer properties nor in either layout")
        chosen.update(key for key in found if key in keys)
    return chosen


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def shapes(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = db.Texts(iterator)
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


# XOR of every layer's merged shapes in one tiled pass
def differences(before, after, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    results = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", shapes(before, key))
        processor.input(f"b{number}", shapes(after, key))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue(" ".join(script))
    processor.execute("layer comparison")
    return {key: region.merged() for key, region in results.items()}


class Layer:
    def __init__(self, key, name, held):
        self.key = key
        self.name = name
        self.held = held
        self.shapes = (0, 0)
        self.labels = (0, 0)
        self.labels_differing = 0
        self.area_um2 = 0.0
        self.polygons = 0

    @property
    def number(self):
        return f"{self.key[0]}/{self.key[1]}"

    @property
    def changed(self):
        return self.area_um2 > 0.0 or self.polygons > 0 or self.labels_differing > 0

    @property
    def title(self):
        return f"{self.number} {self.name}" if self.name else self.number

    def cells(self):
        return [
            self.number, self.name or "(no kit name)", "held" if self.held else "may change",
            str(self.shapes[0] + self.labels[0]), str(self.shapes[1] + self.labels[1]),
            f"{self.area_um2:.4f}", str(self.polygons), str(self.labels_differing),
            "changed" if self.changed else "unchanged",
        ]


def headings(names):
    return [
        "Layer", "Name", "Rule", f"Shapes and labels, {names[0]}", f"Shapes and labels, {names[1]}",
        "XOR area (um2)", "XOR polygons", "Labels differing", "State",
    ]


def write_table(path, target, layers, files, names, caption):
    lines = [
        f".. generated by scripts/gds_layers.py (make {target}) from {files[0]} and {files[1]}",
        "",
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "",
    ]
    for row in [headings(names)] + [layer.cells() for layer in layers]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def summary_lines(layers, files, names, seconds, threads, verdict):
    rows = [[heading.lower() for heading in headings(names)]] + [layer.cells() for layer in layers]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"{label}: {files[0]} ({names[0]}) against {files[1]} ({names[1]})", ""]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)
    changed = [layer.title for layer in layers if layer.changed]
    lines += [
        "",
        f"{len(layers)} layers, {len(changed)} changed: {', '.join(changed) or 'none'}",
        f"time {seconds:.1f} s on {threads} threads",
        verdict,
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="the earlier release's GDS")
    parser.add_argument("after", help="the later release's GDS")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp file, for layer names")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--routing", nargs="+", default=ROUTING, help="layers that may change")
    parser.add_argument("--base", nargs="+", help="layers that must not change (default: every layer outside --routing)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--table-target", default="mask-list", help="make target named in the table")
    parser.add_argument("--caption", default="Mask layers")
    parser.add_argument("--summary", help="plain text summary to write")
    args = parser.parse_args()
    threads = max(1, min(args.threads, MAX_THREADS))
    started = time.time()

    names = kit_names(args.layer_properties)
    before = read(args.before)
    after = read(args.after)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} in {args.before}, {after.dbu} in {args.after}")
    keys = sorted(layer_keys(before) | layer_keys(after))
    routing = selected(args.routing, keys, names)
    held = selected(args.base, keys, names) if args.base else set(keys) - routing
    overlap = sorted(held & routing) if args.base else []
    if overlap:
        fail(f"layers both held and routing: {', '.join(f'{k[0]}/{k[1]}' for k in overlap)}")

    layers = [Layer(key, names.get(key, ""), key in held) for key in keys]
    xor = differences(before, after, keys, threads)
    for layer in layers:
        region = xor[layer.key]
        layer.area_um2 = region.area() * before.dbu * before.dbu
        layer.polygons = region.count()
        layer.shapes = (shapes(before, layer.key).count(), shapes(after, layer.key).count())
        first = texts(before, layer.key)
        second = texts(after, layer.key)
        layer.labels = (sum(first.values()), sum(second.values()))
        layer.labels_differing = sum(((first - second) + (second - first)).values())
    seconds = time.time() - started

    files = [args.before, args.after]
    broken = [layer.title for layer in layers if layer.held and layer.changed]
    changed = [layer.title for layer in layers if layer.changed]
    if broken:
        verdict = f"FAIL {label}: {len(broken)} base layers differ: {', '.join(broken)}"
    else:
        verdict = f"PASS {label}: no base layer differs; changed: {', '.join(changed) or 'none'}"
    lines = summary_lines(layers, files, args.names, seconds, threads, verdict)
    if args.table:
        write_table(args.table, args.table_target, layers, files, args.names, args.caption)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
