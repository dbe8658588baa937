#!/usr/bin/env python3
"""Window files of two sampled drc draws on a small die, and bad folders, written at run time

    make_windows.py FOLDER

The die (64.8 x 56.7 um, 7 x 6 windows) has rails, signal wires and taps
around a black-box SRAM of 29 x 29 um, over which only the M5 to M7 grid
runs. The windows over the SRAM, such as (3, 3), hold no M2 to M4 shape
and no M1 but their nearest tap's.
"""
import os
import random
import shutil
import sys

import klayout.db as kdb

DBU = 0.001
DIE = (0.0, 0.0, 64.8, 56.7)
CORE = (1.08, 1.08, 63.72, 55.62)
SRAM = (18.0, 18.0, 47.0, 47.0)
HALO = 1.0
COLUMNS, ROWS = 7, 6
MARGIN = 0.6
TOP = 'csm_demo'
BARE = (3, 3)

# Drawn as the kit's tap cell: well, diffusion, M1 and boundary
TAP = [((1, 0), (0, 0.135, 0.108, 0.27)), ((13, 0), (0, 0, 0.108, 0.135)), ((7, 0), (0.017, -0.005, 0.091, 0.275)),
       ((19, 0), (0, -0.009, 0.108, 0.279)), ((100, 0), (0, 0, 0.108, 0.27))]

UNDRAWN = {'draw1': [(0, 0), (1, 5), (6, 2), (4, 1), (2, 4), (5, 5)],
           'draw2': [(0, 0), (3, 3), (6, 5), (4, 2), (1, 1), (2, 0)]}
BAD = {'unreadable': 'cannot read', 'empty': 'no window files', 'short': 'holds 35 window files'}


def clear_of_sram(box):
    left, bottom, right, top = box
    return right < SRAM[0] - HALO or left > SRAM[2] + HALO or top < SRAM[1] - HALO or bottom > SRAM[3] + HALO


def horizontal(layer, y, height, shapes):
    """A wire across the core, broken around the SRAM's halo"""
    if SRAM[1] - HALO <= y <= SRAM[3] + HALO:
        shapes.append((layer, (CORE[0], y, SRAM[0] - HALO, y + height)))
        shapes.append((layer, (SRAM[2] + HALO, y, CORE[2], y + height)))
    else:
        shapes.append((layer, (CORE[0], y, CORE[2], y + height)))


def drawing():
    """(shapes, tap origins) of the whole die, in um"""
    shapes = [((235, 0), DIE)]
    rows = int((CORE[3] - CORE[1]) / 0.27)

    # Rails, and the grid over everything
    for row in range(0, rows + 1, 2):
        y = CORE[1] + 0.27 * row - 0.009
        horizontal((19, 0), y, 0.018, shapes)
        horizontal((20, 0), y, 0.018, shapes)
    x = CORE[0] + 0.3
    while x < CORE[2]:
        shapes += [((50, 0), (x, CORE[1], x + 0.12, CORE[3])), ((50, 0), (x + 0.192, CORE[1], x + 0.312, CORE[3]))]
        x += 4.32
    y = CORE[1] + 0.513
    while y < CORE[3]:
        shapes.append(((60, 0), (CORE[0], y, CORE[2], y + 0.288)))
        y += 4.32
    x = CORE[0] + 2.0
    while x < CORE[2]:
        shapes.append(((70, 0), (x, CORE[1], x + 0.544, CORE[3])))
        x += 5.4

    # Signal wires and cell shapes, none in the SRAM
    chance = random.Random(7)
    x = CORE[0] + 0.5
    while x < CORE[2]:
        bottom = chance.uniform(CORE[1], CORE[3] - 9)
        box = (x, bottom, x + 0.024, bottom + chance.uniform(2, 9))
        if clear_of_sram(box):
            shapes.append(((30, 0), box))
        x += 0.72
    for _ in range(120):
        left, y = chance.uniform(CORE[0], CORE[2] - 8), chance.uniform(CORE[1], CORE[3])
        box = (left, y, left + chance.uniform(1, 8), y + 0.024)
        if clear_of_sram(box):
            shapes.append(((40, 0), box))
    for _ in range(1500):
        left, bottom = chance.uniform(CORE[0], CORE[2] - 1), CORE[1] + 0.27 * chance.randrange(rows)
        box = (left, bottom + 0.05, left + 0.018, bottom + 0.22)
        if clear_of_sram(box):
            shapes += [((19, 0), box), ((7, 0), (left - 0.03, bottom, left + 0.05, bottom + 0.27))]

    # Taps every 10.8 um along every twentieth row, staggered
    taps = []
    for row in range(0, rows, 20):
        x = CORE[0] + 1.0 + 5.4 * (row // 20 % 2)
        while x < CORE[2] - 0.2:
            origin = (x, CORE[1] + 0.27 * row)
            if clear_of_sram((origin[0], origin[1], origin[0] + 0.108, origin[1] + 0.27)):
                taps.append(origin)
            x += 10.8
    for origin in taps:
        shapes += tap_shapes(origin)
    return shapes, taps


def tap_shapes(origin):
    return [(layer, (origin[0] + left, origin[1] + bottom, origin[0] + right, origin[1] + top))
            for layer, (left, bottom, right, top) in TAP]


def window(column, row):
    width, height = (DIE[2] - DIE[0]) / COLUMNS, (DIE[3] - DIE[1]) / ROWS
    return (DIE[0] + column * width, DIE[1] + row * height, DIE[0] + (column + 1) * width, DIE[1] + (row + 1) * height)


def cut(shapes, taps, square, path):
    """Every shape that touches the window with its margin, whole, and the nearest tap"""
    left, bottom, right, top = window(*square)
    zone = (left - MARGIN, bottom - MARGIN, right + MARGIN, top + MARGIN)
    centre = ((zone[0] + zone[2]) / 2, (zone[1] + zone[3]) / 2)
    kept = [(layer, box) for layer, box in shapes
            if box[0] <= zone[2] and box[2] >= zone[0] and box[1] <= zone[3] and box[3] >= zone[1]]
    nearest = min(taps, key=lambda origin: (origin[0] - centre[0]) ** 2 + (origin[1] - centre[1]) ** 2)
    layout = kdb.Layout()
    layout.dbu = DBU
    cell = layout.create_cell(TOP)
    for (layer, datatype), box in kept + tap_shapes(nearest):
        cell.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(*box))
    options = kdb.SaveLayoutOptions()
    options.format = 'GDS2'
    layout.write(path, options)


def write(folder):
    """Writes FOLDER/NAME/drc for each draw and bad case; returns each draw's window of each file"""
    shapes, taps = drawing()
    draws = {}
    for name, undrawn in UNDRAWN.items():
        squares = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in undrawn]
        random.Random(name).shuffle(squares)
        drc = os.path.join(folder, name, 'drc')
        os.makedirs(drc)
        draws[name] = {}
        for number, square in enumerate(squares):
            cut(shapes, taps, square, os.path.join(drc, f'window{number}.gds'))
            draws[name][f'window{number}.gds'] = square

    # Bad folders: a window file cut short, no window files, and one file short of the draw
    for name in BAD:
        shutil.copytree(os.path.join(folder, 'draw1'), os.path.join(folder, name))
    broken = os.path.join(folder, 'unreadable', 'drc', 'window7.gds')
    with open(broken, 'rb') as stream:
        data = stream.read()
    with open(broken, 'wb') as stream:
        stream.write(data[:len(data) // 2])
    for path in os.listdir(os.path.join(folder, 'empty', 'drc')):
        os.remove(os.path.join(folder, 'empty', 'drc', path))
    os.remove(os.path.join(folder, 'short', 'drc', 'window35.gds'))
    return draws


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    written = write(sys.argv[1])
    print(f'make_windows: {", ".join(written)} and {", ".join(BAD)} under {sys.argv[1]}')
