#!/usr/bin/env python3
# ============================================================================
# cell_origin.py  Placed cells, area and power by origin
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys
import tomllib

FLOP = re.compile(r"^(SDF[HL]|DFF[HL]Q|DHL|DLL)x")
GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)x")
COPY = re.compile(r"^(.+)_(\d+)$")
HOLD = re.compile(r"^hold\d+$")
VT = re.compile(r"_(L|R|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?)(?:\+\s*(PLACED|FIXED|COVER|UNPLACED)\b.*)?;$")

# Clock structure of flow/clock_ribs.tcl, clock_balance.tcl and
# clock_equalize.tcl, the scan-enable tree of flow/scan_enable_tree.tcl and
# the repair buffers of the open flow. A name that matches none of these
# rules and is not in the synthesized netlist stops the count.
NAME_RULES = [
    ("clock_trunk",        re.compile(r"^clock_(hub|feed(_\d+)*)$")),
    ("clock_ribs",         re.compile(r"^clock_rib_\d+_(north|south)$")),
    ("clock_segments",     re.compile(r"^clock_rib_\d+_(north|south)_\d+$")),
    ("clock_buffer_heads", re.compile(r"^clock_rib_\d+_free_\d+$")),
    ("clock_memory_heads", re.compile(r"^clock_memory_\d+$")),
    ("clock_delays",       re.compile(r"^clock_delay_\d+$")),
    ("clock_pclk",         re.compile(r"^clkbuf_(leaf_)?\d+_pclk$")),
    ("repair_rebuffer",    re.compile(r"^rebuffer\d+$")),
    ("repair_remap",       re.compile(r"^remap\d+$")),
    ("repair_load",        re.compile(r"^load_slew\d+$")),
    ("flow_io_buffers",    re.compile(r"^(input|output)\d+$")),
    ("flow_port_buffers",  re.compile(r"^port_buffer_\d+$")),
    ("flow_scan_out",      re.compile(r"^scan_out_buffer_\d+$")),
    ("flow_scan_enable",   re.compile(r"^scan_enable_(leaf|branch|trunk)_\d+_buffer$")),
    ("flow_spares",        re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")),
    ("taps",               re.compile(r"^TAP_(TAPCELL_ROW|SHORT_ROW)_[\d_]+$")),
    ("row_ends",           re.compile(r"^PHY_EDGE_ROW_\d+_\d+_(Left|Right)_\d+$")),
    ("fill",               re.compile(r"^FILLER_\d+_\d+$")),
]

HOLD_CLASSES = ["scan", "memory", "port", "input", "functional_same_head", "functional_other_head", "functional_logic"]

# Table rows: class, heading of its group, label
ROWS = [
    ("synth_flops",         "Synthesized logic", "Flops"),
    ("synth_logic",         "Synthesized logic", "Logic, cell as synthesized"),
    ("synth_vt",            "Synthesized logic", "Logic, other Vt only"),
    ("synth_resized",       "Synthesized logic", "Logic, resized or remapped"),
    ("clock_trunk",         "Clock tree",        "Hub, trunk and feed"),
    ("clock_ribs",          "Clock tree",        "Rib drivers"),
    ("clock_segments",      "Clock tree",        "Rib segment drivers"),
    ("clock_buffer_heads",  "Clock tree",        "Register heads, buffers"),
    ("clock_gates",         "Clock tree",        "Register heads, original gates"),
    ("clock_gate_copies",   "Clock tree",        "Register heads, gate copies"),
    ("clock_memory_heads",  "Clock tree",        "Memory heads"),
    ("clock_delays",        "Clock tree",        "Balancing delay cells"),
    ("clock_pclk",          "Clock tree",        "pclk tree (tree builder)"),
    ("hold_scan",           "Hold buffers",      "Scan links"),
    ("hold_memory",         "Hold buffers",      "Memory inputs"),
    ("hold_port",           "Hold buffers",      "Output ports"),
    ("hold_input",          "Hold buffers",      "Input ports"),
    ("hold_functional_same_head",  "Hold buffers", "Register to register, same head"),
    ("hold_functional_other_head", "Hold buffers", "Register to register, other head"),
    ("hold_functional_logic",      "Hold buffers", "Behind logic"),
    ("repair_rebuffer",     "Timing repair",     "Rebuffering (rebuffer*)"),
    ("repair_remap",        "Timing repair",     "Remapped logic (remap*)"),
    ("repair_load",         "Timing repair",     "Slew and load buffers (load_slew*)"),
    ("flow_io_buffers",     "Flow cells",        "Port buffers (input*, output*)"),
    ("flow_port_buffers",   "Flow cells",        "Held input port buffers"),
    ("flow_scan_out",       "Flow cells",        "Scan-out buffers"),
    ("flow_scan_enable",    "Flow cells",        "Scan-enable tree"),
    ("flow_ties",           "Flow cells",        "Tie cells"),
    ("flow_spares",         "Flow cells",        "Spare cells"),
    ("taps",                "Other",             "Taps"),
    ("row_ends",            "Other",             "Row-end caps"),
    ("macros",              "Other",             "Memory macros"),
    ("fill",                "Other",             "Fill and decap"),
]
NOT_LOGIC = {"taps", "row_ends", "macros", "fill"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise LayoutError(f"{what} {path} is missing or empty")


# ---------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.pins = {}


def read_lefs(paths):
    """Area, class and signal pin directions of every macro of the LEFs."""
    if not paths:
        raise LayoutError("no LEF files are given")
    masters = {}
    for path in paths:
        need_file(path, "LEF")
        master = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.block = len(words) > 1 and words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise LayoutError(f"{path}: SIZE of {master.name} not understood: {line.strip()}")
                    master.area = float(match.group(1)) * float(match.group(2))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = [words[1], None, "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    pin[1] = words[1].rstrip(";")
                elif pin is not None and words[0] == "USE":
                    pin[2] = words[1].rstrip(";")
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                    master.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.area is None:
                        raise LayoutError(f"{path}: {master.name} has no SIZE")
                    known = masters.get(master.name)
                    if known and abs(known.area - master.area) > 1e-9:
                        raise LayoutError(f"{master.name} has two sizes in the LEFs")
                    masters[master.name] = master
                    master = None
    if not masters:
        raise LayoutError("the LEF files hold no macros")
    return masters


def is_input(masters, master, pin):
    direction, use = masters[master].pins.get(pin, (None, None))
    return use not in ("POWER", "GROUND") and direction in ("INPUT", "INOUT")


def is_output(masters, master, pin):
    direction, use = masters[master].pins.get(pin, (None, None))
    return use not in ("POWER", "GROUND") and direction in ("OUTPUT", "INOUT")


# ---------------------------------------------------------------- DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.status = {}
        self.nets = {}
        self.ports = {}
        self.pin_net = {}

    def driver(self, net, masters):
        """Output pin of a net as (instance, pin), or None."""
        found = None
        for instance, pin in self.nets.get(net, ()):
            if is_output(masters, self.components[instance], pin):
                found = (instance, pin)
        return found


def read_def(path):
    """Components, nets with their connections, and the nets of the ports."""
    need_file(path, "DEF")
    layout = Layout(path)
    declared = {}
    section = None
    net = None
    header = False
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        count = stripped.split()[1]
                        if not count.isdigit():
                            raise LayoutError(f"{path}: {stripped} not understood")
                        declared[name] = int(count)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("-"):
                    statement = stripped
                    while not statement.endswith(";"):
                        more = next(lines, None)
                        if more is None:
                            raise LayoutError(f"{path}: component statement not ended: {stripped[:100]}")
                        statement += " " + more.strip()
                    match = COMPONENT.match(statement)
                    if not match:
                        raise LayoutError(f"{path}: component line not understood: {statement[:100]}")
                    name = unescape(match.group(1))
                    if name in layout.components:
                        raise LayoutError(f"{path}: component {name} appears twice")
                    layout.components[name] = match.group(2)
                    layout.status[name] = match.group(4) or "UNPLACED"
                continue

            # Net statements start with the connections, up to the first +.
            if stripped.startswith("-"):
                words = stripped.split(None, 2)
                net = unescape(words[1])
                layout.nets[net] = []
                header = True
                stripped = words[2] if len(words) > 2 else ""
            if not header:
                continue
            text = stripped.split("+")[0].split(";")[0]
            if "+" in stripped or ";" in stripped:
                header = False
            for instance, pin in CONNECTION.findall(text):
                if instance == "PIN":
                    layout.ports.setdefault(net, []).append(unescape(pin))
                    continue
                instance = unescape(instance)
                layout.nets[net].append((instance, pin))
                layout.pin_net[(instance, pin)] = net

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise LayoutError(f"{path} has no {name} section")
    if len(layout.components) != declared["COMPONENTS"] or not layout.components:
        raise LayoutError(f"{path}: {len(layout.components)} components read, "
                          f"{declared['COMPONENTS']} declared")
    if len(layout.nets) != declared["NETS"]:
        raise LayoutError(f"{path}: {len(layout.nets)} nets read, {declared['NETS']} declared")
    for (instance, pin), net in layout.pin_net.items():
        if instance not in layout.components:
            raise LayoutError(f"{path}: net {net} names the unknown instance {instance}")
    return layout


def check_masters(layout, masters):
    for name, master in layout.components.items():
        if master not in masters:
            raise LayoutError(f"{layout.path}: {name} is a {master}, which no LEF defines")
    for (instance, pin), net in layout.pin_net.items():
        if pin not in masters[layout.components[instance]].pins:
            raise LayoutError(f"{layout.path}: net {net} names pin {pin}, which "
                              f"{layout.components[instance]} does not have")


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    """Instance names and cells of the synthesized netlist."""
    need_file(path, "netlist")
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise LayoutError(f"{path} holds no cell instances")
    return cells


# ---------------------------------------------------------------- hold buffers
# The walk of flow/hold_report.tcl on the DEF's connectivity: a hold buffer
# counts for the first endpoint found behind it through other hold buffers.
def hold_class(layout, masters, buffer):
    components = layout.components

    def functional_kind(endpoint):
        driver = None
        instance = buffer
        while driver is None:
            net = layout.pin_net.get((instance, "A"))
            if net in layout.ports:
                return "input"
            source = layout.driver(net, masters)
            if source is None:
                return "functional_logic"
            instance = source[0]
            if not HOLD.match(instance):
                driver = instance
        stage = driver
        while stage is not None and re.match(r"^(BUF|INV)", components[stage]):
            net = layout.pin_net.get((stage, "A"))
            if net in layout.ports:
                return "input"
            source = layout.driver(net, masters)
            stage = source[0] if source else None
        pins = masters[components[driver]].pins
        if "CLK" not in pins or "GCLK" in pins:
            return "functional_logic"
        capture = endpoint[0]
        if "CLK" in masters[components[capture]].pins and \
                layout.pin_net.get((driver, "CLK")) == layout.pin_net.get((capture, "CLK")):
            return "functional_same_head"
        return "functional_other_head"

    nets = [layout.pin_net.get((buffer, "Y"))]
    while nets:
        net = nets.pop(0)
        if net is None:
            continue
        if net in layout.ports:
            return "port"
        for instance, pin in layout.nets[net]:
            if not is_input(masters, components[instance], pin):
                continue
            if HOLD.match(instance):
                nets.append(layout.pin_net.get((instance, "Y")))
            elif masters[components[instance]].block:
                return "memory"
            elif pin == "SI":
                return "scan"
            else:
                return functional_kind((instance, pin))
    return "functional_logic"


# ---------------------------------------------------------------- classes
def classify(layout, masters, synthesized):
    """One class for every instance, or LayoutError for those that fit none."""
    components = layout.components
    gates = {name for name, cell in synthesized.items() if GATE.match(cell)}
    classes = {}
    unknown = []
    for name, master in components.items():
        if masters[master].block:
            classes[name] = "macros"
        elif HOLD.match(name):
            classes[name] = "hold_" + hold_class(layout, masters, name)
        elif name in synthesized:
            if name in gates:
                classes[name] = "clock_gates"
            elif FLOP.match(master):
                classes[name] = "synth_flops"
            elif master == synthesized[name]:
                classes[name] = "synth_logic"
            elif VT.sub("", master) == VT.sub("", synthesized[name]):
                classes[name] = "synth_vt"
            else:
                classes[name] = "synth_resized"
        else:
            copy = COPY.match(name)
            rule = next((key for key, pattern in NAME_RULES if pattern.match(name)), None)
            if rule:
                classes[name] = rule
            elif copy and GATE.match(master) and copy.group(1) in gates:
                classes[name] = "clock_gate_copies"
            # The floorplan's tie repair gives every load a tie cell of its
            # own, named after the load.
            elif copy and TIE.match(master) and copy.group(1) in synthesized:
                classes[name] = "flow_ties"
            else:
                unknown.append(f"{name} ({master})")
    if unknown:
        shown = ", ".join(unknown[:10]) + (f" and {len(unknown) - 10} more" if len(unknown) > 10 else "")
        raise LayoutError(f"no origin fits {len(unknown)} instance{'s' if len(unknown) > 1 else ''}: {shown}")
    unplaced = [name for name, status in layout.status.items() if status == "UNPLACED"]
    if unplaced:
        raise LayoutError(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")
    return classes


# ---------------------------------------------------------------- power
def read_power(path, layout):
    """Internal, switching, leakage and total power of every instance, in mW."""
    need_file(path, "power file")
    power = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise LayoutError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name = unescape(fields[0])
                values = [float(value) * 1e3 for value in fields[2:6]]
            except (IndexError, ValueError):
                raise LayoutError(f"{path} line {number} not understood: {line.strip()[:100]}")
            if len(fields) != 6:
                raise LayoutError(f"{path} line {number} has {len(fields)} fields")
            if name not in layout.components:
                raise LayoutError(f"{path}: {name} is not in the layout")
            if fields[1] != layout.components[name]:
                raise LayoutError(f"{path}: {name} is a {fields[1]}, the layout has a {layout.components[name]}")
            power[name] = values
    missing = set(layout.components) - set(power)
    if missing:
        raise LayoutError(f"{path}: {len(missing)} instances have no power, {sorted(missing)[0]} first")
    return power


def stated_macro_power(path, layout, masters):
    """Power that the sign-off limits state for each macro, added to Liberty's."""
    need_file(path, "limits")
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise LayoutError(f"{path}: {error}")
    stated = limits.get("power", {}).get("macro_mw", {})
    total = 0.0
    for name, master in layout.components.items():
        if masters[master].block:
            if master not in stated:
                raise LayoutError(f"{path} states no power.macro_mw for {master}")
            total += float(stated[master])
    return total


def reconcile(path, power, classes, layout, stated):
    """Sign-off's power groups from the instances, against its report."""
    need_file(path, "sign-off report")
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise LayoutError(f"{path} cannot be read: {error}")
    groups = collections.Counter()
    for name, values in power.items():
        if classes[name] == "macros":
            group = "macro"
        elif classes[name].startswith("clock_"):
            group = "clock"
        elif FLOP.match(layout.components[name]):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += values[3]
    groups["macro"] += stated
    rows = []
    failures = []
    for group in ("macro", "clock", "sequential", "combinational", None):
        key = f"{group}_power_mw" if group else "power_mw"
        ours = groups[group] if group else sum(groups.values())
        if key not in figures:
            raise LayoutError(f"{path} has no figure {key}")
        rows.append((group or "total", figures[key], ours))
        if abs(figures[key] - ours) > 0.005:
            failures.append(f"{key} is {figures[key]:.3f} mW in {path}, the instances give {ours:.3f}")
    return rows, failures


# ---------------------------------------------------------------- table
def table(header, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):>{width}}" if index in right and cell != "" else f"{str(cell):{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def report(classes, layout, masters, power, stated):
    counts = collections.Counter()
    areas = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for name, key in classes.items():
        counts[key] += 1
        areas[key] += masters[layout.components[name]].area
        if power:
            for index, value in enumerate(power[name]):
                sums[key][index] += value
    grand = sum(sums[key][3] for key in sums) + stated

    def row(label, keys, extra=0.0):
        cells = [label, f"{sum(counts[key] for key in keys):,}", f"{sum(areas[key] for key in keys):,.2f}"]
        if power:
            values = [sum(sums[key][index] for key in keys) for index in range(4)]
            values[3] += extra
            cells += [f"{value:.3f}" for value in values] + [f"{100 * values[3] / grand:.1f}"]
        return cells

    header = ["Origin", "Cells", "Area (um2)"]
    if power:
        header += ["Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = []
    heading = None
    for key, group, label in ROWS:
        if group != heading:
            if heading is not None:
                rows.append([""] * len(header))
            rows.append([group] + [""] * (len(header) - 1))
            heading = group
        rows.append(row("  " + label, [key]))
        if key == "macros" and power and stated:
            rows.append(["  Memory macros, stated power", "", "", "", "", "", f"{stated:.3f}",
                         f"{100 * stated / grand:.1f}"])
    logic = [key for key, _, _ in ROWS if key not in NOT_LOGIC]
    clock = [key for key, _, _ in ROWS if key.startswith("clock_")]
    hold = [key for key, _, _ in ROWS if key.startswith("hold_")]
    rows.append([""] * len(header))
    rows.append(row("Clock tree cells", clock))
    rows.append(row("Hold buffers", hold))
    rows.append(row("Placed logic cells", logic))
    rows.append(row("All instances", [key for key, _, _ in ROWS], stated))
    return table(header, rows, set(range(1, len(header))))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Placed cells, area and power by origin")
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--power", help="per-instance power of the sign-off (power/instances.tsv)")
    parser.add_argument("--limits", help="sign-off limits holding power.macro_mw")
    parser.add_argument("--report", help="sign-off report.json to reproduce the power groups of")
    parser.add_argument("--output", help="report file to write")
    arguments = parser.parse_args()

    try:
        if arguments.report and not (arguments.power and arguments.limits):
            raise LayoutError("--report needs --power and --limits")
        if arguments.limits and not arguments.power:
            raise LayoutError("--limits needs --power")
        masters = read_lefs(arguments.lef)
        synthesized = read_netlist(arguments.netlist)
        layout = read_def(arguments.def_file)
        check_masters(layout, masters)
        classes = classify(layout, masters, synthesized)
        power = read_power(arguments.power, layout) if arguments.power else None
        stated = stated_macro_power(arguments.limits, layout, masters) if arguments.limits else 0.0
        checks, failures = reconcile(arguments.report, power, classes, layout, stated) \
            if arguments.report else ([], [])
    except LayoutError as error:
        print(f"FAIL  cell origin: {error}")
        return 1

    lines = [f"Generated by scripts/cell_origin.py from {arguments.def_file}",
             f"and {arguments.netlist}" + (f", power from {arguments.power}" if power else "") + ".",
             "Hold buffers are classed by the walk of flow/hold_report.tcl, run on the DEF's nets.", ""]
    lines += report(classes, layout, masters, power, stated)
    if stated:
        lines += ["", f"Stated macro power is power.macro_mw of {arguments.limits}, which sign-off adds "
                  "to the macros' Liberty power."]
    if checks:
        lines += ["", f"Power groups of {arguments.report} against the instances:", ""]
        lines += table(["Group", "Sign-off (mW)", "Instances (mW)"],
                       [[group, f"{theirs:.3f}", f"{ours:.3f}"] for group, theirs, ours in checks], {1, 2})
    text = "\n".join(lines) + "\n"
    print(text, end="")
    for failure in failures:
        print(f"FAIL  cell origin: {failure}")
    if failures:
        return 1
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(text)
    print(f"PASS  cell origin: {len(classes):,} instances in {len(set(classes.values()))} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
