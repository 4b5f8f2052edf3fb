#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

label = "recover"
DATABASE = ("odb", "def", "v", "spef")
CORNERS = ("SS", "FF", "TT")
MODES = ("func", "shift")

# a flat run's figures, then its verdict; a failure for slack still gives figures
FIGURES = re.compile(r"^  etb: \d+ copies of \S+, clk \S+ ps, setup worst (\S+) ps TNS (\S+) ps, hold worst (\S+) ps TNS (\S+) ps")
VERDICT = re.compile(r"^(PASS|FAIL) flat timing \S+ (SS|FF|TT) (\w+): (.*)$")
SLACK_FAILURE = re.compile(r"^clk \S+ ps, setup WNS")
STAGE = re.compile(r"^RECOVER \S+ batch \S+: (\d+) cells(?: \(threshold (\d+), size (\d+), both (\d+)\), (\d+) nets routed, "
                   r"estimated (\S+) uW saved, slack slow (\S+)/(\S+) fast (\S+)/(\S+) ps setup/hold)?")
GROUP = re.compile(r"^GROUP (\w+) (\S+) mW$")

# flat timing gives totals to 0.1 ps
TOTAL_NOISE = 0.1

COLUMNS = ("batch", "level", "verdict", "cells", "threshold", "size", "both", "estimated_uw", "flat_setup_ss_ps",
           "flat_setup_tns_ss_ps", "flat_hold_ff_ps", "power_mw", "power_change_uw", "own_slack_ps", "stage_s", "check_s")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def run(command, log, environment=None):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    return result.returncode, time.time() - start


def copy_database(source_dir, source_stage, target_dir, target_stage):
    for suffix in DATABASE:
        source = os.path.join(source_dir, f"{source_stage}.{suffix}")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copyfile(source, os.path.join(target_dir, f"{target_stage}.{suffix}"))


def flat_figures(command, out, log):
    """Setup and hold of every corner and mode, or the reason they can't be read."""
    status, seconds = run(f"{command} FLAT_OUT={out}", log)
    figures = {}
    last = None
    with open(log) as source:
        for line in source:
            line = line.rstrip("\n")
            match = FIGURES.match(line)
            if match:
                last = tuple(float(match.group(index)) for index in (1, 3, 2, 4))
                continue
            match = VERDICT.match(line)
            if not match:
                continue
            verdict, corner, mode, message = match.groups()
            if verdict == "FAIL" and not SLACK_FAILURE.match(message):
                return None, f"flat timing {corner} {mode}: {message}", seconds
            if last is None:
                return None, f"flat timing {corner} {mode}: no figures before the verdict", seconds
            figures[(corner, mode)] = last
            last = None
    missing = [f"{corner} {mode}" for corner in CORNERS for mode in MODES if (corner, mode) not in figures]
    if missing:
        return None, f"flat timing gave no verdict for {', '.join(missing)} (exit {status}, see {log})", seconds
    return figures, "", seconds


def power_figure(command, table, log):
    status, seconds = run(command, log, {"POWER_RUN": "recover", "POWER_UNITS_TSV": table})
    groups = {}
    with open(log) as source:
        for line in source:
            match = GROUP.match(line.strip())
            if match:
                groups[match.group(1)] = float(match.group(2))
    if status != 0 or any(group not in groups for group in ("registers", "logic", "clock")):
        return None, seconds
    return groups["registers"] + groups["logic"] + groups["clock"], seconds


def broken_figures(before, after, floor):
    """Figures under their floor that fell further: setup at SS and hold at FF keep the
    floor, the others zero. A figure that came in under its floor may not get worse, nor
    may a total negative slack, which shows paths that the worst one hides."""
    broken = []
    for (corner, mode), figures in after.items():
        setup, hold, setup_total, hold_total = figures
        setup_before, hold_before, setup_total_before, hold_total_before = before[(corner, mode)]
        setup_floor = floor if corner == "SS" else 0.0
        hold_floor = floor if corner == "FF" else 0.0
        if setup < min(setup_floor, setup_before):
            broken.append(f"{corner} {mode} setup {setup:.1f} ps (was {setup_before:.1f})")
        if hold < min(hold_floor, hold_before):
            broken.append(f"{corner} {mode} hold {hold:.1f} ps (was {hold_before:.1f})")
        if setup_total < setup_total_before - TOTAL_NOISE:
            broken.append(f"{corner} {mode} setup TNS {setup_total:.1f} ps (was {setup_total_before:.1f})")
        if hold_total < hold_total_before - TOTAL_NOISE:
            broken.append(f"{corner} {mode} hold TNS {hold_total:.1f} ps (was {hold_total_before:.1f})")
    return broken


def undo_batch(level, undo, changed, resized):
    """The level's database goes back. After a batch with resized cells the level goes on
    with threshold changes, which keep every wire; an undone threshold batch leaves its
    cells out of later ones."""
    copy_database(undo, "8_recover", level["build"], "8_recover")
    if resized and level["resize"]:
        level["resize"] = False
        return "threshold changes only from here"
    level["excluded"].update(changed)
    if not changed:
        level["done"] = True
    return f"{len(changed)} cells left out from here"


def worst(figures, corner, index):
    return min(figures[(corner, mode)][index] for mode in MODES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "BUILD", "CELLS", "COPIES", "SCOPE", "KEEP_PORT_PATHS"))
    parser.add_argument("--stage", required=True, help="a level's stage run, with {level} for its name")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--batches", type=int, required=True)
    parser.add_argument("--setup-margin", required=True)
    parser.add_argument("--hold-margin", required=True)
    parser.add_argument("--flat-floor", type=float, required=True)
    parser.add_argument("--resize-clearance", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.activity):
        fail(f"{arguments.activity} is missing")
    levels = [{"name": name, "build": build, "cells": cells, "copies": copies, "scope": scope, "keep": keep,
               "excluded": set(), "resize": True, "done": False}
              for name, build, cells, copies, scope, keep in arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        if name.startswith("batch_") or name in ("flat", "undo", "batches.tsv"):
            path = os.path.join(arguments.out, name)
            shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    for level in levels:
        os.makedirs(os.path.join(arguments.out, "undo", level["name"]), exist_ok=True)

    # batch 0: both levels' ECO databases as they stand
    for level in levels:
        copy_database(level["build"], "7_eco", level["build"], "8_recover")
    table = os.path.join(arguments.out, "power.tsv")
    figures, reason, check_seconds = flat_figures(arguments.flat, os.path.join(arguments.out, "flat", "0"),
                                                  os.path.join(arguments.out, "flat.0.log"))
    if figures is None:
        fail(f"the databases before recovery: {reason}")
    power, power_seconds = power_figure(arguments.power, table, os.path.join(arguments.out, "power.0.log"))
    if power is None:
        fail(f"no standard-cell power for the databases before recovery (see {arguments.out}/power.0.log)")
    start_power = power
    rows = [dict(batch=0, level="both", verdict="start", cells=0, threshold=0, size=0, both=0, estimated_uw=0.0,
                 flat_setup_ss_ps=worst(figures, "SS", 0), flat_setup_tns_ss_ps=worst(figures, "SS", 2),
                 flat_hold_ff_ps=worst(figures, "FF", 1), power_mw=power,
                 power_change_uw=0.0, own_slack_ps="", stage_s=0, check_s=round(check_seconds + power_seconds))]
    print(f"  batch 0: flat setup SS {rows[0]['flat_setup_ss_ps']:.1f} ps TNS {rows[0]['flat_setup_tns_ss_ps']:.1f} ps, "
          f"hold FF {rows[0]['flat_hold_ff_ps']:.1f} ps, "
          f"{power:.3f} mW")

    turn = 0
    for batch in range(1, arguments.batches + 1):
        waiting = [level for level in levels if not level["done"]]
        if not waiting:
            break
        level = waiting[turn % len(waiting)]
        turn += 1
        name, build = level["name"], level["build"]
        prefix = os.path.join(arguments.out, f"batch_{batch}.{name}")
        undo = os.path.join(arguments.out, "undo", name)
        copy_database(build, "8_recover", undo, "8_recover")
        excluded = prefix + ".excluded.txt"
        with open(excluded, "w") as listing:
            listing.write("".join(f"{cell}\n" for cell in sorted(level["excluded"])))
        changes = os.path.join(build, "8_recover.changes.tsv")
        if os.path.exists(changes):
            os.remove(changes)

        status, stage_seconds = run(arguments.stage.replace("{level}", name), prefix + ".log", {
            "FLOW_RECOVER_FROM": "8_recover", "FLOW_RECOVER_BATCH": str(batch), "FLOW_RECOVER_CELLS": level["cells"],
            "FLOW_RECOVER_SETUP_MARGIN": arguments.setup_margin, "FLOW_RECOVER_HOLD_MARGIN": arguments.hold_margin,
            "FLOW_RECOVER_COPIES": level["copies"], "FLOW_RECOVER_SCOPE": level["scope"],
            "FLOW_RECOVER_ACTIVITY": arguments.activity, "FLOW_RECOVER_EXCLUDE": excluded,
            "FLOW_RECOVER_RESIZE": "1" if level["resize"] else "0",
            "FLOW_RECOVER_CLEARANCE": arguments.resize_clearance, "FLOW_RECOVER_KEEP_PORT_PATHS": level["keep"]})
        changed = []
        kinds = {"threshold": 0, "size": 0, "threshold+size": 0}
        if os.path.exists(changes):
            shutil.copyfile(changes, prefix + ".changes.tsv")
            with open(changes) as source:
                for line in source.read().splitlines()[1:]:
                    fields = line.split("\t")
                    changed.append(fields[0])
                    kinds[fields[3]] += 1
        resized = kinds["size"] + kinds["threshold+size"] > 0
        summary = None
        with open(prefix + ".log") as source:
            for line in source:
                summary = STAGE.match(line) or summary
        row = dict(batch=batch, level=name, verdict="", cells=len(changed), threshold=kinds["threshold"], size=kinds["size"],
                   both=kinds["threshold+size"], estimated_uw=0.0,
                   flat_setup_ss_ps=rows[-1]["flat_setup_ss_ps"], flat_setup_tns_ss_ps=rows[-1]["flat_setup_tns_ss_ps"],
                   flat_hold_ff_ps=rows[-1]["flat_hold_ff_ps"],
                   power_mw=power, power_change_uw=0.0, own_slack_ps="", stage_s=round(stage_seconds), check_s=0)

        if status != 0 or summary is None:
            errors = []
            with open(prefix + ".log") as source:
                errors = [line.strip() for line in source if "recover:" in line or line.startswith("Error")]
            # a stage that stops before it lists its changes may have resized cells, so a
            # level that may resize goes on with threshold changes alone
            consequence = undo_batch(level, undo, changed, resized or level["resize"])
            row["verdict"] = ("undone: the stage failed" + (f" ({errors[-1]})" if errors else f" (see {prefix}.log)")
                              + f", {consequence}")
            rows.append(row)
            print(f"  batch {batch} {name}: {row['verdict']}")
            continue
        if int(summary.group(1)) == 0:
            level["done"] = True
            row["verdict"] = "none left"
            rows.append(row)
            print(f"  batch {batch} {name}: no cell left with slack to spare")
            continue

        row.update(cells=int(summary.group(1)), threshold=int(summary.group(2)), size=int(summary.group(3)),
                   both=int(summary.group(4)), estimated_uw=float(summary.group(6)),
                   own_slack_ps="/".join(summary.group(index) for index in range(7, 11)))
        after, reason, check_seconds = flat_figures(arguments.flat, os.path.join(arguments.out, "flat", str(batch)),
                                                    prefix + ".flat.log")
        broken = [reason] if after is None else broken_figures(figures, after, arguments.flat_floor)
        new_power = None
        power_seconds = 0.0
        if not broken:
            new_power, power_seconds = power_figure(arguments.power, table, prefix + ".power.log")
            if new_power is None:
                broken = [f"no standard-cell power (see {prefix}.power.log)"]
        row["check_s"] = round(check_seconds + power_seconds)
        if after is not None:
            row.update(flat_setup_ss_ps=worst(after, "SS", 0), flat_setup_tns_ss_ps=worst(after, "SS", 2),
                       flat_hold_ff_ps=worst(after, "FF", 1))

        if broken:
            consequence = undo_batch(level, undo, changed, resized)
            row["verdict"] = "undone: " + "; ".join(broken) + f", {consequence}"
        else:
            figures = after
            row.update(verdict="kept", power_mw=new_power, power_change_uw=1e3 * (new_power - power))
            power = new_power
        rows.append(row)
        print(f"  batch {batch} {name}: {row['cells']} cells (threshold {row['threshold']}, size {row['size']}, "
              f"both {row['both']}), flat setup SS {row['flat_setup_ss_ps']:.1f} ps TNS {row['flat_setup_tns_ss_ps']:.1f} ps, hold FF {row['flat_hold_ff_ps']:.1f} ps, "
              f"estimated {row['estimated_uw']:.1f} uW, {row['verdict']}"
              + (f", power {row['power_change_uw']:+.1f} uW" if row["verdict"] == "kept" else ""))

    with open(os.path.join(arguments.out, "batches.tsv"), "w") as record:
        record.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            values = []
            for column in COLUMNS:
                value = row[column]
                values.append(f"{value:.3f}" if isinstance(value, float) else str(value))
            record.write("\t".join(values) + "\n")

    kept = [row for row in rows[1:] if row["verdict"] == "kept"]
    undone = [row for row in rows[1:] if row["verdict"].startswith("undone")]
    print(f"PASS {label}: {len(kept)} batches kept, {len(undone)} undone, {sum(row['cells'] for row in kept)} cells changed, "
          f"standard-cell power {start_power:.3f} to {power:.3f} mW ({1e3 * (power - start_power):+.1f} uW), "
          f"flat setup SS {worst(figures, 'SS', 0):.1f} ps, hold FF {worst(figures, 'FF', 1):.1f} ps; "
          f"record in {arguments.out}/batches.tsv")


if __name__ == "__main__":
    main()
