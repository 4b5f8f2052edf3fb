#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

CHECKS = ("setup", "hold")
HEADER = ["check", "endpoint", "slack_ps"]
SUMMARY_FIELDS = [
    "grade", "corner", "mode", "verdict", "compared_setup", "compared_hold", "only_release", "only_eco",
    "setup_before_ps", "setup_after_ps", "hold_before_ps", "hold_after_ps",
    "setup_loss_ps", "setup_loss_endpoint", "setup_gain_ps", "setup_gain_endpoint",
    "hold_loss_ps", "hold_loss_endpoint", "hold_gain_ps", "hold_gain_endpoint",
    "moved_setup", "moved_hold", "over_loss", "over_loss_cushioned", "negative_after", "message",
]

label = "flat compare"
figures = {}
summary_path = None


def write_summary():
    if summary_path:
        with open(summary_path, "w") as summary:
            summary.write("\t".join(SUMMARY_FIELDS) + "\n")
            summary.write("\t".join(str(figures.get(field, "-")) for field in SUMMARY_FIELDS) + "\n")


def fail(message):
    figures["verdict"] = "FAIL"
    figures["message"] = message
    write_summary()
    print(f"FAIL {label}: {message}")
    sys.exit(1)


def counted(number, noun, verb=None):
    text = f"{number} {noun}{'' if number == 1 else 's'}"
    if verb:
        text += f" {verb}{'s' if number == 1 else ''}"
    return text


def read_endpoints(path, name):
    if not os.path.isfile(path):
        fail(f"the {name} endpoint file {path} is missing")
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {name} endpoint file {path}: {error}")
    if not lines:
        fail(f"the {name} endpoint file {path} is empty")
    if lines[0].split("\t") != HEADER:
        fail(f"the {name} endpoint file {path} does not start with the line '{' '.join(HEADER)}'")
    slacks = {check: {} for check in CHECKS}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CHECKS or not fields[1]:
            fail(f"{path} line {number} cannot be read: '{line}'")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path} line {number} has no slack: '{line}'")
        if not math.isfinite(slack):
            fail(f"{path} line {number} has no finite slack: '{line}'")
        if fields[1] in slacks[fields[0]]:
            fail(f"{path} holds {fields[0]} of {fields[1]} twice")
        slacks[fields[0]][fields[1]] = slack
    for check in CHECKS:
        if not slacks[check]:
            fail(f"the {name} endpoint file {path} holds no {check} endpoints")
    return slacks


# only * and ? are wildcards, since pin names carry brackets
def pattern_regex(pattern):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts) + r"\Z")


def worst(slacks):
    endpoint = min(slacks, key=lambda name: (slacks[name], name))
    return slacks[endpoint], endpoint


def main():
    global label, summary_path
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="endpoint slacks of the release")
    parser.add_argument("--eco", required=True, help="endpoint slacks of the ECO")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--max-loss-ps", type=float, default=5.0)
    parser.add_argument("--guard-ps", type=float, default=50.0,
                        help="a loss counts against the limit only where less slack than this is left")
    parser.add_argument("--moved-ps", type=float, default=1.0)
    parser.add_argument("--changed", action="append", default=[], metavar="PATTERN",
                        help="endpoints that the ECO itself changes, exempt from the loss limit")
    parser.add_argument("--summary", help="file for one tab-separated line of figures")
    parser.add_argument("--moved", help="file listing every endpoint that moved by more than --moved-ps")
    arguments = parser.parse_args()
    label = f"flat compare {arguments.grade} {arguments.corner} {arguments.mode}"
    summary_path = arguments.summary
    figures.update(grade=arguments.grade, corner=arguments.corner, mode=arguments.mode)

    before = read_endpoints(arguments.release, "release")
    after = read_endpoints(arguments.eco, "ECO")
    changed = [pattern_regex(pattern) for pattern in arguments.changed]

    def is_changed(endpoint):
        return any(pattern.match(endpoint) for pattern in changed)

    problems = []
    only_release = []
    only_eco = []
    moved = []
    over_loss = []
    cushioned = []
    negative = []
    for check in CHECKS:
        old = before[check]
        new = after[check]
        paired = sorted(set(old) & set(new))
        figures[f"compared_{check}"] = len(paired)
        only_release += [(check, name) for name in sorted(set(old) - set(new))]
        only_eco += [(check, name) for name in sorted(set(new) - set(old))]

        old_worst, old_worst_end = worst(old)
        new_worst, new_worst_end = worst(new)
        figures[f"{check}_before_ps"] = f"{old_worst:.3f}"
        figures[f"{check}_after_ps"] = f"{new_worst:.3f}"
        print(f"  {check} worst: {old_worst:.3f} ps before at {old_worst_end}, {new_worst:.3f} ps after at {new_worst_end}")

        # loss is positive where the ECO has less slack
        changes = {name: new[name] - old[name] for name in paired}
        if changes:
            loss_end = min(changes, key=lambda name: (changes[name], name))
            gain_end = max(changes, key=lambda name: (changes[name], name))
            loss = max(0.0, -changes[loss_end])
            gain = max(0.0, changes[gain_end])
        else:
            loss_end = gain_end = "-"
            loss = gain = 0.0
        figures[f"{check}_loss_ps"] = f"{loss:.3f}"
        figures[f"{check}_loss_endpoint"] = loss_end if loss > 0 else "-"
        figures[f"{check}_gain_ps"] = f"{gain:.3f}"
        figures[f"{check}_gain_endpoint"] = gain_end if gain > 0 else "-"
        print(f"  {check} largest loss: {loss:.3f} ps at {figures[f'{check}_loss_endpoint']}"
              f"{' (ECO register)' if loss > 0 and is_changed(loss_end) else ''}")
        print(f"  {check} largest gain: {gain:.3f} ps at {figures[f'{check}_gain_endpoint']}")

        shifted = [name for name in paired if abs(changes[name]) > arguments.moved_ps]
        figures[f"moved_{check}"] = len(shifted)
        moved += [(check, name, old[name], new[name]) for name in shifted]
        over_loss += [(check, name, -changes[name]) for name in paired
                      if -changes[name] > arguments.max_loss_ps and new[name] < arguments.guard_ps
                      and not is_changed(name)]
        cushioned += [(check, name, -changes[name], new[name]) for name in paired
                      if -changes[name] > arguments.max_loss_ps and new[name] >= arguments.guard_ps
                      and not is_changed(name)]
        negative += [(check, name, new[name]) for name in sorted(new) if new[name] < 0]

    print(f"  compared: {figures['compared_setup']} setup and {figures['compared_hold']} hold endpoints")
    for side, ends in (("release", only_release), ("ECO", only_eco)):
        if not ends:
            print(f"  only in the {side}: none")
        for check, name in ends:
            note = "" if is_changed(name) else ", not an ECO register"
            print(f"  only in the {side}: {check} {name}{note}")
    figures["only_release"] = len(only_release)
    figures["only_eco"] = len(only_eco)
    print(f"  moved by more than {arguments.moved_ps:g} ps: {figures['moved_setup']} setup, {figures['moved_hold']} hold")
    largest = sorted(moved, key=lambda item: -abs(item[3] - item[2]))[:10]
    for check, name, old_slack, new_slack in largest:
        print(f"    {check} {name}: {old_slack:.3f} ps to {new_slack:.3f} ps ({new_slack - old_slack:+.3f} ps)")
    if len(moved) > len(largest):
        print(f"    and {len(moved) - len(largest)} more{' in ' + arguments.moved if arguments.moved else ''}")
    print(f"  over the {arguments.max_loss_ps:g} ps loss limit outside the ECO's endpoints, with {arguments.guard_ps:g} ps "
          f"or more left: {len(cushioned)}")
    for check, name, loss, slack in sorted(cushioned, key=lambda item: -item[2]):
        print(f"    {check} {name}: -{loss:.3f} ps, {slack:.3f} ps left")
    print(f"  over the {arguments.max_loss_ps:g} ps loss limit outside the ECO's endpoints, with less than "
          f"{arguments.guard_ps:g} ps left: {len(over_loss)}")
    for check, name, loss in sorted(over_loss, key=lambda item: -item[2]):
        print(f"    {check} {name}: -{loss:.3f} ps")
    if arguments.moved:
        with open(arguments.moved, "w") as listing:
            listing.write("check\tendpoint\tbefore_ps\tafter_ps\n")
            for check, name, old_slack, new_slack in moved:
                listing.write(f"{check}\t{name}\t{old_slack:.3f}\t{new_slack:.3f}\n")

    # endpoints that appear or vanish outside the ECO's own registers cannot be compared
    unexpected = [(check, name) for check, name in only_release + only_eco if not is_changed(name)]
    if unexpected:
        check, name = unexpected[0]
        problems.append(f"{counted(len(unexpected), 'endpoint')} in one layout only and not the ECO's, e.g. {check} {name}")
    if negative:
        check, name, slack = min(negative, key=lambda item: item[2])
        problems.append(f"{counted(len(negative), 'endpoint')} with negative slack after the ECO, "
                        f"worst {check} {slack:.3f} ps at {name}")
    if over_loss:
        check, name, loss = max(over_loss, key=lambda item: item[2])
        problems.append(f"{counted(len(over_loss), 'endpoint', 'lose')} more than {arguments.max_loss_ps:g} ps "
                        f"with less than {arguments.guard_ps:g} ps left, "
                        f"worst {check} {loss:.3f} ps at {name}")
    figures["over_loss"] = len(over_loss)
    figures["over_loss_cushioned"] = len(cushioned)
    figures["negative_after"] = len(negative)
    if problems:
        fail("; ".join(problems))
    message = (f"{figures['compared_setup']} setup and {figures['compared_hold']} hold endpoints, "
               f"setup worst {figures['setup_after_ps']} ps, hold worst {figures['hold_after_ps']} ps, "
               f"largest loss {max(float(figures['setup_loss_ps']), float(figures['hold_loss_ps'])):.3f} ps, "
               f"{figures['moved_setup'] + figures['moved_hold']} moved by more than {arguments.moved_ps:g} ps")
    figures["verdict"] = "PASS"
    figures["message"] = message
    write_summary()
    print(f"PASS {label}: {message}")


if __name__ == "__main__":
    main()
