#!/usr/bin/env python3
"""STIL of the memory BIST run through the TAP: start, poll and read-back"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "measure"))
from common import fail, figure, open_block  # noqa: E402
import stil_text  # noqa: E402
from stil_text import Text, picoseconds, quoted, repeated  # noqa: E402

# March C-: ten operations on every word
MARCH_OPERATIONS = 10

# Status register fields below the fail map
STATUS_FIELDS = ("busy", "done", "not_run")

TAP_PORTS = ("tck", "trst_n", "tap_tms", "tap_tdi", "tap_tdo")
RESETS = ("rst_n", "hresetn", "trst_n")
IDLE_HIGH = ("det_ready", "ahb_hready")
SRAM_INDEX = re.compile(r"g_sram\\?\[(\d+)\\?\]")
PARAMETER = re.compile(r"localparam\s+(?:logic\s*\[(\d+):0\]|int)\s+(\w+)\s*=\s*(?:(\d+)'([bhd]))?([0-9a-fA-F_]+)\s*;")


def rtl_parameters(paths):
    """localparam values of the RTL, with the width of each logic vector"""
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}: no such file")
        with open(path) as source:
            for match in PARAMETER.finditer(source.read()):
                msb, name, _, base, digits = match.groups()
                radix = {"b": 2, "h": 16, "d": 10, None: 10}[base]
                values[name] = (int(digits.replace("_", ""), radix), int(msb) + 1 if msb else None)
    return values


def srams(top, partition):
    """SRAM macros in fail-map order: each partition copy's by index, then the top's own"""
    def indexed(block, prefix):
        found = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isBlock() or master.getName() == partition.getName():
                continue
            match = SRAM_INDEX.search(inst.getName())
            if not match:
                fail(f"{block.getName()}: SRAM {inst.getName()} has no g_sram index")
            words = 2 ** sum(1 for term in master.getMTerms() if term.getName().startswith("addr_in"))
            name = re.sub(r"\\(.)", r"\1", inst.getName())
            found.append((int(match.group(1)), prefix + name, master.getName(), words))
        return sorted(found)

    copies = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == partition.getName()),
                    key=lambda inst: int(re.sub(r"\D", "", inst.getName()) or 0))
    listed = []
    own = indexed(partition, "")
    for copy in copies:
        listed += [(f"{copy.getName()}/{name}", master, words) for _, name, master, words in own]
    listed += [(name, master, words) for _, name, master, words in indexed(top, "")]
    return listed, len(copies), len(own)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database of the top")
    parser.add_argument("--partition", required=True, help="final database of the partition")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files holding the TAP's codes and sizes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tck-period", type=int, required=True, help="ps")
    parser.add_argument("--tck-rise", type=int, required=True, help="ps into the vector")
    parser.add_argument("--tck-fall", type=int, required=True, help="ps into the vector")
    parser.add_argument("--tck-strobe", type=int, required=True, help="ps into the vector")
    parser.add_argument("--free-running", action="append", default=[], metavar="CLOCK=PS",
                        help="a clock that runs on its own, asynchronous to tck")
    parser.add_argument("--core-clock", default="clk", help="the BIST's clock, one of the free-running ones")
    parser.add_argument("--margin", type=float, default=2.0, help="wait for this many times the run's length")
    args = parser.parse_args()

    top = open_block(args.database)
    partition = open_block(args.partition)
    design = top.getName()
    try:
        inputs, outputs = stil_text.ports(top)
    except ValueError as error:
        fail(f"{design}: {error}")
    free = {}
    for item in args.free_running:
        clock, _, value = item.partition("=")
        free[clock] = int(value)
    for name in TAP_PORTS + tuple(free):
        if name not in inputs + outputs:
            fail(f"{design} has no port {name}")
    if args.core_clock not in free:
        fail(f"the core clock {args.core_clock} is not among the free-running clocks")
    if not (0 < args.tck_strobe < args.tck_rise < args.tck_fall < args.tck_period):
        fail("TCK timing: the strobe must come before the rising edge and the falling edge after it, all inside the period")

    # TAP codes and register sizes from the RTL
    parameters = rtl_parameters(args.rtl)
    wanted = ("IR_IDCODE", "IR_MBIST_CTRL", "IR_MBIST_STATUS", "IDCODE", "IR_CAPTURE", "STATUS_BITS")
    missing = [name for name in wanted if name not in parameters]
    if missing:
        fail(f"the RTL files give no {', '.join(missing)}")
    ir_bits = parameters["IR_IDCODE"][1]
    idcode_bits = parameters["IDCODE"][1]
    status_bits = parameters["STATUS_BITS"][0]
    listed, copies, per_copy = srams(top, partition)
    if not listed:
        fail(f"{design} holds no SRAM")
    if status_bits != len(STATUS_FIELDS) + len(listed):
        fail(f"MBIST_STATUS has {status_bits} bits, but {len(STATUS_FIELDS)} status bits and "
             f"{len(listed)} SRAMs need {len(STATUS_FIELDS) + len(listed)}")
    words = max(words for _, _, words in listed)
    run_cycles = MARCH_OPERATIONS * words
    run_ps = run_cycles * free[args.core_clock]

    driven = [name for name in inputs if name not in free]
    tap_inputs = ["tap_tms", "tap_tdi"]
    resets = [name for name in RESETS if name in inputs]
    controls = [name for name in ("test_mode", "scan_en") if name in inputs]
    others = [name for name in driven if name not in tap_inputs + resets + controls + ["tck"]]
    other_outputs = [name for name in outputs if name != "tap_tdo"]

    text = Text()
    notes = [f"Written by scripts/test_description/bist_stil.py (make test-descriptions) from the top's and",
             f"the partition's final databases and the TAP's codes in the RTL.",
             "Clocks that STIL cannot give beside tck, started before the first vector and kept",
             "running, asynchronous to tck:"]
    notes += [f"free-running {quoted(clock)} period {period}ps" for clock, period in free.items()]
    notes += ["MBIST_STATUS bits: 0 busy, 1 done, 2 not_run, then the fail map, one bit for each SRAM:"]
    notes += [f"bit {len(STATUS_FIELDS) + number}: {name} ({master}, {words} words)"
              for number, (name, master, words) in enumerate(listed)]
    stil_text.header(text, f"{design} memory BIST through the TAP", os.path.abspath(args.database), notes)
    stil_text.signals(text, driven, outputs)
    groups = [("tap_in", tap_inputs, None), ("resets", resets, None)]
    if controls:
        groups.append(("controls", controls, None))
    groups += [("held", others, None), ("other_outputs", other_outputs, None)]
    stil_text.signal_groups(text, groups)

    text.open("Timing")
    text.open("WaveformTable \"tap\"")
    text.line(f"Period {picoseconds(args.tck_period)};")
    text.open("Waveforms")
    text.line(f"\"tck\" {{ 01P {{ '0ns' D/U/D; {picoseconds(args.tck_rise)} D/U/U; {picoseconds(args.tck_fall)} D/U/D; }} }}")
    text.line("\"tap_in\" { 01 { '0ns' D/U; } }")
    text.line("\"resets\" { 01 { '0ns' D/U; } }")
    if controls:
        text.line("\"controls\" { 01 { '0ns' D/U; } }")
    text.line("\"held\" { 01 { '0ns' D/U; } }")
    text.line(f"\"tap_tdo\" {{ LHX {{ '0ns' X; {picoseconds(args.tck_strobe)} L/H/X; }} }}")
    text.line("\"other_outputs\" { X { '0ns' X; } }")
    text.close()
    text.close()
    text.close()
    text.line()
    text.open("PatternBurst \"bist\"")
    text.line("PatList { \"mbist\"; }")
    text.close()
    text.line()
    text.open("PatternExec")
    text.line("PatternBurst \"bist\";")
    text.close()
    text.line()

    # Vectors, one a TCK cycle: TMS and TDI for the rising edge of that
    # cycle, TDO as strobed before it
    vectors = []

    def vector(tms, tdi=0, tdo="X", label=None):
        if label:
            vectors.append(("label", label))
        vectors.append(("vector", tms, tdi, tdo))

    def scan(instruction, bits, data_in, expected, labels=None):
        """Run-Test/Idle to a shift of IR (instruction) or DR and back; expected is a list, None for X"""
        vector(1)
        if instruction:
            vector(1)
        vector(0)
        vector(0)
        for index in range(bits):
            tdo = "X" if expected[index] is None else "LH"[expected[index]]
            label = labels.get(index) if labels else None
            vector(int(index == bits - 1), (data_in >> index) & 1, tdo, label)
        vector(1)
        vector(0)

    def bits_of(value, count):
        return [(value >> index) & 1 for index in range(count)]

    ir_capture = bits_of(parameters["IR_CAPTURE"][0], ir_bits)

    def instruction(name):
        vectors.append(("label", f"IR scan: {name[3:]} ({parameters[name][0]:0{ir_bits}b})"))
        scan(True, ir_bits, parameters[name][0], ir_capture)

    def status_labels(when):
        labels = {number: f"MBIST_STATUS {when}, bit {number}: {field}" for number, field in enumerate(STATUS_FIELDS)}
        for number, (name, _, _) in enumerate(listed):
            labels[len(STATUS_FIELDS) + number] = f"MBIST_STATUS {when}, bit {len(STATUS_FIELDS) + number}: fail of {name}"
        return labels

    reset_cycles = 16
    vectors.append(("label", "all resets asserted, TCK and the free-running clocks running"))
    vectors.append(("resets", 0))
    for _ in range(reset_cycles):
        vector(1)
    vectors.append(("label", "resets released; Test-Logic-Reset, then Run-Test/Idle"))
    vectors.append(("resets", 1))
    for _ in range(8):
        vector(1)
    vector(0)

    vectors.append(("label", f"DR scan: IDCODE {parameters['IDCODE'][0]:08x}, selected in Test-Logic-Reset"))
    scan(False, idcode_bits, 0, bits_of(parameters["IDCODE"][0], idcode_bits))

    instruction("IR_MBIST_CTRL")
    vectors.append(("label", "DR scan: MBIST_CTRL start level 1, captured 0"))
    scan(False, 1, 1, [0])
    start = sum(1 for item in vectors if item[0] == "vector") - 2

    instruction("IR_MBIST_STATUS")
    running = [1, 0, 0] + [0] * len(listed)
    scan(False, status_bits, 0, running, status_labels("while the run is busy"))

    # Wait until the final capture lies the margin times the run's length
    # after the start level's update
    elapsed = sum(1 for item in vectors if item[0] == "vector") - start
    needed = math.ceil(args.margin * run_ps / args.tck_period)
    wait = max(1, needed - elapsed - 2)
    vectors.append(("label", f"Run-Test/Idle for {wait} TCK cycles: March C- takes {run_cycles} core cycles "
                             f"({run_ps / 1000:.1f} ns) and the read comes {args.margin:g} times that after the start"))
    vectors.append(("loop", wait))

    done = [0, 1, 0] + [0] * len(listed)
    scan(False, status_bits, 0, done, status_labels("after the run"))

    instruction("IR_MBIST_CTRL")
    vectors.append(("label", "DR scan: MBIST_CTRL start level 0, captured 1, so the handshake rests at zero"))
    scan(False, 1, 0, [1])

    # Pattern
    held = "".join("1" if name in IDLE_HIGH else "0" for name in others)
    text.open("Pattern \"mbist\"")
    text.line("W \"tap\";")
    first = True
    for item in vectors:
        if item[0] == "label":
            text.line(f"Ann {{* {item[1]} *}}")
        elif item[0] == "resets":
            level = str(item[1]) * len(resets)
            if first:
                text.line(f"V {{ \"tck\" = 0; \"tap_in\" = 10; \"resets\" = {level};"
                          + (f" \"controls\" = {'0' * len(controls)};" if controls else "")
                          + f" \"held\" = {repeated(held)}; \"tap_tdo\" = X; \"other_outputs\" = \\r{len(other_outputs)} X; }}")
                first = False
            else:
                text.line(f"C {{ \"resets\" = {level}; }}")
        elif item[0] == "loop":
            text.open(f"Loop {item[1]}")
            text.line("V { \"tck\" = P; \"tap_in\" = 00; \"tap_tdo\" = X; }")
            text.close()
        else:
            _, tms, tdi, tdo = item
            text.line(f"V {{ \"tck\" = P; \"tap_in\" = {tms}{tdi}; \"tap_tdo\" = {tdo}; }}")
    text.close()
    text.write(args.output)

    total = 1 + sum(1 for item in vectors if item[0] == "vector") + wait
    figure("bist_srams", len(listed))
    figure("bist_partition_copies", copies)
    figure("bist_srams_per_copy", per_copy)
    figure("bist_march_cycles", run_cycles)
    figure("bist_tck_vectors", total)
    print(f"PASS BIST STIL of {design} written to {args.output}")


if __name__ == "__main__":
    main()
