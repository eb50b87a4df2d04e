#!/usr/bin/env python3
"""Supply feed points and SRAM power of the sign-off configuration, as CSV for the IR-drop view."""

import argparse
import csv
import sys
import tomllib
from pathlib import Path


def load_configuration(path, seen=None):
    """The configuration with its included files, [power] tables merged."""
    seen = seen if seen is not None else set()
    path = Path(path)
    if path in seen:
        return {}
    seen.add(path)
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    power = {}
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(power, load_configuration(include, seen).get("power", {}))
    merge(power, data.get("power", {}))
    return {"power": power}


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict):
            merge(into.setdefault(key, {}), value)
        else:
            into[key] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--configuration", required=True, help="sign-off configuration")
    parser.add_argument("--supply", required=True, help="generated feed points, read first where present")
    parser.add_argument("--sources", required=True, help="CSV to write: net, layer, x, y in um")
    parser.add_argument("--macro-power", required=True, help="CSV to write: SRAM master, mW")
    args = parser.parse_args()

    power = load_configuration(args.configuration)["power"]
    origin = args.configuration
    if Path(args.supply).exists():
        with open(args.supply, "rb") as stream:
            supply = tomllib.load(stream)
        power["sources"] = supply.get("power", supply).get("sources", {})
        origin = args.supply

    sources = power.get("sources", {})
    if not sources:
        sys.exit(f"no supply feed points in {origin}")
    with open(args.sources, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "layer", "x_um", "y_um"])
        for net, points in sources.items():
            if not points:
                sys.exit(f"no feed point for {net} in {origin}")
            for point in points:
                if len(point) != 3:
                    sys.exit(f"feed point {point} of {net} in {origin} is not [layer, x, y]")
                layer, x, y = point
                writer.writerow([net, layer, float(x), float(y)])

    with open(args.macro_power, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["master", "mw"])
        for master, mw in power.get("macro_mw", {}).items():
            writer.writerow([master, float(mw)])

    counts = ", ".join(f"{net} {len(points)}" for net, points in sources.items())
    print(f"feed points from {origin}: {counts}")


if __name__ == "__main__":
    main()
