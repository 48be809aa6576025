#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}


class SumError(Exception):
    pass


def supply_volts(liberty):
    with gzip.open(liberty, "rt") if liberty.endswith(".gz") else open(liberty) as stream:
        match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", stream.read())
    if not match:
        raise SumError(f"{liberty} states no nom_voltage")
    return float(match.group(1))


# TOP DROP AT THE PARTITION PINS
def top_drops(top_out, supply):
    drops = {}
    for rail, use in RAILS.items():
        path = Path(top_out) / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            raise SumError(f"missing {path}")
        with open(path) as stream:
            for row in csv.DictReader(stream):
                instance = row["Instance"].replace("\\", "")
                if not re.fullmatch(r"u_partition\d+", instance):
                    continue
                level = supply if use == "power" else 0.0
                drop = 100 * abs(level - float(row["Voltage"])) / supply
                drops[instance, rail] = max(drop, drops.get((instance, rail), 0.0))
    partitions = sorted({instance for instance, _ in drops})
    if len(partitions) != 4 or len(drops) != 4 * len(RAILS):
        raise SumError(f"the top's voltage files give {len(drops)} partition pins ({', '.join(partitions) or 'none'}), not four on each rail")
    return drops


# PARTITION OWN DROP
def partition_drops(partition_out):
    path = Path(partition_out) / "report.json"
    if not path.is_file():
        raise SumError(f"missing {path}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise SumError(f"{path} holds no ir check")
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    drops = {}
    for rail in RAILS:
        item = next((item for item in check.get("items", []) if item["name"] == f"drop/{rail}"), None)
        match = re.match(r"\s*([\d.eE+-]+) %", item["text"]) if item else None
        if match:
            drops[rail] = float(match.group(1))
        elif figure is not None:
            drops[rail] = float(figure)
        else:
            raise SumError(f"{path} gives no drop on {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/lds_top")
    parser.add_argument("--partition", default="build/signoff/lds_partition")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
    parser.add_argument("--limit", type=float, default=2.4)
    arguments = parser.parse_args()

    try:
        supply = supply_volts(arguments.liberty)
        top = top_drops(arguments.top, supply)
        own = partition_drops(arguments.partition)
    except (SumError, OSError, KeyError, ValueError) as error:
        print(f"IR SUM ERROR {error}")
        return 1

    print(f"{'partition':<13} {'rail':<4} {'top %':>7} {'own %':>7} {'sum %':>7}")
    failed = 0
    for instance, rail in sorted(top):
        total = top[instance, rail] + own[rail]
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{instance:<13} {rail:<4} {top[instance, rail]:7.3f} {own[rail]:7.3f} {total:7.3f} {verdict}")
    print(f"limit {arguments.limit}% of {supply} V at workload power")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
