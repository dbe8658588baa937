#!/usr/bin/env python3
"""Scan chains traced in the database, from each scan_out back to its scan_in"""

import argparse
import re

from common import fail, figure, open_block

MAX_FLOPS = 1000
BALANCE = 1.05

SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PORT_INDEX = re.compile(r"^scan_out\[(\d+)\]$")


def unused_spare(inst):
    """A spare cell that no metal change has taken into use: its outputs are open"""
    if not inst.getName().startswith("spare_"):
        return False
    return all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())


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


def clock_of(cell):
    """Clock root of a sequential cell, and whether its clock arrives inverted"""
    net = cell.findITerm("CLK").getNet()
    inverted = False
    while net is not None:
        source = driver(net)
        if source is None:
            return f"{net.getName()} (undriven)", inverted
        if is_port(source):
            return source.getName(), inverted
        gate = source.getInst()
        master = gate.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = gate.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = gate.findITerm("A").getNet()
        elif INVERTER.match(master):
            net = gate.findITerm("A").getNet()
            inverted = not inverted
        else:
            return f"{gate.getName()}/{source.getMTerm().getName()}", inverted
    return f"{cell.getName()}/CLK (unconnected)", inverted


def flop_domain(cell):
    """Clock root and active edge; SDFH takes the rising edge, SDFL the falling one"""
    root, inverted = clock_of(cell)
    rising = (SCAN_FLOP.match(cell.getMaster().getName()).group(1) == "H") != inverted
    return root, rising


def latch_domain(cell):
    """Clock root and whether the latch is open while that clock is high"""
    root, inverted = clock_of(cell)
    open_high = (LATCH.match(cell.getMaster().getName()).group(1) == "H") != inverted
    return root, open_high


class Partition:
    def __init__(self, name):
        self.name = name
        self.chains = {}


def trace(block, port, partition):
    """Elements in shift order, the port that feeds the chain, and whether it inverts"""
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    if net is None:
        fail(f"{block.getName()}: {port} is missing or unconnected")
    elements = []
    inverted = False
    seen = set()
    while True:
        if net.getName() in seen:
            fail(f"{block.getName()} {port}: the chain loops at net {net.getName()}")
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            fail(f"{block.getName()} {port}: net {net.getName()} has no driver")
        if is_port(source):
            elements.reverse()
            return elements, source.getName(), inverted
        cell = source.getInst()
        master = cell.getMaster()
        name = master.getName()
        if SCAN_FLOP.match(name):
            elements.append(("flop", cell))
            inverted = not inverted
            pin = "SI"
        elif LATCH.match(name):
            elements.append(("latch", cell))
            pin = "D"
        elif BUFFER.match(name):
            pin = "A"
        elif INVERTER.match(name):
            inverted = not inverted
            pin = "A"
        elif partition and name == partition.name:
            match = PORT_INDEX.match(source.getMTerm().getName())
            if not match or int(match.group(1)) not in partition.chains:
                fail(f"{block.getName()} {port}: {cell.getName()}/{source.getMTerm().getName()} is no partition chain")
            index = int(match.group(1))
            elements.append(("partition", cell, index))
            inverted ^= partition.chains[index]["inverted"]
            pin = f"scan_in[{index}]"
        else:
            fail(f"{block.getName()} {port}: the chain meets {cell.getName()}/{source.getMTerm().getName()} "
                 f"({name}), which is no scan element")
        iterm = cell.findITerm(pin)
        net = iterm.getNet() if iterm else None
        if net is None:
            fail(f"{block.getName()} {port}: {cell.getName()}/{pin} is unconnected")


def check_lockups(label, elements, partition_end, problems):
    """A lockup latch wherever the clock changes, entering a partition and at a partition chain's end"""
    last_flop = None
    latch = None
    lockups = 0
    for element in elements:
        kind, cell = element[0], element[1]
        if kind == "latch":
            latch = cell
            lockups += 1
            if last_flop is None:
                continue
            root, rising = last_flop[1]
            latch_root, open_high = latch_domain(cell)
            if latch_root != root or open_high == rising:
                problems.append(f"{label}: lockup {cell.getName()} does not hold the value of {last_flop[0].getName()}")
        elif kind == "partition":
            if last_flop and latch is None:
                problems.append(f"{label}: no lockup between {last_flop[0].getName()} and {cell.getName()}")
            last_flop = None
            latch = None
        else:
            domain = flop_domain(cell)
            if last_flop and latch is None and last_flop[1][0] != domain[0]:
                problems.append(f"{label}: no lockup between {last_flop[0].getName()} ({last_flop[1][0]}) "
                                f"and {cell.getName()} ({domain[0]})")
            last_flop = (cell, domain)
            latch = None
    if partition_end and (not elements or elements[-1][0] != "latch"):
        problems.append(f"{label}: the chain does not end on a lockup latch")
    return lockups


def measure(block, partition, partition_end, problems):
    """Chains of one block by index: flops and inversion"""
    chains = {}
    on_chain = set()
    lockups = 0
    for bterm in block.getBTerms():
        match = PORT_INDEX.match(bterm.getName())
        if not match or bterm.getIoType() != "OUTPUT":
            continue
        index = int(match.group(1))
        label = f"{block.getName()} chain {index}"
        elements, source, inverted = trace(block, bterm.getName(), partition)
        if source != f"scan_in[{index}]":
            problems.append(f"{label}: scan_out[{index}] is fed from {source}")
        flops = [element[1] for element in elements if element[0] == "flop"]
        inner = [partition.chains[element[2]]["flops"] for element in elements if element[0] == "partition"]
        on_chain.update(cell.getName() for cell in flops)
        lockups += check_lockups(label, elements, partition_end, problems)
        chains[index] = {"flops": len(flops) + sum(inner), "inverted": inverted}
    if not chains:
        fail(f"{block.getName()} has no scan_out ports")

    # Every flop of the level is scanned and on a chain, but for unused
    # spares (spare_*, output open)
    level_flops = [inst for inst in block.getInsts()
                   if FLOP.match(inst.getMaster().getName()) and not unused_spare(inst)]
    unscanned = [inst.getName() for inst in level_flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    off_chain = [inst.getName() for inst in level_flops
                 if SCAN_FLOP.match(inst.getMaster().getName()) and inst.getName() not in on_chain]
    if unscanned:
        problems.append(f"{block.getName()}: {len(unscanned)} flops have no scan twin, first {unscanned[0]}")
    if off_chain:
        problems.append(f"{block.getName()}: {len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    return chains, lockups


def report(level, chains, lockups, problems):
    lengths = [chain["flops"] for chain in chains.values()]
    figure(f"scan_chains_{level}", len(chains))
    figure(f"scan_longest_{level}", max(lengths))
    figure(f"scan_lockups_{level}", lockups)
    for index in sorted(chains):
        chain = chains[index]
        print(f"{level} chain {index}: {chain['flops']} flops{', inverting' if chain['inverted'] else ''}")
    if max(lengths) > MAX_FLOPS:
        problems.append(f"{level}: a chain of {max(lengths)} flops is over {MAX_FLOPS}")

    # Balance over every chain at the level's ports, those through a
    # partition too, since the longest sets the shift time
    figure(f"scan_shortest_{level}", min(lengths))
    if min(lengths) == 0:
        problems.append(f"{level}: a chain holds no flop")
    else:
        spread = 100.0 * (max(lengths) / min(lengths) - 1.0)
        figure(f"scan_spread_pct_{level}", round(spread, 2))
        if max(lengths) > BALANCE * min(lengths):
            problems.append(f"{level}: chains of {min(lengths)} to {max(lengths)} flops are not within 5%")


parser = argparse.ArgumentParser()
parser.add_argument("--partition", help="partition database")
parser.add_argument("--top", help="top database")
parser.add_argument("--partition-name", default="csm_chain")
parser.add_argument("--memh", help="chain table for the scan simulation: one word a chain, inversion in bit 16")
args = parser.parse_args()
if not (args.partition or args.top):
    fail("chains.py: give --partition, --top or both")

problems = []
partition = None
chains = None
if args.partition:
    partition = Partition(args.partition_name)
    partition.chains, lockups = measure(open_block(args.partition), None, True, problems)
    report("partition", partition.chains, lockups, problems)
    chains = partition.chains
if args.top:
    top = open_block(args.top)
    if not partition and any(inst.getMaster().getName() == args.partition_name for inst in top.getInsts()):
        fail(f"the top holds {args.partition_name} copies: give --partition as well")
    chains, lockups = measure(top, partition, False, problems)
    report("top", chains, lockups, problems)

if args.memh:
    with open(args.memh, "w") as table:
        for index in range(len(chains)):
            if index not in chains:
                fail(f"scan_out[{index}] is missing")
            table.write(f"{(int(chains[index]['inverted']) << 16) | chains[index]['flops']:05x}\n")

if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    fail(f"{len(problems)} scan chain problems")
print("PASS chains")
