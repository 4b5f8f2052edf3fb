#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

# cycles in which an output is free (Colborne-ETB interface, sections Table link, Row bus and APB)
VALID_LOW = "tbl_valid low"
FREE_WHEN = {
    "tbl_data": (VALID_LOW, lambda row: row["tbl_valid"] == "0"),
    "tbl_last": (VALID_LOW, lambda row: row["tbl_valid"] == "0"),
    "row_out_data": ("row_out_valid low", lambda row: row["row_out_valid"] == "0"),
    "apb_prdata": ("outside the access phase of a read",
                   lambda row: row["apb_psel"] == "0" or row["apb_penable"] == "0" or row["apb_pwrite"] == "1"),
    "apb_pslverr": ("outside an access phase", lambda row: row["apb_psel"] == "0" or row["apb_penable"] == "0"),
}
NEVER_FREE = {"pg0_ready", "pg1_ready", "pg2_ready", "pg3_ready", "tbl_valid", "row_out_valid", "apb_pready", "scan_out"}
RULE_INPUTS = {"tbl_valid", "row_out_valid", "apb_psel", "apb_penable", "apb_pwrite"}

OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class RecordError(Exception):
    pass


class Record:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.lines = 0
        self.end = None
        if not os.path.isfile(path):
            raise RecordError(f"{label} record {path} is missing")
        self.file = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        header = self.read_line()
        if header is None or not header.startswith("columns cycle time_ps "):
            raise RecordError(f"{label} record {path} has no column line")
        self.columns = []
        for column in header.split()[3:]:
            parts = column.split(":")
            if len(parts) != 3 or parts[0] not in ("in", "out") or not parts[2].isdigit():
                raise RecordError(f"{label} record {path}: unparsed column {column}")
            self.columns.append((parts[0], parts[1], int(parts[2])))
        values = [f"(?:[0-9a-f]{{{(width + 3) // 4}}}|b[01xz]{{{width}}}|x|z)" for _, _, width in self.columns]
        self.patterns = [re.compile(value) for value in values]
        self.line_pattern = re.compile(r"\d+ \d+ " + " ".join(values))

    def read_line(self):
        try:
            line = self.file.readline()
        except (EOFError, OSError) as error:
            raise RecordError(f"{self.label} record {self.path} is truncated ({error})")
        return line.rstrip("\n") if line else None

    # the next cycle as (cycle, time, values), or None at the end line
    def next_cycle(self):
        line = self.read_line()
        if line is None:
            raise RecordError(f"{self.label} record {self.path} is truncated after cycle {self.lines}: no end line")
        fields = line.split()
        if fields and fields[0] == "end":
            if len(fields) != 5 or fields[1] != "cycles" or fields[3] != "time_ps" \
                    or not fields[2].isdigit() or not fields[4].isdigit():
                raise RecordError(f"{self.label} record {self.path}: unparsed end line '{line}'")
            self.end = (int(fields[2]), int(fields[4]))
            if self.end[0] != self.lines:
                raise RecordError(f"{self.label} record {self.path} is truncated: its end line gives "
                                  f"{self.end[0]} cycles, it holds {self.lines}")
            if self.read_line() is not None:
                raise RecordError(f"{self.label} record {self.path} goes on after its end line")
            return None
        if len(fields) != 2 + len(self.columns) or fields[0] != str(self.lines + 1) or not fields[1].isdigit():
            raise RecordError(f"{self.label} record {self.path}: unparsed line after cycle {self.lines}: '{line[:120]}'")
        values = fields[2:]
        if not self.line_pattern.fullmatch(line):
            for pattern, value, column in zip(self.patterns, values, self.columns):
                if not pattern.fullmatch(value):
                    raise RecordError(f"{self.label} record {self.path} cycle {self.lines + 1}: "
                                      f"unparsed value {value[:40]} of {column[1]}")
            raise RecordError(f"{self.label} record {self.path} cycle {self.lines + 1}: unparsed line")
        self.lines += 1
        return self.lines, int(fields[1]), values


def design_outputs(path):
    outputs = {}
    with open(path) as design:
        text = design.read()
    module = re.search(r"^module\s+etb\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise RecordError(f"no module etb in {path}")
    for line in module.group(1).splitlines():
        match = OUTPUT_DECLARATION.match(line)
        if match:
            width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
            outputs[match.group(3)] = width
    if not outputs:
        raise RecordError(f"no output ports found in {path}")
    return outputs


def bench_verdict(label, folder):
    problems = []
    status_path = os.path.join(folder, "status")
    log_path = os.path.join(folder, "sim.log")
    status = open(status_path).read() if os.path.isfile(status_path) else ""
    match = re.search(r"^exit (\d+)", status, re.M)
    if not match:
        problems.append(f"{label} run has no exit status ({status_path})")
    elif match.group(1) != "0":
        problems.append(f"{label} run exited with {match.group(1)} ({log_path})")
    verdicts = []
    if os.path.isfile(log_path):
        verdicts = re.findall(r"^BENCH (?:PASS|FAIL)\b", open(log_path, errors="replace").read(), re.M)
    if not verdicts:
        problems.append(f"{label} run gave no bench verdict ({log_path})")
    elif verdicts[-1] != "BENCH PASS":
        problems.append(f"{label} run did not pass the bench: {verdicts[-1]} ({log_path})")
    return problems


def record_path(folder):
    for name in ("record.txt.gz", "record.txt"):
        if os.path.exists(os.path.join(folder, name)):
            return os.path.join(folder, name)
    return os.path.join(folder, "record.txt.gz")


def main():
    parser = argparse.ArgumentParser(description="compare two RTLs' outputs cycle by cycle over one bench run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--reference", required=True, help="folder of the reference run (record, sim.log, status)")
    parser.add_argument("--candidate", required=True, help="folder of the candidate run")
    parser.add_argument("--labels", nargs=2, default=["reference", "candidate"])
    parser.add_argument("--ports", action="append", required=True, help="top module source whose outputs the record must hold")
    parser.add_argument("--differences", help="file that lists every difference")
    parser.add_argument("--show", type=int, default=20, help="differences printed of each kind")
    args = parser.parse_args()

    reference_label, candidate_label = args.labels
    failures = []
    for label, folder in ((reference_label, args.reference), (candidate_label, args.candidate)):
        failures += bench_verdict(label, folder)

    listing = open(args.differences, "w") if args.differences else None
    counts = collections.Counter()
    shown = collections.Counter()
    cycles = 0

    def report(kind, text):
        counts[kind] += 1
        if listing:
            listing.write(f"{kind} {text}\n")
        if shown[kind] < args.show:
            shown[kind] += 1
            print(f"  {kind} {text}")

    try:
        reference = Record(reference_label, record_path(args.reference))
        candidate = Record(candidate_label, record_path(args.candidate))
        if reference.columns != candidate.columns:
            raise RecordError("the two records have different columns")
        names = [name for _, name, _ in reference.columns]
        outputs = {name: width for direction, name, width in reference.columns if direction == "out"}
        for path in args.ports:
            design = design_outputs(path)
            if design != outputs:
                missing = sorted(set(design) - set(outputs))
                extra = sorted(set(outputs) - set(design))
                resized = sorted(name for name in outputs if name in design and design[name] != outputs[name])
                raise RecordError(f"the record's outputs differ from those of {path}: missing {missing}, "
                                  f"not in the design {extra}, of another width {resized}")
        unruled = sorted(set(outputs) - set(FREE_WHEN) - NEVER_FREE)
        if unruled:
            raise RecordError(f"no rule for outputs {unruled}")
        if not RULE_INPUTS <= set(names):
            raise RecordError(f"the record lacks {sorted(RULE_INPUTS - set(names))}, which the rules read")
        directions = [direction for direction, _, _ in reference.columns]

        while True:
            reference_cycle = reference.next_cycle()
            candidate_cycle = candidate.next_cycle() if reference_cycle else None
            if reference_cycle is None or candidate_cycle is None:
                break
            cycle, reference_time, reference_values = reference_cycle
            _, candidate_time, candidate_values = candidate_cycle
            cycles = cycle
            where = f"cycle {cycle} at {reference_time / 1000:.3f} ns"
            if reference_time != candidate_time:
                report("STIMULUS", f"{where}: {candidate_label} samples cycle {cycle} at {candidate_time / 1000:.3f} ns")
                continue
            if reference_values == candidate_values:
                continue
            reference_row = dict(zip(names, reference_values))
            candidate_row = dict(zip(names, candidate_values))
            for name, direction, ours, theirs in zip(names, directions, reference_values, candidate_values):
                if ours == theirs:
                    continue
                values = f"{name} {reference_label} {ours} {candidate_label} {theirs}"
                if direction == "in":
                    report("STIMULUS", f"{where}: {values}: the bench drove the two designs differently")
                elif name in FREE_WHEN and FREE_WHEN[name][1](reference_row) and FREE_WHEN[name][1](candidate_row):
                    report("ALLOWED", f"{where}: {values}: free, {FREE_WHEN[name][0]}")
                elif name in FREE_WHEN:
                    report("FAIL", f"{where}: {values}: not free, the interface leaves it free only {FREE_WHEN[name][0]}")
                else:
                    report("FAIL", f"{where}: {values}: not free in any cycle")

        if reference_cycle is None:
            extra = candidate.next_cycle()
            if extra is not None:
                raise RecordError(f"unequal length: {reference_label} ends after {reference.lines} cycles, "
                                  f"{candidate_label} goes on")
        else:
            raise RecordError(f"unequal length: {candidate_label} ends after {candidate.lines} cycles, "
                              f"{reference_label} goes on")
        if cycles == 0:
            raise RecordError("the records hold no cycle")
    except RecordError as error:
        failures.append(str(error))

    if listing:
        listing.close()
    if counts["STIMULUS"]:
        failures.append(f"the bench drove or sampled the two designs differently {counts['STIMULUS']} times")
    if counts["FAIL"]:
        failures.append(f"{counts['FAIL']} differences where an output is not free")
    print(f"{args.run}: {cycles} cycles compared, {counts['FAIL'] + counts['ALLOWED']} differences "
          f"({counts['ALLOWED']} allowed, {counts['FAIL']} not), {counts['STIMULUS']} in drive or timing")
    if failures:
        for failure in failures:
            print(f"FAIL rtl_compare {args.run}: {failure}")
        return 1
    print(f"PASS rtl_compare {args.run}: every output equal in every cycle or free where it differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
