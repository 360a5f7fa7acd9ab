#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop summed over engine and partition
# ============================================================================
"""Usage: scripts/ir_sum.py --supply V --clock-list ENGINE_LIST PARTITION_LIST
                         --rail NET ENGINE_CSV PARTITION_CSV [--rail ...] ...

Each CSV is an analyze_power_grid voltage file (NET.voltage.csv of a sign-off
ir run). A rail named VSS or GND is a ground, any other a supply. Each clock
list holds the level's clock buffers and gates, one a line, as written by
scripts/clock_cells.tcl."""

import argparse
import csv
import math
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_drops(path, nominal, supply):
    """Worst drop in volts of every instance in one voltage file."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    drops = {}
    with stream:
        rows = csv.reader(stream)
        header = [field.strip() for field in next(rows, [])]
        if header != HEADER:
            raise InputError(f"{path}: unknown column layout {header}, expected {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                volts = float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: voltage '{row[5]}' is not a number")
            if not math.isfinite(volts) or volts < -0.001 or volts > supply + 0.001:
                raise InputError(f"{path}:{number}: voltage {volts} V lies outside 0 to {supply} V")
            name = row[0].strip().replace("\\", "")
            drops[name] = max(drops.get(name, 0.0), abs(volts - nominal))
    if not drops:
        raise InputError(f"{path}: no instance rows")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the run (0.7 at TT)")
    parser.add_argument("--rail", nargs=3, action="append", required=True, metavar=("NET", "ENGINE_CSV", "PARTITION_CSV"))
    parser.add_argument("--clock-list", nargs=2, required=True, metavar=("ENGINE_LIST", "PARTITION_LIST"),
                        help="clock buffers and gates of each level, one a line")
    parser.add_argument("--partition-regex", default=r"^u_partition\d+$", help="partition instances in the engine")
    parser.add_argument("--all-limit", type=float, default=2.4, help="percent, every cell")
    parser.add_argument("--clock-limit", type=float, default=1.6, help="percent, clock buffers and gates")
    parser.add_argument("--engine-share", type=float, default=1.0, help="percent, engine grid (reported)")
    arguments = parser.parse_args()

    if not 0.1 < arguments.supply < 2.0:
        print(f"IR FAIL: supply {arguments.supply} V is not a plausible supply voltage")
        return 1

    # Clock cells
    clocks = {}
    for level, path in zip(("engine", "partition"), arguments.clock_list):
        try:
            with open(path) as stream:
                clocks[level] = {line.strip().replace("\\", "") for line in stream if line.strip()}
        except OSError as error:
            print(f"IR FAIL: cannot read {path}: {error.strerror}")
            return 1
        if not clocks[level]:
            print(f"IR FAIL: {path} lists no {level} clock cell")
            return 1
    partition_pattern = re.compile(arguments.partition_regex)

    def percent(volts):
        return 100.0 * volts / arguments.supply

    errors = []
    worst_all = (0.0, "")
    worst_clock = (0.0, "")
    print(f"{'rail':6} {'group':22} {'cells':>7} {'worst %':>8} {'limit %':>8}  instance")

    for net, engine_path, partition_path in arguments.rail:
        nominal = 0.0 if re.match(r"(VSS|GND)", net, re.I) else arguments.supply
        try:
            engine = read_drops(engine_path, nominal, arguments.supply)
            partition = read_drops(partition_path, nominal, arguments.supply)
        except InputError as error:
            print(f"IR FAIL: {error}")
            return 1

        # Engine drop at each partition's power pins
        feeds = {name: drop for name, drop in engine.items() if partition_pattern.search(name)}
        if not feeds:
            errors.append(f"{net}: no partition instance in {engine_path}")
            continue
        engine_cells = {name: drop for name, drop in engine.items() if name not in feeds}

        # A listed clock cell without a row was not solved, so it fails.
        for level, cells, path in (("engine", engine_cells, engine_path), ("partition", partition, partition_path)):
            missing = sorted(clocks[level] - cells.keys())
            if missing:
                errors.append(f"{net}: {len(missing)} listed {level} clock cells have no row in {path}, "
                              f"first {', '.join(missing[:3])}")

        # Sums
        groups = {"engine cells": [], "engine clock cells": [], "partition cells": [], "partition clock cells": []}
        for name, drop in engine_cells.items():
            groups["engine clock cells" if name in clocks["engine"] else "engine cells"].append((drop, name))
        for feed_name, feed in feeds.items():
            for name, drop in partition.items():
                group = "partition clock cells" if name in clocks["partition"] else "partition cells"
                groups[group].append((feed + drop, f"{feed_name}/{name}"))

        for group, entries in groups.items():
            limit = arguments.clock_limit if "clock" in group else arguments.all_limit
            over = [entry for entry in entries if percent(entry[0]) > limit]
            drop, name = max(entries, default=(0.0, "-"))
            print(f"{net:6} {group:22} {len(entries):>7} {percent(drop):>8.3f} {limit:>8.2f}  {name}")
            if over:
                errors.append(f"{net}: {len(over)} {group} over {limit:g}%, worst {percent(drop):.3f}% at {name}")
            if "clock" in group:
                worst_clock = max(worst_clock, (percent(drop), name))
            worst_all = max(worst_all, (percent(drop), name))

        # Engine grid share
        share, where = max((drop, name) for name, drop in engine.items())
        state = "within" if percent(share) <= arguments.engine_share else "over"
        print(f"{net:6} {'engine grid share':22} {len(engine):>7} {percent(share):>8.3f} {arguments.engine_share:>8.2f}  {where} ({state} its share)")

    if errors:
        print("IR FAIL: " + "; ".join(errors))
        return 1
    print(f"IR PASS: worst {worst_all[0]:.3f}% at {worst_all[1]} (limit {arguments.all_limit:g}%), "
          f"clock cells {worst_clock[0]:.3f}% at {worst_clock[1]} (limit {arguments.clock_limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
