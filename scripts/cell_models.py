#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Simulation models of the kit's cells from Liberty
# ============================================================================
import argparse
import gzip
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def fail(detail):
    print(f"FAIL  cell models: {detail}")
    sys.exit(1)


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


# Each integrated clock gate is written by hand, because read_liberty leaves
# out cells whose output comes from a state table.
def clock_gate_model(name, block):
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", block).group(1)
    if kind != "latch_posedge_precontrol":
        fail(f"{name} is a {kind} clock gate, which has no model here")
    roles = {}
    pins = re.split(r"\bpin\s*\(", block)[1:]
    for pin in pins:
        pin_name = re.match(r"\s*\"?(\w+)", pin).group(1)
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"clock_gate_{role}_pin\s*:\s*true", pin):
                roles[role] = pin_name
    if set(roles) != {"clock", "enable", "test", "out"}:
        fail(f"{name} lacks a clock, enable, test or output pin in its Liberty")
    clock, enable, test, out = roles["clock"], roles["enable"], roles["test"], roles["out"]
    return (f"module {name}({clock}, {enable}, {test}, {out});\n"
            f"  input {clock};\n  input {enable};\n  input {test};\n  output {out};\n"
            f"  reg enable_latch;\n"
            f"  always @*\n    if (!{clock})\n      enable_latch = {enable} | {test};\n"
            f"  assign {out} = {clock} & enable_latch;\n"
            f"endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("liberty", nargs="+", type=Path)
    args = parser.parse_args()

    yosys = shutil.which("yosys")
    if yosys is None:
        fail("yosys is not installed")

    cells = set()
    gates = []
    for path in args.liberty:
        if not path.is_file():
            fail(f"{path} cannot be read")
        for name, block in cell_blocks(read_liberty(path)):
            cells.add(name)
            if "clock_gating_integrated_cell" in block:
                gates.append(clock_gate_model(name, block))
    if not cells:
        fail("no cell in the Liberty files")

    with tempfile.TemporaryDirectory() as folder:
        written = Path(folder) / "cells.v"
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)
        run = subprocess.run([yosys, "-q", "-p", f"{reads}; write_verilog -noattr {written}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not written.is_file():
            fail(f"yosys stopped: {(run.stderr or run.stdout).strip()[-400:]}")
        text = written.read_text()

    modules = set(re.findall(r"^module\s+(\w+)", text, re.M))
    gate_names = set(re.findall(r"^module\s+(\w+)", "".join(gates), re.M))
    missing = sorted(cells - modules - gate_names)
    if missing:
        fail(f"{len(missing)} cells without a model ({', '.join(missing[:5])})")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    banner = "// Written by scripts/cell_models.py from the kit's Liberty.\n"
    args.output.write_text(banner + text + "\n" + "\n".join(gates))
    print(f"cell models: {len(cells)} cells from {len(args.liberty)} Liberty files, "
          f"{len(gate_names)} clock gates among them, in {args.output}")


if __name__ == "__main__":
    main()
