#!/usr/bin/env python3
"""The windows that a sampled drc run of sign-off checked, from its window files

    drc_windows.py [--die X0,Y0,X1,Y1] FOLDER [FOLDER...]   (each a run's drc folder)
    drc_windows.py --self-test
"""
import argparse
import glob
import importlib.util
import math
import os
import re
import shutil
import tempfile

import klayout.db as kdb
import numpy as np

# Sign-off cuts the die into windows of about 10 um and checks all of them
# up to 36, else 36 or a fifth, whichever is more
WINDOW_UM = 10.0
WINDOWS_AT_LEAST = 36
SHARE = 5

# A window file holds every shape that touches its window, whole, and the
# shapes of the tap cell nearest to it. The tap can lie well outside a
# window over a macro, so shapes that miss the window are allowed when they
# fit in one tap's box.
REACH_UM = 1.0
TAP_UM = 1.0
OUTLINE = (235, 0)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'drc_windows')


class Unplaced(Exception):
    pass


def read_window(path):
    """(die outline or None, bounding boxes of the other shapes in um) of a window file"""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unplaced(f'cannot read {path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unplaced(f'{path} has {len(tops)} top cells, not one')
    outline, boxes = None, []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == OUTLINE:
            outline = region.bbox().to_dtype(layout.dbu)
            continue
        for polygon in region.each():
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return outline, np.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def grid(outline):
    """Edges of the die's columns and rows of windows"""
    columns, rows = math.ceil(outline.width() / WINDOW_UM), math.ceil(outline.height() / WINDOW_UM)
    return (np.linspace(outline.left, outline.right, columns + 1),
            np.linspace(outline.bottom, outline.top, rows + 1))


def windows_checked(total):
    return total if total <= WINDOWS_AT_LEAST else max(WINDOWS_AT_LEAST, math.ceil(total / SHARE))


def spans(low, high, edges):
    """First and last window along one axis that each shape reaches"""
    first = np.searchsorted(edges[1:] + REACH_UM, low, side='left')
    last = np.searchsorted(edges[:-1] - REACH_UM, high, side='right') - 1
    return first, np.minimum(last, len(edges) - 2)


def place(path, boxes, xs, ys):
    """(column, row) of the one window around which every shape lies, but for one tap's"""
    if not len(boxes):
        raise Unplaced(f'{path} holds no shape to place it by')
    columns, rows = len(xs) - 1, len(ys) - 1
    first_column, last_column = spans(boxes[:, 0], boxes[:, 2], xs)
    first_row, last_row = spans(boxes[:, 1], boxes[:, 3], ys)

    # A shape larger than a tap must reach the window. Count those reaching
    # each window from a difference table.
    large = (boxes[:, 2] - boxes[:, 0] > TAP_UM) | (boxes[:, 3] - boxes[:, 1] > TAP_UM)
    large &= (first_column <= last_column) & (first_row <= last_row)
    table = np.zeros((columns + 1, rows + 1), dtype=np.int64)
    for column, row, step in ((first_column, first_row, 1), (first_column, last_row + 1, -1),
                              (last_column + 1, first_row, -1), (last_column + 1, last_row + 1, 1)):
        np.add.at(table, (column[large], row[large]), step)
    reached = table.cumsum(axis=0).cumsum(axis=1)[:columns, :rows]

    fits = []
    for column, row in np.argwhere(reached == np.count_nonzero(large)):
        missed = boxes[~((first_column <= column) & (column <= last_column) & (first_row <= row) & (row <= last_row))]
        if not len(missed) or (missed[:, 2].max() - missed[:, 0].min() <= TAP_UM
                               and missed[:, 3].max() - missed[:, 1].min() <= TAP_UM):
            fits.append((int(column), int(row)))
    if not fits:
        raise Unplaced(f'{path}: its shapes lie around no one window')
    if len(fits) > 1:
        raise Unplaced(f'{path} fits windows {fits[0]} and {fits[1]} alike')
    return fits[0]


def number(path):
    found = re.fullmatch(r'window(\d+)\.gds', os.path.basename(path))
    return int(found.group(1)) if found else None


def folder_windows(folder, die):
    """(die outline, [(file, column, row)]) of one drc folder"""
    paths = sorted((path for path in glob.glob(os.path.join(folder, 'window*.gds')) if number(path) is not None),
                   key=number)
    if not paths:
        raise Unplaced(f'no window files in {folder}')
    read = [(path, *read_window(path)) for path in paths]
    if die is not None:
        outline = die
    else:
        missing = [path for path, box, _ in read if box is None]
        if missing:
            raise Unplaced(f'{missing[0]} holds no die outline ({OUTLINE[0]}/{OUTLINE[1]}), give --die')
        outlines = {(box.left, box.bottom, box.right, box.top) for _, box, _ in read}
        if len(outlines) > 1:
            raise Unplaced(f'the window files in {folder} give {len(outlines)} different die outlines')
        outline = kdb.DBox(*outlines.pop())

    xs, ys = grid(outline)
    total = (len(xs) - 1) * (len(ys) - 1)
    if len(paths) != windows_checked(total):
        raise Unplaced(f'{folder} holds {len(paths)} window files, where the die\'s {total} windows '
                       f'give {windows_checked(total)} checked')
    placed = [(os.path.basename(path), *place(path, boxes, xs, ys)) for path, _, boxes in read]
    squares = [(column, row) for _, column, row in placed]
    if len(set(squares)) != len(squares):
        twice = next(square for square in squares if squares.count(square) > 1)
        raise Unplaced(f'two window files in {folder} lie on window {twice}')
    return outline, placed


def report(folders, die):
    """Lines of the report, and the different windows that the folders checked"""
    lines, seen, outlines = [], set(), set()
    for folder in folders:
        outline, placed = folder_windows(folder, die)
        outlines.add((outline.left, outline.bottom, outline.right, outline.top))
        xs, ys = grid(outline)
        total = (len(xs) - 1) * (len(ys) - 1)
        lines.append(f'{folder}: {len(placed)} of the die\'s {total} windows '
                     f'({len(xs) - 1} columns of {xs[1] - xs[0]:.3f} um, {len(ys) - 1} rows of {ys[1] - ys[0]:.3f} um)')
        for name, column, row in placed:
            centre = ((xs[column] + xs[column + 1]) / 2, (ys[row] + ys[row + 1]) / 2)
            lines.append(f'  {name} column {column} row {row} centre ({centre[0]:.2f}, {centre[1]:.2f})')
        seen.update((column, row) for _, column, row in placed)
    if len(outlines) > 1:
        raise Unplaced('the folders come from dies of different outlines')
    if len(folders) > 1:
        lines.append(f'{len(seen)} different windows of {total} in all')
    return lines, seen


def die_box(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(','))
    except ValueError:
        raise argparse.ArgumentTypeError('give the die as X0,Y0,X1,Y1 in um')
    return kdb.DBox(x0, y0, x1, y1)


def self_test():
    spec = importlib.util.spec_from_file_location('make_windows', os.path.join(CASES, 'make_windows.py'))
    cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(cases)
    folder = tempfile.mkdtemp(prefix='drc_windows.')
    try:
        draws = cases.write(folder)
        drc = {name: os.path.join(folder, name, 'drc') for name in [*draws, *cases.BAD]}
        lines, seen = report([drc['draw1'], drc['draw2']], None)
        for name in ('draw1', 'draw2'):
            _, placed = folder_windows(drc[name], None)
            got = {file: (column, row) for file, column, row in placed}
            if got != draws[name]:
                wrong = sorted(file for file in draws[name] if got.get(file) != draws[name][file])
                raise SystemExit(f'drc_windows: self-test: {name} placed {wrong[:3]} wrongly')
        union = set(draws['draw1'].values()) | set(draws['draw2'].values())
        if seen != union:
            raise SystemExit(f'drc_windows: self-test: {len(seen)} different windows, expected {len(union)}')
        bare = next(file for file, square in draws['draw1'].items() if square == cases.BARE)
        layout = kdb.Layout()
        layout.read(os.path.join(drc['draw1'], bare))
        metal = [info for info in layout.layer_infos() if info.layer in (20, 30, 40)
                 and not layout.top_cell().bbox_per_layer(layout.layer(info)).empty()]
        if metal:
            raise SystemExit(f'drc_windows: self-test: {bare} holds {metal[0]}, where no M2 to M4 should be')
        print(f'drc_windows: self-test: two draws placed, {len(seen)} different windows, '
              f'{bare} placed at {cases.BARE} with no M2 to M4 shape')

        for name, expected in cases.BAD.items():
            try:
                report([drc[name]], None)
            except Unplaced as error:
                if expected not in str(error):
                    raise SystemExit(f'drc_windows: self-test: {name} failed for another reason: {error}')
                print(f'drc_windows: self-test: {name} fails as expected ({error})')
            else:
                raise SystemExit(f'drc_windows: self-test: {name} passed')
    finally:
        shutil.rmtree(folder)
    print('drc_windows: self-test PASS')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('folders', nargs='*')
    parser.add_argument('--die', type=die_box, help='die outline in um, when the window files hold none')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.folders:
        parser.error('give at least one drc folder')
    try:
        lines, _ = report(args.folders, args.die)
    except Unplaced as error:
        raise SystemExit(f'drc_windows: {error}')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
