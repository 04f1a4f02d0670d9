#!/usr/bin/env python3
"""Holds the static drop of each level to its share and the sum of both to the chip's limit."""

import argparse
import json
import re
import sys

LEVEL_SHARE = 1.5
CHIP_LIMIT = 3.0


def drops(path):
    """Worst drop in % of the supply for each net, from the items drop/NET of the check ir."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no check ir")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if value is None:
            raise ValueError(f"{path}: item {item['name']} has no drop ({item.get('status')}: {item.get('text')})")
        found[net] = float(value.group(1))
    if not found:
        raise ValueError(f"{path}: the check ir has no drop/NET items (status {check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(found.values())) > 1e-3:
        raise ValueError(f"{path}: ir_drop_pct {figure} is not the worst net's drop {max(found.values())}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_report")
    parser.add_argument("top_report")
    args = parser.parse_args()

    levels = {}
    for name, path in (("lane", args.lane_report), ("top", args.top_report)):
        try:
            levels[name] = drops(path)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL: {name}: {error}")
            print("ir share check failed")
            return 1

    failures = []
    rails = sorted(set(levels["lane"]) | set(levels["top"]))
    print(f"{'net':<8} {'lane %':>7} {'top %':>7} {'sum %':>7}")
    for rail in rails:
        lane = levels["lane"].get(rail)
        top = levels["top"].get(rail)
        total = (lane or 0.0) + (top or 0.0)
        print(f"{rail:<8} {lane if lane is not None else float('nan'):>7.3f} "
              f"{top if top is not None else float('nan'):>7.3f} {total:>7.3f}")
        if top is None:
            failures.append(f"{rail}: the lane's rail is not analysed at the top")
            continue
        for name, value in (("lane", lane), ("top", top)):
            if value is not None and value > LEVEL_SHARE:
                failures.append(f"{rail}: {name} drop {value:.3f}% exceeds its share of {LEVEL_SHARE}%")
        if lane is not None and total > CHIP_LIMIT:
            failures.append(f"{rail}: lane and top together drop {total:.3f}%, more than {CHIP_LIMIT}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("ir share check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
