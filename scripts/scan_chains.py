#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import spare_groups  # noqa: E402

PERIOD_NS = 10
MARKER = [1, 1, 1]


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def buffer_kind(cell):
    if cell.startswith(("BUF", "HB")):
        return 0
    # repair also drives nets with the kit's clock inverters, in pairs
    if cell.startswith(("INV", "CKINV")):
        return 1
    return None


class Design:

    def __init__(self, module, modules, block_chains, spares=frozenset()):
        self.loads = {}
        self.flops = set()
        self.spare_flops = set()
        self.block_chains = block_chains
        for instance in module.instances.values():
            definition = modules.get(instance.cell)
            if spare_groups.FLOP.match(instance.cell):
                (self.spare_flops if instance.name in spares else self.flops).add(instance.name)
            for pin, nets in instance.pins.items():
                if instance.cell in block_chains and definition is not None:
                    names = definition.bits(pin)
                else:
                    names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets))]
                for name, net in zip(names, nets):
                    self.loads.setdefault(net, []).append((instance, name))
        self.aliases = {}
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]

    def successors(self, net, parity, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        for target in self.aliases.get(net, []):
            found.extend(self.successors(target, parity, seen))
        if net.startswith("scan_out["):
            found.append(("port", int(net[9:-1]), parity))
        for instance, pin in self.loads.get(net, []):
            kind = buffer_kind(instance.cell)
            if instance.name in self.flops and pin == "SI":
                found.append(("flop", instance, parity))
            elif kind is not None and pin == "A":
                output = self.net_of(instance, "Y")
                if output is not None:
                    found.extend(self.successors(output, parity ^ kind, seen))
            elif instance.cell in self.block_chains and pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), parity))
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        parity = 0
        length = 0
        visited = []
        while True:
            found = self.successors(net, parity, set())
            if len(found) != 1:
                where = f"after {visited[-1]}" if visited else "at its input"
                what = "no successor" if not found else f"{len(found)} successors"
                return length, parity, visited, f"chain {chain} has {what} {where}"
            kind, element, parity = found[0]
            if kind == "port":
                if element != chain:
                    return length, parity, visited, f"chain {chain} ends at scan_out[{element}]"
                return length, parity, visited, None
            if kind == "flop":
                if element.name in visited:
                    return length, parity, visited, f"chain {chain} loops at {element.name}"
                visited.append(element.name)
                length += 1
                parity ^= 1
                net = self.net_of(element, "QN")
                if net is None:
                    return length, parity, visited, f"chain {chain}: {element.name} has no QN net"
            else:
                instance, bit = element
                block_length, block_parity = self.block_chains[instance.cell][bit]
                visited.append(f"{instance.name}/chain{bit}")
                length += block_length
                parity ^= block_parity
                net = self.net_of(instance, f"scan_out[{bit}]")
                if net is None:
                    outputs = instance.pins.get("scan_out", [])
                    width = len(outputs)
                    if width <= bit:
                        return length, parity, visited, f"chain {chain}: {instance.name} scan_out[{bit}] is open"
                    net = outputs[width - 1 - bit]


def chain_count(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{module.name} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_in"]
    return abs(msb - lsb) + 1


# unused spares by their connections, apart from the chains; a used spare flop is a
# functional flop and must be on one
def unused_spares(module, modules, directions):
    cells, pins, members = spare_groups.netlist_connections(module, modules)
    unused, _, _ = spare_groups.find_spares(cells, pins, members, directions)
    return unused


def trace_module(module, modules, block_chains, directions):
    design = Design(module, modules, block_chains, unused_spares(module, modules, directions))
    chains = []
    problems = []
    on_chains = set()
    for chain in range(chain_count(module)):
        length, parity, visited, problem = design.trace(chain)
        chains.append((length, parity))
        if problem:
            problems.append(problem)
        for name in visited:
            if name in on_chains:
                problems.append(f"{name} is on two chains")
            on_chains.add(name)
    missing = design.flops - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    return chains, problems, len(design.flops), len(design.spare_flops)


# zeros, the marker, the chain's number and then 0011 from a phase of its own, so that
# two chains that swap or short show in the data
def input_stream(flush, pattern, chain):
    bits = [0] * flush + MARKER
    bits += [(chain >> index) & 1 for index in reversed(range(6))]
    bits += [(0, 0, 1, 1)[(index + chain) % 4] for index in range(pattern)]
    return bits


def write_bench(path, module, streams):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            if port in ("clk", "apb_clk"):
                value = "clock"
            elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
                value = "'1"
            elif port == "scan_in":
                value = "scan_in"
            else:
                value = "'0"
            if value == "scan_in":
                lines.append(f"  logic {width}scan_in = '0;")
                connections.append(f".{port}(scan_in)")
            elif value == "clock":
                connections.append(f".{port}(clock)")
            else:
                lines.append(f"  wire {width}{port}_tie = {value};")
                connections.append(f".{port}({port}_tie)")
        elif port == "scan_out":
            lines.append(f"  wire {width}scan_out;")
            connections.append(".scan_out(scan_out)")
    lines.append("  logic clock = 1'b0;")
    cycles = len(streams[0])
    lines.append(f"  logic [{cycles - 1}:0] stream [{len(streams)}];")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append(f"  always #{PERIOD_NS // 2} clock = ~clock;")
    lines.append("  initial begin")
    for chain, stream in enumerate(streams):
        lines.append(f"    stream[{chain}] = {cycles}'b{''.join(str(bit) for bit in reversed(stream))};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      $display(\"SAMPLE %0d %b\", cycle, scan_out);")
    lines.append(f"      for (int chain = 0; chain < {len(streams)}; chain++)")
    lines.append("        scan_in[chain] = stream[chain][cycle];")
    lines.append(f"      #{PERIOD_NS};")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def simulate(arguments, bench):
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as listing:
        listing.write("\n".join(arguments.models + [arguments.cells] + arguments.netlist + [bench]) + "\n")
    command = shlex.split(arguments.simulator.format(files=files, top="scan_tb"))
    log_path = os.path.join(arguments.out, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0 or "SHIFT DONE" not in text:
        fail(f"the shift simulation did not finish (see {log_path})")
    samples = {}
    for line in text.splitlines():
        if line.startswith("SAMPLE "):
            words = line.split()
            if len(words) != 3:
                fail(f"cannot read the sample line {line!r}")
            samples[int(words[1])] = words[2].lower()
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro and clock-gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in it")
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.models + [arguments.cells]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.out, exist_ok=True)
    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    try:
        directions = spare_groups.read_model_directions(arguments.cells)
    except (spare_groups.ParseError, OSError) as error:
        fail(f"cannot read the cell models: {error}")

    # chains of the hardened blocks first, then the level's own
    block_chains = {}
    problems = []
    spares = {}
    for name, module in modules.items():
        if name == arguments.top or "scan_in" not in module.ranges:
            continue
        chains, block_problems, flops, spares[name] = trace_module(module, modules, {}, directions)
        block_chains[name] = chains
        problems += [f"{name}: {problem}" for problem in block_problems]
    top = modules[arguments.top]
    chains, top_problems, flops, spares[arguments.top] = trace_module(top, modules, block_chains, directions)
    problems += top_problems

    longest = max(length for length, _ in chains)
    flush = longest + 8
    streams = [input_stream(flush, longest + 40, chain) for chain in range(len(chains))]
    cycles = len(streams[0])
    bench = os.path.join(arguments.out, "scan_tb.sv")
    write_bench(bench, top, streams)
    samples = simulate(arguments, bench)
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples.values()):
        fail(f"{len(samples)} samples for {cycles} shift cycles of {len(chains)} chains")

    width = len(chains)
    table = []
    for chain, (length, parity) in enumerate(chains):
        stream = streams[chain]
        column = [samples[cycle][width - 1 - chain] for cycle in range(cycles)]
        expected = [str(stream[cycle - length] ^ parity) for cycle in range(length, cycles)]
        received = column[length:]
        resting = column[flush - 1]
        measured = None
        for cycle in range(flush, cycles - 2):
            if resting in "01" and all(column[cycle + step] not in (resting, "x", "z") for step in range(3)):
                measured = cycle - flush
                break
        state = "ok" if received == expected else "wrong data"
        seen = "none" if measured is None else str(measured)
        table.append(f"chain {chain}: {length} flops, {parity} inversion parity, marker after {seen} cycles, {state}")
        if received != expected:
            problems.append(f"chain {chain} shifts wrong data (marker after {seen} cycles, {length} expected)")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
        report.write("\n".join(table) + "\n")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{arguments.top}: {len(problems)} problems in {width} chains, first {problems[0]}")
    total = sum(length for length, _ in chains)
    apart = ""
    if any(spares.values()):
        apart = "; unused spare flops outside the chains: " + ", ".join(f"{name} {count}" for name, count in spares.items())
    print(f"PASS scan: {arguments.top}: {width} chains shift {total} flops ({flops} of the level's own), longest {longest}{apart}")


if __name__ == "__main__":
    main()
