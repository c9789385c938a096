#!/usr/bin/env python3
# =============================================================================
# vt_share.py : threshold-voltage mix of a mapped netlist
# =============================================================================
"""Counts the ASAP7 cell instances of each flavour in a Verilog netlist and
fails when SLVT exceeds its share of all of them."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--report", action="store_true", help="print the mix without judging it")
    arguments = parser.parse_args()

    counts = collections.Counter(FLAVOURS[tag] for _, tag in INSTANCE.findall(open(arguments.netlist).read()))
    total = sum(counts.values())
    if not total:
        print(f"vt_share: no ASAP7 cell in {arguments.netlist}")
        return 1
    for flavour in FLAVOURS.values():
        print(f"{flavour:<5} {counts[flavour]:>8} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= arguments.max_slvt_pct else "FAIL"
    print(f"SLVT share {share:.1f}% of {total} instances, limit {arguments.max_slvt_pct:.0f}%: {verdict}")
    return 0 if verdict == "PASS" or arguments.report else 1


if __name__ == "__main__":
    sys.exit(main())
