#!/usr/bin/env python3
# ============================================================================
# trim_netlist.py  Netlist copy without test outputs or physical cells
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")


def fail(detail):
    print(f"FAIL  trim: {detail}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--output", type=Path, required=True)
arguments = parser.parse_args()

try:
    text = arguments.netlist.read_text()
except OSError as error:
    fail(f"{arguments.netlist} cannot be read ({error.strerror})")

# Ports of the top
header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\(([^;]*?)\);", text, re.M)
if not header:
    fail(f"no module {arguments.top} in {arguments.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
for name in arguments.remove_port:
    if name not in ports:
        fail(f"{arguments.top} has no port {name}")
kept = [port for port in ports if port not in arguments.remove_port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# A removed output stays as a wire, so its drivers still have a net
for name in arguments.remove_port:
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2 {name};", text, count=1)
    if count != 1:
        fail(f"port {name} is not declared as an output")

# Fill, tap and decap cells have no logic view
lines = text.split("\n")
kept_lines = []
removed = 0
skipping = False
for line in lines:
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    match = INSTANCE.match(line)
    if match and PHYSICAL.match(match.group(1)):
        removed += 1
        skipping = not line.rstrip().endswith(";")
        continue
    kept_lines.append(line)

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(kept_lines))
print(f"trim: {len(arguments.remove_port)} ports removed, {removed} fill, tap and decap cells removed")
