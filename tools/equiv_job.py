#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def fail(message):
    print(f"FAIL equiv: {message}")
    sys.exit(1)


# the scan outputs go from the netlist's copy as they went from the reference
def remove_output(text, port):
    name = re.escape(port)
    text, count = re.subn(r"^[ \t]*output[ \t]+(\[[^\]]*\][ \t]*)?" + name + r"[ \t]*;[ \t]*\n", "", text, flags=re.M)
    if count != 1:
        fail(f"the netlist has no single output declaration of {port}")

    header_end = text.index(");")
    header = text[:header_end]
    header, count = re.subn(r",\s*\b" + name + r"\b(?=\s*$)", "", header)
    if count != 1:
        header, count = re.subn(r"\b" + name + r"\b\s*,\s*", "", header)
    if count != 1:
        fail(f"{port} is not in the netlist's port list")
    text = header + text[header_end:]

    text = re.sub(r"\(\s*" + name + r"(\s*\[\d+\])?\s*\)", "()", text)
    if re.search(r"\b" + name + r"\b", text):
        fail(f"{port} is still used in the netlist after its connections were opened")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="run folder; the reference is already in its in/")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget-s", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--hints", help="folder of the synthesis run's hints, copied under the run folder's in/")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    for port in arguments.remove_port:
        text = remove_output(text, port)
    with open(os.path.join(arguments.folder, "in", "net.v"), "w") as target:
        target.write(text)

    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    libraries = [os.path.realpath(lib) for lib in arguments.lib]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {arguments.budget_s}",
        f"threads: {arguments.threads}",
    ]
    # inferred clock gates are proved as the enables that they replace, guided by the
    # synthesis run's own hints
    if arguments.hints:
        if not os.path.isfile(os.path.join(arguments.hints, "hints.lec")):
            fail(f"{arguments.hints} holds no hints.lec")
        shutil.copytree(arguments.hints, os.path.join(arguments.folder, "in", "hints"))
        lines += ["clock_gates: as_enables", "hints: ['in/hints']"]
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(arguments.folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
