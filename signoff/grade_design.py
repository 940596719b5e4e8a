#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of a speed grade
# ==============================================================================
"""Writes a design description that differs from the given one only in the
period and target of one clock.

    grade_design.py DESIGN_JSON CLOCK_PORT PERIOD_NS > GRADE_JSON

The bench then runs that clock at the grade's period, and the sign-off's
power figures follow it.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_file, port, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(design_file) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {design_file} has {len(clocks)} clocks on port {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
