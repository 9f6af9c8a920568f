#!/usr/bin/env python3
# ============================================================================
# views_check.py  Checks of the hand-off views against the routed DEF
# ============================================================================
import argparse
import bisect
import re
import struct
import sys
from pathlib import Path

TOP = "gelada_rru"

# Nominal supply of each corner's cell libraries, in V
CORNER_VOLTAGE = {"ss": 0.63, "tt": 0.70, "ff": 0.77}

# GDS record types that open a shape or a reference
GDS_ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}

failures = []


def passed(detail):
    print(f"PASS  views: {detail}")


def failed(detail):
    print(f"FAIL  views: {detail}")
    failures.append(detail)


# ---------------------------------------------------------------- liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in LIBERTY_TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            parent.attributes[name] = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            return
        if tokens[position] != "(":
            raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            parent.attributes[name] = args
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("file", [])
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group, templates):
    template = templates.get(group.args[0], {}) if group.args else {}
    axes = []
    for index in ("index_1", "index_2"):
        values = group.attributes.get(index) or template.get(index)
        if values:
            axes.append(numbers(" ".join(values)))
    rows = [numbers(row) for row in group.attributes["values"]]
    return axes, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(group, templates, slew, load):
    axes, rows = table(group, templates)
    if len(axes) == 0:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], slew)
    column = [interpolate(axes[1], row, load) for row in rows]
    return interpolate(axes[0], column, slew)


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    return pins


# ---------------------------------------------------------------- layout
def read_def_ports(path):
    ports = {}
    in_pins = False
    with path.open() as lines:
        for line in lines:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*- (\S+) \+ NET \S+ .*DIRECTION (\w+).*USE (\w+)", line)
                if found and found.group(3) not in ("POWER", "GROUND"):
                    ports[found.group(1).replace("\\", "")] = found.group(2).lower()
    return ports


def read_lef_pins(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, flags=re.S | re.M)
    if not macro:
        return None
    return {name.replace("\\", ""): direction.lower()
            for name, direction in re.findall(r"^\s*PIN (\S+)\s*$.*?DIRECTION (\w+)", macro.group(1), flags=re.S | re.M)}


def read_netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        return None
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module.group(2), flags=re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                declared[f"{name}[{bit}]"] = direction
        else:
            declared[name] = direction
    return declared


def gds_structures(path):
    data = path.read_bytes()
    structures = {}
    references = set()
    name = None
    elements = 0
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of {length} bytes at {position}")
        if record in (0x06, 0x12):
            text = data[position + 4:position + length].rstrip(b"\0").decode()
            if record == 0x06:
                name = text
                elements = 0
            else:
                references.add(text)
        elif record in GDS_ELEMENTS:
            elements += 1
        elif record == 0x07 and name is not None:
            structures[name] = elements
            name = None
        position += length
    return structures, references - set(structures)


# ---------------------------------------------------------------- checks
def check_files(views, names):
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        failed(f"missing or empty: {', '.join(missing)}")
    else:
        passed(f"{len(names)} files present")
    return not missing


def compare_ports(label, found, expected):
    if found is None:
        failed(f"{label}: no {TOP} in the file")
        return
    absent = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if found[name] != expected[name])
    if absent or extra or turned:
        detail = "; ".join(part for part in (
            absent and f"missing {', '.join(absent[:5])}{' ...' if len(absent) > 5 else ''}",
            extra and f"extra {', '.join(extra[:5])}{' ...' if len(extra) > 5 else ''}",
            turned and f"direction of {', '.join(turned[:5])}") if part)
        failed(f"{label}: {detail}")
    else:
        passed(f"{label}: {len(found)} ports match the layout")


def check_model(corner, path, ports, output, slew, load, period):
    try:
        library = read_liberty(path)
    except (ValueError, IndexError, KeyError) as error:
        failed(f"{path.name}: unreadable ({error})")
        return None
    templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == TOP]
    if not cells:
        failed(f"{path.name}: no cell {TOP}")
        return None
    pins = liberty_pins(cells[0])
    compare_ports(path.name, {name: pin.attributes.get("direction") for name, pin in pins.items()}, ports)

    voltage = float(library.attributes.get("nom_voltage", "nan"))
    if abs(voltage - CORNER_VOLTAGE[corner]) > 1e-6:
        failed(f"{path.name}: nominal voltage {voltage} V, not the {corner} corner's {CORNER_VOLTAGE[corner]} V")
    else:
        passed(f"{path.name}: nominal voltage {voltage} V")

    insertion = None
    for arc in pins["clk"].children("timing") if "clk" in pins else []:
        if arc.attributes.get("timing_type") == "max_clock_tree_path":
            insertion = lookup(arc.children("cell_rise")[0], templates, slew, load)
    late = None
    for arc in pins[output].children("timing") if output in pins else []:
        if (arc.attributes.get("related_pin") == "clk" and arc.attributes.get("timing_type") == "rising_edge"
                and "sdf_cond" not in arc.attributes and arc.children("cell_rise")):
            late = lookup(arc.children("cell_rise")[0], templates, slew, load)
    if insertion is None or late is None:
        failed(f"{path.name}: no {'clock tree path' if insertion is None else 'clock-to-output arc'} of {output}")
        return None
    if not insertion < late < period:
        failed(f"{path.name}: clk to {output} {late:.1f} ps lies outside the clock insertion "
               f"{insertion:.1f} ps and the period {period:.0f} ps")
        return None
    passed(f"{path.name}: clk to {output} {late:.1f} ps, clock insertion {insertion:.1f} ps")
    return late


def check_spef(path):
    design = None
    nets = 0
    with path.open() as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
    if design != TOP or nets == 0:
        failed(f"{path.name}: design {design}, {nets} nets")
        return None
    passed(f"{path.name}: {nets} nets of {design}")
    return nets


def check_sdc(path, period):
    text = path.read_text()
    found = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    if not found or abs(float(found.group(1)) - period) > 1e-3:
        failed(f"{path.name}: clk period {found.group(1) if found else 'not found'}, not {period:g}")
    else:
        passed(f"{path.name}: clk period {period:g} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--file", action="append", default=[])
    parser.add_argument("--output", default="m_res_tvalid")
    parser.add_argument("--slew", type=float, default=0.0, help="clock slew at the port, ps")
    parser.add_argument("--load", type=float, default=10.0, help="load on the output, fF")
    parser.add_argument("--period", type=float, default=740.0, help="core clock period, ps")
    parser.add_argument("--grade-period", type=float, default=689.0, help="core clock period of the 1.45 GHz grade, ps")
    arguments = parser.parse_args()
    views = arguments.views

    check_files(views, arguments.file)

    if not arguments.layout.is_file():
        failed(f"{arguments.layout} is missing")
        sys.exit(1)
    ports = read_def_ports(arguments.layout)
    if not ports:
        failed(f"{arguments.layout} has no signal pins")
        sys.exit(1)

    clock_to_output = {}
    for corner in CORNER_VOLTAGE:
        path = views / f"{TOP}_{corner}.lib"
        if path.is_file():
            clock_to_output[corner] = check_model(corner, path, ports, arguments.output,
                                                  arguments.slew, arguments.load, arguments.period)
    if len(clock_to_output) == 3 and None not in clock_to_output.values():
        if clock_to_output["ss"] > clock_to_output["tt"] > clock_to_output["ff"]:
            passed("clock-to-output falls from SS through TT to FF")
        else:
            failed("clock-to-output at SS, TT and FF is "
                   + ", ".join(f"{value:.1f}" for value in clock_to_output.values()) + " ps, not falling")
    else:
        failed("clock-to-output not compared: a corner's model is missing or failed")

    net_counts = set()
    for corner in CORNER_VOLTAGE:
        path = views / f"{TOP}_{corner}.spef"
        if path.is_file():
            net_counts.add(check_spef(path))
    if len(net_counts) > 1:
        failed(f"the corners' parasitics hold different net counts {sorted(map(str, net_counts))}")

    if (views / f"{TOP}.lef").is_file():
        found = read_lef_pins(views / f"{TOP}.lef")
        if found is not None:
            supplies = {name: found.pop(name) for name in ("VDD", "VSS") if name in found}
            if len(supplies) != 2:
                failed(f"{TOP}.lef: supply pins {sorted(supplies)}, not VDD and VSS")
        compare_ports(f"{TOP}.lef", found, ports)

    if (views / f"{TOP}.v").is_file():
        compare_ports(f"{TOP}.v", read_netlist_ports(views / f"{TOP}.v"), ports)

    if (views / f"{TOP}.gds").is_file():
        try:
            structures, undefined = gds_structures(views / f"{TOP}.gds")
        except (ValueError, struct.error, UnicodeDecodeError) as error:
            structures, undefined = {}, set()
            failed(f"{TOP}.gds: unreadable ({error})")
        unexpected = sorted(name for name in undefined if not name.startswith("fake"))
        if structures.get(TOP, 0) == 0:
            failed(f"{TOP}.gds: no structure {TOP} with shapes")
        elif unexpected:
            failed(f"{TOP}.gds: references to cells it lacks: {', '.join(unexpected[:5])}")
        else:
            passed(f"{TOP}.gds: {len(structures)} structures, the macros {', '.join(sorted(undefined))} by reference only")

    modes = (("func", arguments.period), ("shift", 10000.0),
             ("func_1450", arguments.grade_period), ("shift_1450", 10000.0))
    for mode, period in modes:
        if (views / f"{TOP}_{mode}.sdc").is_file():
            check_sdc(views / f"{TOP}_{mode}.sdc", period)

    if failures:
        print(f"FAIL  views: {len(failures)} checks failed in {views}")
        sys.exit(1)
    print(f"PASS  views: {views}")


if __name__ == "__main__":
    main()
