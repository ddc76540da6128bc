#!/usr/bin/env python3
# ==========================================================================
# netlist_counts.py  Clock gates, scan flops and BIST cells by count
# ==========================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Flops of the BIST units, by the names the RTL gives them. Synthesis
# flattens the logic, so only registers keep their unit's name.
BIST_NAMES = re.compile(r"mbist|u_bist|_bist\b|_bist[._\\]|u_march")


def instances(path):
    module = None
    found = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                module = stripped.split()[1].split("(")[0]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and module:
                found[module].append((match.group(1), match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    found = instances(args.netlist)
    if args.top not in found:
        sys.exit(f"netlist_counts: module {args.top} not in {args.netlist}")

    counts = collections.Counter()
    for master, name in found[args.top]:
        counts["instances"] += 1
        if master.startswith("ICG"):
            counts["clock gates"] += 1
        if master.startswith("SDF"):
            counts["scan flops"] += 1
        elif master.startswith("DFF"):
            counts["flops without scan"] += 1
        if master.startswith(("fakeram", "fakeregfile")):
            counts["memory macros"] += 1
        if BIST_NAMES.search(name) and master.startswith(("SDF", "DFF")):
            counts["BIST flops"] += 1
    if counts["instances"] == 0:
        sys.exit(f"netlist_counts: no instances in {args.top}")

    for key in ["instances", "scan flops", "flops without scan", "clock gates",
                "memory macros", "BIST flops"]:
        print(f"{key:20s} {counts[key]:8d}")


if __name__ == "__main__":
    main()
