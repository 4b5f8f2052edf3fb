#!/usr/bin/env python3
import argparse
import os
import re
import sys

REACH_UM = 20.0
FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TIE = "TIELO"
MASTER_SUFFIX = "_ASAP7_75t_R"

# one group as the spare stage builds it
GROUP_SPARES = {
    "SDFHx1": 2, "ICGx1": 1, "INVx1": 2, "BUFx2": 2, "NAND2xp5": 2, "NOR2xp33": 2,
    "AND2x2": 1, "OR2x2": 1, "AO22x1": 1, "OA22x2": 1, "XOR2xp5": 1,
}
GROUP_TIES = 2
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")

label = "spare spacing"


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


# pin directions and sizes of the kit's cells
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.directions = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_direction = None
        pin_use = None
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path} line {number}: cannot read '{line.strip()}'")
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin, pin_direction, pin_use = words[1], None, "SIGNAL"
                elif pin is not None and words[0] == "DIRECTION":
                    pin_direction = words[1].lower()
                elif pin is not None and words[0] == "USE":
                    pin_use = words[1]
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    if pin_use not in ("POWER", "GROUND"):
                        if pin_direction is None:
                            raise ParseError(f"{path}: pin {pin} of {master.name} has no direction")
                        master.directions[pin] = pin_direction
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == master.name:
                    if master.width is None:
                        raise ParseError(f"{path}: {master.name} has no size")
                    master = None
    if not masters:
        raise ParseError(f"no cells in {' '.join(paths)}")
    return masters


# pin directions from the kit's Verilog cell models
MODEL = re.compile(r"^module\s+(\S+)\s*\(.*?\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def read_model_directions(path):
    with open(path) as source:
        text = source.read()
    directions = {}
    for match in MODEL.finditer(text):
        pins = {}
        for kind, names in DECLARATION.findall(match.group(2)):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[match.group(1)] = pins
    if not directions:
        raise ParseError(f"no cell models in {path}")
    return directions


# An unused spare is found by its connections alone: every input on a net that a tie
# cell drives, and nothing on any output. The name only tells where the cell came from.
# cells: name to master; pins: name to {pin: net}; members: net to [(name or None, pin)],
# None for a port or any other connection outside the cells; directions: master to
# {pin: direction}.
def tie_nets(cells, members, directions):
    nets = set()
    for net, connections in members.items():
        for name, pin in connections:
            master = cells.get(name)
            if master and master.startswith(TIE) and directions.get(master, {}).get(pin) == "output":
                nets.add(net)
                break
    return nets


def spare_state(name, cells, pins, members, directions, ties):
    """None for an unused spare, else the reason that the cell is no unused spare."""
    master = cells[name]
    pin_directions = directions.get(master)
    if pin_directions is None:
        return f"{master} has no known pins"
    if master.startswith("TIE"):
        return "a tie cell"
    inputs = [pin for pin, direction in pin_directions.items() if direction == "input"]
    if not inputs:
        return "no inputs"
    connected = pins.get(name, {})
    for pin in sorted(inputs):
        net = connected.get(pin)
        if net is None:
            return f"input {pin} is open"
        if net not in ties:
            return f"input {pin} is on {net}, which no tie cell drives"
    for pin in sorted(pin_directions):
        if pin_directions[pin] == "input":
            continue
        net = connected.get(pin)
        if net is None:
            continue
        loads = [member for member in members.get(net, []) if member != (name, pin)]
        if loads:
            return f"{pin_directions[pin]} {pin} drives {net} ({len(loads)} loads)"
    return None


def find_spares(cells, pins, members, directions):
    """Unused spares, the tie cells that drive only their inputs, and why every other cell is not one."""
    ties = tie_nets(cells, members, directions)
    unused = set()
    reasons = {}
    for name in cells:
        reason = spare_state(name, cells, pins, members, directions, ties)
        if reason is None:
            unused.add(name)
        else:
            reasons[name] = reason
    spare_ties = set()
    for name, master in cells.items():
        if not master.startswith(TIE):
            continue
        for pin, net in pins.get(name, {}).items():
            if directions.get(master, {}).get(pin) != "output" or net is None:
                continue
            loads = [(other, other_pin) for other, other_pin in members.get(net, []) if (other, other_pin) != (name, pin)]
            if loads and all(other in unused and directions[cells[other]].get(other_pin) == "input"
                             for other, other_pin in loads):
                spare_ties.add(name)
    return unused, spare_ties, reasons


def netlist_connections(module, modules):
    """cells, pins and members of one module of scripts/netlist.py, for find_spares."""
    cells = {}
    pins = {}
    members = {}
    for instance in module.instances.values():
        cells[instance.name] = instance.cell
        definition = modules.get(instance.cell)
        own = {}
        for pin, nets in instance.pins.items():
            if definition is not None:
                names = definition.bits(pin)
            else:
                names = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets))]
            for name, net in zip(names, nets):
                own[name] = net
                members.setdefault(net, []).append((instance.name, name))
        pins[instance.name] = own
    for port in module.ports:
        for bit in module.bits(port):
            members.setdefault(bit, []).append((None, port))
    for target, source in module.assigns:
        members.setdefault(target, []).append((None, "assign"))
        members.setdefault(source, []).append((None, "assign"))
    return cells, pins, members


# DEF: units, placed components and the connections of every net, routing aside
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orient = None


def def_name(text):
    return text.replace("\\", "")


def def_statements(source, options):
    """Statements of one section: the words before the first '+', and with options the words after it."""
    head = None
    rest = []
    for line in source:
        words = line.split()
        if not words:
            continue
        if head is None:
            if words[0] == "END":
                return
            if words[0] != "-":
                raise ParseError(f"cannot read '{line.strip()}'")
            head = []
            rest = None
        for word in words:
            if word == ";":
                yield head, rest or []
                head = None
                break
            if rest is None and word == "+":
                rest = []
            if rest is None:
                head.append(word)
            elif options:
                rest.append(word)
    raise ParseError("the file ends inside a section")


def read_def(path):
    design = None
    units = None
    components = {}
    members = {}
    pins = {}
    sections = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for head, rest in def_statements(source, True):
                    if len(head) != 3:
                        raise ParseError(f"{path}: cannot read the component '{' '.join(head)}'")
                    component = Component(def_name(head[1]), head[2])
                    for index, word in enumerate(rest):
                        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(rest) and rest[index + 1] == "(":
                            component.status = word
                            component.x = int(rest[index + 2])
                            component.y = int(rest[index + 3])
                            component.orient = rest[index + 5]
                        elif word == "UNPLACED":
                            component.status = word
                    if component.name in components:
                        raise ParseError(f"{path}: component {component.name} appears twice")
                    components[component.name] = component
            elif words[0] == "NETS":
                sections.add("NETS")
                for head, _ in def_statements(source, False):
                    if len(head) < 2:
                        raise ParseError(f"{path}: a net without a name")
                    net = def_name(head[1])
                    connections = head[2:]
                    if len(connections) % 4:
                        raise ParseError(f"{path}: cannot read the connections of {net}")
                    for index in range(0, len(connections), 4):
                        opening, owner, pin, closing = connections[index:index + 4]
                        if opening != "(" or closing != ")" or owner == "*":
                            raise ParseError(f"{path}: cannot read the connections of {net}")
                        owner = def_name(owner)
                        pin = def_name(pin)
                        if owner == "PIN":
                            members.setdefault(net, []).append((None, pin))
                        else:
                            members.setdefault(net, []).append((owner, pin))
                            pins.setdefault(owner, {})[pin] = net
                    members.setdefault(net, [])
    if design is None or units is None:
        raise ParseError(f"{path} gives no DESIGN or no UNITS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise ParseError(f"{path} has no {section} section")
    for owner in pins:
        if owner not in components:
            raise ParseError(f"{path}: a net connects {owner}, which is no component")
    return design, units, components, pins, members


class Layout:
    def __init__(self, def_path, lef_paths):
        self.path = def_path
        self.masters = read_lef(lef_paths)
        self.design, self.units, self.components, self.pins, self.members = read_def(def_path)
        self.cells = {name: component.master for name, component in self.components.items()}
        directions = {name: master.directions for name, master in self.masters.items()}
        self.unused, self.spare_ties, self.reasons = find_spares(self.cells, self.pins, self.members, directions)
        self.group_name = re.compile(rf"^spare_{re.escape(self.design)}_(\d\d)_([a-z]+)(\d+)$")

    def box(self, name):
        """Placed box in DEF units."""
        component = self.components[name]
        master = self.masters.get(component.master)
        if master is None:
            raise ParseError(f"{name}: no size for {component.master} in the cell LEFs")
        if component.status not in ("PLACED", "FIXED", "COVER") or component.orient not in ORIENTATIONS:
            raise ParseError(f"{name} is not placed")
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def area(self, names):
        total = 0.0
        for name in names:
            master = self.masters.get(self.cells[name])
            if master is not None:
                total += master.width * master.height
        return total


class Group:
    def __init__(self, number):
        self.number = number
        self.members = []
        self.box = None
        self.spares = []
        self.ties = []
        self.used = []
        self.tie_nets = []
        self.missing = []

    def centre_twice(self):
        x0, y0, x1, y1 = self.box
        return x0 + x1, y0 + y1

    @property
    def whole(self):
        return not self.used and not self.missing


def strip(master):
    return master[:-len(MASTER_SUFFIX)] if master.endswith(MASTER_SUFFIX) else master


def collect_groups(layout):
    groups = {}
    problems = []
    used_spares = []
    for name in sorted(layout.components):
        if not name.startswith("spare_"):
            continue
        match = layout.group_name.match(name)
        if not match:
            problems.append(f"{name} follows no spare name of {layout.design}")
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1)))
        group.members.append(name)
        master = layout.cells[name]
        box = layout.box(name)
        group.box = box if group.box is None else (
            min(group.box[0], box[0]), min(group.box[1], box[1]), max(group.box[2], box[2]), max(group.box[3], box[3]))
        if master.startswith(TIE):
            group.ties.append(name)
            for pin, net in layout.pins.get(name, {}).items():
                group.tie_nets.append(net)
            if name not in layout.spare_ties:
                loads = sum(len(layout.members.get(net, [])) - 1 for net in layout.pins.get(name, {}).values())
                if loads:
                    group.used.append(name)
                    used_spares.append((name, "its tie net drives more than unused spares"))
        else:
            group.spares.append(name)
            if name not in layout.unused:
                group.used.append(name)
                used_spares.append((name, layout.reasons[name]))

    # contents against the stage's group: spares by master, tie cells by count
    for group in groups.values():
        found = {}
        for name in group.spares:
            master = strip(layout.cells[name])
            found[master] = found.get(master, 0) + 1
        for master, count in GROUP_SPARES.items():
            if found.get(master, 0) < count:
                group.missing.append(f"{count - found.get(master, 0)} {master}")
        extra = {master: count - GROUP_SPARES.get(master, 0) for master, count in found.items()
                 if count > GROUP_SPARES.get(master, 0)}
        group.missing += [f"{count} {master} too many" for master, count in sorted(extra.items())]
        if len(group.ties) < GROUP_TIES:
            group.missing.append(f"{GROUP_TIES - len(group.ties)} {TIE}x1")
    return groups, used_spares, problems


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def microns(layout, value):
    return value / layout.units


def write_table(path, layout, groups, target):
    lines = [
        f".. generated by scripts/spare_groups.py (make {target}) from {layout.path}",
        "",
        f".. list-table:: Spare-cell groups of {layout.design}",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Centre x, y (um)",
        "     - Box (um)",
        "     - Contents",
        "     - Tie nets",
        "     - State",
    ]
    spare_total = sum(GROUP_SPARES.values())
    for number in sorted(groups):
        group = groups[number]
        x_twice, y_twice = group.centre_twice()
        x0, y0, x1, y1 = (microns(layout, value) for value in group.box)
        contents = f"{len(group.spares)} of {spare_total} spares, {len(group.ties)} tie cells"
        if group.used:
            contents += ", used: " + ", ".join(name[len(f"spare_{layout.design}_{number}_"):] for name in group.used)
        if group.missing:
            contents += ", missing: " + ", ".join(group.missing)
        state = "whole" if group.whole else ("used" if group.used else "incomplete")
        lines += [
            f"   * - {number}",
            f"     - {microns(layout, x_twice) / 2:.3f}, {microns(layout, y_twice) / 2:.3f}",
            f"     - {x0:.3f}, {y0:.3f} to {x1:.3f}, {y1:.3f}",
            f"     - {contents}",
            f"     - {', '.join(f'``{net}``' for net in sorted(group.tie_nets)) or 'none'}",
            f"     - {state}",
        ]
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="a level's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--level", help="the DEF's design, checked")
    parser.add_argument("--reach-um", type=float, default=REACH_UM)
    parser.add_argument("--strip-above-um", type=float,
                        help="lower edge of the top's north strip, where no group may sit; its registers are counted apart")
    parser.add_argument("--list", help="file for the list of groups, unused and used spares, instead of the output")
    parser.add_argument("--table", help="RST table of the groups")
    parser.add_argument("--table-target", default="spare-tables", help="make target named in the table")
    parser.add_argument("--table-only", action="store_true", help="write the table and judge no rule")
    arguments = parser.parse_args()
    if arguments.level:
        label = f"spare spacing {arguments.level}"

    for path in [arguments.def_path] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        layout = Layout(arguments.def_path, arguments.lef)
        if arguments.level and layout.design != arguments.level:
            fail(f"{arguments.def_path} holds {layout.design}, not {arguments.level}")
        label = f"spare spacing {layout.design}"
        groups, used_spares, problems = collect_groups(layout)
        registers = []
        for name, component in layout.components.items():
            if FLOP.match(component.master) and name not in layout.unused:
                x0, y0, x1, y1 = layout.box(name)
                registers.append((name, x0 + x1, y0 + y1))
        spare_boxes = {name: layout.box(name) for name in layout.unused}
    except (ParseError, ValueError, IndexError, OSError) as error:
        fail(f"cannot read the layout: {error}")
    if problems:
        fail(f"{len(problems)} spare cells that belong to no group, first {problems[0]}")
    if not registers:
        fail(f"{arguments.def_path} holds no functional register")

    # the spacing rule, in doubled DEF units so that centres stay whole numbers
    limit_twice = round(2 * arguments.reach_um * layout.units)
    whole = [group for group in groups.values() if group.whole]
    centres = [(group.number,) + group.centre_twice() for group in whole]
    worst = (-1, None, None)
    farther = []
    for name, x_twice, y_twice in registers:
        nearest = (None, None)
        for number, gx_twice, gy_twice in centres:
            distance = abs(x_twice - gx_twice) + abs(y_twice - gy_twice)
            if nearest[0] is None or distance < nearest[0]:
                nearest = (distance, number)
        if nearest[0] is None or nearest[0] > limit_twice:
            farther.append((name, x_twice, y_twice) + nearest)
        if nearest[0] is not None and nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])

    # groups, used spares and unused cells outside the groups
    name_width = max([len(name) for name in layout.unused] + [len(name) for name, _ in used_spares] + [1])
    grouped = {name for group in groups.values() for name in group.members}
    loose = sorted(layout.unused - grouped)
    listing = []
    listing.append(f"  {layout.design}: groups")
    for number in sorted(groups):
        group = groups[number]
        x_twice, y_twice = group.centre_twice()
        x0, y0, x1, y1 = (microns(layout, value) for value in group.box)
        state = "whole" if group.whole else "not whole"
        details = []
        if group.used:
            details.append(f"used {', '.join(group.used)}")
        if group.missing:
            details.append(f"missing {', '.join(group.missing)}")
        listing.append(f"    {number}: centre {microns(layout, x_twice) / 2:.3f} {microns(layout, y_twice) / 2:.3f} um, "
                       f"box {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, {len(group.spares)} spares, {len(group.ties)} tie cells, "
                       f"tie nets {' '.join(sorted(group.tie_nets)) or 'none'}, {state}"
                       + (f" ({'; '.join(details)})" if details else ""))
    listing.append(f"  {layout.design}: unused spares")
    for name in sorted(layout.unused):
        x0, y0, x1, y1 = spare_boxes[name]
        listing.append(f"    {name:<{name_width}} {layout.cells[name]:<24} {microns(layout, x0):9.3f} {microns(layout, y0):9.3f}"
                       + ("" if name in grouped else "  outside the groups"))
    listing.append(f"  {layout.design}: used spares")
    for name, reason in used_spares:
        listing.append(f"    {name:<{name_width}} {layout.cells[name]:<24} {reason}")
    listing.append(f"  {layout.design}: registers farther than {arguments.reach_um:.1f} um from a whole group")
    for name, x_twice, y_twice, distance, number in farther:
        where = "no whole group" if distance is None else f"{microns(layout, distance) / 2:.3f} um from group {number}"
        listing.append(f"    {name} at {microns(layout, x_twice) / 2:.3f} {microns(layout, y_twice) / 2:.3f} um, {where}")
    if arguments.list:
        with open(arguments.list, "w") as listing_file:
            listing_file.write("\n".join(listing) + "\n")
    else:
        print("\n".join(listing))

    # size figures, spares apart
    physical = {name for name, master in layout.cells.items() if master.startswith(PHYSICAL)}
    design_cells = set(layout.cells) - physical - layout.unused - layout.spare_ties
    macros = [name for name in design_cells if layout.cells[name] not in layout.masters]
    print(f"  {layout.design}: {counted(len(groups), 'group')}, {len(whole)} whole; {counted(len(layout.unused), 'unused spare')}, "
          f"{len(loose)} of them outside the groups; {counted(len(used_spares), 'used spare')}")
    print(f"  {layout.design}: {counted(len(design_cells), 'design cell')} ({len(macros)} macros and partitions) of "
          f"{layout.area(design_cells):.2f} um2 in standard cells, {counted(len(layout.unused), 'spare cell')} of "
          f"{layout.area(layout.unused):.2f} um2, {counted(len(layout.spare_ties), 'tie cell')} of "
          f"{layout.area(layout.spare_ties):.2f} um2; fill and taps aside")
    if arguments.table:
        write_table(arguments.table, layout, groups, arguments.table_target)
        print(f"  {layout.design}: table of {counted(len(groups), 'group')} written to {arguments.table}")
        if arguments.table_only:
            return

    reach = f"{arguments.reach_um:.1f} um"
    if not whole:
        fail(f"{len(registers)} registers farther than {reach} from a whole group, "
             f"the level has {counted(len(groups), 'group')} and none whole")
    worst_um = microns(layout, worst[0]) / 2
    print(f"  {layout.design}: {len(registers)} functional registers, worst {worst_um:.3f} um from group {worst[2]} "
          f"at {worst[1]}")
    if farther:
        in_strip = ""
        if arguments.strip_above_um is not None:
            strip_count = sum(1 for entry in farther if microns(layout, entry[2]) / 2 > arguments.strip_above_um)
            in_strip = f" ({strip_count} of them in the north strip, where no group may sit)"
        fail(f"{len(farther)} registers farther than {reach} from a whole group{in_strip}, worst {worst_um:.3f} um at {worst[1]}")
    print(f"PASS {label}: {len(registers)} functional registers within {reach} of one of {counted(len(whole), 'whole group')}, "
          f"worst {worst_um:.3f} um at {worst[1]}")


if __name__ == "__main__":
    main()
