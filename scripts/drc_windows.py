#!/usr/bin/env python3
"""The windows that a sign-off drc run checked, from its window GDS files.

    drc_windows.py FOLDER [FOLDER...]     (each a run's drc folder)

Prints, for each folder, the number of windows and the centre of each in
microns, then how many different windows the folders checked in all. A folder without window files fails.
"""
import glob
import os
import re
import sys

import klayout.db as kdb


def windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')),
                   key=lambda p: int(re.search(r'window(\d+)\.gds$', p).group(1)))
    if not paths:
        raise SystemExit(f'drc_windows: no window GDS in {folder}')
    corners = []
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        # The clip keeps whole rows and columns of wire: M2 (20/0) runs
        # across the die within the window's rows, M3 (30/0) and M5 (50/0)
        # up it within its columns
        boxes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = top.dbbox_per_layer(index)
            if not shapes.empty():
                boxes[(info.layer, info.datatype)] = shapes
        columns = [boxes[key] for key in ((30, 0), (50, 0)) if key in boxes]
        if (20, 0) not in boxes or not columns:
            raise SystemExit(f'drc_windows: {path} holds no M2 or no M3 and M5')
        left = max(box.left for box in columns)
        right = min(box.right for box in columns)
        bottom, top_edge = boxes[(20, 0)].bottom, boxes[(20, 0)].top
        if left >= right:
            raise SystemExit(f'drc_windows: {path} has no common column')
        box = kdb.DBox(left, bottom, right, top_edge)
        corners.append((round(box.center().x), round(box.center().y)))
    return corners


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    seen = set()
    for folder in sys.argv[1:]:
        corners = windows(folder)
        seen.update(corners)
        print(f'{folder}: {len(corners)} windows')
        print('  ' + ' '.join(f'({x:g},{y:g})' for x, y in sorted(corners)))
    if len(sys.argv) > 2:
        print(f'{len(seen)} different windows in all')


if __name__ == '__main__':
    main()
