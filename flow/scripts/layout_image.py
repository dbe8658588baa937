#!/usr/bin/env python3
"""Floorplan picture of the top: cells by unit, partitions, SRAMs and pins."""

# openroad -python -no_splash -exit flow/scripts/layout_image.py --odb TOP.odb \
#     [--block csm_chain=PARTITION.odb] --png OUT.png [--width PIXELS]

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

BACKGROUND = 0xffffff
TEXT = 0x202020
DIE = 0x404040
BLOCK_AREA = 0xe6edf5
BLOCK_CELLS = 0xa9bfd6
SRAM = 0x4d4d4d
BLOCK_PINS = 0xc0392b
BUFFERS = 0xb0b0b0
PALETTE = [0x2e86c1, 0xe67e22, 0x27ae60, 0x8e44ad, 0xd4ac0d, 0x16a085, 0xc0392b, 0x7f8c8d]

# Units that share a colour at the top, and the port groups by edge
GROUPS = [("ingress", ["u_ingress"]),
          ("profile engine", ["u_profile"]),
          ("merge", ["u_merge"]),
          ("AHB, CDC, TAP, BIST, reset, status",
           ["u_ahb", "u_cdc", "u_tap", "u_mbist_ctrl", "u_reset", "u_status"])]
PORTS = [("front end fe0 to fe3", r"^fe\d", 0x2e86c1),
         ("detector det_*", r"^det_", 0x27ae60),
         ("clk, rst_n, AHB-Lite, TAP, test", r".", 0x8e44ad)]
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# Sizes in um
PORT_TICK = 4.0
BLOCK_PIN_BAR = 2.0
LABEL = 9.0
SMALL = 6.5
MARGIN = 26.0


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"layout_image: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_image: {path} holds no design")
    return chip.getBlock()


def um_box(rect, scale):
    return kdb.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def unit_of(name):
    return name.split("/")[0] if "/" in name else None


def placed_transform(orient, frame, box):
    # Orientation about the origin, then moved so that the frame lands on
    # the instance's box
    codes = {"R0": kdb.DTrans.R0, "R90": kdb.DTrans.R90, "R180": kdb.DTrans.R180,
             "R270": kdb.DTrans.R270, "MX": kdb.DTrans.M0, "MY": kdb.DTrans.M90,
             "MXR90": kdb.DTrans.M45, "MYR90": kdb.DTrans.M135}
    turn = kdb.DTrans(codes[orient], 0, 0)
    moved = turn * frame
    return kdb.DTrans(box.left - moved.left, box.bottom - moved.bottom) * turn


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, colour, frame=None, width=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, width))
        return index

    def text(self, cell, layer, words, height, anchor, align="left", rotate=False):
        glyphs = kdb.TextGenerator.default_generator().text(words, self.layout.dbu, 1.0)
        box = glyphs.bbox()
        scale = height / (box.height() * self.layout.dbu)
        glyphs.transform(kdb.ICplxTrans(scale, 0, False, 0, 0))
        if rotate:
            glyphs.transform(kdb.ICplxTrans(1.0, 90, False, 0, 0))
        box = glyphs.bbox()
        x = int(anchor.x / self.layout.dbu)
        y = int(anchor.y / self.layout.dbu)
        if align == "centre":
            shift = kdb.Vector(x - box.center().x, y - box.center().y)
        else:
            shift = kdb.Vector(x - box.left, y - box.bottom)
        cell.shapes(layer).insert(glyphs.moved(shift))

    def save(self, path, width, frame):
        view = klay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, frame_colour, line in self.layers:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = frame_colour
            node.dither_pattern = 0 if line == 0 else 1
            node.width = max(line, 1)
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame, False)
        return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=ODB",
                        help="draw the inside of each instance of MASTER from its own database")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels")
    args = parser.parse_args()

    picture = Picture()
    layout = picture.layout
    block_area = picture.layer(BLOCK_AREA, DIE)
    block_cells = picture.layer(BLOCK_CELLS)
    buffers = picture.layer(BUFFERS)
    units = [picture.layer(PALETTE[i]) for i in range(len(GROUPS))]
    sram = picture.layer(SRAM)
    block_pins = picture.layer(BLOCK_PINS)
    ports = [picture.layer(colour) for _, _, colour in PORTS]
    die_line = picture.layer(BACKGROUND, DIE, 2)
    text = picture.layer(TEXT)

    # Each hardened block once, in its own frame
    inside = {}
    for entry in args.block:
        master, _, path = entry.partition("=")
        if not master or not path:
            sys.exit(f"layout_image: --block takes MASTER=ODB, not {entry}")
        block = read_block(path)
        scale = block.getDbUnitsPerMicron()
        cell = layout.create_cell(master)
        frame = um_box(block.getDieArea(), scale)
        cell.shapes(block_area).insert(frame)
        cells = kdb.Region()
        for inst in block.getInsts():
            kind = inst.getMaster().getType()
            if inst.getMaster().isBlock():
                cell.shapes(sram).insert(um_box(inst.getBBox(), scale))
            elif kind not in PHYSICAL:
                cells.insert(kdb.Box(um_box(inst.getBBox(), scale).to_itype(layout.dbu)))
        cell.shapes(block_cells).insert(cells.merged())
        pins = kdb.DBox()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    pins += um_box(shape, scale)
        if pins.empty():
            sys.exit(f"layout_image: {path} has no signal pins")
        # The pin edge as a bar just inside the outline
        if pins.bottom - frame.bottom < 1.0:
            bar = kdb.DBox(pins.left, frame.bottom, pins.right, frame.bottom + BLOCK_PIN_BAR)
        elif frame.top - pins.top < 1.0:
            bar = kdb.DBox(pins.left, frame.top - BLOCK_PIN_BAR, pins.right, frame.top)
        elif pins.left - frame.left < 1.0:
            bar = kdb.DBox(frame.left, pins.bottom, frame.left + BLOCK_PIN_BAR, pins.top)
        else:
            bar = kdb.DBox(frame.right - BLOCK_PIN_BAR, pins.bottom, frame.right, pins.top)
        cell.shapes(block_pins).insert(bar)
        inside[master] = (cell, frame)

    # The level itself
    block = read_block(args.odb)
    scale = block.getDbUnitsPerMicron()
    die = um_box(block.getDieArea(), scale)
    top = picture.top
    top.shapes(die_line).insert(die)
    counts = {}
    blocks = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = um_box(inst.getBBox(), scale)
        if master.isBlock():
            name = master.getName()
            if name in inside:
                cell, frame = inside[name]
                transform = placed_transform(inst.getOrient(), frame, box)
                top.insert(kdb.DCellInstArray(cell.cell_index(), transform))
                blocks.append((inst.getName(), inst.getOrient(), box))
            else:
                top.shapes(sram).insert(box)
            continue
        if master.getType() in PHYSICAL:
            continue
        unit = unit_of(inst.getName())
        layer = buffers
        for index, (_, members) in enumerate(GROUPS):
            if unit in members:
                layer = units[index]
        top.shapes(layer).insert(box)
        counts[layer] = counts.get(layer, 0) + 1

    # Ports as ticks outward from their edge
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = next(i for i, (_, pattern, _) in enumerate(PORTS) if re.search(pattern, bterm.getName()))
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                box = um_box(shape, scale)
                if box.left - die.left < 0.5:
                    tick = kdb.DBox(die.left - PORT_TICK, box.bottom, die.left, box.top)
                    sides["west"] += 1
                elif die.right - box.right < 0.5:
                    tick = kdb.DBox(die.right, box.bottom, die.right + PORT_TICK, box.top)
                    sides["east"] += 1
                elif box.bottom - die.bottom < 0.5:
                    tick = kdb.DBox(box.left, die.bottom - PORT_TICK, box.right, die.bottom)
                    sides["south"] += 1
                else:
                    tick = kdb.DBox(box.left, die.top, box.right, die.top + PORT_TICK)
                    sides["north"] += 1
                top.shapes(ports[group]).insert(tick)

    # Labels: blocks and the spine between them inside, edges outside
    for name, orient, box in blocks:
        picture.text(top, text, f"{name} ({orient})", LABEL, box.center(), "centre")
    below = [box.top for _, _, box in blocks if box.top < die.center().y]
    above = [box.bottom for _, _, box in blocks if box.bottom > die.center().y]
    if below and above:
        middle = (max(below) + min(above)) / 2
        first_macro = min([shape.dbbox().left for shape in top.shapes(sram).each()] or [die.center().x])
        picture.text(top, text, "spine", LABEL, kdb.DPoint((die.left + first_macro) / 2, middle),
                     "centre", rotate=True)
    picture.text(top, text, f"west: front end, {sides['west']} pins", LABEL,
                 kdb.DPoint(die.left - PORT_TICK - 3 - LABEL, die.center().y), "centre", rotate=True)
    picture.text(top, text, f"east: detector, {sides['east']} pins", LABEL,
                 kdb.DPoint(die.right + PORT_TICK + 3 + LABEL / 2, die.center().y), "centre", rotate=True)
    picture.text(top, text, f"south: clk, AHB-Lite, TAP, test, {sides['south']} pins", LABEL,
                 kdb.DPoint(die.center().x, die.bottom - PORT_TICK - 3 - LABEL / 2), "centre")
    picture.text(top, text, f"north: {sides['north'] or 'no'} pins", LABEL,
                 kdb.DPoint(die.center().x, die.top + PORT_TICK + 3 + LABEL / 2), "centre")

    # Legend below the die, two columns
    entries = [(block_area, "partition outline"), (block_cells, "partition cells"),
               (sram, "SRAM"), (block_pins, "partition pin edge")]
    entries += [(units[i], f"{label} cells") for i, (label, _) in enumerate(GROUPS)]
    entries += [(buffers, "clock, repair and hold buffers")]
    entries += [(ports[i], f"ports: {label}") for i, (label, _, _) in enumerate(PORTS)]
    rows = (len(entries) + 1) // 2
    column = die.width() / 2
    first = die.bottom - PORT_TICK - 3 - LABEL - 8
    for number, (layer, words) in enumerate(entries):
        x = die.left + (number // rows) * column
        y = first - (number % rows) * (SMALL + 4)
        top.shapes(layer).insert(kdb.DBox(x, y - SMALL, x + SMALL * 1.6, y))
        if layer == block_area:
            top.shapes(die_line).insert(kdb.DBox(x, y - SMALL, x + SMALL * 1.6, y))
        picture.text(top, text, words, SMALL, kdb.DPoint(x + SMALL * 2.2, y - SMALL))

    frame = top.dbbox().enlarged(MARGIN / 4, MARGIN / 4)
    height = picture.save(args.png, args.width, frame)
    for index, (label, _) in enumerate(GROUPS):
        print(f"{label}: {counts.get(units[index], 0)} cells")
    print(f"buffers and other cells: {counts.get(buffers, 0)}")
    print(f"ports: {sides}")
    print(f"{args.png}: {args.width} x {height} pixels, {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
