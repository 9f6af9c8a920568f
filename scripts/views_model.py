#!/usr/bin/env python3
# ============================================================================
# views_model.py  Timing models against the routed block, port by port
# ============================================================================
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from views_check import read_def_ports, read_liberty, table

CORNERS = ("ss", "tt", "ff")
KINDS = ("setup", "hold", "late", "early", "tree")

# Bar between built views: 1% of the figure or 0.5 ps, whichever is larger
SHARE = 0.01
FLOOR = 0.5

# Budgets set again in the wrapper must land on the flat times
BUDGET_MATCH = 0.01

failures = []


def passed(detail):
    print(f"PASS  views model: {detail}")


def failed(detail):
    print(f"FAIL  views model: {detail}")
    failures.append(detail)


def tolerance(figure):
    return max(SHARE * abs(figure), FLOOR)


# ---------------------------------------------------------------- wrapper
def write_wrapper(model, output):
    library = read_liberty(model)
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == "gelada_rru"]
    if not cells:
        raise ValueError(f"{model}: no cell gelada_rru")
    types = {group.args[0]: group.attributes for group in library.children("type")}
    names = []
    declarations = []
    for pin in cells[0].children("pin"):
        names.append(pin.args[0])
        declarations.append(f"  {pin.attributes['direction']} {pin.args[0]};")
    for bus in cells[0].children("bus"):
        width = types[bus.attributes["bus_type"]]
        names.append(bus.args[0])
        declarations.append(f"  {bus.attributes['direction']} [{width['bit_from']}:{width['bit_to']}] {bus.args[0]};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    output.write_text(f"module gelada_rru_wrapper ({', '.join(names)});\n" + "\n".join(declarations)
                      + f"\n  gelada_rru u_block (\n    {connections});\nendmodule\n")


# ---------------------------------------------------------------- side slew
# The writer times each input's setup with every other data input at the
# top of its slew index, which is the largest max_transition of the
# model's clock pins.
def side_slew(model):
    library = read_liberty(model)
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == "gelada_rru"]
    if not cells:
        raise ValueError(f"{model}: no cell gelada_rru")
    limits = [float(pin.attributes["max_transition"]) for pin in cells[0].children("pin")
              if pin.attributes.get("clock") == "true" and "max_transition" in pin.attributes]
    if not limits:
        raise ValueError(f"{model}: no clock pin with a max_transition")
    return max(limits)


# ---------------------------------------------------------------- figures
class Figures:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.values = {}
        self.header = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("side", "corner", "side_slew") and len(fields) == 2:
                self.header[fields[0]] = fields[1]
            elif fields[0] == "port" and len(fields) == 3:
                self.ports[fields[1]] = fields[2]
            elif len(fields) == 3:
                self.values[fields[0], fields[1]] = number_of(fields[2], path, number)
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")

    def get(self, item, name):
        if (item, name) not in self.values:
            raise KeyError(f"{self.path.name}: no {item} of {name}")
        return self.values[item, name]


def number_of(text, path, number):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}:{number}: '{text}' is no number") from None


def finite(value):
    return value is not None and math.isfinite(value)


# ---------------------------------------------------------------- exceptions
# A listed figure may differ by the cause named, and by no more than the bar
# beyond it. clock-latency: the constraints bound the port with
# set_max_delay -ignore_clock_latency, and the model's setup holds the
# capture register's clock latency, which the bound leaves out.
# output-arc: the model writer leaves out the arcs between two outputs of
# one cell, and the flat session times the block without them as well; the
# cause is the flat figure less that one.
CAUSES = ("clock-latency", "output-arc")


def read_exceptions(path):
    exceptions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[1] not in KINDS or fields[2] not in CAUSES:
            raise ValueError(f"{path}:{number}: wants port, figure, cause ({', '.join(CAUSES)}) and reason")
        exceptions.append({"port": fields[0], "kind": fields[1], "cause": fields[2], "reason": fields[3],
                           "used": False})
    return exceptions


def exception_for(exceptions, port, kind):
    for exception in exceptions:
        if fnmatch.fnmatchcase(port, exception["port"]) and exception["kind"] == kind:
            return exception
    return None


# ---------------------------------------------------------------- compare
class Corner:
    def __init__(self, corner):
        self.corner = corner
        self.largest = {kind: None for kind in KINDS}
        self.count = {kind: 0 for kind in KINDS}
        self.listed = []
        self.macro = None
        self.side = None
        self.slew = None

    def record(self, kind, port, edge, model, flat, explained=None, exceptions=()):
        difference = model - flat
        limit = tolerance(flat)
        label = f"{self.corner} {kind} {port} {edge}"
        exception = exception_for(exceptions, port, kind)
        if exception and abs(difference) > limit:
            exception["used"] = True
            if isinstance(explained, dict):
                explained = explained.get(exception["cause"])
            if explained is None:
                failed(f"{label}: model {model:.2f} ps, flat {flat:.2f} ps, difference {difference:+.2f} ps, "
                       f"listed for {exception['cause']}, which the flat timing does not show")
                return
            residual = difference + explained
            self.listed.append((port, kind, edge, model, flat, difference, residual, exception))
            if abs(residual) > limit:
                failed(f"{label}: model {model:.2f} ps, flat {flat:.2f} ps, difference {difference:+.2f} ps, "
                       f"{residual:+.2f} ps beyond {limit:.2f} ps after the {exception['cause']} of {explained:.2f} ps")
            return
        self.count[kind] += 1
        largest = self.largest[kind]
        if largest is None or abs(difference) > abs(largest[3]):
            self.largest[kind] = (port, edge, flat, difference, limit)
        if abs(difference) > limit:
            failed(f"{label}: model {model:.2f} ps, flat {flat:.2f} ps, difference {difference:+.2f} ps "
                   f"beyond {limit:.2f} ps")


def compare_corner(corner, flat, model, ports, exceptions):
    result = Corner(corner)
    result.slew = flat.header.get("side_slew")
    if result.slew is None:
        failed(f"{corner}: no side slew in the flat timing")
    for name, direction in sorted(ports.items()):
        if name not in flat.ports or name not in model.ports:
            failed(f"{corner} {name}: not found in the {'flat' if name not in flat.ports else 'model'} timing")
            continue
        for min_max in ("max", "min"):
            for edge in ("rise", "fall"):
                suffix = f"{min_max}_{edge}"
                # Inputs against the derated block, outputs against the block without derates
                if direction == "input":
                    external, figure, prefix = "arrival", "required", "derated_"
                    kind = "setup" if min_max == "max" else "hold"
                else:
                    external, figure, prefix = "required", "arrival", ""
                    kind = "late" if min_max == "max" else "early"
                # An input's setup against the block timed with the other inputs at the side slew
                side = "side_slew_" if direction == "input" and min_max == "max" else ""
                try:
                    flat_external = flat.get(f"{prefix}{external}_{suffix}", name)
                    model_external = model.get(f"{external}_{suffix}", name)
                    flat_value = flat.get(f"{side}{prefix}{figure}_{suffix}", name)
                    ideal_value = flat.get(f"{prefix}{figure}_{suffix}", name)
                    model_value = model.get(f"{figure}_{suffix}", name)
                    plain_value = flat.get(f"{figure}_{suffix}", name)
                    macro_value = flat.get(f"macro_{figure}_{suffix}", name)
                except KeyError as error:
                    failed(f"{corner} {name}: {error.args[0]}")
                    continue

                if finite(flat_value) != finite(model_value):
                    where = "the flat block" if finite(flat_value) else "the model"
                    failed(f"{corner} {kind} {name} {edge}: timed only in {where}")
                    continue
                if not finite(flat_value):
                    continue
                if side and finite(ideal_value):
                    added = ideal_value - flat_value
                    if result.side is None or abs(added) > abs(result.side[2]):
                        result.side = (name, edge, added)
                if finite(flat_external) and finite(model_external) \
                        and abs(flat_external - model_external) > BUDGET_MATCH:
                    failed(f"{corner} {name}: {external} {min_max} {edge} of the budget {model_external:.2f} ps "
                           f"in the wrapper, {flat_external:.2f} ps flat")
                    continue

                # The macros' derate, which the clock-to-output does not carry
                shift = macro_value - plain_value
                if result.macro is None or abs(shift) > abs(result.macro[2]):
                    result.macro = (kind, name, shift)
                if direction == "output" and abs(shift) > tolerance(plain_value):
                    failed(f"{corner} {kind} {name} {edge}: the macros' derate moves it by {shift:+.2f} ps, "
                           f"which the model does not carry")

                if direction == "input":
                    try:
                        margin = model.get(f"margin_{suffix}", name)
                    except KeyError as error:
                        failed(f"{corner} {name}: {error.args[0]}")
                        continue
                    shift = flat_value - model_value if min_max == "max" else model_value - flat_value
                    # The flat margin less the margin timed without the arcs between outputs
                    arcless = flat.values.get((f"{side}output_arc_{prefix}{figure}_{suffix}", name))
                    explained = {"clock-latency": flat.values.get((f"ignored_latency_{suffix}", name)),
                                 "output-arc": None if arcless is None else
                                 (arcless - flat_value if min_max == "max" else flat_value - arcless)}
                    result.record(kind, name, edge, margin, margin - shift, explained, exceptions)
                else:
                    arcless = flat.values.get((f"output_arc_{figure}_{suffix}", name))
                    explained = {"output-arc": None if arcless is None else flat_value - arcless}
                    result.record(kind, name, edge, model_value, flat_value, explained, exceptions)

    clocks = sorted({name for item, name in flat.values if item.startswith("latency_")})
    if "clk" not in clocks:
        failed(f"{corner}: no latency of clk in the flat timing")
    for clock in clocks:
        for min_max in ("min", "max"):
            for edge in ("rise", "fall"):
                try:
                    flat_value = flat.get(f"latency_{min_max}_{edge}", clock)
                    model_value = model.get(f"latency_{min_max}_{edge}", clock)
                except KeyError as error:
                    failed(f"{corner} {clock}: {error.args[0]}")
                    continue
                result.record("tree", f"{clock} {min_max}", edge, model_value, flat_value)
    return result


# ---------------------------------------------------------------- summary
def summary(layout, results, exceptions, output_arcs):
    lines = [f"Timing models of {layout} against the routed block", ""]
    lines.append("Largest difference, model less flat, in ps, with the bar of that figure (1% or 0.5 ps):")
    lines.append("")
    header = f"{'Corner':<7}{'Figure':<8}{'Figures':>8}  {'Difference':>10}  {'Bar':>6}  {'Flat':>8}  Port"
    lines += [header, "-" * len(header)]
    for result in results:
        for kind in KINDS:
            largest = result.largest[kind]
            if largest is None:
                lines.append(f"{result.corner:<7}{kind:<8}{result.count[kind]:>8}  {'':>10}  {'':>6}  {'':>8}  none")
                continue
            port, edge, flat, difference, limit = largest
            lines.append(f"{result.corner:<7}{kind:<8}{result.count[kind]:>8}  {difference:>+10.2f}  {limit:>6.2f}  "
                         f"{flat:>8.2f}  {port} {edge}")
    lines += ["", "Largest shift of a port figure by the macros' derate alone:", ""]
    for result in results:
        kind, port, shift = result.macro if result.macro else ("", "", 0.0)
        lines.append(f"{result.corner:<7}{shift:+.2f} ps" + (f", {kind} of {port}" if abs(shift) >= 0.005 else ""))
    lines += ["", "Largest setup that the other inputs at the side slew add to an input, which the model holds "
              "and the block with ideal inputs does not:", ""]
    for result in results:
        name, edge, added = result.side if result.side else ("", "", 0.0)
        lines.append(f"{result.corner:<7}{added:+.2f} ps" + (f", {name} {edge}" if abs(added) >= 0.005 else "")
                     + f" (side slew {result.slew} ps)")
    lines += ["", "Differences of the model's method, listed by port, model less flat in ps, and what remains "
              "beyond the cause:", ""]
    listed = [(result.corner, item) for result in results for item in result.listed]
    if not listed:
        lines.append("none")
    reasons = {}
    for corner, (port, kind, edge, model, flat, difference, residual, exception) in listed:
        lines.append(f"{corner:<7}{kind:<8}{port + ' ' + edge:<20}{difference:>+10.2f}  {residual:>+6.2f}  "
                     f"{exception['cause']}")
        reasons[exception["port"], exception["kind"]] = exception["reason"]
    for (port, kind), reason in reasons.items():
        lines += ["", f"{port} {kind}: {reason}"]
    lines += ["", "Arcs between two outputs of one cell, which the model writer leaves out, with their cells:", ""]
    lines += [f"{arc:<32}{int(count):>6}" for arc, count in sorted(output_arcs.items())] or ["none"]
    return "\n".join(lines) + "\n"


def compare(arguments):
    ports = read_def_ports(arguments.def_file) if arguments.def_file.is_file() else {}
    if not ports:
        failed(f"{arguments.def_file}: no signal pins")
        return
    for clock in ("clk", "pclk"):
        ports.pop(clock, None)
    exceptions = read_exceptions(arguments.exceptions) if arguments.exceptions else []

    results = []
    output_arcs = {}
    for corner in CORNERS:
        try:
            flat = Figures(arguments.flat / f"flat_{corner}.txt")
            model = Figures(arguments.model / f"model_{corner}.txt")
        except (OSError, ValueError) as error:
            failed(f"{corner}: {error}")
            continue
        if flat.header.get("corner") != corner or model.header.get("corner") != corner:
            failed(f"{corner}: figures of corners {flat.header.get('corner')} and {model.header.get('corner')}")
            continue
        results.append(compare_corner(corner, flat, model, ports, exceptions))
        output_arcs.update({name: value for (item, name), value in flat.values.items() if item == "output_arc"})

    for exception in exceptions:
        if not exception["used"]:
            failed(f"{exception['port']} {exception['kind']}: listed, but within the bar at every corner")
    text = summary(arguments.layout, results, exceptions, output_arcs)
    if arguments.summary:
        arguments.summary.write_text(text)
    print(text, end="")
    compared = sum(sum(result.count.values()) for result in results)
    listed = sum(len(result.listed) for result in results)
    if len(results) == len(CORNERS) and not failures:
        passed(f"{arguments.layout}: {compared} figures at SS, TT and FF within the bar, {listed} listed by port")


# ---------------------------------------------------------------- grades
# Two models are the same when every pin has the same attributes and every
# timing group the same tables, with each table's axes taken from its
# template, within the bar of the model check. The writer numbers its
# templates in no fixed order and rounds capacitances to 1e-4 fF.
ATTRIBUTE_BAR = 1e-3


def model_arcs(path):
    library = read_liberty(path)
    templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path.name}: {len(cells)} cells, one expected")
    arcs = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        name = pin.args[0]
        arcs[(name, "attributes")] = {key: value for key, value in pin.attributes.items()}
        counts = {}
        for timing in pin.children("timing"):
            key = tuple(str(timing.attributes.get(field, "")) for field in
                        ("related_pin", "timing_type", "timing_sense", "sdf_cond"))
            counts[key] = counts.get(key, 0) + 1
            for group in timing.groups:
                arcs[(name, key + (counts[key], group.kind))] = table(group, templates)
    return arcs


def table_value(axes, rows, point):
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, corner in enumerate(axis) if corner >= value), len(axis) - 1)
        upper = min(max(upper, 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if len(axes) == 1:
        lower, upper, share = bracket(axes[0], point[0])
        return rows[0][lower] + share * (rows[0][upper] - rows[0][lower])
    row_low, row_high, row_share = bracket(axes[0], point[0])
    column_low, column_high, column_share = bracket(axes[1], point[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def close(first, second):
    axes_first, rows_first = first
    axes_second, rows_second = second
    if len(axes_first) != len(axes_second):
        return False
    if not axes_first:
        return all(abs(a - b) <= tolerance(a) for a, b in zip(sum(rows_first, []), sum(rows_second, [])))
    # The writer drops table points that lie on a straight line, so both
    # tables are read at the points of either.
    grids = [sorted(set(axis_first) | set(axis_second)) for axis_first, axis_second in zip(axes_first, axes_second)]
    points = [(x,) for x in grids[0]] if len(grids) == 1 else [(x, y) for x in grids[0] for y in grids[1]]
    for point in points:
        a = table_value(axes_first, rows_first, point)
        b = table_value(axes_second, rows_second, point)
        if abs(a - b) > tolerance(a):
            return False
    return True


def attributes_close(first, second):
    if first.keys() != second.keys():
        return False
    for key in first:
        values_first = first[key] if isinstance(first[key], list) else [first[key]]
        values_second = second[key] if isinstance(second[key], list) else [second[key]]
        if len(values_first) != len(values_second):
            return False
        for a, b in zip(values_first, values_second):
            try:
                if abs(float(a) - float(b)) > ATTRIBUTE_BAR:
                    return False
            except ValueError:
                if a != b:
                    return False
    return True


def same(arguments):
    for corner in arguments.corner:
        name = f"gelada_rru_{corner}.lib"
        first, second = arguments.first / name, arguments.second / name
        missing = [str(path) for path in (first, second) if not path.is_file()]
        if missing:
            print(f"FAIL  views grade: {corner}: missing {', '.join(missing)}")
            failures.append(corner)
            continue
        try:
            arcs_first, arcs_second = model_arcs(first), model_arcs(second)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL  views grade: {corner}: {error}")
            failures.append(corner)
            continue
        only = sorted(set(arcs_first) ^ set(arcs_second), key=str)
        different = sorted((key for key in set(arcs_first) & set(arcs_second)
                            if (not attributes_close(arcs_first[key], arcs_second[key]) if key[1] == "attributes"
                                else not close(arcs_first[key], arcs_second[key]))), key=str)
        if not arcs_first:
            print(f"FAIL  views grade: {corner}: {name} holds no pins")
            failures.append(corner)
        elif only or different:
            example = (only + different)[0]
            print(f"FAIL  views grade: {corner}: {len(only)} groups in one model only, {len(different)} differ, "
                  f"such as pin {example[0]} {' '.join(str(part) for part in example[1:]) if isinstance(example[1], tuple) else example[1]}")
            failures.append(corner)
        else:
            print(f"PASS  views grade: {corner}: the model under the 1.45 GHz constraints equals {name}, "
                  f"{len(arcs_first)} pin groups and tables")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--model", type=Path, required=True)
    wrapper.add_argument("--output", type=Path, required=True)
    check = commands.add_parser("compare")
    check.add_argument("--layout", required=True)
    check.add_argument("--def", dest="def_file", type=Path, required=True)
    check.add_argument("--flat", type=Path, required=True, help="folder of flat_CORNER.txt")
    check.add_argument("--model", type=Path, required=True, help="folder of model_CORNER.txt")
    check.add_argument("--exceptions", type=Path)
    check.add_argument("--summary", type=Path)
    slew = commands.add_parser("slew")
    slew.add_argument("--model", type=Path, required=True)
    grades = commands.add_parser("same")
    grades.add_argument("--first", type=Path, required=True, help="folder of gelada_rru_CORNER.lib")
    grades.add_argument("--second", type=Path, required=True, help="folder of gelada_rru_CORNER.lib")
    grades.add_argument("--corner", action="append", required=True)
    arguments = parser.parse_args()

    if arguments.command == "same":
        same(arguments)
        if failures:
            print(f"FAIL  views grade: {len(failures)} of {len(arguments.corner)} corners differ")
            sys.exit(1)
        return

    if arguments.command == "slew":
        try:
            print(side_slew(arguments.model))
        except (OSError, ValueError, KeyError, IndexError) as error:
            failed(f"side slew: {error}")
            sys.exit(1)
        return

    if arguments.command == "wrapper":
        try:
            write_wrapper(arguments.model, arguments.output)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failed(f"wrapper: {error}")
            sys.exit(1)
        return

    compare(arguments)
    if failures:
        print(f"FAIL  views model: {len(failures)} checks failed for {arguments.layout}")
        sys.exit(1)


if __name__ == "__main__":
    main()
