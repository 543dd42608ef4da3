#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py : cells, flops and area of each unit
# ============================================================================
import argparse
import gzip
import json
import re
import sys
from pathlib import Path


def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_totals(netlist, areas):
    modules = netlist["modules"]

    def is_unit(kind):
        return kind in modules and "blackbox" not in modules[kind].get("attributes", {})

    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        count = {"cells": 0, "flops": 0, "area": 0.0}
        for cell in modules[name]["cells"].values():
            kind = cell["type"]
            if is_unit(kind):
                for key, value in total(kind).items():
                    count[key] += value
            elif not kind.startswith("fakeram"):
                if kind not in areas:
                    raise SystemExit(f"no area for cell {kind}")
                count["cells"] += 1
                count["flops"] += kind.startswith("DFF")
                count["area"] += areas[kind]
        totals[name] = count
        return count

    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    units = {}
    for cell in modules[top]["cells"].values():
        kind = cell["type"]
        if is_unit(kind):
            unit = kind.split("$")[0]
            row = units.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0})
            for key, value in total(kind).items():
                row[key] += value
    return units, total(top)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of each unit.")
    parser.add_argument("base", type=Path, help="units.json of the base")
    parser.add_argument("revision", type=Path, nargs="?", help="units.json of a revision to compare")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    arguments = parser.parse_args()

    areas = cell_areas(arguments.liberty)
    base_units, base_total = unit_totals(json.loads(arguments.base.read_text()), areas)
    if arguments.revision is None:
        print(f"{'unit':22s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
        for unit, row in sorted(base_units.items(), key=lambda item: -item[1]["cells"]):
            print(f"{unit:22s} {row['cells']:8d} {row['flops']:7d} {row['area']:10.1f}")
        print(f"{'total':22s} {base_total['cells']:8d} {base_total['flops']:7d} {base_total['area']:10.1f}")
        return 0

    units, revision_total = unit_totals(json.loads(arguments.revision.read_text()), areas)
    empty = {"cells": 0, "flops": 0, "area": 0.0}
    names = sorted(set(base_units) | set(units),
                   key=lambda name: base_units.get(name, empty)["cells"] - units.get(name, empty)["cells"])
    print(f"{'unit':22s} {'base cells':>10s} {'flops':>7s} {'revision cells':>14s} {'flops':>7s}"
          f" {'cells':>8s} {'flops':>7s} {'area um2':>9s}")
    rows = [(name, base_units.get(name, empty), units.get(name, empty)) for name in names]
    rows.append(("total", base_total, revision_total))
    for name, before, after in rows:
        print(f"{name:22s} {before['cells']:10d} {before['flops']:7d} {after['cells']:14d} {after['flops']:7d}"
              f" {after['cells'] - before['cells']:+8d} {after['flops'] - before['flops']:+7d}"
              f" {after['area'] - before['area']:+9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
