"""Counts the findings of the strict antenna deck in its report database (.lyrdb).

    python3 scripts/antenna_strict.py REPORT.lyrdb [--expect-only-below Y]

Prints one line a finding and a summary, and exits 1 when there is any finding. A report that is
missing, cannot be parsed, or lists no rule categories exits 2, since a deck that did not run says
nothing. With --expect-only-below Y (the test layout), it exits 0 only when there are findings and
all of them lie below y = Y um, and 1 otherwise.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect-only-below", type=float)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna strict: cannot read {args.report}: {error}")
        return 2
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or not categories.findall("category"):
        print(f"antenna strict: {args.report} lists no rules, so the deck did not run")
        return 2
    rules = len(categories.findall("category"))
    findings = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        shape = next((v.text for v in item.iter("value") if v.text and v.text.startswith("polygon")), None)
        if shape is None:
            print(f"antenna strict: finding of {rule} without a polygon")
            return 2
        ys = [float(y) for y in re.findall(r"[-\d.]+,([-\d.]+)", shape)]
        findings.append((rule, min(ys), shape))
    for rule, _, shape in findings:
        print(f"FAIL {rule} {shape}")
    print(f"antenna strict: {rules} rules, {len(findings)} findings")
    if args.expect_only_below is not None:
        above = [f for f in findings if f[1] >= args.expect_only_below]
        if findings and not above:
            print(f"antenna strict: the unprotected gate is reported and the protected one is not")
            return 0
        print(f"antenna strict: expected findings only below y = {args.expect_only_below} um")
        return 1
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
