#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths and polarity traced in a netlist
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
BUFFER    = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(L|SL|R)$")
INVERTER  = re.compile(r"^INVx\w+_ASAP7_75t_(L|SL|R)$")
PIN       = re.compile(r"\.\s*([\w\[\]]+)\s*\(\s*([^()]*?)\s*\)")


def fail(detail):
    print(f"FAIL  scan: {detail}")
    sys.exit(1)


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    if "endmodule" not in text:
        fail(f"{path} holds no module")
    cells = {}
    loads = defaultdict(list)
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "wire", "endmodule", "input"):
            continue
        if word == "output":
            match = re.match(r"output\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{match.group(4)}[{bit}]"] = True
            else:
                ports[match.group(4)] = True
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            name = f"assign {match.group(1)}"
            cells[name] = ("assign", {"A": match.group(2), "Y": match.group(1)})
            loads[match.group(2)].append((name, "A"))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    return cells, loads, ports


# ---------------------------------------------------------------- trace
# From a net, buffers and inverters are followed until scan inputs or the
# chain's output port are reached; exactly one of them must be found.
def next_hops(net, cells, loads, port):
    hops = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            hops.append(("port", current, inversions))
        for name, pin in loads.get(current, ()):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                hops.append(("flop", name, inversions))
            elif (master == "assign" or BUFFER.match(master)) and pin == "A" and pins.get("Y"):
                stack.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                stack.append((pins["Y"], inversions + 1))
    return hops


def trace(chain, cells, loads, ports):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if scan_in not in loads:
        fail(f"{scan_in} drives nothing")
    if scan_out not in ports:
        fail(f"the netlist has no port {scan_out}")
    members = []
    inversions = 0
    net = scan_in
    on_chain = set()
    while True:
        hops = next_hops(net, cells, loads, scan_out)
        if len(hops) > 1:
            fail(f"chain {chain} forks after {len(members)} flops at net {net} "
                 f"({', '.join(hop[1] for hop in hops[:3])})")
        if not hops:
            last = members[-1] if members else scan_in
            fail(f"chain {chain} is cut after {len(members)} flops: {last} reaches no scan input "
                 f"and not {scan_out}")
        kind, name, inverted = hops[0]
        inversions += inverted
        if kind == "port":
            break
        if name in on_chain:
            fail(f"chain {chain} meets {name} twice")
        on_chain.add(name)
        members.append(name)
        inversions += 1
        net = cells[name][1].get("QN", "")
        if not net:
            fail(f"chain {chain}: the output of {name} is open")
    return members, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} cannot be read")
    cells, loads, ports = read_netlist(args.netlist)
    flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
    if not flops:
        fail(f"{args.netlist} holds no scan flop")

    lengths = []
    polarity = []
    seen = {}
    for chain in range(CHAINS):
        members, inverted = trace(chain, cells, loads, ports)
        for name in members:
            if name in seen:
                fail(f"{name} stands on chains {seen[name]} and {chain}")
            seen[name] = chain
        lengths.append(len(members))
        polarity.append(inverted)

    outside = [name for name in flops if name not in seen]
    if outside:
        fail(f"{len(outside)} scan flops on no chain ({', '.join(outside[:3])})")

    # One word a chain: bit 31 set where the chain inverts, the length below.
    args.chains.parent.mkdir(parents=True, exist_ok=True)
    args.chains.write_text("".join(f"{(inverted << 31) | length:08x}\n"
                                   for length, inverted in zip(lengths, polarity)))
    print(f"scan chains: {len(seen)} flops on {CHAINS} chains of {' '.join(map(str, lengths))}, "
          f"inverting {' '.join(str(c) for c in range(CHAINS) if polarity[c]) or 'none'}")


if __name__ == "__main__":
    main()
