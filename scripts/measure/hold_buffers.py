#!/usr/bin/env python3
"""Area of the hold buffers as a share of the cell area of each level"""

import re
import sys

from common import area_um2, fail, figure, open_block, standard_cells

LIMIT_PCT = 10.0

# OpenROAD's repair_timing names every buffer that it inserts for hold
# hold<N> (ORFS's own images select them as hold*). Other repairs use
# other prefixes (input, output, wire, rebuffer, split, max_cap).
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

if len(sys.argv) < 2:
    fail("hold_buffers.py: give one database for each level")

missed = []
for path in sys.argv[1:]:
    block = open_block(path)
    cells = standard_cells(block)
    total_um2 = sum(area_um2(block, inst.getMaster()) for inst in cells)
    if total_um2 == 0:
        fail(f"{path} holds no cells")
    holds = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    others = sorted({inst.getMaster().getName() for inst in holds
                     if not re.match(r"^(BUF|HB)", inst.getMaster().getName())})
    if others:
        fail(f"instances named as hold buffers are not buffers: {', '.join(others)}")
    hold_um2 = sum(area_um2(block, inst.getMaster()) for inst in holds)
    share = 100.0 * hold_um2 / total_um2
    level = block.getName()
    figure(f"hold_buffers_{level}", len(holds))
    figure(f"hold_buffer_area_pct_{level}", round(share, 2))
    print(f"{level}: {len(holds)} hold buffers, {hold_um2:.1f} of {total_um2:.1f} um2")
    if share >= LIMIT_PCT:
        missed.append(f"{level} hold buffers take {share:.2f}% of the cell area, not under {LIMIT_PCT}%")

if missed:
    fail("; ".join(missed))
print("PASS hold_buffers")
