#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Spare cell map of the base and the respin
# ============================================================================
import argparse
import collections
import os
import re
import sys
import textwrap

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_tie$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
GATE_LIMIT = 30


class MapError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def kind(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# ---------------------------------------------------------------- DEF reading
def read_def(path):
    """Units, components and the nets of every spare pin and tie net."""
    if not os.path.isfile(path):
        raise MapError(f"{path} does not exist")
    units = None
    components = {}
    pin_nets = {}
    tie_nets = collections.defaultdict(list)
    section = None
    net = None
    header = False
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("-"):
                    match = COMPONENT.match(stripped)
                    if not match:
                        raise MapError(f"{path}: component line not understood: {stripped[:100]}")
                    name, master, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orient)
                continue

            # Net statements start with the connections, up to the first +.
            if stripped.startswith("-"):
                net = unescape(stripped.split()[1])
                header = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            if not header:
                continue
            text = stripped.split("+")[0].split(";")[0]
            if "+" in stripped or ";" in stripped:
                header = False
            for instance, pin in CONNECTION.findall(text):
                instance = unescape(instance)
                if TIE_NET.match(net):
                    tie_nets[net].append((instance, pin))
                if instance.startswith("spare_"):
                    pin_nets[(instance, pin)] = net
    if units is None:
        raise MapError(f"{path} has no UNITS DISTANCE MICRONS statement")
    if not components:
        raise MapError(f"{path} has no components")
    if not pin_nets:
        raise MapError(f"{path} has no spare cell connections in its nets")
    return units, components, pin_nets, tie_nets


# ---------------------------------------------------------------- base
def find_spares(path, design):
    """Spare cells by name and tie net, grouped."""
    units, components, pin_nets, tie_nets = design
    failures = []
    spares = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = {"group": int(match.group(1)), "kind": kind(master),
                            "x": x / units, "y": y / units, "place": (master, x, y, orient)}
    if not spares:
        raise MapError(f"{path} holds no instance named like a spare cell")

    for net, connections in tie_nets.items():
        for instance, pin in connections:
            if instance not in spares:
                failures.append(f"{instance} is on the spare tie net {net} but is not named as a spare cell")
    for name, spare in spares.items():
        net = f"spare_{spare['group']}_tie"
        spare["tie_net"] = net
        spare["tied"] = sorted(pin for instance, pin in tie_nets.get(net, []) if instance == name)
        spare["tie"] = spare["kind"].startswith("TIELO")
        if not spare["tied"]:
            failures.append(f"{name} has no pin on its tie net {net}")

    groups = collections.defaultdict(list)
    for name, spare in spares.items():
        groups[spare["group"]].append(name)
    for group, names in groups.items():
        if sum(spares[name]["tie"] for name in names) != 1:
            failures.append(f"spare group {group} has {sum(spares[name]['tie'] for name in names)} tie cells")
        names.sort(key=lambda name: int(SPARE.match(name).group(3)))
    return spares, dict(sorted(groups.items())), failures


# ---------------------------------------------------------------- respin
def find_used(spares, design):
    """Spare cells whose tied inputs, or whose tie cell's output, reach other nets."""
    _, components, pin_nets, tie_nets = design
    failures = []
    used = set()
    for name, spare in spares.items():
        if name not in components:
            failures.append(f"{name} is missing from the respin")
            continue
        if components[name] != spare["place"]:
            failures.append(f"{name} is moved or changed in the respin: "
                            f"{spare['place']} became {components[name]}")
        if spare["tie"]:
            loads = [instance for instance, _ in tie_nets.get(spare["tie_net"], []) if instance not in spares]
            if loads:
                used.add(name)
        elif any(pin_nets.get((name, pin)) != spare["tie_net"] for pin in spare["tied"]):
            used.add(name)
    return used, failures


def read_changes(change_files, spares, components, used):
    """Cells of each change from its list, one instance name a line."""
    failures = []
    changes = {}
    owner = {}
    for number, path in change_files:
        if not os.path.isfile(path):
            failures.append(f"change {number}: {path} does not exist")
            continue
        cells = []
        with open(path) as lines:
            for line in lines:
                name = unescape(line.strip())
                if not name or name.startswith("#"):
                    continue
                if name in owner:
                    failures.append(f"change {number}: {name} is listed already for change {owner[name]}")
                    continue
                owner[name] = number
                if name not in components:
                    failures.append(f"change {number}: {name} is not in the base")
                elif name not in spares:
                    failures.append(f"change {number}: {name} is not a spare cell")
                else:
                    cells.append(name)
                    if name not in used:
                        failures.append(f"change {number}: {name} is listed but not used in the respin")
        changes[number] = cells
    if change_files:
        for name in sorted(used - set(owner)):
            failures.append(f"{name} is used in the respin but listed for no change")
    for number, cells in sorted(changes.items()):
        if len(cells) >= GATE_LIMIT:
            failures.append(f"change {number} uses {len(cells)} gates, the limit is fewer than {GATE_LIMIT}")
    return changes, owner, failures


# ---------------------------------------------------------------- document
def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def document(base_path, respin_path, spares, groups, used, changes, owner):
    kinds = collections.Counter(spare["kind"] for spare in spares.values())
    sources = f"the base database ({base_path})"
    if respin_path:
        sources += f" and the respin database ({respin_path})"
    title = "Gelada-RRU Spare Cells"
    lines = ["=" * len(title), title, "=" * len(title), "", ".. sectnum::", "   :suffix: .", ""]
    lines += ["Spare groups", "============", ""]
    lines += paragraph(
        f"This map is generated by scripts/spare_map.py from {sources}. The base carries {len(spares)} "
        f"spare cells in {len(groups)} groups. Spare cells are found by their names, "
        "spare_GROUP_KIND_INDEX, and by their inputs on the group's tie net, spare_GROUP_tie, which the "
        "group's tie cell holds low.")
    lines += paragraph("The cells of the base are counted by kind in the table below.")
    lines += table(["Kind", "Cells"], [[name, count] for name, count in sorted(kinds.items())]
                   + [["Total", len(spares)]])
    lines += ["", "Group map", "=========", ""]
    lines += paragraph(
        "Every group is listed below with its place, the lower left corner of the group. A cell used in "
        "the respin is marked with its change, or as used where no change lists it.")
    rows = []
    for group, names in groups.items():
        x = min(spares[name]["x"] for name in names)
        y = min(spares[name]["y"] for name in names)
        for position, name in enumerate(names):
            state = ""
            if name in owner:
                state = f"change {owner[name]}"
            elif name in used:
                state = "used"
            place = [f"{x:.3f}", f"{y:.3f}"] if position == 0 else ["", ""]
            rows.append([group, *place, spares[name]["kind"], name, state])
    lines += table(["Group", "X (um)", "Y (um)", "Kind", "Instance", "Respin"], rows)

    lines += ["", "Respin", "======", ""]
    if not respin_path:
        return lines + paragraph("No respin database was given, so every spare cell remains.")
    lines += paragraph(
        f"The respin uses {len(used)} spare cells. The gates of each change are counted below. A change "
        f"must use fewer than {GATE_LIMIT}.")
    rows = [[f"Change {number}", len(cells)] for number, cells in sorted(changes.items())]
    listed = set(owner)
    if used - listed:
        rows.append(["Listed for no change", len(used - listed)])
    rows.append(["Total", len(used)])
    lines += table(["Change", "Gates"], rows)
    lines += [""] + paragraph("The cells that each change uses are listed below.")
    order = sorted(used, key=lambda name: (str(owner.get(name, "none")), spares[name]["group"], name))
    rows = [[owner.get(name, "none"), spares[name]["group"], spares[name]["kind"], name] for name in order]
    lines += table(["Change", "Group", "Kind", "Instance"], rows)
    lines += [""] + paragraph(
        "The cells that remain after the respin are counted by kind below. A tie cell counts as used only "
        "when a cell outside the spares takes its output.")
    used_kinds = collections.Counter(spares[name]["kind"] for name in used)
    lines += table(["Kind", "Base", "Used", "Remaining"],
                   [[name, count, used_kinds[name], count - used_kinds[name]]
                    for name, count in sorted(kinds.items())]
                   + [["Total", len(spares), len(used), len(spares) - len(used)]])
    return lines + [""]


# ---------------------------------------------------------------- main
def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description="Spare cell map of the base and the respin")
    parser.add_argument("base", help="DEF of the routed base")
    parser.add_argument("--respin", help="DEF of the respin")
    parser.add_argument("--change", nargs=2, action="append", default=[], metavar=("NUMBER", "FILE"),
                        help="cells of one change, one instance name a line")
    parser.add_argument("--output", required=True, help="reStructuredText map to write")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        spares, groups, failures = find_spares(arguments.base, base)
        used = set()
        changes = {}
        owner = {}
        if arguments.respin:
            respin = read_def(arguments.respin)
            used, respin_failures = find_used(spares, respin)
            failures += respin_failures
            changes, owner, change_failures = read_changes(arguments.change, spares, base[1], used)
            failures += change_failures
        elif arguments.change:
            failures.append("change lists need the respin database")
    except MapError as error:
        print(f"FAIL  spare map: {error}")
        return 1

    print(f"Base    {len(spares)} spare cells in {len(groups)} groups")
    if arguments.respin:
        print(f"Respin  {len(used)} spare cells used")
    for number, cells in sorted(changes.items()):
        print(f"Change {number} uses {len(cells)} gates, the limit is fewer than {GATE_LIMIT}")
    for failure in failures:
        print(f"FAIL  spare map: {failure}")
    if failures:
        return 1

    lines = document(shown(arguments.base), arguments.respin and shown(arguments.respin),
                     spares, groups, used, changes, owner)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"PASS  spare map: {arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
