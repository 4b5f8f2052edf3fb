#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity_pins  # noqa: E402
import netlist  # noqa: E402
import power_ratio  # noqa: E402

label = "gate enables"
REGISTER_CELLS = re.compile(r"^(ASYNC_)?S?DFF|^D[HL]L")
TRAILING_INDEX = re.compile(r"((?:\[\d+\])+)$")
INNER_INDEX = re.compile(r"\[\d+\]")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    # synthesis appends the register's kind after a dollar sign
    name = plain(name).split("$", 1)[0]
    match = TRAILING_INDEX.search(name)
    if match:
        return name[:match.start()], match.group(1)
    return name, ""


def compact(indices):
    """Bit lists such as [0][3], [0][2], [0][1] as [0][3:1]."""
    groups = collections.defaultdict(list)
    for index in indices:
        parts = re.findall(r"\[(\d+)\]", index)
        if not parts:
            groups[""].append(None)
            continue
        groups["".join(f"[{part}]" for part in parts[:-1])].append(int(parts[-1]))
    text = []
    for prefix in sorted(groups, key=natural):
        numbers = sorted(number for number in groups[prefix] if number is not None)
        if not numbers:
            text.append(prefix)
            continue
        runs = []
        first = last = numbers[0]
        for number in numbers[1:]:
            if number == last + 1:
                last = number
                continue
            runs.append((first, last))
            first = last = number
        runs.append((first, last))
        text.extend(f"{prefix}[{high}:{low}]" if high != low else f"{prefix}[{low}]" for low, high in reversed(runs))
    return ",".join(text)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Nets:
    """Nets of one module joined through its assigns."""

    def __init__(self, module):
        self.parent = {}
        for target, source in module.assigns:
            self.join(plain(target), plain(source))
        self.members = collections.defaultdict(list)
        for net in list(self.parent):
            self.members[self.find(net)].append(net)

    def find(self, net):
        self.parent.setdefault(net, net)
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def names(self, net):
        root = self.find(net)
        return sorted(set([net] + self.members.get(root, [root])), key=lambda name: (name != net, name))


class Gate:
    def __init__(self, module, instance, kind):
        self.module = module
        self.name = plain(instance.name)
        self.cell = instance.cell
        self.kind = kind
        self.pins = {}
        self.registers = []
        self.others = []
        self.children = []
        self.parent = None
        self.activity = {}


def single(instance, pin, module_name):
    bits = instance.pins.get(pin)
    if bits is None or len(bits) != 1:
        fail(f"{module_name}: {plain(instance.name)} has no single net on {pin}")
    return plain(bits[0])


def find_gates(module, gate_cells, wrapper_instance):
    nets = Nets(module)
    gates = []
    for instance in module.instances.values():
        if not gate_cells.search(instance.cell):
            continue
        kind = "rtl" if plain(instance.name).split(".")[-1] == wrapper_instance else "inferred"
        gate = Gate(module.name, instance, kind)
        for pin in ("CLK", "ENA", "GCLK"):
            gate.pins[pin] = single(instance, pin, module.name)
        gates.append(gate)
    by_clock = {nets.find(gate.pins["GCLK"]): gate for gate in gates}
    if len(by_clock) != len(gates):
        fail(f"{module.name}: two clock gates drive one net")

    # loads of each gated clock, through no other cell
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            for bit in bits:
                gate = by_clock.get(nets.find(plain(bit)))
                if gate is None or instance.cell == gate.cell and plain(instance.name) == gate.name:
                    continue
                if gate_cells.search(instance.cell) and pin == "CLK":
                    gate.children.append(plain(instance.name))
                elif REGISTER_CELLS.search(instance.cell) and pin == "CLK":
                    gate.registers.append(plain(instance.name))
                else:
                    gate.others.append(f"{plain(instance.name)}/{pin}")
    for gate in gates:
        gate.others.extend(f"port {net}" for net in nets.names(gate.pins["GCLK"]) if net in module.directions)
        parent = by_clock.get(nets.find(gate.pins["CLK"]))
        gate.parent = parent.name if parent else None
    return gates, nets


def copies(top, modules, design):
    """Every module under the top with the activity scopes of its copies."""
    found = collections.defaultdict(list)

    def walk(module, scope, path):
        found[module.name].append((path, scope))
        for instance in module.instances.values():
            if instance.cell in modules:
                child = plain(instance.name)
                walk(modules[instance.cell], activity_pins.find(scope, [child]), f"{path}/{child}" if path else child)

    walk(modules[top], design, "")
    return found


def read_record(values, where, duration):
    fields = {}
    for item in values:
        if not isinstance(item, list) or len(item) != 2 or not item[1].isdigit():
            fail(f"cannot read the activity of {where}: {activity_pins.render(values)}")
        fields[item[0]] = int(item[1])
    if "T0" not in fields or "T1" not in fields or "TC" not in fields:
        fail(f"the activity of {where} lacks T0, T1 or TC")
    fields.setdefault("TX", 0)
    total = fields["T0"] + fields["T1"] + fields["TX"]
    if total != duration:
        fail(f"the activity of {where} spans {total} ps, the file {duration} ps")
    fields["duration"] = total
    return fields


def net_activity(nets, recorded, net, where, duration):
    if net in ("1'b0", "1'b1"):
        level = int(net[-1])
        return {"T0": duration * (1 - level), "T1": duration * level, "TX": 0, "TC": 0, "duration": duration, "tied": True}
    if net.startswith("1'b"):
        fail(f"{where} is tied to {net}")
    for name in nets.names(net):
        if name in ("1'b0", "1'b1"):
            return net_activity(nets, recorded, name, where, duration)
        if name in recorded:
            return read_record(recorded[name], f"{where} (net {name})", duration)
    fail(f"no activity of {where} (net {net}) in the activity file")


def analyse(arguments):
    for path in [arguments.activity] + arguments.netlist:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, ValueError) as error:
        fail(f"cannot read the netlists: {error}")
    for name in [arguments.top] + arguments.block:
        if name not in modules:
            fail(f"no module {name} in the netlists")

    with open(arguments.activity) as source:
        tree = activity_pins.parse(source.read())
    if len(tree) != 1 or not isinstance(tree[0], list) or tree[0][:1] != ["SAIFILE"]:
        fail(f"{arguments.activity} is not a SAIF file")
    root = tree[0]
    durations = [item for item in root if isinstance(item, list) and item[:1] == ["DURATION"]]
    if len(durations) != 1 or len(durations[0]) != 2 or not durations[0][1].isdigit():
        fail(f"{arguments.activity} has no duration")
    duration = int(durations[0][1])
    if duration <= 0:
        fail(f"{arguments.activity} spans no time")
    scale = [item for item in root if isinstance(item, list) and item[:1] == ["TIMESCALE"]]
    if not scale or "".join(scale[0][1:]).replace(" ", "") != "1ps":
        fail(f"{arguments.activity} is not in ps")
    design = activity_pins.find(root, arguments.scope.split("/"))

    gate_cells = re.compile(arguments.gate_cells)
    scopes = copies(arguments.top, modules, design)
    for name in arguments.block:
        if name not in scopes:
            fail(f"{arguments.top} has no copy of {name}")
    gates = []
    for name in sorted(scopes, key=lambda module: (module != arguments.top, module)):
        module_gates, nets = find_gates(modules[name], gate_cells, arguments.wrapper_instance)
        by_name = {gate.name: gate for gate in module_gates}
        for path, scope in scopes[name]:
            recorded = activity_pins.nets_of(scope)
            clock_ports = {}
            where = path or arguments.top
            for gate in module_gates:
                record = {}
                for pin in ("ENA", "CLK", "GCLK"):
                    record[pin] = net_activity(nets, recorded, gate.pins[pin], f"{where}: {gate.name}/{pin}", duration)
                top_gate = gate
                while top_gate.parent:
                    top_gate = by_name[top_gate.parent]
                clock = top_gate.pins["CLK"]
                if clock not in clock_ports:
                    clock_ports[clock] = net_activity(nets, recorded, clock, f"{where}: clock {clock}", duration)
                if clock_ports[clock]["TC"] == 0:
                    fail(f"{where}: the clock {clock} does not toggle in the window")
                record["root"] = clock_ports[clock]
                gate.activity[path] = record
        gates.extend(module_gates)
    if not gates:
        fail("no clock gates in the netlists")
    for gate in gates:
        if not gate.registers and not gate.children:
            fail(f"{gate.module}: {gate.name} drives no register or gate")
    return gates, scopes, duration


def low_fraction(record):
    return record["ENA"]["T0"] / record["ENA"]["duration"]


def cut_fraction(record):
    # clock edges that the gate removes beyond its own clock's, as a share of the root clock's
    return (record["CLK"]["TC"] - record["GCLK"]["TC"]) / record["root"]["TC"]


def bases_of(gate):
    return sorted(set(register_base(register)[0] for register in gate.registers), key=natural)


def name_banks(gates):
    """Inferred gates that share a register name form one bank; a gate of the RTL is a bank of its own."""
    parent = {}

    def find(base):
        parent.setdefault(base, base)
        while parent[base] != base:
            parent[base] = parent[parent[base]]
            base = parent[base]
        return base

    for gate in gates:
        if gate.kind == "inferred":
            bases = [(gate.module, base) for base in bases_of(gate)]
            for base in bases:
                parent[find(base)] = find(bases[0])
    members = collections.defaultdict(set)
    for key in list(parent):
        members[find(key)].add(key[1])
    for gate in gates:
        bases = bases_of(gate)
        if gate.kind == "inferred" and bases:
            gate.bank = " + ".join(sorted(members[find((gate.module, bases[0]))], key=natural))
        elif len(bases) == 1:
            gate.bank = bases[0]
        elif bases:
            gate.bank = f"({gate.name}: {len(bases)} registers)"
        else:
            gate.bank = f"({gate.name}: gates only)"


def pattern_name(base):
    return INNER_INDEX.sub("[*]", base)


def percent(value):
    return f"{100.0 * value:5.1f}"


def write_gates(path, gates, scopes):
    lines = []
    for gate in sorted(gates, key=lambda gate: (gate.module, gate.kind, natural(gate.bank), natural(gate.name))):
        registers = collections.defaultdict(list)
        for register in gate.registers:
            base, index = register_base(register)
            registers[base].append(index)
        paths = [path for path, _ in scopes[gate.module]]
        lows = [low_fraction(gate.activity[copy]) for copy in paths]
        lines.append(f"{gate.module} {gate.kind} {gate.name} ({gate.cell})")
        lines.append(f"  clock {gate.pins['CLK']}{' from ' + gate.parent if gate.parent else ''}, enable {gate.pins['ENA']}")
        lines.append(f"  bank {gate.bank}, {len(gate.registers)} registers: "
                     + "; ".join(f"{base}{compact(registers[base])}" for base in sorted(registers, key=natural)))
        if gate.children:
            lines.append(f"  gates behind it: {', '.join(sorted(gate.children, key=natural))}")
        if gate.others:
            lines.append(f"  other loads: {', '.join(sorted(gate.others, key=natural))}")
        for copy, low in zip(paths, lows):
            record = gate.activity[copy]
            tied = " (tied)" if record["ENA"].get("tied") else ""
            unknown = f", TX {record['ENA']['TX']} ps" if record["ENA"]["TX"] else ""
            lines.append(f"  {copy or gate.module}: enable low {percent(low)}%{tied}{unknown}, "
                         f"clock edges cut {percent(cut_fraction(record))}%, own clock runs {percent(clock_share(record))}%")
        if len(paths) > 1:
            lines.append(f"  copies: enable low min {percent(min(lows))}% max {percent(max(lows))}%")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def clock_share(record):
    return record["CLK"]["TC"] / record["root"]["TC"]


def bank_rows(gates, scopes, flop_fj, gate_fj, frequency_ghz):
    # fJ a cycle times GHz gives uW
    scale = frequency_ghz * 1e-3
    rows = {}
    for gate in gates:
        key = (gate.module, gate.kind, gate.bank)
        row = rows.setdefault(key, {"level": gate.module, "kind": gate.kind, "bank": gate.bank, "bits": 0, "gates": 0,
                                    "weighted_low": 0.0, "weighted_cut": 0.0, "lows": [], "tx": 0, "saving": 0.0,
                                    "net": 0.0, "copies": len(scopes[gate.module]), "bases": set()})
        bits = len(gate.registers)
        row["bits"] += bits
        row["gates"] += 1
        row["bases"].update(bases_of(gate))
        for copy, _ in scopes[gate.module]:
            record = gate.activity[copy]
            low = low_fraction(record)
            row["lows"].append(low)
            row["weighted_low"] += low * bits
            row["weighted_cut"] += cut_fraction(record) * bits
            row["tx"] += record["ENA"]["TX"]
            row["saving"] += (bits * low * flop_fj - gate_fj) * scale
            row["net"] += (bits * cut_fraction(record) * flop_fj - gate_fj * clock_share(record)) * scale
    for row in rows.values():
        weight = row["bits"] * row["copies"]
        row["low"] = row["weighted_low"] / weight if weight else 0.0
        row["cut"] = row["weighted_cut"] / weight if weight else 0.0
    return sorted(rows.values(), key=lambda row: (row["level"], natural(row["bank"]), row["kind"]))


def format_rows(rows, heading_name):
    width = max([len(heading_name)] + [len(row["bank"]) for row in rows]) + 2
    lines = [f"{'level':<9}{'kind':<9}{heading_name:<{width}}{'bits':>5}{'gates':>6}{'low %':>7}{'min %':>7}{'max %':>7}"
             f"{'mW':>9}{'cut %':>7}{'mW cut':>9}  TX ps"]
    for row in rows:
        lines.append(f"{row['level']:<9}{row['kind']:<9}{row['bank']:<{width}}{row['bits']:>5}{row['gates']:>6}"
                     f"{percent(row['low']):>7}{percent(min(row['lows'])):>7}{percent(max(row['lows'])):>7}"
                     f"{row['saving']:9.4f}{percent(row['cut']):>7}{row['net']:9.4f}  {row['tx'] or ''}")
    return lines


def by_pattern(rows):
    groups = {}
    for row in rows:
        key = (row["level"], row["kind"], pattern_name(row["bank"]))
        group = groups.setdefault(key, {"level": row["level"], "kind": row["kind"], "bank": key[2], "bits": 0, "gates": 0,
                                        "weighted_low": 0.0, "weighted_cut": 0.0, "lows": [], "tx": 0, "saving": 0.0,
                                        "net": 0.0, "copies": row["copies"]})
        for field in ("bits", "gates", "weighted_low", "weighted_cut", "tx", "saving", "net"):
            group[field] += row[field]
        group["lows"].extend(row["lows"])
    for group in groups.values():
        weight = group["bits"] * group["copies"]
        group["low"] = group["weighted_low"] / weight if weight else 0.0
        group["cut"] = group["weighted_cut"] / weight if weight else 0.0
    return sorted(groups.values(), key=lambda row: (row["level"], natural(row["bank"]), row["kind"]))


def write_table(path, rows, title, copies):
    lines = [title, ""] + format_rows(rows, "bank")
    lines += ["", "the same with generate indices as [*]", ""] + format_rows(by_pattern(rows), "banks")
    lines.append("")
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0, 0])
    for row in rows:
        total = totals[(row["level"], row["kind"])]
        total[0] += row["saving"]
        total[1] += row["net"]
        total[2] += row["bits"]
        total[3] += row["gates"]
    for (level, kind), (saving, net, bits, count) in sorted(totals.items()):
        lines.append(f"sum {level} {kind} ({count} gates, {bits} bits, {copies[level]} copies): "
                     f"{saving:.4f} mW, {net:.4f} mW by clock edges cut")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as target:
        target.write(text)
    return text


def write_except(path, rows, level, minimum_low, command):
    inferred = [row for row in rows if row["level"] == level and row["kind"] == "inferred"]
    chosen = [row for row in inferred if row["low"] < minimum_low or row["saving"] <= 0]
    excluded = {base: row for row in chosen for base in row["bases"]}
    patterns = collections.defaultdict(set)
    for row in inferred:
        for base in row["bases"]:
            patterns[pattern_name(base)].add(base)

    # one pattern where every bank that it names goes, else each bank by name
    lines = []
    written = set()
    for base in sorted(excluded, key=natural):
        pattern = pattern_name(base)
        if pattern != base and patterns[pattern] <= set(excluded):
            if pattern in written:
                continue
            written.add(pattern)
            members = [excluded[member] for member in patterns[pattern]]
            lows = [row["low"] for row in members]
            lines.append(f"{pattern}  # {len(members)} banks, low {percent(min(lows)).strip()} to {percent(max(lows)).strip()}%, "
                         f"{sum(row['saving'] for row in members):.4f} mW")
        else:
            row = excluded[base]
            lines.append(f"{base}  # low {percent(row['low']).strip()}%, {row['saving']:.4f} mW, bank {row['bank']}")
    with open(path, "w") as target:
        target.write(f"# generated by {command}\n")
        target.write(f"# banks whose enable is low in under {100 * minimum_low:g}% of the full-load window, or whose estimate saves nothing\n")
        target.write("".join(f"{line}\n" for line in lines))
    return len(lines)


def record(arguments):
    """The power check's runs: the RTL gives the window, the netlist records its activity."""
    missing = [option for option in ("rtl", "gates", "rtl_sim", "gate_sim", "period_ns") if not getattr(arguments, option)]
    if missing:
        fail("without --activity the run needs --" + ", --".join(option.replace("_", "-") for option in missing))
    if arguments.scope.split("/") != power_ratio.DESIGN_SCOPE:
        fail(f"the run records the scope {'/'.join(power_ratio.DESIGN_SCOPE)}, not {arguments.scope}")
    arguments.rtl_files = os.path.join(arguments.out, "rtl.f")
    arguments.gate_files = os.path.join(arguments.out, "gates.f")
    power_ratio.label = label
    power_ratio.write_list(arguments.rtl_files, arguments.rtl)
    power_ratio.write_list(arguments.gate_files, arguments.gates)
    _, start, end, activity, window = power_ratio.simulate(arguments, arguments.test)
    print(f"{arguments.test}: window {start:.3f} to {end:.3f} ns, {window}")
    arguments.activity = activity


def analysis_command(arguments):
    words = ["scripts/gate_enables.py", "--top", arguments.top]
    for name in arguments.block:
        words += ["--block", name]
    for path in arguments.netlist:
        words += ["--netlist", path]
    words += ["--activity", arguments.activity, "--out", arguments.out]
    if arguments.scope != "power_harness/bench/dut":
        words += ["--scope", arguments.scope]
    words += ["--except-low", f"{arguments.except_low:g}"]
    for level, path in arguments.except_list:
        words += ["--except-list", level, path]
    return " ".join(words)


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gated netlists, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, help="a hardened level under the top")
    parser.add_argument("--activity", help="nets SAIF of the full-load window, else the run below records it")
    parser.add_argument("--rtl", nargs="+", help="RTL, models, bench and harness")
    parser.add_argument("--gates", nargs="+", help="netlists, cell and macro models, bench and harness")
    parser.add_argument("--rtl-sim", help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--gate-sim", help="command with {files}, {top}, {plusargs}, {activity}, {scope} and {start_ps}")
    parser.add_argument("--period-ns", help="clk period of the testbench")
    parser.add_argument("--test", default="workload", help="the testbench's full-load run")
    parser.add_argument("--scope", default="power_harness/bench/dut", help="the design's scope, with / between levels")
    parser.add_argument("--gate-cells", default=r"^ICG", help="pattern of the clock gate cells")
    parser.add_argument("--wrapper-instance", default="u_icg", help="the gate's name inside the RTL's gate wrapper")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--frequency-ghz", type=float, default=1.4)
    parser.add_argument("--flop-fj", type=float, default=1.0, help="clock energy of a register a cycle")
    parser.add_argument("--gate-fj", type=float, default=2.5, help="energy of a gate a cycle, open or closed")
    parser.add_argument("--except-low", type=float, default=0.25, help="banks under this low fraction keep their multiplexers")
    parser.add_argument("--except-list", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"))
    arguments = parser.parse_args()
    if arguments.title:
        label = f"gate enables {arguments.title}"

    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.activity:
        record(arguments)
    gates, scopes, duration = analyse(arguments)
    name_banks(gates)
    write_gates(os.path.join(arguments.out, "gates.txt"), gates, scopes)
    rows = bank_rows(gates, scopes, arguments.flop_fj, arguments.gate_fj, arguments.frequency_ghz)
    title = (f"{arguments.title + ': ' if arguments.title else ''}clock gate banks over {duration / 1000:.1f} ns of full load, "
             f"saving at {arguments.frequency_ghz:g} GHz with {arguments.flop_fj:g} fJ a register and {arguments.gate_fj:g} fJ a gate, "
             f"bits and gates a copy, mW of all copies")
    text = write_table(os.path.join(arguments.out, "banks.txt"), rows, title,
                       {level: len(copies) for level, copies in scopes.items()})
    command = analysis_command(arguments)
    for level, path in arguments.except_list:
        if level not in scopes:
            fail(f"no level {level} in the netlists")
        count = write_except(path, rows, level, arguments.except_low, command)
        print(f"{level}: {count} lines in {path}")
    print(text, end="")
    counts = collections.Counter((gate.module, gate.kind) for gate in gates)
    print(f"PASS {label}: " + ", ".join(f"{count} {kind} gates in {module}" for (module, kind), count in sorted(counts.items())))


if __name__ == "__main__":
    main()
