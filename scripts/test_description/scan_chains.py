#!/usr/bin/env python3
"""Scan chain description of one level, traced in its final database"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measure"))
from common import fail, figure, open_block  # noqa: E402
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import DescriptionError, read_description  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
ESCAPE = re.compile(r"\\(.)")


def unused_spare(inst):
    """A spare cell that no metal change has taken into use: its outputs are open"""
    if not inst.getName().startswith("spare_"):
        return False
    return all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())


def plain(name):
    """Instance name as the Verilog netlist spells it inside its escaped identifier"""
    return ESCAPE.sub(r"\1", name)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_port(term):
    return not hasattr(term, "getInst")


def clock_root(net, where):
    """Port at the root of a clock net, and whether the clock arrives inverted"""
    inverted = False
    while net is not None:
        source = driver(net)
        if source is None:
            fail(f"{where}: clock net {net.getName()} has no driver")
        if is_port(source):
            return source.getName(), inverted
        gate = source.getInst()
        master = gate.getMaster().getName()
        if CLOCK_GATE.match(master) or BUFFER.match(master) or INVERTER.match(master):
            pin = "CLK" if CLOCK_GATE.match(master) else "A"
            inverted ^= bool(INVERTER.match(master))
            iterm = gate.findITerm(pin)
            net = iterm.getNet() if iterm else None
        else:
            fail(f"{where}: the clock comes from {plain(gate.getName())} ({master}), not from a port")
    fail(f"{where}: the clock pin is unconnected")


def sequential_edge(inst):
    """Clock port and edge: rise or fall for a flop, the open phase (high or low) for a latch"""
    master = inst.getMaster().getName()
    clock, inverted = clock_root(inst.findITerm("CLK").getNet(), plain(inst.getName()))
    flop = SCAN_FLOP.match(master)
    if flop:
        rising = (flop.group(1) == "H") != inverted
        return clock, "rise" if rising else "fall"
    open_high = (LATCH.match(master).group(1) == "H") != inverted
    return clock, "high" if open_high else "low"


FLIPPED = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}


def walk_back(block, port, partition_chains):
    """Path from scan_out back to the scan_in port that feeds it, in shift order"""
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    if net is None:
        fail(f"{block.getName()}: {port} is missing or unconnected")
    path = []
    seen = set()
    while True:
        if net.getName() in seen:
            fail(f"{block.getName()} {port}: the chain loops at net {plain(net.getName())}")
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            fail(f"{block.getName()} {port}: net {plain(net.getName())} has no driver")
        if is_port(source):
            path.reverse()
            return path, source.getName()
        cell = source.getInst()
        master = cell.getMaster().getName()
        if SCAN_FLOP.match(master):
            path.append(("flop", cell))
            pin = "SI"
        elif LATCH.match(master):
            path.append(("lockup", cell))
            pin = "D"
        elif BUFFER.match(master):
            pin = "A"
        elif INVERTER.match(master):
            path.append(("inverter", cell))
            pin = "A"
        elif partition_chains is not None and master == partition_chains["design"]:
            match = SCAN_OUT.match(source.getMTerm().getName())
            if not match or int(match.group(1)) not in partition_chains["chains"]:
                fail(f"{block.getName()} {port}: {plain(cell.getName())}/{source.getMTerm().getName()} "
                     f"is no chain of {master}")
            index = int(match.group(1))
            path.append(("partition", cell, index))
            pin = f"scan_in[{index}]"
        else:
            fail(f"{block.getName()} {port}: the chain meets {plain(cell.getName())}/{source.getMTerm().getName()} "
                 f"({master}), which is no scan element")
        iterm = cell.findITerm(pin)
        net = iterm.getNet() if iterm else None
        if net is None:
            fail(f"{block.getName()} {port}: {plain(cell.getName())}/{pin} is unconnected")


def describe(block, port, path, partition_chains):
    """Elements in shift order with clock, edge and polarity against scan_in"""
    elements = []
    polarity = 0
    for step in path:
        kind, cell = step[0], step[1]
        if kind == "inverter":
            polarity ^= 1
            continue
        if kind == "partition":
            chain = partition_chains["chains"][step[2]]
            for inner in chain["elements"]:
                pin = cell.findITerm(inner["clock"])
                if pin is None or pin.getNet() is None:
                    fail(f"{block.getName()} {port}: {plain(cell.getName())}/{inner['clock']} is unconnected")
                clock, inverted = clock_root(pin.getNet(), f"{plain(cell.getName())}/{inner['clock']}")
                elements.append(dict(inner, hierarchy=plain(cell.getName()), clock=clock,
                                     edge=FLIPPED[inner["edge"]] if inverted else inner["edge"],
                                     polarity=polarity ^ inner["polarity"]))
            polarity ^= chain["inversion"]
            continue
        clock, edge = sequential_edge(cell)
        elements.append({"kind": kind, "hierarchy": "-", "instance": plain(cell.getName()),
                         "cell": cell.getMaster().getName(), "clock": clock, "edge": edge,
                         "polarity": polarity})
        if kind == "flop":
            polarity ^= 1
    return elements, polarity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database (.odb, or .def for test cases)")
    parser.add_argument("--partition-chains", help="description of the partition that the level holds")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    partition_chains = None
    if args.partition_chains:
        try:
            partition_chains = read_description(args.partition_chains)
        except DescriptionError as error:
            fail(str(error))
    block = open_block(args.database)
    design = block.getName()
    if partition_chains is None and any(inst.getMaster().isBlock() and
                                        any(term.getName().startswith("scan_in") for term in inst.getMaster().getMTerms())
                                        for inst in block.getInsts()):
        fail(f"{design} holds a block with scan pins: give --partition-chains")

    chains = {}
    on_chain = set()
    for bterm in block.getBTerms():
        match = SCAN_OUT.match(bterm.getName())
        if not match or bterm.getIoType() != "OUTPUT":
            continue
        index = int(match.group(1))
        path, source = walk_back(block, bterm.getName(), partition_chains)
        elements, inversion = describe(block, bterm.getName(), path, partition_chains)
        flops = [element for element in elements if element["kind"] == "flop"]
        if not flops:
            fail(f"{design} chain {index}: no scan flop between {source} and {bterm.getName()}")
        if source != f"scan_in[{index}]":
            fail(f"{design} chain {index}: {bterm.getName()} is fed from {source}")
        on_chain.update(step[1].getName() for step in path if step[0] == "flop")
        clocks = []
        for element in elements:
            if element["clock"] not in clocks:
                clocks.append(element["clock"])
        chains[index] = {"scan_in": source, "scan_out": bterm.getName(), "length": len(flops),
                         "inversion": inversion, "clocks": clocks, "elements": elements}
    if not chains:
        fail(f"{design} has no scan_out ports")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{design}: the chains are not numbered 0 to {len(chains) - 1}")

    # The description is complete only if every scan flop is on a chain
    scan_flops = [inst for inst in block.getInsts()
                  if SCAN_FLOP.match(inst.getMaster().getName()) and not unused_spare(inst)]
    loose = [plain(inst.getName()) for inst in scan_flops if inst.getName() not in on_chain]
    if loose:
        fail(f"{design}: {len(loose)} scan flops are on no chain, first {loose[0]}")
    unscanned = [plain(inst.getName()) for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]

    with open(args.output, "w") as output:
        output.write(f"# Scan chains of {design}, traced in {os.path.abspath(args.database)}\n")
        if args.partition_chains:
            output.write(f"# with the chains of {partition_chains['design']} from {os.path.abspath(args.partition_chains)}\n")
        output.write("# Written by scripts/test_description/scan_chains.py (make test-descriptions)\n")
        output.write("#\n")
        output.write("# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSION CLOCKS\n")
        output.write("# KIND POSITION HIERARCHY INSTANCE CELL CLOCK EDGE POLARITY\n")
        output.write("#\n")
        output.write("# Elements are in shift order from scan_in. POSITION counts flops from 0\n")
        output.write("# at scan_in; a lockup latch takes none. EDGE is the capturing edge of a\n")
        output.write("# flop, or the phase in which a lockup is open. POLARITY is 1 where the\n")
        output.write("# value held is the complement of the bit applied at scan_in, and\n")
        output.write("# INVERSION is the same for scan_out. HIERARCHY is - for the level's own\n")
        output.write("# cells, or the partition instance that holds the cell.\n")
        output.write(f"# Flops without scan: {len(unscanned)}\n")
        output.write(f"design {design}\n")
        for index in sorted(chains):
            chain = chains[index]
            output.write(f"chain {index} {chain['scan_in']} {chain['scan_out']} {chain['length']} "
                         f"{chain['inversion']} {','.join(chain['clocks'])}\n")
            position = 0
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    place = str(position)
                    position += 1
                else:
                    place = "-"
                output.write(f"{element['kind']} {place} {element['hierarchy']} {element['instance']} "
                             f"{element['cell']} {element['clock']} {element['edge']} {element['polarity']}\n")

    lengths = [chain["length"] for chain in chains.values()]
    figure(f"description_chains_{design}", len(chains))
    figure(f"description_shortest_{design}", min(lengths))
    figure(f"description_longest_{design}", max(lengths))
    figure(f"description_lockups_{design}",
           sum(1 for chain in chains.values() for element in chain["elements"] if element["kind"] == "lockup"))
    figure(f"description_unscanned_{design}", len(unscanned))
    print(f"PASS scan chain description of {design} written to {args.output}")


if __name__ == "__main__":
    main()
