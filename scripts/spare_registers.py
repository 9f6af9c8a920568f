#!/usr/bin/env python3
# ============================================================================
# spare_registers.py  Respin netlists with spare flops under register names
# ============================================================================
"""Write two copies of a respin's routed netlist for its equivalence proof.

In the renamed copy, each spare flop that a gate module uses carries the
instance name of the patched RTL register that it realizes. The stand-in copy
renames them too, and puts an inverter ahead of D and after QN, so that the
flop holds the register's value rather than its complement. Nothing else
changes in either copy.
"""

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+(\w+)\s*\((.*)\);")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INVERTER = "INVx1_ASAP7_75t_L"


def fail(message):
    print(f"FAIL  spare registers: {message}")
    sys.exit(1)


def gate_cells(path):
    """Cell names of a gate module in their order, and which are flops."""
    cells = []
    with open(path) as stream:
        for line in stream:
            match = CELL_LINE.match(line)
            if match:
                cells.append((match.group(2), match.group(1).startswith(("SDFH", "DFFH"))))
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def used_spares(path):
    with open(path) as stream:
        spares = [line.strip() for line in stream if line.strip()]
    if not spares:
        fail(f"{path} lists no spare cells")
    return spares


def register_map(path):
    registers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path} line {number}: expected a flop and a register, read '{line}'")
            if fields[0] in registers:
                fail(f"{path} line {number}: flop {fields[0]} is listed twice")
            registers[fields[0]] = fields[1]
    if not registers:
        fail(f"{path} lists no registers")
    return registers


def instance_pattern(name):
    """An instance statement of NAME, plain or escaped."""
    plain = re.escape(name)
    escaped = re.escape("\\" + name)
    return re.compile(r"(?m)^(\s*)(\w+)\s+(?:" + escaped + r"\s|" + plain + r"\b)\s*\((.*?)\);", re.S)


def synthesized_name(netlist, register):
    """The escaped instance name that synthesis gave REGISTER's flop."""
    names = set(re.findall(r"(?m)^\s*\w+\s+(\\" + re.escape(register) + r"\$\S*)\s", netlist))
    if len(names) != 1:
        fail(f"the synthesized netlist holds {len(names)} flops of register {register}")
    return names.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="routed netlist of the respin")
    parser.add_argument("--gates", nargs="+", required=True, help="gate modules, in the order of the changes")
    parser.add_argument("--cells", nargs="+", required=True,
                        help="spare cells that each change used, in its gate module's order")
    parser.add_argument("--registers", required=True, help="flop of a gate module, then its RTL register")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--renamed", required=True)
    parser.add_argument("--stand-in", dest="stand_in", required=True)
    arguments = parser.parse_args()

    if len(arguments.gates) != len(arguments.cells):
        fail(f"{len(arguments.gates)} gate modules for {len(arguments.cells)} lists of spare cells")

    # Spare of each gate module cell
    spare_of = {}
    flops = []
    for gates, cells in zip(arguments.gates, arguments.cells):
        names = gate_cells(gates)
        spares = used_spares(cells)
        if len(names) != len(spares):
            fail(f"{gates} has {len(names)} cells and {cells} lists {len(spares)} spares")
        for (name, is_flop), spare in zip(names, spares):
            if name in spare_of:
                fail(f"cell {name} stands in two gate modules")
            spare_of[name] = spare
            if is_flop:
                flops.append(name)

    # Register of each flop
    registers = register_map(arguments.registers)
    unmapped = sorted(set(flops) - set(registers))
    unknown = sorted(set(registers) - set(flops))
    if unmapped:
        fail(f"no register for the flops {', '.join(unmapped)}")
    if unknown:
        fail(f"no gate module holds the flops {', '.join(unknown)}")

    with open(arguments.synthesized) as stream:
        synthesized = stream.read()
    with open(arguments.netlist) as stream:
        netlist = stream.read()
    modules = len(re.findall(r"(?m)^\s*module\s", netlist))
    if modules != 1:
        fail(f"the routed netlist holds {modules} modules, one expected")

    renamed = netlist
    stand_in = netlist
    wires = []
    inverters = []
    for index, flop in enumerate(flops):
        spare = spare_of[flop]
        name = synthesized_name(synthesized, registers[flop])
        matches = list(instance_pattern(spare).finditer(netlist))
        if len(matches) != 1:
            fail(f"the routed netlist holds {len(matches)} instances named {spare}")
        indent, master, body = matches[0].groups()
        if not master.startswith("SDFH"):
            fail(f"spare {spare} of {flop} is a {master}, not a scan flop")
        pins = dict(PIN.findall(body))
        if not pins.get("D") or not pins.get("QN"):
            fail(f"spare {spare} of {flop} has no net on D or QN")

        # Renamed copy
        pattern = instance_pattern(spare)
        renamed, count = pattern.subn(lambda match: f"{match.group(1)}{master} {name} ({match.group(3)});",
                                      renamed)
        if count != 1:
            fail(f"{spare} could not be renamed")

        # Stand-in copy: the flop holds the register's value
        data = f"spare_register_d_{index}"
        output = f"spare_register_qn_{index}"
        inverted = PIN.sub(lambda pin: f".D({data})" if pin.group(1) == "D" else
                           f".QN({output})" if pin.group(1) == "QN" else pin.group(0), body)
        stand_in, count = pattern.subn(lambda match: f"{match.group(1)}{master} {name} ({inverted});", stand_in)
        if count != 1:
            fail(f"{spare} could not be inverted")
        wires += [f" wire {data};", f" wire {output};"]
        inverters += [f" {INVERTER} spare_register_d_inverter_{index} (.A({pins['D']}), .Y({data}));",
                      f" {INVERTER} spare_register_qn_inverter_{index} (.A({output}), .Y({pins['QN']}));"]
        print(f"spare registers: {spare:<24} {flop:<20} {name}")

    # New wires after the ports, inverters at the end of the top
    first_wire = re.search(r"(?m)^\s*wire\s", stand_in)
    end = stand_in.rfind("endmodule")
    if first_wire is None or end < 0:
        fail("the routed netlist has no wire declaration or no endmodule")
    stand_in = (stand_in[:first_wire.start()] + "\n".join(wires) + "\n" + stand_in[first_wire.start():end]
                + "\n".join(inverters) + "\n" + stand_in[end:])

    with open(arguments.renamed, "w") as stream:
        stream.write(renamed)
    with open(arguments.stand_in, "w") as stream:
        stream.write(stand_in)
    print(f"spare registers: {len(flops)} spare flops under register names, {len(inverters)} inverters "
          f"in the stand-in")


if __name__ == "__main__":
    main()
