#!/usr/bin/env python3
"""Flow slack against sign-off slack, per level, mode and corner, and at the host outputs."""
import argparse
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
HOST_OUTPUTS = ("spi_miso", "irq", "bist_fail")
LIMIT_NS = 0.05


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def read_flow(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in CORNERS or fields[3] not in ("setup", "hold"):
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            try:
                figures[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: no slack in {line.strip()!r}")
    return figures


def signoff_figures(report, level):
    try:
        with open(report) as source:
            data = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"{report}: {error}")
    figures = {}
    for key, value in data.get("figures", {}).items():
        for mode in ("func", "bist", "shift"):
            for corner, name in CORNERS.items():
                for check in ("setup", "hold"):
                    if key == f"{check}_slack_{mode}_{name}_ns":
                        figures[(level, mode, corner, check)] = value
    return figures


def host_outputs(signoff_dir):
    figures = {}
    for corner, name in CORNERS.items():
        path = os.path.join(signoff_dir, "timing", "func", name, "sta.tsv")
        try:
            source = open(path)
        except OSError as error:
            fail(f"{path}: {error}")
        with source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 6 and fields[0] == "slack" and fields[2] in ("output setup", "output hold") \
                        and fields[5] in HOST_OUTPUTS:
                    check = fields[2].split()[1]
                    figures[("top", fields[5], corner, check)] = float(fields[4])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="slack.tsv of the correlation sessions")
    parser.add_argument("lane_report", help="the lane's sign-off report.json")
    parser.add_argument("top_dir", help="the top's sign-off folder")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = signoff_figures(args.lane_report, "lane")
    signoff.update(signoff_figures(os.path.join(args.top_dir, "report.json"), "top"))
    signoff.update(host_outputs(args.top_dir))

    expected = [(level, mode, corner, check) for level in ("lane", "top") for mode in ("func", "bist", "shift")
                for corner in CORNERS for check in ("setup", "hold")]
    expected += [("top", port, corner, check) for port in HOST_OUTPUTS
                 for corner, check in (("slow", "setup"), ("fast", "hold"), ("slow", "hold"))]
    worst = 0.0
    print(f"{'level':6} {'mode or port':12} {'corner':6} {'check':6} {'flow':>9} {'sign-off':>9} {'difference':>10}")
    for key in expected:
        if key not in flow:
            fail(f"no flow figure for {' '.join(key)}")
        if key not in signoff:
            fail(f"no sign-off figure for {' '.join(key)}")
        difference = flow[key] - signoff[key]
        worst = max(worst, abs(difference))
        mark = "" if abs(difference) <= LIMIT_NS else "  over"
        print(f"{key[0]:6} {key[1]:12} {key[2]:6} {key[3]:6} {flow[key]:9.3f} {signoff[key]:9.3f} {difference:10.3f}{mark}")
    print(f"largest difference {worst:.3f} ns, limit {LIMIT_NS} ns")
    if worst > LIMIT_NS:
        print("FAIL: the flow and the sign-off differ by more than the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
