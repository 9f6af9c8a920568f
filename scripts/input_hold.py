#!/usr/bin/env python3
# ============================================================================
# input_hold.py  Input hold by port group, with and without drivers
# ============================================================================
"""Reads the tables of flow/input_hold.tcl and fails on any input port whose
hold slack is negative, in any mode, corner or drive, and on any port left
untimed in a mode that neither holds it nor leaves it unread."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
DRIVES = ("1", "0")
COLUMNS = ["corner", "mode", "drivers", "group", "port", "clock", "endpoint", "slack_ps",
           "data_ps", "capture_clock_ps", "hold_ps", "reference_ps"]
NUMBERS = COLUMNS[7:]


def read_table(path, failures):
    if not path.is_file() or path.stat().st_size == 0:
        failures.append(f"missing or empty: {path}")
        return []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            failures.append(f"{path.name}: unexpected header {header}")
            return []
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                failures.append(f"{path.name}:{number}: {len(fields)} fields")
                continue
            row = dict(zip(COLUMNS, fields))
            if row["endpoint"] != "-":
                try:
                    for key in NUMBERS:
                        row[key] = float(row[key])
                except ValueError:
                    failures.append(f"{path.name}:{number}: unreadable figure")
                    continue
            rows.append(row)
    if not rows:
        failures.append(f"{path.name}: no ports")
    return rows


def pairs(values, option, parts):
    found = []
    for value in values:
        fields = value.split(":")
        if len(fields) != parts or "" in fields:
            sys.exit(f"input_hold.py: {option} takes {':'.join(['X'] * parts)}, not {value}")
        found.append(tuple(fields))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=Path)
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--held", action="append", default=[], metavar="MODE:PORT",
                        help="a port that the mode holds by case analysis")
    parser.add_argument("--unread", action="append", default=[], metavar="PORT",
                        help="a port that no register reads")
    parser.add_argument("--reach", action="append", default=[], metavar="MODE:PORT:CLOCK",
                        help="a port that the mode must time into the clock's registers")
    args = parser.parse_args()
    held = set(pairs(args.held, "--held", 2))
    reach = pairs(args.reach, "--reach", 3)

    failures = []
    worst = {}
    untimed = {}
    timed_ports = {}
    clocks = {}
    for mode in MODES:
        for corner in CORNERS:
            for drive in DRIVES:
                name = f"{mode}_{corner}_{drive}"
                for row in read_table(args.tables / f"{name}.tsv", failures):
                    port = row["port"]
                    if row["endpoint"] == "-":
                        untimed.setdefault(mode, set()).add(port)
                        continue
                    timed_ports.setdefault(mode, set()).add(port)
                    clocks.setdefault(name, set()).add((port, row["clock"]))
                    key = (row["group"], row["clock"], mode, corner, drive)
                    if key not in worst or row["slack_ps"] < worst[key]["slack_ps"]:
                        worst[key] = row
                    if row["slack_ps"] < 0:
                        failures.append(f"{port} at {corner.upper()} in {mode}, "
                                        f"{'with' if drive == '1' else 'without'} driver: "
                                        f"{row['slack_ps']:+.2f} ps into {row['endpoint']}")
    for mode in MODES:
        both = untimed.get(mode, set()) & timed_ports.get(mode, set())
        if both:
            failures.append(f"{mode}: timed in some tables and not in others: {', '.join(sorted(both))}")
        loose = sorted(port for port in untimed.get(mode, set())
                       if (mode, port) not in held and port not in args.unread)
        if loose:
            failures.append(f"{mode}: untimed, though neither held nor unread: {', '.join(loose)}")
    for mode in MODES:
        names = [name for name in sorted(clocks) if name.startswith(f"{mode}_")]
        for name in names[1:]:
            if clocks[name] != clocks[names[0]]:
                failures.append(f"{name} times other ports or clocks than {names[0]}")
    for mode, port, clock in reach:
        for corner in CORNERS:
            for drive in DRIVES:
                name = f"{mode}_{corner}_{drive}"
                if name in clocks and (port, clock) not in clocks[name]:
                    failures.append(f"{port} is not timed into {clock} in {name}")

    lines = ["group            clock  mode   corner  driver   slack (ps)  clock - reference (ps)  "
             "path (ps)  hold (ps)  port"]
    for (group, clock, mode, corner, drive), row in sorted(worst.items()):
        skew = row["capture_clock_ps"] - row["reference_ps"]
        path = row["data_ps"] - row["reference_ps"]
        lines.append(f"{group:<16} {clock:<6} {mode:<6} {corner.upper():<7} "
                     f"{'BUFx2' if drive == '1' else 'none':<8} "
                     f"{row['slack_ps']:>+10.2f}  {skew:>22.2f}  {path:>9.2f}  {row['hold_ps']:>9.2f}  {row['port']}")
    for mode in MODES:
        names = sorted(untimed.get(mode, set()))
        lines.append(f"untimed in {mode}: {len(names)} ports ({', '.join(names)})")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        args.summary.write_text(text + "\n")

    for failure in failures:
        print(f"FAIL  input hold: {failure}")
    if failures:
        return 1
    low = min(worst.values(), key=lambda row: row["slack_ps"])
    print(f"PASS  input hold: {len(worst)} group, clock, mode, corner and driver cases, worst "
          f"{low['slack_ps']:+.2f} ps ({low['port']} at {low['corner'].upper()} in {low['mode']}, "
          f"{'with' if low['drivers'] == '1' else 'without'} driver)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
