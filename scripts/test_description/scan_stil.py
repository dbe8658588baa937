#!/usr/bin/env python3
"""STIL of one level's scan chains, shift and capture procedures, and a chain test"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measure"))
from chain_description import DescriptionError, read_description  # noqa: E402
from common import fail, figure, open_block  # noqa: E402
import stil_text  # noqa: E402
from stil_text import Text, picoseconds, quoted, repeated  # noqa: E402

RESETS = ("rst_n", "hresetn", "trst_n")
CONTROLS = ("test_mode", "scan_en")

# Functional inputs are held low in test_setup, but for these two, which
# the detector and the bus hold high when idle
IDLE_HIGH = ("det_ready", "ahb_hready")


def clock_table(text, name, period, pulse_rise, pulse_fall, strobe):
    text.open(f"WaveformTable {quoted(name)}")
    text.line(f"Period {picoseconds(period)};")
    text.open("Waveforms")
    text.line(f'"clocks" {{ 01P {{ \'0ns\' D/U/D; {picoseconds(pulse_rise)} D/U/U; {picoseconds(pulse_fall)} D/U/D; }} }}')
    text.line("\"controls\" { 01 { '0ns' D/U; } }")
    text.line("\"_pi\" { 01 { '0ns' D/U; } }")
    text.line(f"\"_po\" {{ LHX {{ '0ns' X; {picoseconds(strobe)} L/H/X; }} }}")
    text.close()
    text.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database of the level")
    parser.add_argument("--chains", required=True, help="the level's chain description")
    parser.add_argument("--output", required=True)
    parser.add_argument("--shift-period", type=int, required=True, help="ps")
    parser.add_argument("--shift-rise", type=int, required=True, help="ps into the vector")
    parser.add_argument("--shift-fall", type=int, required=True, help="ps into the vector")
    parser.add_argument("--shift-strobe", type=int, required=True, help="ps into the vector")
    parser.add_argument("--capture-period", action="append", default=[], metavar="CLOCK=PS",
                        help="at-speed period of each clock in capture")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        description = read_description(args.chains)
    except DescriptionError as error:
        fail(str(error))
    block = open_block(args.database)
    design = block.getName()
    if description["design"] != design:
        fail(f"{args.chains} describes {description['design']}, {args.database} holds {design}")
    try:
        inputs, outputs = stil_text.ports(block)
    except ValueError as error:
        fail(f"{design}: {error}")
    if not (0 < args.shift_rise < args.shift_fall < args.shift_period and 0 < args.shift_strobe < args.shift_rise):
        fail("shift timing: the strobe must come before the rising edge and the falling edge after it, all inside the period")

    chains = description["chains"]
    clocks = []
    for chain in chains.values():
        for clock in chain["clocks"]:
            if clock not in clocks:
                clocks.append(clock)
    periods = {}
    for item in args.capture_period:
        clock, _, value = item.partition("=")
        periods[clock] = int(value)
    for name in clocks + list(CONTROLS):
        if name not in inputs:
            fail(f"{design} has no input {name}")
    for clock in clocks:
        if clock not in periods:
            fail(f"no --capture-period for the chain clock {clock}")
    scan_inputs = [chains[index]["scan_in"] for index in sorted(chains)]
    scan_outputs = [chains[index]["scan_out"] for index in sorted(chains)]
    for chain in chains.values():
        if chain["scan_in"] not in inputs or chain["scan_out"] not in outputs:
            fail(f"{design} has no ports {chain['scan_in']} and {chain['scan_out']}")
    resets = [name for name in RESETS if name in inputs]
    primary = [name for name in inputs if name not in clocks and name not in CONTROLS]

    # Chain test data: three loads, each shifted for the longest chain
    shifts = max(chain["length"] for chain in chains.values())
    generator = random.Random(args.seed)
    loads = [{index: "".join(generator.choice("01") for _ in range(shifts)) for index in chains} for _ in range(3)]

    def unload(index, previous, current):
        """Expected scan_out while current goes in and previous comes out"""
        chain = chains[index]
        length = chain["length"]
        bits = []
        for shift in range(shifts):
            if shift < length:
                bit = None if previous is None else previous[index][shifts - length + shift]
            else:
                bit = current[index][shift - length]
            bits.append("X" if bit is None else "LH"[int(bit) ^ chain["inversion"]])
        return "".join(bits)

    text = Text()
    stil_text.header(text, f"{design} scan chains and procedures", os.path.abspath(args.database), [
        f"Written by scripts/test_description/scan_stil.py from {os.path.abspath(args.chains)}",
        "(make test-descriptions). Scan data is given in the order in which it is shifted:",
        "the first character of a ScanIn string ends in the cell nearest scan_out, and the",
        "first character of a ScanOut string is the value of that cell before the shift.",
        "A ! before a cell name marks an inversion between the cell before it (or scan_in)",
        "and that cell. Lockup latches hold no scan data and are listed in the chain",
        "description only.",
    ])
    stil_text.signals(text, inputs, outputs, scan_inputs, scan_outputs)
    groups = [("clocks", clocks, None), ("controls", list(CONTROLS), None)]
    if resets:
        groups.append(("resets", resets, None))
    groups += [("_pi", primary, None), ("_po", outputs, None),
               ("_si", scan_inputs, "ScanIn"), ("_so", scan_outputs, "ScanOut")]
    stil_text.signal_groups(text, groups)

    # Chains
    text.open("ScanStructures")
    for index in sorted(chains):
        chain = chains[index]
        text.open(f"ScanChain \"chain_{index}\"")
        text.line(f"ScanLength {chain['length']};")
        text.line(f"ScanIn {quoted(chain['scan_in'])};")
        text.line(f"ScanOut {quoted(chain['scan_out'])};")
        text.line(f"ScanInversion {chain['inversion']};")
        text.line("ScanMasterClock " + " ".join(quoted(clock) for clock in chain["clocks"]) + ";")
        text.line("ScanCells")
        polarity = 0
        for element in chain["elements"]:
            if element["kind"] != "flop":
                continue
            name = element["instance"] if element["hierarchy"] == "-" else f"{element['hierarchy']}/{element['instance']}"
            mark = "! " if element["polarity"] != polarity else ""
            polarity = element["polarity"]
            text.line(f"  {mark}{quoted(name)}")
        text.line(";")
        text.close()
    text.close()
    text.line()

    # Timing: the tester applies inputs at 0 and strobes outputs before the
    # rising edge, which comes late in the vector so that both stay inside
    # the shift budgets counted from the edge before
    text.open("Timing")
    clock_table(text, "shift", args.shift_period, args.shift_rise, args.shift_fall, args.shift_strobe)
    for clock in clocks:
        period = periods[clock]
        clock_table(text, f"capture_{clock}", period, period // 4, 3 * period // 4, period // 2)
    text.close()
    text.line()

    text.open("PatternBurst \"scan\"")
    text.line("PatList { \"chain_test\"; }")
    text.close()
    text.line()
    text.open("PatternExec")
    text.line("PatternBurst \"scan\";")
    text.close()
    text.line()

    held = "".join("1" if name in resets or name in IDLE_HIGH else "0" for name in primary)
    text.open("Procedures")
    text.open("\"load_unload\"")
    text.line("W \"shift\";")
    text.line(f"V {{ \"controls\" = 11; \"clocks\" = {'0' * len(clocks)};"
              + (f" \"resets\" = {'1' * len(resets)};" if resets else "")
              + f" \"_po\" = \\r{len(outputs)} X; }}")
    text.open("Shift")
    text.line(f"V {{ \"_si\" = \\r{len(scan_inputs)} #; \"_so\" = \\r{len(scan_outputs)} #; "
              f"\"clocks\" = {'P' * len(clocks)}; }}")
    text.close()
    text.close()
    for clock in clocks:
        text.open(f"\"capture_{clock}\"")
        text.line("W \"shift\";")
        # The outputs are masked until measurePO, since the last shift left
        # the scan outputs' expected values behind the chain
        text.line(f"V {{ \"controls\" = 10; \"clocks\" = {'0' * len(clocks)}; \"_po\" = \\r{len(outputs)} X; }}")
        text.line(f"\"forcePI\": V {{ \"_pi\" = \\r{len(primary)} #; }}")
        text.line(f"\"measurePO\": V {{ \"_po\" = \\r{len(outputs)} #; }}")
        text.line(f"W \"capture_{clock}\";")
        text.line(f"\"launch\": V {{ {quoted(clock)} = P; \"_po\" = \\r{len(outputs)} X; }}")
        text.line(f"\"capture\": V {{ {quoted(clock)} = P; }}")
        text.close()
    text.close()
    text.line()

    text.open("MacroDefs")
    text.open("\"test_setup\"")
    text.line("W \"shift\";")
    text.line(f"V {{ \"controls\" = 10; \"clocks\" = {'0' * len(clocks)}; \"_pi\" = {repeated(held)}; "
              f"\"_po\" = \\r{len(outputs)} X; }}")
    text.close()
    text.close()
    text.line()

    # Chain test: every chain filled, filled again while the first data
    # comes out, and emptied
    text.open("Pattern \"chain_test\"")
    text.line("W \"shift\";")
    text.line("Macro \"test_setup\";")
    previous = None
    for number, current in enumerate(loads):
        text.line(f"Ann {{* chain test load {number + 1} of {len(loads)} *}}")
        text.open("Call \"load_unload\"")
        for index in sorted(chains):
            text.line(f"{quoted(chains[index]['scan_in'])} = {current[index]};")
        for index in sorted(chains):
            text.line(f"{quoted(chains[index]['scan_out'])} = {repeated(unload(index, previous, current))};")
        text.close()
        previous = current
    text.close()

    text.write(args.output)
    figure(f"stil_chains_{design}", len(chains))
    figure(f"stil_shifts_{design}", shifts)
    print(f"PASS scan STIL of {design} written to {args.output}")


if __name__ == "__main__":
    main()
