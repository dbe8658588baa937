#!/usr/bin/env python3
"""Area of the hold buffers as a share of the cell area of each level"""

import re
import sys

from common import area_um2, fail, figure, function_cells, open_block

LIMIT_PCT = 10.0

# Every cell inserted to repair hold: OpenROAD's repair_timing names its
# hold buffers hold<N> (ORFS's own images select them as hold*), and the
# top's ECO names the delay cells that it puts on failing pins eco_hold<N>
# (flow/scripts/top_eco.tcl). Other repairs use other prefixes (input,
# output, wire, rebuffer, split, max_cap, eco_slew_buffer, port_buffer).
# The share is of the function's cells, without the spares.
HOLD_NAME = re.compile(r"(^|/)(eco_)?hold_?\d+$")

if len(sys.argv) < 2:
    fail("hold_buffers.py: give one database for each level")

missed = []
for path in sys.argv[1:]:
    block = open_block(path)
    cells = function_cells(block)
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
