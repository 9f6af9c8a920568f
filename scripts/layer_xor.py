#!/usr/bin/env python3
# ============================================================================
# layer_xor.py  XOR of every non-routing layer of two GDS files
# ============================================================================
import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-8])$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- layer map
def read_layer_map(tech_path):
    """Layers of the kit's technology file as {(layer, datatype): name}."""
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {tech_path} cannot be read: {error}")

    layers = {}
    lefdef_map = tech.findtext("reader-options/lefdef/layer-map")
    if lefdef_map is None:
        raise CheckError(f"layer map {tech_path} has no LEF/DEF layer map")
    entries = re.findall(r"'([^']*)'", lefdef_map)
    if not entries:
        raise CheckError(f"layer map {tech_path}: the LEF/DEF layer map is empty")
    for entry in entries:
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise CheckError(f"layer map {tech_path}: entry '{entry}' is not NAME : LAYER/DATATYPE")
        layers[(int(match.group(2)), int(match.group(3)))] = match.group(1)

    # The layer properties name every layer of the cell libraries. Where
    # they leave a layer unnamed, the name of the DEF reader's map stays.
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"layer map {tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_name.strip())
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {properties_path} cannot be read: {error}")
    for entry in properties.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            raise CheckError(f"layer map {properties_path}: source '{source}' is not LAYER/DATATYPE")
        key = (int(match.group(1)), int(match.group(2)))
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if name:
            layers[key] = name
        else:
            layers.setdefault(key, f"{key[0]}/{key[1]}")

    return layers


def is_routing(name):
    return bool(ROUTING.match(re.split(r"[ .]", name)[0]))


# ---------------------------------------------------------------- layouts
def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout


def texts(layout, layer):
    """Texts of a layer, flattened, as a count of (string, x, y)."""
    found = collections.Counter()
    shapes = layout.top_cell().begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes).each():
        found[(text.string, text.x, text.y)] += 1
    return found


# ---------------------------------------------------------------- comparison
# Workers are forked after both layouts are read, and take them from here.
LAYOUTS = []


# Regions keep the cell hierarchy (deep mode), because flattening over a
# million cell instances for every layer is several times slower.
def compare_layer(key):
    regions = []
    text_sets = []
    store = db.DeepShapeStore()
    for layout in LAYOUTS:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            text_sets.append(collections.Counter())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            text_sets.append(texts(layout, index))
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS[0].dbu
    text_misses = sum(((text_sets[0] - text_sets[1]) + (text_sets[1] - text_sets[0])).values())
    return (key, regions[0].count(), regions[1].count(), difference.count(),
            difference.area() * dbu * dbu, sum(text_sets[0].values()), text_misses)


def compare(base_path, respin_path, tech_path, threads):
    layer_map = read_layer_map(tech_path)
    base = read_layout(base_path)
    respin = read_layout(respin_path)
    base_top = base.top_cell().name
    respin_top = respin.top_cell().name
    if base_top != respin_top:
        raise CheckError(f"top cells differ: {base_top} in {base_path}, {respin_top} in {respin_path}")
    if abs(base.dbu - respin.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} and {respin.dbu} um")

    present = set()
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    compared = {key: name for key, name in layer_map.items() if not is_routing(name)}
    skipped = sorted(key for key, name in layer_map.items() if is_routing(name))
    for key in present - set(layer_map):
        compared[key] = "(not in map)"

    LAYOUTS[:] = [base, respin]
    work = sorted(key for key in compared if key in present)
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = {row[0]: row for row in pool.imap_unordered(compare_layer, work)}
    if not any(row[1] or row[2] for row in results.values()):
        raise CheckError("no compared layer holds a shape in either file")

    lines = [
        f"Layer map    {tech_path}",
        f"Base         {base_path} (top cell {base_top})",
        f"Respin       {respin_path} (top cell {respin_top})",
        f"Compared     {len(compared)} layers, {len(work)} of them present",
        f"Not compared {len(skipped)} routing metal and via layers: "
        + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped),
        "",
        f"{'Result':6}  {'Layer':20}  {'GDS':>7}  {'Base':>9}  {'Respin':>9}  "
        f"{'XOR':>7}  {'XOR um2':>12}  Texts",
    ]
    differing = []
    for key in sorted(compared):
        name = compared[key]
        gds = f"{key[0]}/{key[1]}"
        _, base_count, respin_count, count, area, text_count, text_misses = \
            results.get(key, (key, 0, 0, 0, 0.0, 0, 0))
        result = "same"
        if count or text_misses:
            result = "DIFF"
            differing.append(f"{name} {gds}")
        text_note = f"{text_count}" + (f", {text_misses} unmatched" if text_misses else "")
        lines.append(f"{result:6}  {name:20}  {gds:>7}  {base_count:>9}  {respin_count:>9}  "
                     f"{count:>7}  {area:>12.6f}  {text_note}")
    return lines, differing, len(compared)


# ---------------------------------------------------------------- main
def main():
    default_tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
    parser = argparse.ArgumentParser(description="XOR of the layers below the routing of two GDS files")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", help="file that receives the same lines as the terminal")
    parser.add_argument("--tech", default=default_tech, help="KLayout technology file of the kit")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    start = time.time()
    try:
        lines, differing, layer_count = compare(arguments.base, arguments.respin, arguments.tech,
                                                arguments.threads)
        seconds = time.time() - start
        if differing:
            lines.append(f"FAIL  layer XOR: differences on {len(differing)} of {layer_count} layers: "
                         f"{', '.join(differing)} ({seconds:.0f} s)")
        else:
            lines.append(f"PASS  layer XOR: no difference on {layer_count} layers ({seconds:.0f} s)")
        status = 1 if differing else 0
    except CheckError as error:
        lines = [f"FAIL  layer XOR: {error}"]
        status = 2

    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
