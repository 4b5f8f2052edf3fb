#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

label = "power units"

# units by the names that synthesis keeps, first match wins
PARTITION_UNITS = [
    ("forwarding", r"g_lane\[\d+\]\.u_lane\.(last_word|forward_select)"),
    ("lanes", r"g_lane\[\d+\]\."),
    ("reduction", r"u_reduce\.|count_data|cnt_"),
    ("ingest", r"beat_|pg_ready|page_active|length_error"),
    ("partition BIST", r"u_bist\.|bist_"),
    ("spares", r"spare_"),
    ("partition control", r""),
]
TOP_UNITS = [
    ("stages", r"u_builder\.g_stage\["),
    ("presence", r"u_builder\.u_presence\."),
    ("sort", r"u_builder\.u_sort\."),
    ("package-merge", r"u_builder\.u_pmerge\."),
    ("tANS", r"u_builder\.u_tans\."),
    ("canonical code", r"u_builder\.u_canon\."),
    ("table output", r"u_builder\.u_tblout\."),
    ("builder control", r"u_builder\."),
    ("BIST", r"u_bist\."),
    ("APB", r"u_apb\."),
    ("reset", r"u_reset\."),
    ("row bus", r"u_rowbus\."),
    ("spares", r"spare_"),
]

# ports of each level and the unit whose logic drives them
PARTITION_PORTS = [("reduction", r"cnt_"), ("ingest", r"pg_"), ("partition BIST", r"bist_")]
TOP_PORTS = [("row bus", r"row_"), ("table output", r"tbl_"), ("APB", r"apb_")]

# names that layout gives its own cells, which carry no unit
LAYOUT_NAMES = re.compile(r"^(_\d+_|hold|rebuffer|remap|input|output|wire|split|place|load_slew|max_length|fanout|clkbuf|clkload|delay|buffer|clone|gate|tie|net|ANTENNA|PHY_|TAP|FILLER)")

GROUPS = ("registers", "logic", "clock", "macro")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def unit_by_name(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


def output_pins(lefs):
    outputs = collections.defaultdict(set)
    for path in lefs:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def attribute(module, named, units, ports, outputs):
    """Units of a level's cells: named cells by their names, the rest by the nearest cell or port that they drive."""
    drivers = {}
    readers = collections.defaultdict(list)
    for instance in module.instances.values():
        name = instance.name.lstrip("\\")
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in outputs.get(instance.cell, ()):
                    drivers[bit] = name
                else:
                    readers[bit].append(name)
    aliases = collections.defaultdict(list)
    for target, source in module.assigns:
        aliases[target].append(source)

    unit = {}
    frontier = []
    for instance in module.instances.values():
        name = instance.name.lstrip("\\")
        if LAYOUT_NAMES.match(name):
            continue
        found = unit_by_name(name, units)
        if found:
            unit[name] = found
            frontier.append(name)
    for port, direction in module.directions.items():
        if direction != "output":
            continue
        found = unit_by_name(port, ports)
        if not found:
            continue
        for bit in module.bits(port):
            for net in [bit] + aliases.get(bit, []):
                driver = drivers.get(net)
                if driver and driver not in unit:
                    unit[driver] = found
                    frontier.append(driver)

    # backward from every cell with a unit through the cells that feed it
    inputs = collections.defaultdict(list)
    for instance in module.instances.values():
        name = instance.name.lstrip("\\")
        for pin, bits in instance.pins.items():
            if pin in outputs.get(instance.cell, ()):
                continue
            for bit in bits:
                inputs[name].append(bit)
                inputs[name].extend(aliases.get(bit, []))
    while frontier:
        following = []
        for name in frontier:
            for bit in inputs[name]:
                driver = drivers.get(bit)
                if driver and driver not in unit:
                    unit[driver] = unit[name]
                    following.append(driver)
        frontier = following
    return unit


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="command of the per-instance report, whose settings come from the environment")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="workload")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the final netlists, top first")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect-mw", type=float, help="the power check's standard-cell figure of the same run")
    arguments = parser.parse_args()
    label = f"power units {arguments.run}"

    os.makedirs(arguments.out, exist_ok=True)
    table_path = os.path.join(arguments.out, f"{arguments.run}.instances.tsv")
    log_path = os.path.join(arguments.out, f"{arguments.run}.units.log")
    if os.path.exists(table_path):
        os.remove(table_path)
    environment = dict(os.environ, POWER_RUN=arguments.run, POWER_ACTIVITY=arguments.activity,
                       POWER_UNITS_TSV=table_path, POWER_SCOPE="power_harness/bench/dut")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(arguments.power), stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log_path).read()
    verdict = re.findall(r"^FAIL .*$", text, re.MULTILINE)
    if status != 0 or verdict or not os.path.isfile(table_path):
        fail(verdict[0][5:] if verdict else f"the per-instance report failed (see {log_path})")
    reported = dict((group, float(value)) for group, value in re.findall(r"^GROUP (\S+) ([0-9.eE+-]+) mW", text, re.MULTILINE))
    if set(reported) != set(GROUPS):
        fail(f"the per-instance report gives the groups {sorted(reported)} (see {log_path})")

    try:
        modules = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        fail(str(error))
    for name in (arguments.top, arguments.block):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    outputs = output_pins(arguments.lef)
    top_unit = attribute(modules[arguments.top], None, TOP_UNITS, TOP_PORTS, outputs)
    block_unit = attribute(modules[arguments.block], None, PARTITION_UNITS, PARTITION_PORTS, outputs)

    power = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    enabled = collections.Counter()
    unplaced = collections.Counter()
    with open(table_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"cannot read the line {line.strip()!r} of {table_path}")
            name, cell, group = fields[:3]
            total = float(fields[6]) * 1e3
            if "/" in name:
                level, local = "partitions", name.split("/", 1)[1]
                unit = block_unit.get(local)
            else:
                level, local = "top", name
                unit = top_unit.get(local)
            if group == "clock":
                unit = "clock tree"
            elif group == "macro":
                unit = "macros"
            elif unit is None:
                unplaced[level] += 1
                unit = "not attributed"
            power[(level, unit)][group] += total
            if group == "registers":
                registers[(level, unit)] += 1
                if "$_DFFE_" in local or "$_SDFFCE_" in local or "$_SDFFE_" in local:
                    enabled[(level, unit)] += 1

    cells = sum(sum(power[key][group] for group in GROUPS if group != "macro") for key in power)
    summed = {group: sum(power[key][group] for key in power) for group in GROUPS}
    for group in GROUPS:
        if abs(summed[group] - reported[group]) > max(1e-6, 1e-5 * reported[group]):
            fail(f"{group}: the units add up to {summed[group]:.6f} mW, the report gives {reported[group]:.6f} mW")
    if arguments.expect_mw is not None and abs(cells - arguments.expect_mw) > 0.001:
        fail(f"the units add up to {cells:.3f} mW, the power check gives {arguments.expect_mw:.3f} mW")

    order = [("partitions", unit) for unit, _ in PARTITION_UNITS] + [("partitions", "clock tree"), ("partitions", "not attributed")]
    order += [("top", unit) for unit, _ in TOP_UNITS] + [("top", "clock tree"), ("top", "not attributed")]
    print(f"  {arguments.run}: standard-cell power by unit, mW (four partitions summed)")
    print(f"  {'level':<11}{'unit':<19}{'registers':>10}{'logic':>10}{'clock':>10}{'total':>10}{'share':>8}{'flops':>8}{'enabled':>9}")
    for key in order:
        if key not in power:
            continue
        row = power[key]
        total = row["registers"] + row["logic"] + row["clock"]
        print(f"  {key[0]:<11}{key[1]:<19}{row['registers']:10.3f}{row['logic']:10.3f}{row['clock']:10.3f}{total:10.3f}"
              f"{100.0 * total / cells:7.1f}%{registers[key]:8d}{enabled[key]:9d}")
    print(f"  {'all':<30}{summed['registers']:10.3f}{summed['logic']:10.3f}{summed['clock']:10.3f}{cells:10.3f}")
    if unplaced:
        print(f"  cells with no unit: " + ", ".join(f"{level} {count}" for level, count in sorted(unplaced.items())))
    print(f"PASS {label}: {cells:.3f} mW standard cells in {len(power)} rows, equal to the report's groups")


if __name__ == "__main__":
    main()
