#!/usr/bin/env python3
"""SLVT share of the cells of each level"""

import re
import sys

from common import fail, figure, function_cells, open_block

LIMIT_PCT = 28.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

if len(sys.argv) < 2:
    fail("vt_share.py: give one database for each level")

missed = []
for path in sys.argv[1:]:
    block = open_block(path)
    counts = {}
    # The function's cells, without the spares
    for inst in function_cells(block):
        match = THRESHOLD.search(inst.getMaster().getName())
        if not match:
            fail(f"{inst.getName()} ({inst.getMaster().getName()}) has no threshold suffix")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no cells")
    share = 100.0 * counts.get("SL", 0) / total
    level = block.getName()
    figure(f"slvt_share_pct_{level}", round(share, 2))
    print(f"{level}: {total} cells, " + ", ".join(f"{vt} {n}" for vt, n in sorted(counts.items())))
    if share > LIMIT_PCT:
        missed.append(f"{level} has {share:.2f}% SLVT cells, over {LIMIT_PCT}%")

if missed:
    fail("; ".join(missed))
print("PASS vt_share")
