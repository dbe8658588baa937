#!/usr/bin/env python3
"""Placed cell count of each level and the partition's utilization"""

import argparse

from common import area_um2, fail, figure, open_block, standard_cells

# The requirements estimate 26,000 cells a partition, 15,000 at the top and
# 119,000 in all. The specification corrects the plan from the counted
# synthesis at two lanes (Size), and the counts are judged against that;
# their ratio to the estimate is reported beside it.
ESTIMATE = {"partition": 26000, "top": 15000, "all": 119000}
PLANNED = {"partition": 52000, "top": 40000, "all": 248000}
UTILIZATION_PCT = 54.0

# The requirement gives the counts as estimates, so only a large miss fails
COUNT_TOLERANCE = 0.25
UTILIZATION_TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--partition", help="placed partition database")
parser.add_argument("--top", help="placed top database")
parser.add_argument("--partition-name", default="csm_chain")
parser.add_argument("--utilization", help="final partition database")
args = parser.parse_args()
if not (args.partition or args.top or args.utilization):
    fail("cells.py: give --partition, --top or --utilization")

counts = {}
if args.partition:
    counts["partition"] = len(standard_cells(open_block(args.partition)))
if args.top:
    top = open_block(args.top)
    counts["top"] = len(standard_cells(top))
    copies = [inst for inst in top.getInsts() if inst.getMaster().getName() == args.partition_name]
    if args.partition:
        if not copies:
            fail(f"the top holds no instance of {args.partition_name}")
        counts["all"] = counts["top"] + len(copies) * counts["partition"]

missed = []
for level, count in counts.items():
    ratio = count / PLANNED[level]
    figure(f"cells_{level}", count)
    figure(f"cells_{level}_ratio", round(ratio, 3))
    figure(f"cells_{level}_estimate_ratio", round(count / ESTIMATE[level], 3))
    if abs(ratio - 1.0) > COUNT_TOLERANCE:
        missed.append(f"{level} has {count} cells, {ratio:.2f} of the planned {PLANNED[level]}")

# Utilization: standard cells and macros over the core
if args.utilization:
    block = open_block(args.utilization)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_um2 = core.dx() * core.dy() / dbu / dbu
    if core_um2 == 0:
        fail(f"{args.utilization} has no core area (no rows)")
    cells_um2 = sum(area_um2(block, inst.getMaster()) for inst in standard_cells(block))
    macros_um2 = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells_um2 + macros_um2) / core_um2
    figure("utilization_partition_pct", round(utilization, 2))
    print(f"core {core_um2:.1f} um2, cells {cells_um2:.1f} um2, macros {macros_um2:.1f} um2")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        missed.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} point of {UTILIZATION_PCT}%")

if missed:
    fail("; ".join(missed))
print("PASS cells")
