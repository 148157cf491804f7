#!/usr/bin/env python3
# ===========================================================================
# slack_families.py  Sign-off setup endpoints below a slack, by family
# ===========================================================================
"""Group the endpoints of one sign-off timing run whose setup slack lies
below a bound, by the family of their start and end (every index taken as
one), with each family's count and worst slack.

slack_families.py STA_TSV BOUND_PS

STA_TSV is the per-endpoint table that sign-off writes for one mode and
corner (timing/MODE/CORNER/sta.tsv of its output folder). Its slack rows
are read as: slack, max or min, check, -, slack in ns, endpoint, start.
"""

import re
import sys
from collections import defaultdict


def family(name):
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, bound = sys.argv[1], float(sys.argv[2]) / 1000.0
    counts = defaultdict(int)
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"slack_families: unparsed slack row: {line.strip()}")
            rows += 1
            slack = float(fields[4])
            if slack >= bound:
                continue
            key = f"{family(fields[6])} -> {family(fields[5])}"
            counts[key] += 1
            worst[key] = min(worst.get(key, slack), slack)
    if rows == 0:
        sys.exit(f"slack_families: no setup slack rows in {path}")
    print(f"{sum(counts.values())} of {rows} setup endpoints below {bound * 1000:.1f} ps")
    print(f"{'Ends':>5} {'Worst ps':>9}  Start -> end")
    for key in sorted(counts, key=lambda k: worst[k]):
        print(f"{counts[key]:5d} {worst[key] * 1000:9.1f}  {key}")


if __name__ == "__main__":
    main()
