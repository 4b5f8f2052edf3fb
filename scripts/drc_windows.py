#!/usr/bin/env python3
"""List the drc windows that hold a change's wires, and the sign-off runs that drew each of them."""
import argparse
import collections
import concurrent.futures
import functools
import hashlib
import json
import math
import os
import re
import sys
import time

label = "drc windows"

try:
    import klayout.db as db
except ImportError:
    print(f"FAIL {label}: this Python has no klayout module")
    sys.exit(1)

WINDOW_UM = 10.0
MAX_WORKERS = 8
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
DRAWN_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# placing a window file on the grid
MAX_CONTEXT_UM = 1.0
MIN_REACHED_SHARE = 0.5
MAX_RUNNER_UP_SHARE = 0.95


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# the die in equal windows of about 10 um
class Grid:
    def __init__(self, die, window_um):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns = math.ceil(round((self.x1 - self.x0) / window_um, 6))
        self.rows = math.ceil(round((self.y1 - self.y0) / window_um, 6))
        self.pitch_x = (self.x1 - self.x0) / self.columns
        self.pitch_y = (self.y1 - self.y0) / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def span(self, low, high, origin, pitch, count):
        first = max(0, math.floor((low - origin) / pitch))
        last = min(count - 1, math.floor((high - origin) / pitch))
        return range(first, last + 1)

    def windows(self, box):
        x0, y0, x1, y1 = box
        columns = self.span(x0, x1, self.x0, self.pitch_x, self.columns)
        rows = self.span(y0, y1, self.y0, self.pitch_y, self.rows)
        return {(column, row) for column in columns for row in rows}

    def box(self, window):
        column, row = window
        x = self.x0 + column * self.pitch_x
        y = self.y0 + row * self.pitch_y
        return (x, y, x + self.pitch_x, y + self.pitch_y)


def name(window):
    return f"x{window[0]} y{window[1]}"


# routing widths and via extents of the technology LEF, in microns
def read_lef(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    widths = {}
    vias = {}
    block = None
    via = None
    via_layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("LAYER", words[1])
            elif words[0] == "VIA" and len(words) in (2, 3):
                block = ("VIA", words[1])
                via = vias[words[1]] = Via(words[1])
            elif words[0] in ("VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                block = (words[0], words[1] if len(words) > 1 else words[0])
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == block[1]:
            block = None
            via_layer = None
            continue
        if block[0] == "LAYER" and words[0] == "WIDTH" and block[1] not in widths:
            widths[block[1]] = float(words[1])
        elif block[0] == "VIA" and words[0] == "LAYER":
            via_layer = words[1]
            via.layers.add(via_layer)
        elif block[0] == "VIA" and words[0] == "RECT":
            via.add([float(value) for value in words[1:5]])
    return widths, vias


class Via:
    def __init__(self, via_name):
        self.name = via_name
        self.layers = set()
        self.extent = None

    def add(self, box):
        if self.extent is None:
            self.extent = list(box)
        else:
            self.extent = [min(self.extent[0], box[0]), min(self.extent[1], box[1]),
                           max(self.extent[2], box[2]), max(self.extent[3], box[3])]

    def scaled(self, factor):
        other = Via(self.name)
        other.layers = set(self.layers)
        other.extent = [value * factor for value in self.extent] if self.extent else None
        return other


def numbers(tokens, start):
    if tokens[start] != "(":
        raise InputError(f"expected ( at token {start}, found {tokens[start]}")
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


# one DEF via: rectangles, or a via rule's cut array with its enclosures
def def_via(tokens):
    via = Via(tokens[1])
    options = {}
    position = 2
    while position < len(tokens):
        word = tokens[position]
        if word == "+" and position + 1 < len(tokens):
            key = tokens[position + 1]
            if key == "RECT":
                via.layers.add(tokens[position + 2])
                first, position = numbers(tokens, position + 3)
                second, position = numbers(tokens, position)
                via.add([float(first[0]), float(first[1]), float(second[0]), float(second[1])])
                continue
            if key == "POLYGON":
                via.layers.add(tokens[position + 2])
                position += 3
                while position < len(tokens) and tokens[position] == "(":
                    point, position = numbers(tokens, position)
                    via.add([float(point[0]), float(point[1])] * 2)
                continue
            values = []
            position += 2
            while position < len(tokens) and tokens[position] != "+":
                values.append(tokens[position])
                position += 1
            options[key] = values
            continue
        position += 1
    if "CUTSIZE" in options:
        cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
        space_x, space_y = (float(value) for value in options.get("CUTSPACING", ["0", "0"]))
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (float(value) for value in options.get("ENCLOSURE", ["0"] * 4))
        origin_x, origin_y = (float(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) for value in options.get("OFFSET", ["0"] * 4)]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for enclose_x, enclose_y, shift_x, shift_y in ((bottom_x, bottom_y, offsets[0], offsets[1]),
                                                       (top_x, top_y, offsets[2], offsets[3])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            via.add([x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y])
        layers = options.get("LAYERS", [])
        via.layers.update([layers[0], layers[2]] if len(layers) == 3 else layers)
    if via.extent is None:
        raise InputError(f"via {via.name} has no shapes that this script reads")
    return via


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.nets = {}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise InputError("the DEF ends inside a statement")


# the die, the vias, the non-default widths and the wanted nets' statements
def read_def(path, wanted):
    layout = Layout()
    section = None
    buffer = []
    keep = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    tokens = TOKEN.findall(line)
                    values = [float(word) for word in tokens if word not in ("(", ")", "DIEAREA", ";")]
                    xs, ys = values[0::2], values[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    section = words[0]
                    buffer = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                read_section(layout, section, buffer, wanted)
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    keep = plain(words[1]) in wanted
                if keep:
                    buffer.append(line)
            else:
                buffer.append(line)
    if layout.units is None or layout.die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    return layout


def read_section(layout, section, lines, wanted):
    if section == "VIAS":
        for statement in statements(lines):
            tokens = TOKEN.findall(statement)
            if tokens and tokens[0] == "-":
                via = def_via(tokens[:-1])
                layout.vias[via.name] = via
    elif section == "NONDEFAULTRULES":
        for statement in statements(lines):
            tokens = TOKEN.findall(statement)
            widths = {}
            for position, word in enumerate(tokens):
                if word == "LAYER" and position + 3 < len(tokens) and tokens[position + 2] == "WIDTH":
                    widths[tokens[position + 1]] = float(tokens[position + 3])
            layout.rules[tokens[1]] = widths
    else:
        for statement in statements(lines):
            tokens = TOKEN.findall(statement)
            layout.nets[plain(tokens[1])] = tokens


# the rectangles of one net's wires and vias, in DEF units
class NetShapes:
    def __init__(self, layout, widths, lef_vias, tokens):
        self.layout = layout
        self.widths = widths
        self.lef_vias = lef_vias
        self.tokens = tokens
        self.rule = {}
        self.rects = []
        self.wires = []
        self.vias = []
        for position, word in enumerate(tokens):
            if word == "NONDEFAULTRULE" and tokens[position - 1] == "+":
                self.rule = layout.rules.get(tokens[position + 1])
                if self.rule is None:
                    raise InputError(f"net {tokens[1]} uses the unknown rule {tokens[position + 1]}")
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = self.route(position + 2)
            elif tokens[position] == "+" and tokens[position + 1] == "SHIELD":
                position = self.route(position + 3)
            else:
                position += 1

    def width(self, layer):
        if layer in self.rule:
            return self.rule[layer]
        if layer not in self.widths:
            raise InputError(f"net {self.tokens[1]} is routed on {layer}, which the LEF gives no width")
        return self.widths[layer] * self.layout.units

    def via(self, via_name):
        if via_name in self.layout.vias:
            return self.layout.vias[via_name]
        if via_name in self.lef_vias and self.lef_vias[via_name].extent:
            return self.lef_vias[via_name].scaled(self.layout.units)
        raise InputError(f"net {self.tokens[1]} uses the unknown via {via_name}")

    def route(self, position):
        tokens = self.tokens
        layer = tokens[position]
        position += 1
        point = None
        while position < len(tokens) and tokens[position] not in ("+", ";"):
            word = tokens[position]
            if word == "NEW":
                layer = tokens[position + 1]
                point = None
                position += 2
            elif word == "TAPER":
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "(":
                values, position = numbers(tokens, position)
                x = point[0] if values[0] == "*" else float(values[0])
                y = point[1] if values[1] == "*" else float(values[1])
                half = self.width(layer) / 2
                extension = float(values[2]) if len(values) > 2 else half
                if point is not None:
                    rect = [min(point[0], x) - extension, min(point[1], y) - extension,
                            max(point[0], x) + extension, max(point[1], y) + extension]
                    if point[0] == x:
                        rect[0] = x - half
                        rect[2] = x + half
                    elif point[1] == y:
                        rect[1] = y - half
                        rect[3] = y + half
                    self.wire(layer, rect)
                point = (x, y)
            elif word == "RECT":
                values, position = numbers(tokens, position + 1)
                offsets = [float(value) for value in values]
                self.wire(layer, [point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3]])
            elif word == "VIRTUAL":
                values, position = numbers(tokens, position + 1)
                point = (float(values[0]), float(values[1]))
            else:
                if point is None:
                    raise InputError(f"net {tokens[1]}: via {word} without a point")
                via = self.via(word)
                reach = max(abs(value) for value in via.extent)
                rect = [point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach]
                self.rects.append(rect)
                self.vias.append(((word, point, tuple(sorted(via.layers)), tuple(via.extent)), rect))
                others = sorted(via.layers - {layer})
                if layer in via.layers and len(others) == 1:
                    layer = others[0]
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
        return position

    def wire(self, layer, rect):
        self.rects.append(rect)
        self.wires.append((layer, rect))


# half DEF units keep a wire's edges on integers when its width is odd
def half_units(rect):
    return db.Box(*(round(2 * value) for value in rect))


# parts of the final shapes that the start's shapes of the same net do not cover
def new_parts(final, start):
    if start is None:
        return list(final.rects)
    covered = {}
    for layer, rect in start.wires:
        covered.setdefault(layer, db.Region()).insert(half_units(rect))
    parts = []
    for layer, rect in final.wires:
        if layer not in covered:
            parts.append(rect)
            continue
        rest = db.Region(half_units(rect)) - covered[layer]
        for polygon in rest.each():
            box = polygon.bbox()
            parts.append([box.left / 2, box.bottom / 2, box.right / 2, box.top / 2])
    kept_vias = {key for key, rect in start.vias}
    parts.extend(rect for key, rect in final.vias if key not in kept_vias)
    return parts


# start metal that the final layout no longer has
def removed_parts(final, start):
    kept = {}
    for layer, rect in final.wires:
        kept.setdefault(layer, db.Region()).insert(half_units(rect))
    parts = []
    for layer, rect in start.wires:
        rest = db.Region(half_units(rect)) - kept.get(layer, db.Region())
        for polygon in rest.each():
            box = polygon.bbox()
            parts.append([box.left / 2, box.bottom / 2, box.right / 2, box.top / 2])
    final_vias = {key for key, rect in final.vias}
    parts.extend(rect for key, rect in start.vias if key not in final_vias)
    return parts


# shapes of a window file that each grid window reaches
def window_reach(grid, path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return path, 0, None, f"{len(tops)} top cells"
    unit = layout.dbu
    reached = collections.Counter()
    count = 0
    for index in layout.layer_indexes():
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            reach = [box.left * unit - MAX_CONTEXT_UM, box.bottom * unit - MAX_CONTEXT_UM,
                     box.right * unit + MAX_CONTEXT_UM, box.top * unit + MAX_CONTEXT_UM]
            reached.update(grid.windows(reach))
            count += 1
            iterator.next()
    if count == 0:
        return path, 0, None, "no shapes"
    return path, count, reached, None


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.windows = {}
        self.status = None
        self.drawn = None
        self.total = None
        self.same_layout = False
        self.strays = 0


def read_run(folder, grid, def_hash, workers):
    run = Run(folder)
    report_path = os.path.join(folder, "report.json")
    drc = os.path.join(folder, "drc")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise InputError(f"{folder}: cannot read its report: {error}")
    check = report.get("checks", {}).get("drc")
    if not check:
        raise InputError(f"{folder}: its report has no drc check")
    run.status = check.get("status")
    run.same_layout = def_hash in report.get("inputs", {}).values()
    for note in check.get("notes", []):
        found = DRAWN_NOTE.search(note)
        if found:
            run.drawn, run.total = int(found.group(1)), int(found.group(2))
    if run.drawn is None:
        raise InputError(f"{folder}: its drc notes do not say how many windows were drawn")
    if run.total != grid.count:
        raise InputError(f"{folder}: drawn from {run.total} windows, but the die has {grid.count} on this grid")
    files = sorted(entry for entry in os.listdir(drc) if WINDOW_FILE.match(entry)) if os.path.isdir(drc) else []
    if len(files) != run.drawn:
        raise InputError(f"{folder}: {len(files)} window files, but its notes say {run.drawn} windows were drawn")

    paths = [os.path.join(drc, entry) for entry in files]
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(functools.partial(window_reach, grid), paths))
    for path, count, reached, problem in results:
        if problem:
            raise InputError(f"{path}: {problem}")
        ranked = reached.most_common(2) + [(None, 0)]
        (window, hits), (second, second_hits) = ranked[0], ranked[1]
        if hits < MIN_REACHED_SHARE * count:
            raise InputError(f"{path}: only {hits} of its {count} shapes lie within {MAX_CONTEXT_UM} um of {name(window)}")
        if second_hits >= MAX_RUNNER_UP_SHARE * hits:
            raise InputError(f"{path}: fits {name(window)} and {name(second)} alike")
        if window in run.windows:
            raise InputError(f"{path} and {run.windows[window]} are both {name(window)}")
        run.windows[window] = path
        run.strays = max(run.strays, count - hits)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="sign-off output folders, each with report.json and drc/")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--start", help="the DEF before the change; then only the wires and vias that it lacks count")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--lef", required=True, help="the technology LEF, for widths and vias")
    parser.add_argument("--window-um", type=float, default=WINDOW_UM)
    parser.add_argument("--threads", type=int, default=MAX_WORKERS)
    parser.add_argument("--list", help="tab-separated list of the windows to write")
    parser.add_argument("--list-only", action="store_true", help="list the windows and read no run")
    args = parser.parse_args()
    if args.list_only and args.runs:
        fail("--list-only reads no run, but run folders were given")
    if not args.list_only and not args.runs:
        fail("no run folder given")
    workers = max(1, min(args.threads, MAX_WORKERS))
    started = time.time()

    try:
        with open(args.nets) as source:
            wanted = [plain(line.strip()) for line in source if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.nets}: {error}")
    if not wanted:
        fail(f"{args.nets} names no net")
    try:
        widths, lef_vias = read_lef(args.lef)
        layout = read_def(args.def_file, set(wanted))
        start = read_def(args.start, set(wanted)) if args.start else None
    except (OSError, ValueError, IndexError, InputError) as error:
        fail(f"cannot read the layout: {error}")
    if start is not None and (start.units != layout.units or start.die != layout.die):
        fail(f"{args.start} and {args.def_file} differ in their die or DEF units")
    unit = layout.units
    grid = Grid(tuple(value / unit for value in layout.die), args.window_um)

    def net_shapes(source, path, net):
        try:
            return NetShapes(source, widths, lef_vias, source.nets[net])
        except (ValueError, IndexError, TypeError, InputError) as error:
            fail(f"cannot read the routing of {net} in {path}: {error}")

    def place(windows, rects, net):
        for rect in rects:
            for window in grid.windows([value / unit for value in rect]):
                windows.setdefault(window, set()).add(net)

    # windows of the nets' wires and vias, or of those new since the start
    missing = [net for net in wanted if net not in layout.nets]
    if missing:
        fail(f"{len(missing)} nets are not in {args.def_file}: {' '.join(missing[:10])}")
    held = {}
    removed = {}
    unrouted = []
    added = []
    kept = []
    for net in wanted:
        final = net_shapes(layout, args.def_file, net)
        if not final.rects:
            unrouted.append(net)
        before = None
        if start is not None and net in start.nets:
            before = net_shapes(start, args.start, net)
        elif start is not None:
            added.append(net)
        parts = new_parts(final, before)
        if start is not None and not parts:
            kept.append(net)
        place(held, parts, net)
        if before is not None:
            place(removed, removed_parts(final, before), net)
    if unrouted:
        fail(f"{len(unrouted)} nets have no wire or via in {args.def_file}: {' '.join(unrouted[:10])}")
    shapes = "the nets' new wires" if start is not None else "the nets' wires"
    if not held and start is not None:
        fail(f"no wire or via of the nets is new against {args.start}")
    lost = sorted(set(removed) - set(held), key=lambda item: (item[1], item[0]))

    # windows that each run drew
    runs = []
    if args.runs:
        with open(args.def_file, "rb") as source:
            def_hash = hashlib.sha256(source.read()).hexdigest()
    for folder in args.runs:
        try:
            runs.append(read_run(folder.rstrip("/"), grid, def_hash, workers))
        except (OSError, RuntimeError, InputError) as error:
            fail(str(error))

    lines = [
        f"{label}: {len(wanted)} nets of {args.nets} in {args.def_file}",
        f"grid: {grid.columns} x {grid.rows} windows of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um from the die's corner",
    ]
    if start is not None:
        lines.append(f"against {args.start}: {len(added)} nets are new, {len(wanted) - len(added) - len(kept)} changed, "
                     f"{len(kept)} have no new wire or via{': ' + ' '.join(kept) if kept else ''}")
    lines.append("runs:" if runs else "runs: none read")
    for run in runs:
        layout_note = "" if run.same_layout else ", on another layout: not counted"
        lines.append(f"  {run.folder}: {run.drawn} of {run.total} windows drawn, drc {run.status}, "
                     f"at most {run.strays} shapes of a file beyond {MAX_CONTEXT_UM} um of its window{layout_note}")
    lines.append(f"windows that hold {shapes} or vias:")
    rows = []
    uncovered = []
    for window in sorted(held, key=lambda item: (item[1], item[0])):
        x0, y0, x1, y1 = grid.box(window)
        drawn_by = [run.folder for run in runs if run.same_layout and window in run.windows]
        if not drawn_by:
            uncovered.append(window)
        nets = sorted(held[window])
        drawn_note = "" if args.list_only else f"  drawn by {', '.join(drawn_by) or 'no run'}"
        lines.append(f"  {name(window):8} {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}  {len(nets):3} net{'s' if len(nets) > 1 else ' '} "
                     f"({', '.join(nets)}){drawn_note}")
        rows.append([str(window[0]), str(window[1]), f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}",
                     " ".join(nets), " ".join(drawn_by) or "-"])
    if start is not None:
        lines.append(f"windows where only metal of the nets was removed, not counted: {len(lost)}")
        for window in lost:
            lines.append(f"  {name(window):8} ({', '.join(sorted(removed[window]))})")
    if args.list_only:
        lines.append(f"{len(held)} windows hold {shapes} or vias; no run was read, so none is checked")
    else:
        lines.append(f"{len(held)} windows hold {shapes} or vias, {len(held) - len(uncovered)} drawn, "
                     f"{len(uncovered)} drawn by no run")
    lines.append(f"time {time.time() - started:.1f} s")
    if args.list:
        with open(args.list, "w") as out:
            out.write("column\trow\tx0_um\ty0_um\tx1_um\ty1_um\tnets\tdrawn_by\n")
            out.writelines("\t".join(row) + "\n" for row in rows)
    print("\n".join(lines))
    if args.list_only:
        return
    if uncovered:
        fail(f"{len(uncovered)} of {len(held)} windows that hold {shapes} were drawn by no run: "
             f"{', '.join(name(window) for window in uncovered)}")
    print(f"PASS {label}: every one of the {len(held)} windows that hold {shapes} was drawn")


if __name__ == "__main__":
    main()
