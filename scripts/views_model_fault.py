#!/usr/bin/env python3
# ============================================================================
# views_model_fault.py  Timing model copy with one arc's table shifted
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(line, shift):
    head, quoted = line.split("(", 1) if "values" in line else ("", line)
    body = NUMBER.sub(lambda found: f"{float(found.group(0)) + shift:g}", quoted)
    return f"{head}({body}" if head else body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to every entry")
    arguments = parser.parse_args()

    lines = arguments.model.read_text().splitlines(keepends=True)
    state = "pin"
    changed = 0
    for index, line in enumerate(lines):
        if state == "pin" and line.strip() == f'pin("{arguments.pin}") {{':
            state = "timing"
        elif state in ("timing", "table") and line.lstrip().startswith(("pin(", "bus(")):
            break
        elif state == "timing" and re.match(rf"\s*timing_type : {arguments.timing_type};", line):
            state = "table"
        elif state == "table" and re.match(rf"\s*{arguments.table}\(", line):
            state = "values"
        elif state == "values":
            lines[index] = shift_values(line, arguments.shift)
            changed += 1
            if not line.rstrip().endswith("\\"):
                break
    if state != "values" or not changed:
        print(f"FAIL  views model fault: no {arguments.table} of {arguments.timing_type} on {arguments.pin} "
              f"in {arguments.model}")
        sys.exit(1)
    arguments.output.write_text("".join(lines))
    print(f"{arguments.output}: {arguments.table} of {arguments.timing_type} on {arguments.pin} "
          f"shifted by {arguments.shift:g} ps in {changed} rows")


if __name__ == "__main__":
    main()
