#!/usr/bin/env python3
"""Write the design description of a speed grade.

Usage: grade_design.py DESIGN_JSON PERIOD_NS FUNC_SDC FROM_DIR TO_DIR > GRADE_JSON

The speed grade's description is the given one (the block's) with core_clk's period and target set to PERIOD_NS, every bench
run given +period_ns=PERIOD_NS, the flow's constraints set to FUNC_SDC, and
every source in FROM_DIR taken from TO_DIR instead (the speed grade's patched
copy). Its bench is that of the given description. The output is generated;
it is written into the build folder and not committed.
"""
import json
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip().splitlines()[2])
    source, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    from_dir, to_dir = sys.argv[4].rstrip("/") + "/", sys.argv[5].rstrip("/") + "/"
    with open(source) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clocks on core_clk, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        sys.exit(f"grade_design: {source} has no bench runs, or a run that sets its own period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in runs]
    design["flow"]["sdc"] = [sdc]

    moved = [name for name in design["files"] if name.startswith(from_dir)]
    if len(moved) != len(design["files"]):
        sys.exit(f"grade_design: {source} has sources outside {from_dir}")
    design["files"] = [to_dir + name[len(from_dir):] for name in moved]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
