#!/usr/bin/env python3
# ===========================================================================
# grade_design.py  Design description of a speed grade
# ===========================================================================
"""Rewrite the design description of release 1.1's patched copy for a speed
grade: the same sources, bench and cases, with core_clk at the grade's
period and the grade's functional constraints.

grade_design.py DESIGN_JSON PERIOD_NS SDC > OUT_JSON
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_path, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    if not os.path.exists(sdc):
        sys.exit(f"grade_design: {sdc} is missing")
    with open(design_path) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: the description has no single core_clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
