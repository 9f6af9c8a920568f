#!/usr/bin/env python3
# ============================================================================
# clock_capacitance.py  Switched capacitance of the clock network by level
# ============================================================================
import argparse
import collections
import gzip
import os
import re
import sys

from cell_origin import COPY, FLOP, GATE, NAME_RULES, LayoutError, check_masters, is_input, need_file, \
    read_def, read_lefs, table, unescape

LEVELS = [
    ("trunk", "Trunk, feed and ribs"),
    ("head_inputs", "Head inputs"),
    ("delays", "Balancing delay cells"),
    ("leaves", "Leaf nets"),
]
HEAD_KINDS = [
    ("clock_gate_copies", "Gate copies"),
    ("clock_gates", "Original gates"),
    ("clock_buffer_heads", "Buffer heads"),
    ("clock_memory_heads", "Memory heads"),
]
# Cells whose output net belongs to each level. Delay cells are sorted per
# net: one that drives a head is a head input.
DRIVER_LEVEL = {
    "port": "trunk",
    "clock_trunk": "trunk",
    "clock_ribs": "trunk",
    "clock_segments": "head_inputs",
    "clock_delays": "delays",
    "clock_gate_copies": "leaves",
    "clock_gates": "leaves",
    "clock_buffer_heads": "leaves",
    "clock_memory_heads": "leaves",
}


# ---------------------------------------------------------------- Liberty
def read_liberty(paths):
    """Input pin capacitance of every cell, in pF."""
    if not paths:
        raise LayoutError("no Liberty files are given")
    capacitance = collections.defaultdict(dict)
    for path in paths:
        need_file(path, "Liberty")
        unit = None
        stack = []
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as lines:
                for line in lines:
                    if "{" not in line and "}" not in line and "capacit" not in line:
                        continue
                    match = re.match(r"\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                    if match:
                        scale = {"ff": 1e-3, "pf": 1.0}.get(match.group(2).lower())
                        if scale is None:
                            raise LayoutError(f"{path}: capacitive load unit {match.group(2)} not understood")
                        unit = float(match.group(1)) * scale
                        continue
                    match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                    opened = line.count("{")
                    if match:
                        stack.append((match.group(1), match.group(2)))
                        opened -= 1
                        if match.group(1) == "pin" and len(stack) >= 2 and stack[-2][0] == "cell":
                            pin = [stack[-2][1], match.group(2), None, 0.0]
                    stack += [("", "")] * opened
                    match = re.match(r"\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)", line)
                    if match and pin is not None and stack[-1][0] == "pin":
                        if unit is None:
                            raise LayoutError(f"{path}: capacitance before capacitive_load_unit")
                        value = float(match.group(2)) * unit
                        if match.group(1) == "capacitance":
                            pin[2] = value
                        else:
                            pin[3] = max(pin[3], value)
                    for _ in range(line.count("}")):
                        if not stack:
                            raise LayoutError(f"{path}: unbalanced braces")
                        kind, _ = stack.pop()
                        if kind == "pin" and pin is not None:
                            capacitance[pin[0]][pin[1]] = pin[2] if pin[2] is not None else pin[3]
                            pin = None
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise LayoutError(f"{path} cannot be read: {error}")
        if unit is None:
            raise LayoutError(f"{path} has no capacitive_load_unit")
    if not capacitance:
        raise LayoutError("the Liberty files hold no pins")
    return capacitance


# ---------------------------------------------------------------- SPEF
def read_spef(path, wanted):
    """Total capacitance of the wanted nets, in pF."""
    need_file(path, "SPEF")
    names = {}
    unit = None
    totals = {}
    with open(path) as lines:
        for line in lines:
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}.get(words[2].upper()) if len(words) > 2 else None
                if scale is None:
                    raise LayoutError(f"{path}: *C_UNIT not understood: {line.strip()}")
                unit = float(words[1]) * scale
            elif words[0] == "*D_NET":
                if len(words) < 3 or unit is None:
                    raise LayoutError(f"{path}: {line.strip()} without *C_UNIT or capacitance")
                name = unescape(names.get(words[1], words[1]))
                if name in wanted:
                    try:
                        totals[name] = float(words[2]) * unit
                    except ValueError:
                        raise LayoutError(f"{path}: {line.strip()} not understood")
            elif len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    missing = sorted(set(wanted) - set(totals))
    if missing:
        raise LayoutError(f"{path}: {len(missing)} clock nets have no *D_NET, {missing[0]} first")
    return totals


# ---------------------------------------------------------------- clock network
def origin(name, master, gates):
    if GATE.match(master):
        copy = COPY.match(name)
        return "clock_gate_copies" if copy and copy.group(1) in gates else "clock_gates"
    return next((key for key, pattern in NAME_RULES if pattern.match(name)), None)


def clock_nets(layout, masters, port):
    """Every net from the port to the clock pins, with its driver's class."""
    starts = [net for net, pins in layout.ports.items() if port in pins]
    if len(starts) != 1:
        raise LayoutError(f"{layout.path}: port {port} is on {len(starts)} nets")
    gates = {name for name, master in layout.components.items() if GATE.match(master)}
    nets = {starts[0]: ("port", port)}
    sinks = collections.defaultdict(list)
    front = [starts[0]]
    while front:
        net = front.pop()
        for instance, pin in layout.nets[net]:
            master = layout.components[instance]
            if not is_input(masters, master, pin):
                continue
            kind = origin(instance, master, gates)
            if FLOP.match(master) and pin == "CLK" or masters[master].block:
                sinks[net].append((instance, pin, "memory" if masters[master].block else "flop"))
            elif kind and pin == ("CLK" if kind in ("clock_gates", "clock_gate_copies") else "A"):
                output = layout.pin_net.get((instance, "GCLK" if GATE.match(master) else "Y"))
                if output is None:
                    raise LayoutError(f"{instance} on the {port} network drives no net")
                if output in nets:
                    raise LayoutError(f"net {output} is reached twice from {port}")
                nets[output] = (kind, instance)
                front.append(output)
            else:
                raise LayoutError(f"{instance} ({master}) pin {pin} on {port} net {net} is neither "
                                  "a clock tree cell nor a clock pin")
    return nets, sinks


def pin_capacitance(layout, masters, capacitance, net, port):
    total = 0.0
    for instance, pin in layout.nets[net]:
        master = layout.components[instance]
        if not is_input(masters, master, pin):
            continue
        if master not in capacitance or pin not in capacitance[master]:
            raise LayoutError(f"no Liberty capacitance for {master} pin {pin} ({instance} on {port} net {net})")
        total += capacitance[master][pin]
    return total


def delay_table(layout, nets, kind_of):
    """Chains of delay cells between each head or segment driver and its rib."""
    def ahead(instance):
        count = 0
        while True:
            pin = "CLK" if GATE.match(layout.components[instance]) else "A"
            kind, instance = nets[layout.pin_net[(instance, pin)]]
            if kind != "clock_delays":
                return count
            count += 1

    counts = collections.defaultdict(collections.Counter)
    for instance, kind in kind_of.items():
        if kind in dict(HEAD_KINDS) or kind == "clock_segments":
            counts[kind][ahead(instance)] += 1
    if not counts:
        return ["No heads."]
    longest = max(max(counter) for counter in counts.values())
    rows = []
    for key, label in HEAD_KINDS + [("clock_segments", "Rib segment drivers")]:
        counter = counts[key]
        cells = sum(number * count for number, count in counter.items())
        total = sum(counter.values())
        rows.append([label] + [f"{counter[number]:,}" for number in range(longest + 1)]
                    + [f"{cells:,}", f"{cells / total:.2f}" if total else ""])
    return table(["Driver"] + [f"{number} ahead" for number in range(longest + 1)] + ["Delay cells", "Mean"],
                 rows, set(range(1, longest + 4)))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Switched capacitance of the clock network by level")
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("--spef", required=True, help="parasitics with the nets' total capacitance")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for pin capacitance")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--clock", default="clk", help="port of the clock whose tree is split by level")
    parser.add_argument("--frequency", type=float, default=1.35, help="its frequency in GHz")
    parser.add_argument("--other-clock", nargs=2, action="append", default=[], metavar=("PORT", "GHZ"),
                        help="another clock port, counted as one network")
    parser.add_argument("--voltage", type=float, default=0.7, help="supply in V")
    parser.add_argument("--output", help="report file to write")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file)
        check_masters(layout, masters)
        capacitance = read_liberty(arguments.liberty)
        networks = [(arguments.clock, arguments.frequency)]
        for port, frequency in arguments.other_clock:
            try:
                networks.append((port, float(frequency)))
            except ValueError:
                raise LayoutError(f"frequency {frequency} of {port} is not a number")
        found = {port: clock_nets(layout, masters, port) for port, _ in networks}
        wanted = set()
        for nets, _ in found.values():
            wanted |= set(nets)
        wire = read_spef(arguments.spef, wanted)
        pins = {net: pin_capacitance(layout, masters, capacitance, net, port)
                for port, (nets, _) in found.items() for net in nets}
    except LayoutError as error:
        print(f"FAIL  clock capacitance: {error}")
        return 1

    # ---------------------------------------------------------------- levels
    nets, sinks = found[arguments.clock]
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    heads = {key for key, _ in HEAD_KINDS}
    delay_inputs = [0, 0.0]
    kind_of = {instance: kind for kind, instance in nets.values()}
    for net, (kind, instance) in nets.items():
        level = DRIVER_LEVEL.get(kind)
        if level is None:
            print(f"FAIL  clock capacitance: {instance} drives {net} but is no clock tree driver")
            return 1
        if level == "delays" and any(kind_of.get(load) in heads for load, _ in layout.nets[net]):
            level = "head_inputs"
        if level == "leaves" and not sinks[net]:
            print(f"FAIL  clock capacitance: head {instance} drives no clock pin")
            return 1
        if level != "leaves" and sinks[net]:
            print(f"FAIL  clock capacitance: {sinks[net][0][0]} is clocked from {instance}, which is no head")
            return 1
        levels[level][0] += 1
        levels[level][1] += wire[net]
        levels[level][2] += pins[net]
        for load, pin in layout.nets[net]:
            if kind_of.get(load) == "clock_delays" and pin == "A":
                delay_inputs[0] += 1
                delay_inputs[1] += capacitance[layout.components[load]][pin]
        if level == "leaves":
            entry = kinds[kind]
            entry[0] += 1
            entry[1] += sum(1 for sink in sinks[net] if sink[2] == "flop")
            entry[2] += sum(1 for sink in sinks[net] if sink[2] == "memory")
            entry[3] += wire[net]
            entry[4] += pins[net]

    def power(picofarads, gigahertz):
        return picofarads * arguments.voltage ** 2 * gigahertz

    rows = []
    total = [0, 0.0, 0.0]
    for key, label in LEVELS:
        count, wires, pin_total = levels[key]
        total = [total[0] + count, total[1] + wires, total[2] + pin_total]
        rows.append([label, f"{count:,}", f"{wires:.3f}", f"{pin_total:.3f}", f"{wires + pin_total:.3f}",
                     f"{power(wires + pin_total, arguments.frequency):.3f}"])
    rows.append([f"{arguments.clock} network", f"{total[0]:,}", f"{total[1]:.3f}", f"{total[2]:.3f}",
                 f"{total[1] + total[2]:.3f}", f"{power(total[1] + total[2], arguments.frequency):.3f}"])
    for port, frequency in networks[1:]:
        other = found[port][0]
        wires = sum(wire[net] for net in other)
        pin_total = sum(pins[net] for net in other)
        rows.append([f"{port} network at {frequency:g} GHz", f"{len(other):,}", f"{wires:.3f}",
                     f"{pin_total:.3f}", f"{wires + pin_total:.3f}", f"{power(wires + pin_total, frequency):.3f}"])

    head_rows = []
    for key, label in HEAD_KINDS:
        count, flops, memories, wires, pin_total = kinds[key]
        if count == 0:
            head_rows.append([label, "0", "0", "0", "", "", "", ""])
            continue
        head_rows.append([label, f"{count:,}", f"{flops:,}", f"{memories:,}", f"{flops / count:.1f}",
                          f"{1e3 * wires / count:.1f}", f"{1e3 * pin_total / count:.1f}",
                          f"{power(wires + pin_total, arguments.frequency):.3f}"])

    lines = [f"Generated by scripts/clock_capacitance.py from {arguments.def_file}",
             f"and {arguments.spef}, at {arguments.voltage:g} V.", "",
             f"Power is C*V^2*f at {arguments.frequency:g} GHz with every clock net toggling every cycle.",
             "Nets below clock gates toggle less, so this bounds the clock's switching power from above.",
             "Wire capacitance is the SPEF's net total, pin capacitance the Liberty input capacitance of the",
             "net's loads. A level holds the nets that its cells drive: the port, hub, feed and rib drivers",
             "(trunk), the rib segment drivers and the delay cells that drive a head (head inputs), the other",
             "delay cells (balancing), and the heads (leaf nets).", ""]
    lines += table(["Level", "Nets", "Wire (pF)", "Pin (pF)", "Total (pF)", "Power (mW)"], rows,
                   {1, 2, 3, 4, 5})
    lines += ["", f"Delay cell inputs: {delay_inputs[0]:,} pins, {delay_inputs[1]:.3f} pF, "
              "counted in the levels above.", "", "Leaf nets by head kind:", ""]
    lines += table(["Head kind", "Heads", "Flops", "Memory pins", "Flops per head", "Wire per net (fF)",
                    "Pin per net (fF)", "Power (mW)"], head_rows, {1, 2, 3, 4, 5, 6, 7})
    lines += ["", "Heads and segment drivers by the delay cells ahead of them:", ""]
    lines += delay_table(layout, nets, kind_of)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(text)
    print(f"PASS  clock capacitance: {len(wanted):,} clock nets, {total[1] + total[2]:.3f} pF on {arguments.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
