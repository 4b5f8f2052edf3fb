#!/usr/bin/env python3
import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

RAILS = ("VDD", "VSS")
label = "ir stated"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBERTY_UNITS = ("time_unit", "voltage_unit", "current_unit", "leakage_power_unit",
                 "capacitive_load_unit", "pulling_resistance_unit", "nom_voltage")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_config(path):
    try:
        with open(need_file(path), "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(include))
    merge(merged, config)
    return merged


def read_json(path):
    try:
        with open(need_file(path)) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def number(text, what, floor=0.0):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"cannot read {what} from {text!r}")
    if value != value or value < floor:
        fail(f"{what} is {text!r}")
    return value


# The power report's internal power of a cell can come out a rounding step below zero
# (-7.8e-16 W on one AND2 of release 2.0's top); a part under -1 fW is still refused.
POWER_PART_FLOOR_W = -1e-15


# the specification's part of a configuration: the one locked limits file that it includes
def read_limits(config_path):
    try:
        with open(need_file(config_path), "rb") as source:
            includes = tomllib.load(source).get("include", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path}: {error}")
    includes = [includes] if isinstance(includes, str) else includes
    locked = [path for path in includes if path.endswith(".limits.toml")]
    if len(locked) != 1:
        fail(f"{config_path} includes {len(locked)} limits files, one expected")
    limits = read_config(locked[0])
    draws = limits.get("power", {}).get("macro_mw", {})
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not draws:
        fail(f"{locked[0]} states no macro draw under [power.macro_mw]")
    if share is None:
        fail(f"{locked[0]} states no ir_drop_pct under [limits]")
    return locked[0], {cell: number(mw, f"power.macro_mw.{cell} of {locked[0]}") for cell, mw in draws.items()}, \
        number(share, f"ir_drop_pct of {locked[0]}")


class Level:
    def __init__(self, config_path, signoff_dir):
        self.config_path = config_path
        self.config = read_config(config_path)
        self.name = self.config.get("name", os.path.splitext(os.path.basename(config_path))[0])
        self.block = read_json(self.config.get("design", "")).get("top") if "design" in self.config else None
        if not self.block:
            fail(f"{config_path} names no design with a top")
        self.limits_path, self.stated_mw, self.share_pct = read_limits(config_path)
        files = self.config.get("files", {})
        if "def" not in files:
            fail(f"{config_path} names no def under [files]")
        self.layout = files["def"]
        self.run_dir = os.path.join(signoff_dir, self.name)
        self.report_path = os.path.join(self.run_dir, "report.json")
        self.power_path = os.path.join(self.run_dir, "power", "instances.tsv")
        self.macros = self.config.get("macro", [])
        self.figures = self.config.get("power", {}).get("macro_mw", {})
        self.sources = self.config.get("power", {}).get("sources", {})

    def check_run(self, same_layout=True):
        # the power report must come from a whole run on the layout in place, unless an
        # earlier layout is only estimated at that run's power
        self.report = read_json(self.report_path)
        inputs = self.report.get("inputs", {})
        if same_layout:
            if self.layout not in inputs:
                fail(f"{self.report_path} does not name {self.layout} among its inputs")
            if inputs[self.layout] != digest(need_file(self.layout)):
                fail(f"{self.report_path} was made from another {self.layout} than the one in place")
        if "power" not in self.report.get("checks", {}):
            fail(f"{self.report_path} has no power check, so its power report is not from that run")
        for macro in self.macros if same_layout else []:
            for key in ("lef", "report"):
                path = macro.get(key)
                if path is None:
                    continue
                if path not in inputs:
                    fail(f"{self.report_path} does not name {path} among its inputs")
                if inputs[path] != digest(need_file(path)):
                    fail(f"{self.report_path} was made with another {path} than the one in place")

    def read_power(self, path=None):
        path = path or self.power_path
        rows = []
        try:
            with open(need_file(path), newline="") as source:
                reader = csv.reader(source, delimiter="\t")
                header = next(reader, None)
                if header != POWER_COLUMNS:
                    fail(f"{path} has the columns {header}, expected {POWER_COLUMNS}")
                for line, fields in enumerate(reader, start=2):
                    if len(fields) != len(POWER_COLUMNS):
                        fail(f"{path} line {line} has {len(fields)} fields")
                    name, cell = fields[0], fields[1]
                    parts = [number(value, f"{path} line {line}", POWER_PART_FLOOR_W) for value in fields[2:5]]
                    total = number(fields[5], f"{path} line {line}")
                    if abs(sum(parts) - total) > 1e-6 * max(total, 1e-9) + 1e-15:
                        fail(f"{path} line {line}: the parts of {name} do not add up to its total")
                    rows.append((name, cell, total))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not rows:
            fail(f"{path} lists no instance")
        if len({name for name, _, _ in rows}) != len(rows):
            fail(f"{path} lists an instance twice")
        self.power_rows = rows
        self.power_read = path


def layout_instances(path):
    instances = []
    inside = False
    try:
        with open(need_file(path)) as source:
            for line in source:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        instances.append((match.group(1).replace("\\", ""), match.group(2)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not instances:
        fail(f"{path} lists no component")
    return instances


# an earlier layout of a level at the sign-off model's power: macros and partitions
# by name, cells by name where the run has them and at the run's mean cell power
# where it has not
def estimate_powers(level, layout, macros, partitions):
    known = {name: (kind, cell, watts) for kind, name, cell, watts in signoff_powers(level, macros, partitions)}
    cell_watts = [watts for kind, _, watts in known.values() if kind == "cell"]
    mean = sum(cell_watts) / len(cell_watts)
    table = []
    matched = 0.0
    for name, cell in layout_instances(layout):
        if name in known and known[name][1] == cell:
            kind, _, watts = known[name]
            if kind == "cell":
                matched += watts
            table.append((kind, name, cell, watts))
        elif cell in partitions or cell in macros or cell in level.figures:
            fail(f"the macro {name} ({cell}) of {layout} has no power in {level.power_read}")
        else:
            table.append(("cell", name, cell, mean))
    cells = sum(watts for kind, _, _, watts in table if kind == "cell")
    print(f"  {level.name}: {layout} at the power of {level.power_read}, "
          f"{100.0 * matched / cells:.1f}% of the cell power by name, the rest at {mean * 1e9:.1f} nW a cell")
    return table


def liberty_units(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    try:
        with opener(need_file(path), "rt") as source:
            for line in source:
                match = re.match(r"\s*(\w+)\s*(:\s*([^;]+)|(\([^)]*\)))\s*;", line)
                if match and match.group(1) in LIBERTY_UNITS and match.group(1) not in found:
                    found[match.group(1)] = line.strip()
                if len(found) == len(LIBERTY_UNITS):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = [unit for unit in LIBERTY_UNITS if unit not in found]
    if missing:
        fail(f"{path} does not state {', '.join(missing)}")
    supply = number(re.search(r":\s*([^;]+);", found["nom_voltage"]).group(1), f"nom_voltage of {path}")
    return found, supply


# cells at their power from the run, macros at their stated draw
def stated_powers(level, stated_mw, partitions):
    table = []
    for name, cell, watts in level.power_rows:
        if cell in partitions:
            table.append(("partition", name, cell, partitions[cell]))
        elif cell in stated_mw:
            table.append(("macro", name, cell, stated_mw[cell] / 1000.0))
        else:
            table.append(("cell", name, cell, watts))
    return table


# the sign-off command's model: Liberty power, and power.macro_mw on top of a macro's
def signoff_powers(level, macros, partitions):
    table = []
    for name, cell, watts in level.power_rows:
        if cell in partitions:
            table.append(("partition", name, cell, partitions[cell]))
        elif cell in macros or cell in level.figures:
            figure = number(level.figures.get(cell, 0.0), f"power.macro_mw.{cell}")
            table.append(("macro", name, cell, watts + figure / 1000.0))
        else:
            table.append(("cell", name, cell, watts))
    return table


def analyze(arguments, level, table, scale, supply, units, lefs, out):
    os.makedirs(out, exist_ok=True)
    power_file = os.path.join(out, "power.tsv")
    with open(power_file, "w") as listing:
        for kind, name, cell, watts in table:
            listing.write(f"{kind}\t{name}\t{cell}\t{watts * scale:.9e}\n")
    units_lib = os.path.join(out, "units.lib")
    with open(units_lib, "w") as liberty:
        liberty.write("library (units) {\n  delay_model : table_lookup;\n")
        for line in units.values():
            liberty.write(f"  {line}\n")
        liberty.write("}\n")

    environment = dict(os.environ, IR_LEVEL=level.block, IR_OUT=os.path.abspath(out),
                       IR_LEFS=" ".join(lefs), IR_DEF=level.layout, IR_UNITS_LIB=units_lib,
                       IR_RC=arguments.rc, IR_SETUP=os.path.join(arguments.flow, level.block, "setup.tcl"),
                       IR_POWER=power_file, IR_SUPPLY_V=repr(supply), IR_NETS=" ".join(RAILS),
                       IR_SCALE=" ".join(arguments.scale_layer))
    for rail in RAILS:
        points = level.sources.get(rail)
        if points is None:
            environment[f"IR_SOURCES_{rail}"] = ""
            continue
        sources_file = os.path.join(out, f"{rail}.sources")
        with open(sources_file, "w") as listing:
            for point in points:
                if not (isinstance(point, list) and len(point) == 3):
                    fail(f"{level.config_path}: cannot read the source {point!r} of {rail}")
                listing.write(f"{point[0]} {point[1]} {point[2]}\n")
        environment[f"IR_SOURCES_{rail}"] = os.path.abspath(sources_file)

    log_path = os.path.join(out, "grid.log")
    command = shlex.split(arguments.openroad) + [arguments.tcl]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        text = log.read()
    failure = re.search(r"^FAIL .*$", text, re.MULTILINE)
    if failure:
        fail(f"{failure.group(0)[5:]} (see {log_path})")
    if status != 0 or not re.search(r"^FINISHED$", text, re.MULTILINE):
        fail(f"the grid analysis of {level.name} did not finish (exit {status}, see {log_path})")

    expected = scale * sum(watts for _, _, _, watts in table)
    given = re.search(r"^POWER (\S+)$", text, re.MULTILINE)
    if not given or abs(number(given.group(1), "the power set") - expected) > 1e-6 * expected:
        fail(f"the grid analysis of {level.name} took another power than the {expected * 1e3:.3f} mW listed (see {log_path})")

    drops = {}
    for rail in RAILS:
        section = re.search(rf"^RAIL {rail} .*?^DONE {rail}$", text, re.MULTILINE | re.DOTALL)
        if not section:
            fail(f"no analysis of {rail} in {log_path}")
        report = {}
        for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
            match = re.search(rf"^{key}\s*:\s*(\S+)\s+\S+$", section.group(0), re.MULTILINE)
            if not match:
                fail(f"no '{key}' for {rail} in {log_path}")
            report[key] = number(match.group(1), f"{key} of {rail}")
        # the report rounds to three digits
        volts = supply if rail == "VDD" else 0.0
        if abs(report["Supply voltage"] - volts) > 0.006 * supply:
            fail(f"{rail} was analyzed at {report['Supply voltage']:g} V, not {volts:g} V (see {log_path})")
        if abs(report["Total power"] - expected) > 0.006 * expected:
            fail(f"{rail} drew {report['Total power'] * 1e3:.3g} mW in the analysis, not {expected * 1e3:.3f} mW (see {log_path})")
        drops[rail] = worst_point(os.path.join(out, f"{rail}.voltage.csv"), rail, supply, report["Worstcase IR drop"])
    return expected, drops


def worst_point(path, rail, supply, reported):
    worst = None
    try:
        with open(need_file(path), newline="") as source:
            reader = csv.DictReader(source)
            for row in reader:
                volts = number(row.get("Voltage"), f"a voltage in {path}")
                drop = supply - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
    except (OSError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    if worst is None:
        fail(f"{path} holds no voltage")
    # a grid node may sit below every cell pin, and then the report's three digits count
    drop = reported if reported > 1.005 * worst[0] else worst[0]
    return {"volts": drop, "pct": 100.0 * drop / supply, "at": f"{worst[1]} ({worst[2]}, {worst[3]})"}


def signoff_drops(level):
    check = level.report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level.report_path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not value:
            fail(f"{level.report_path}: cannot read the drop of {match.group(1)} from {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            fail(f"{level.report_path} gives no drop for {rail}")
    return drops


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off configuration")
    parser.add_argument("--partition", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--signoff-dir", required=True, help="where the whole sign-off runs keep their results")
    parser.add_argument("--power-report", nargs=2, action="append", default=[], metavar=("LEVEL", "TSV"),
                        help="read this instance power report for a level instead of its run's")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files of the kit")
    parser.add_argument("--liberty", required=True, help="a typical-corner cell Liberty file, for units and supply")
    parser.add_argument("--rc", required=True, help="the platform's wire and via resistances")
    parser.add_argument("--flow", required=True, help="folder of the levels' layout settings")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--limit-pct", type=float)
    parser.add_argument("--grade", required=True, help="the speed grade of both configurations")
    parser.add_argument("--signoff-model", action="store_true",
                        help="take Liberty power plus power.macro_mw, and compare with the runs' own ir figures")
    parser.add_argument("--agree-pct", type=float, default=5.0)
    parser.add_argument("--scale-layer", nargs="+", default=[], metavar="LAYER=FACTOR",
                        help="scale these layers' resistance, to find where a drop lies")
    parser.add_argument("--estimate", nargs=2, metavar=("LEVEL", "DEF"),
                        help="judge an earlier layout of a level at its last run's power under the sign-off model,"
                        " against its share of the drop unless --limit-pct is given")
    arguments = parser.parse_args()
    label = f"ir stated {arguments.grade}"

    if arguments.scale_layer and not arguments.estimate:
        fail("layers are scaled only in an estimate")
    for path in arguments.lef + [arguments.rc, arguments.tcl]:
        need_file(path)
    units, supply = liberty_units(arguments.liberty)
    overrides = dict(arguments.power_report)
    if not arguments.signoff_model and not arguments.estimate and arguments.limit_pct is None:
        fail("no limit given")

    partition = Level(arguments.partition, arguments.signoff_dir)
    top = Level(arguments.top, arguments.signoff_dir)
    hardened = [macro for macro in top.macros if "report" in macro]
    if [macro.get("name") for macro in hardened] != [partition.block]:
        fail(f"{arguments.top} hardens {[macro.get('name') for macro in hardened]}, expected {partition.block} alone")
    if "lef" not in hardened[0]:
        fail(f"{arguments.top} gives no LEF for {partition.block}")
    if os.path.normpath(hardened[0]["report"]) != os.path.normpath(partition.report_path):
        fail(f"{arguments.top} takes {partition.block} from {hardened[0]['report']}, not {partition.report_path}")

    # the stated draws of the grade, each macro from the limits of the level that holds it
    stated_mw = dict(partition.stated_mw)
    for cell, mw in top.stated_mw.items():
        if stated_mw.get(cell, mw) != mw:
            fail(f"{top.limits_path} and {partition.limits_path} state different draws for {cell}")
        stated_mw[cell] = mw
    undrawn = sorted({macro.get("name") for macro in partition.macros + top.macros} - {partition.block} - set(stated_mw))
    if undrawn:
        fail(f"no stated draw for {', '.join(undrawn)} in {top.limits_path} or {partition.limits_path}")
    print("  stated draws: " + ", ".join(f"{cell} {mw:g} mW" for cell, mw in sorted(stated_mw.items()))
          + f"; shares {top.block} {top.share_pct:g}%, {partition.block} {partition.share_pct:g}%"
          + f" ({top.limits_path}, {partition.limits_path})")

    # a level is named by its block or by its configuration
    def find(name):
        for level in (partition, top):
            if name in (level.name, level.block):
                return level
        fail(f"no level is named {name}")

    estimated = find(arguments.estimate[0]) if arguments.estimate else None
    chosen = {find(name): path for name, path in overrides.items()}
    for level in (partition, top):
        level.read_power(chosen.get(level))
        level.check_run(same_layout=level is not estimated)

    if arguments.estimate:
        level = estimated
        layout = arguments.estimate[1]
        limit = level.share_pct if arguments.limit_pct is None else arguments.limit_pct
        partitions = {}
        if level is top:
            own = partition.report.get("figures", {}).get("power_mw")
            partitions[partition.block] = number(top.figures.get(partition.block, own), "the partition's power") / 1000.0
        table = estimate_powers(level, need_file(layout), stated_mw, partitions)
        level.layout = layout
        level_lefs = arguments.lef + [need_file(macro["lef"]) for macro in level.macros if "lef" in macro]
        total, drops = analyze(arguments, level, table, 1.0, supply, units, level_lefs, os.path.join(arguments.out, level.name))
        problems = []
        for rail in RAILS:
            drop = drops[rail]
            print(f"    {rail}: {drop['pct']:.3f}% ({drop['volts'] * 1e3:.2f} mV of {supply:g} V) at {drop['at']}, {total * 1e3:.2f} mW")
            if drop["pct"] > limit:
                problems.append(f"{rail} {drop['pct']:.3f}%")
        if arguments.scale_layer:
            print(f"NOTE ir estimate {arguments.grade}: with {' '.join(arguments.scale_layer)}, so no verdict")
            return
        if problems:
            fail(f"estimate of {layout} under the sign-off model over {limit:g}%: {', '.join(problems)}")
        print(f"PASS ir estimate {arguments.grade}: {layout} within {limit:g}% on both rails under the sign-off model")
        return

    # the partition, seen from the top: its cells' power from its own run and its macros
    if arguments.signoff_model:
        own = partition.report.get("figures", {}).get("power_mw")
        if isinstance(own, dict):
            own = own.get("value")
        if partition.block in top.figures:
            own = top.figures[partition.block]
        partition_w = number(own, f"power_mw of {partition.report_path}") / 1000.0
        tables = {partition.name: signoff_powers(partition, stated_mw, {})}
        tables[top.name] = signoff_powers(top, stated_mw, {partition.block: partition_w})
        scale = 1.0
    else:
        tables = {partition.name: stated_powers(partition, stated_mw, {})}
        partition_w = sum(watts for _, _, _, watts in tables[partition.name])
        tables[top.name] = stated_powers(top, stated_mw, {partition.block: partition_w})
        scale = arguments.scale

    lefs = arguments.lef
    results = {}
    for level in (partition, top):
        level_lefs = lefs + [need_file(macro["lef"]) for macro in level.macros if "lef" in macro]
        table = tables[level.name]
        total, drops = analyze(arguments, level, table, scale, supply, units, level_lefs,
                               os.path.join(arguments.out, level.name))
        results[level.name] = drops
        cells = scale * sum(watts for kind, _, _, watts in table if kind == "cell")
        macros = scale * sum(watts for kind, _, _, watts in table if kind == "macro")
        parts = scale * sum(watts for kind, _, _, watts in table if kind == "partition")
        print(f"  {level.name}: {total * 1e3:.2f} mW at {scale:g} times full load "
              f"(cells {cells * 1e3:.2f}, macros {macros * 1e3:.2f}, partitions {parts * 1e3:.2f}) "
              f"from {level.power_read}")
        for rail in RAILS:
            drop = drops[rail]
            print(f"    {rail}: {drop['pct']:.3f}% ({drop['volts'] * 1e3:.2f} mV of {supply:g} V) at {drop['at']}")

    problems = []
    if arguments.signoff_model:
        # the same power as the sign-off command must give its drop
        for level in (partition, top):
            theirs = signoff_drops(level)
            for rail in RAILS:
                ours = results[level.name][rail]["pct"]
                apart = 100.0 * abs(ours - theirs[rail]) / theirs[rail]
                print(f"  {level.name} {rail}: {ours:.4f}% here, {theirs[rail]:.4f}% in {level.report_path} ({apart:.1f}% apart)")
                if apart > arguments.agree_pct:
                    problems.append(f"{level.name} {rail} {apart:.1f}% apart")
        if problems:
            fail(f"the drop with the sign-off model's power differs from the runs' own by more than {arguments.agree_pct:g}%: {', '.join(problems)}")
        print(f"PASS ir stated calibration {arguments.grade}: both levels within {arguments.agree_pct:g}% of the runs' own drop")
        return

    # the shares hold at the workload's full load, so the drop at the scaled load is held
    # to the share scaled alike
    for level in (top, partition):
        scaled_share = level.share_pct * scale
        for rail in RAILS:
            if results[level.name][rail]["pct"] > scaled_share:
                problems.append(f"{level.name} {rail} {results[level.name][rail]['pct']:.3f}% over its share of "
                                f"{level.share_pct:g}% at full load ({scaled_share:g}% at {scale:g} times)")
    worst = 0.0
    for rail in RAILS:
        total = sum(results[name][rail]["pct"] for name in results)
        worst = max(worst, total)
        print(f"  {rail}: " + " + ".join(f"{name} {results[name][rail]['pct']:.3f}%" for name in results) + f" = {total:.3f}%")
        if arguments.limit_pct is not None and total > arguments.limit_pct:
            problems.append(f"summed drop over {arguments.limit_pct:g}% on {rail} ({total:.3f}%)")
    if problems:
        fail(f"at {scale:g} times full load with the stated macro draws: {'; '.join(problems)}")
    print(f"PASS {label}: worst rail {worst:.3f}% summed at {scale:g} times full load with the stated macro draws, "
          f"limit {arguments.limit_pct:g}%")


if __name__ == "__main__":
    main()
