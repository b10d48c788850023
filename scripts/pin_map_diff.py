#!/usr/bin/env python3
# ============================================================================
# pin_map_diff.py: pins whose place differs between two pin maps
# ============================================================================

import csv
import sys

COLUMNS = ["pin", "direction", "interface", "edge", "layer", "x_um", "y_um", "order"]
PLACE = ["edge", "layer", "x_um", "y_um"]


def read_map(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    pins = {}
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"FAIL  {path}: header is {header}, not {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"FAIL  {path}:{line}: {len(row)} fields, not {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            try:
                entry["x_um"] = float(entry["x_um"])
                entry["y_um"] = float(entry["y_um"])
                entry["order"] = int(entry["order"])
            except ValueError:
                sys.exit(f"FAIL  {path}:{line}: position or order is not a number")
            if entry["pin"] in pins:
                sys.exit(f"FAIL  {path}:{line}: {entry['pin']} appears twice")
            pins[entry["pin"]] = entry
    if not pins:
        sys.exit(f"FAIL  {path}: no pins")
    return pins


def place(entry):
    return f"{entry['edge']} {entry['layer']} ({entry['x_um']:.3f}, {entry['y_um']:.3f}) #{entry['order']}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_map_diff.py BASE.csv OTHER.csv")
    base_path, other_path = sys.argv[1:]
    base = read_map(base_path)
    other = read_map(other_path)

    only_base = sorted(set(base) - set(other))
    only_other = sorted(set(other) - set(base))
    moved = [name for name in base if name in other
             and any(base[name][key] != other[name][key] for key in PLACE)]

    # Listed in the base map's order, south edge from west to east first
    moved.sort(key=lambda name: (base[name]["edge"], base[name]["order"]))

    print(f"{base_path} -> {other_path}")
    print(f"{len(base)} and {len(other)} pins, {len(moved)} moved, "
          f"{len(only_base)} only in the first, {len(only_other)} only in the second")
    if moved:
        print(f"{'pin':<24} {'interface':<22} {'dx_um':>9} {'dy_um':>9}  from -> to")
        for name in moved:
            before, after = base[name], other[name]
            dx = after["x_um"] - before["x_um"]
            dy = after["y_um"] - before["y_um"]
            print(f"{name:<24} {before['interface']:<22} {dx:9.3f} {dy:9.3f}  {place(before)} -> {place(after)}")
    for name in only_base:
        print(f"{name:<24} only in {base_path}")
    for name in only_other:
        print(f"{name:<24} only in {other_path}")


if __name__ == "__main__":
    main()
