#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run's report.json for runs/: the main figures, the
verdict, each check's status, and the items of the checks that the run records lean on
(coverage, mutants, power, ir, drc, the limiting slacks, clocks, goals) and of every check that did not
pass. A report without a verdict, checks or figures fails, and so does a listed figure
that the run did not measure."""
import argparse
import json
import sys

FIGURES = ("bench_table_interval_cycles", "synth_cells", "die_area_um2", "cell_area_um2", "wire_length_um",
           "power_mw", "period_ns", "setup_slack_ns", "hold_slack_ns", "port_skew_ns", "clock_slew_ps",
           "ir_drop_pct", "timed_endpoints", "exceptions", "excepted_endpoints")
DETAILED = ("coverage", "mutants", "power", "ir", "drc", "slack", "clocks", "goals")
# of the slack check, the limiting items: setup at SS and hold at FF in each mode
SLACK_ITEMS = ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF")
STATUS = {"pass": "PASS", "fail": "FAIL", "error": "ERROR", "n/a": "N/A", "na": "N/A", "skip": "N/A"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run's name in the project's records")
    parser.add_argument("--command", required=True, help="the command that made the run")
    parser.add_argument("report")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.report) as source:
        report = json.load(source)
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"FAIL excerpt: {arguments.report} has no {key}")
    figures = report["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"FAIL excerpt: {arguments.report} has no figure {', '.join(missing)}")

    lines = [f"Excerpt of run {arguments.run} ({arguments.command})",
             "figures: " + " ".join(f"{name}={figures[name]:.5g}" for name in FIGURES),
             f"verdict: {report['verdict']}"]
    for name, check in report["checks"].items():
        status = check.get("status")
        if status not in STATUS:
            sys.exit(f"FAIL excerpt: check {name} has the unknown status {status!r}")
        lines.append(f"{STATUS[status]:<5} {name}")
    for name, check in report["checks"].items():
        if name in DETAILED or check["status"] in ("fail", "error"):
            for item in check.get("items", []):
                if name == "slack" and check["status"] == "pass" and item["name"] not in SLACK_ITEMS:
                    continue
                lines.append(f"  {name} {item['status']} {item['name']}: {item['text']}")
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
