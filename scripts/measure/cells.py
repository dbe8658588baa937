#!/usr/bin/env python3
"""Placed cell count of each level and the partition's utilization"""

import argparse
import collections

from common import area_um2, fail, figure, is_spare, open_block, standard_cells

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

def split_cells(block):
    """(function cells, spare cells) among a block's standard cells"""
    cells = standard_cells(block)
    spares = [inst for inst in cells if is_spare(inst)]
    return [inst for inst in cells if not is_spare(inst)], spares


def spare_list(spares):
    masters = collections.Counter(inst.getMaster().getName() for inst in spares)
    return ", ".join(f"{count} {name}" for name, count in sorted(masters.items()))


parser = argparse.ArgumentParser()
parser.add_argument("--partition", help="placed partition database")
parser.add_argument("--top", help="placed top database")
parser.add_argument("--partition-name", default="csm_chain")
parser.add_argument("--utilization", help="final partition database")
args = parser.parse_args()
if not (args.partition or args.top or args.utilization):
    fail("cells.py: give --partition, --top or --utilization")

counts = {}
spare_counts = {}
for level, path in (("partition", args.partition), ("top", args.top)):
    if not path:
        continue
    block = open_block(path)
    cells, spares = split_cells(block)
    counts[level] = len(cells)
    spare_counts[level] = len(spares)
    if spares:
        print(f"{level}: {len(spares)} spare cells apart from the function's: {spare_list(spares)}")
    else:
        print(f"{level}: no spare cells")
    if level == "top":
        copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.partition_name]
        if args.partition:
            if not copies:
                fail(f"the top holds no instance of {args.partition_name}")
            counts["all"] = counts["top"] + len(copies) * counts["partition"]
            spare_counts["all"] = spare_counts["top"] + len(copies) * spare_counts["partition"]

missed = []
for level, count in counts.items():
    ratio = count / PLANNED[level]
    figure(f"cells_{level}", count)
    figure(f"spare_cells_{level}", spare_counts[level])
    figure(f"cells_{level}_ratio", round(ratio, 3))
    figure(f"cells_{level}_estimate_ratio", round(count / ESTIMATE[level], 3))
    if abs(ratio - 1.0) > COUNT_TOLERANCE:
        spares = f"{spare_counts[level]} spare cells apart" if spare_counts[level] else "no spare cells"
        missed.append(f"{level} has {count} cells ({spares}), {ratio:.2f} of the planned {PLANNED[level]}")

# Utilization: standard cells, spares included, and macros over the core
if args.utilization:
    block = open_block(args.utilization)
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_um2 = core.dx() * core.dy() / dbu / dbu
    if core_um2 == 0:
        fail(f"{args.utilization} has no core area (no rows)")
    cells, spares = split_cells(block)
    cells_um2 = sum(area_um2(block, inst.getMaster()) for inst in cells)
    spares_um2 = sum(area_um2(block, inst.getMaster()) for inst in spares)
    macros_um2 = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100.0 * (cells_um2 + spares_um2 + macros_um2) / core_um2
    figure("utilization_partition_pct", round(utilization, 2))
    print(f"core {core_um2:.1f} um2, cells {cells_um2:.1f} um2, spare cells {spares_um2:.1f} um2, "
          f"macros {macros_um2:.1f} um2")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        missed.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} point of {UTILIZATION_PCT}%")

if missed:
    fail("; ".join(missed))
print("PASS cells")
