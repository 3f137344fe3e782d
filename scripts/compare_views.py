#!/usr/bin/env python3
"""Compares two Liberty timing views of the same block, arc by arc.

    scripts/compare_views.py OLD.lib NEW.lib

Each table of each timing group is keyed by its pin, related pin, timing type and table kind
(cell_rise, rise_transition, rise_constraint and so on). The report gives, for each timing type,
the number of tables, the largest difference in ns and the table that has it, and how many tables
moved by more than 1 ps. Both views must have the same tables with the same indices: where they
do not, or where a table or group cannot be read, the script says so and exits with status 1.
"""
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def read_view(path):
    """Returns {(pin, related_pin, timing_type, table): (index, values)}."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    pin = None
    timing = None
    table = None
    index = ""
    depth = 0
    timing_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if re.match(r'timing\(\)\s*\{', stripped):
            if pin is None:
                raise ValueError(f"{path}:{number}: timing group outside a pin")
            timing = {"related_pin": "", "timing_type": "combinational"}
            timing_depth = depth
        match = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match and timing is not None:
            timing[match.group(1)] = match.group(2)
        match = re.match(r'(\w+)\(([^)]*)\)\s*\{', stripped)
        if match and match.group(1) in TABLES:
            if timing is None:
                raise ValueError(f"{path}:{number}: table outside a timing group")
            table = match.group(1)
            index = ""
        match = re.match(r'index_\d\("([^"]*)"\)', stripped)
        if match and table is not None:
            index += match.group(1).replace(" ", "") + ";"
        if stripped.startswith("values("):
            match = re.match(r'values\("([^"]+)"\)\s*;', stripped)
            if not match or table is None:
                raise ValueError(f"{path}:{number}: values that cannot be read: {stripped}")
            try:
                values = [float(field) for field in match.group(1).split(",")]
            except ValueError:
                raise ValueError(f"{path}:{number}: values that cannot be read: {stripped}")
            key = (pin, timing["related_pin"], timing["timing_type"], table)
            if key in tables:
                raise ValueError(f"{path}:{number}: a second table for {key}")
            tables[key] = (index, values)
            table = None
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            timing = None
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    if not tables:
        raise ValueError(f"{path}: no timing table found")
    return tables


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        old = read_view(sys.argv[1])
        new = read_view(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_views: {error}")
        return 1
    failed = False
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'the first' if key in old else 'the second'} view: {key}")
        failed = True
    summary = {}
    for key in sorted(set(old) & set(new)):
        (old_index, old_values), (new_index, new_values) = old[key], new[key]
        if old_index != new_index or len(old_values) != len(new_values):
            print(f"indices differ: {key}")
            failed = True
            continue
        difference = max(abs(a - b) for a, b in zip(old_values, new_values))
        entry = summary.setdefault(key[2], {"tables": 0, "moved": 0, "worst": -1.0, "at": None})
        entry["tables"] += 1
        entry["moved"] += difference > 0.001
        if difference > entry["worst"]:
            entry["worst"], entry["at"] = difference, key
    print(f"{'timing type':<22} {'tables':>6} {'moved':>6} {'largest ns':>10}  at")
    for timing_type, entry in sorted(summary.items()):
        pin, related, _, table = entry["at"]
        print(f"{timing_type:<22} {entry['tables']:>6} {entry['moved']:>6} {entry['worst']:>10.3f}  "
              f"{pin} from {related or '-'} {table}")
    if failed:
        print("compare_views: the two views do not have the same tables")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
