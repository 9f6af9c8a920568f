#!/usr/bin/env python3
# ============================================================================
# layer_xor_fault.py  GDS copies with one cell moved or resized
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

CELL = re.compile(r"^(?P<function>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[a-z]*)_ASAP7_75t_(?P<flavor>[A-Z]+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def drive(text):
    return float(text.replace("p", "."))


def logic_instances(top):
    """Top-level standard cell instances, nearest the middle of the die first."""
    centre = top.bbox().center()
    found = []
    for instance in top.each_inst():
        match = CELL.match(instance.cell.name)
        if not match or match.group("function").startswith(NOT_LOGIC) or instance.is_regular_array():
            continue
        position = instance.trans.disp
        found.append(((position.x - centre.x) ** 2 + (position.y - centre.y) ** 2,
                      position.x, position.y, instance, match))
    found.sort(key=lambda entry: entry[:3])
    return [(instance, match) for *_, instance, match in found]


def where(layout, instance):
    position = instance.trans.disp
    return f"({position.x * layout.dbu:.3f}, {position.y * layout.dbu:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description="GDS copies with one standard cell moved or resized")
    parser.add_argument("gds")
    parser.add_argument("--moved", required=True, help="copy with one cell moved by one site")
    parser.add_argument("--resized", required=True, help="copy with one cell at a larger drive")
    # ASAP7 placement site width
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    candidates = logic_instances(top)
    if not candidates:
        print(f"FAIL  fault copies: no standard cell instance in {arguments.gds}")
        return 1

    # ---------------------------------------------------------------- moved
    instance, _ = candidates[0]
    original = instance.trans
    step = round(arguments.site / layout.dbu)
    print(f"Moved    {instance.cell.name} at {where(layout, instance)} by {step * layout.dbu:.3f} um in x")
    instance.trans = db.Trans(original.rot, original.is_mirror(), original.disp.x + step, original.disp.y)
    layout.write(arguments.moved)
    instance.trans = original

    # ---------------------------------------------------------------- resized
    cells = {}
    for cell in layout.each_cell():
        match = CELL.match(cell.name)
        if match:
            family = (match.group("function"), match.group("variant"), match.group("flavor"))
            cells.setdefault(family, []).append((drive(match.group("drive")), cell))
    for instance, match in candidates:
        family = (match.group("function"), match.group("variant"), match.group("flavor"))
        larger = sorted((size, cell.name, cell) for size, cell in cells[family]
                        if size > drive(match.group("drive")))
        if larger:
            break
    else:
        print(f"FAIL  fault copies: no cell in {arguments.gds} has a larger drive in the layout")
        return 1
    name = instance.cell.name
    instance.cell_index = larger[0][2].cell_index()
    print(f"Resized  {name} at {where(layout, instance)} to {larger[0][1]}")
    layout.write(arguments.resized)
    return 0


if __name__ == "__main__":
    sys.exit(main())
