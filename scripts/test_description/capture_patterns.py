#!/usr/bin/env python3
"""Capture patterns of one level: seeded loads, the RTL's response to each, and the STIL that carries both"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import DescriptionError, read_description  # noqa: E402
import stil_replay  # noqa: E402
from stil_text import repeated  # noqa: E402

REGISTER = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*;")
NONBLOCKING = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*<=")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*=\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
TAIL_FLOP = re.compile(r"^scan_out_flop_\d+$")
RESPONSE_LABEL = "capture response"
MOST_REPORTS = 40


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# RTL

def net_bits(path):
    """Module name of a flat Yosys JSON netlist, and each named net's bits by index"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    with open(path) as source:
        modules = json.load(source)["modules"]
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, where the elaborated RTL must be flat")
    module, content = next(iter(modules.items()))
    nets = {}
    for name, net in content["netnames"].items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        indices = ([offset + len(bits) - 1 - position for position in range(len(bits))] if net.get("upto")
                   else [offset + position for position in range(len(bits))])
        nets[name] = dict(zip(indices, bits))
    return module, nets


def rtl_registers(path, netlist_path):
    """Flops of the elaborated RTL by net bit, and the bits of every named net

    Synthesis names a flop after one of the nets on its output, which may be
    a wire that the RTL assigns from the register, so a netlist name is
    taken to a net bit of the elaborated design and from there to the
    register that drives it.
    """
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    registers = {}
    clocked = {}
    aliases = []
    with open(path) as source:
        for line in source:
            match = REGISTER.match(line)
            if match:
                if not match.group(4):
                    registers[match.group(3).lstrip("\\")] = (match.group(1) is not None,
                                                               int(match.group(2) or 0))
                continue
            match = ALIAS.match(line)
            if match:
                high = int(match.group(2)) if match.group(2) else None
                low = int(match.group(3)) if match.group(3) else high
                aliases.append((match.group(1).lstrip("\\"), high, low, match.group(4).lstrip("\\")))
                continue
            match = NONBLOCKING.match(line)
            if match:
                name = match.group(1).lstrip("\\")
                if match.group(2) is None:
                    clocked[name] = None
                elif clocked.get(name, set()) is not None:
                    high = int(match.group(2))
                    low = int(match.group(3)) if match.group(3) else high
                    clocked.setdefault(name, set()).update(range(min(high, low), max(high, low) + 1))
    module, nets = net_bits(netlist_path)
    drivers = {}
    for name, (ranged, _) in registers.items():
        if name not in nets or name not in clocked:
            continue
        for index, bit in nets[name].items():
            if isinstance(bit, int) and (clocked[name] is None or index in clocked[name]):
                drivers[bit] = (name, index if ranged else None)

    # Flops whose output is part of a net are written as a register of
    # their own, which the net takes by an assign
    for net, high, low, register in aliases:
        if register in nets or register not in clocked or net not in nets:
            continue
        ranged, register_low = registers[register]
        if high is None:
            high, low = max(nets[net]), min(nets[net])
        for index in range(min(high, low), max(high, low) + 1):
            bit = nets[net].get(index)
            if isinstance(bit, int) and bit not in drivers:
                offset = index - min(high, low)
                if ranged or offset == 0:
                    drivers[bit] = (register, register_low + offset if ranged else None)
    return module, nets, drivers


def fills_of(cells, nets, drivers, optimized_path, encoded):
    """RTL flop bits outside the chains that synthesis can have merged or tied

    Yosys's opt on the elaborated RTL takes a flop with the same inputs as
    another to that flop's net, and a flop with a constant input to the
    constant. Such a bit is loaded with the chain flop's value or the
    constant, as the netlist has it, and every other bit stays unknown.
    """
    _, optimized = net_bits(optimized_path)
    carrier = {}
    for name, bits in nets.items():
        if name.startswith("$") or name not in optimized:
            continue
        for index, bit in bits.items():
            if isinstance(bit, int) and bit not in carrier and index in optimized[name]:
                carrier[bit] = optimized[name][index]
    loaded = {}
    by_register = {}
    for cell in cells:
        if "register" in cell:
            by_register[(cell["register"], cell["bit"])] = cell
    for bit, register in drivers.items():
        if register in by_register and bit in carrier:
            loaded.setdefault(carrier[bit], []).append(by_register[register]["rtl"])
    fills = []
    unknown = []
    for bit, register in sorted(drivers.items(), key=lambda item: str(item[1])):
        if register in by_register or register[0] in encoded:
            continue
        target = carrier.get(bit)
        if target in ("0", "1"):
            fills.append((register, target))
        elif isinstance(target, int) and len(loaded.get(target, [])) == 1:
            fills.append((register, loaded[target][0]))
        else:
            unknown.append(register)
    return fills, unknown


def rtl_bit(name, prefix, nets, drivers):
    """Register and bit of the RTL that a netlist flop stands for, or None"""
    plain = prefix + CELL_SUFFIX.sub("", name.replace("\\", "")).replace("/", ".")
    candidates = []
    match = BIT.match(plain)
    if match and match.group(1) in nets:
        candidates.append((match.group(1), int(match.group(2))))
    if plain in nets and len(nets[plain]) == 1:
        candidates.append((plain, next(iter(nets[plain]))))
    for net, index in candidates:
        bit = nets[net].get(index)
        if bit in drivers:
            return drivers[bit]
    return None


# Patterns

def stil_facts(path):
    try:
        stil = stil_replay.Parser(path)
        stil.parse()
    except stil_replay.Failure as error:
        fail(str(error))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for group in ("clocks", "controls", "_pi", "_po"):
        if group not in stil.groups:
            fail(f"{path} has no signal group {group}")
    if stil.groups["controls"] != ["test_mode", "scan_en"]:
        fail(f"{path}: controls are {stil.groups['controls']}, not test_mode and scan_en")
    for clock in stil.groups["clocks"]:
        if f"capture_{clock}" not in stil.procedures or f"capture_{clock}" not in stil.tables:
            fail(f"{path} has no capture_{clock} procedure and table")
    if "load_unload" not in stil.procedures or "test_setup" not in stil.macros:
        fail(f"{path} has no load_unload procedure or test_setup macro")
    return stil


def read_chains(path):
    try:
        return read_description(path)
    except DescriptionError as error:
        fail(str(error))


def state_encodings(path):
    """Old and new code of every state, by state register, from the encoding file of Yosys's fsm pass"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    encodings = {}
    register = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == ".fsm":
                register = fields[2].lstrip("\\")
                encodings[register] = []
            elif len(fields) == 3 and fields[0] == ".map" and register is not None \
                    and not set(fields[1]) - set("01") and not set(fields[2]) - set("01-"):
                encodings[register].append((fields[1], fields[2].replace("-", "0")))
            elif fields:
                fail(f"{path} line {number} not understood: {line.strip()}")
    for register, states in encodings.items():
        if not states or len({len(old) for old, _ in states}) != 1 or len({len(new) for _, new in states}) != 1 \
                or len({new for _, new in states}) != len(states):
            fail(f"{path}: the encoding of {register} is not one code of one width a state")
    return encodings


def encoded_registers(description, nets, encodings):
    """State registers that the netlist holds in the new encoding

    Synthesis may encode a state machine again, one-hot, and name each
    flop after the state register with the bit of the new code, so bits
    past the end of the register show it. Such a register is loaded in one
    of its states and compared through the encoding, since the RTL, where a
    case statement resolves an unknown state to its default branch, cannot
    follow a state that is not a code of the machine.
    """
    held = {}
    for chain in description["chains"].values():
        for element in chain["elements"]:
            prefix = "" if element["hierarchy"] == "-" else element["hierarchy"] + "."
            plain = prefix + CELL_SUFFIX.sub("", element["instance"].replace("\\", "")).replace("/", ".")
            match = BIT.match(plain)
            if element["kind"] == "flop" and match and match.group(1) in nets:
                held.setdefault(match.group(1), set()).add(int(match.group(2)))
    encoded = {}
    for register, bits in sorted(held.items()):
        past = bits - set(nets[register])
        states = encodings.get(register)
        if states is None:
            if past:
                fail(f"the netlist holds {register} bits {sorted(past)}, past the end of the register, "
                     f"in an encoding that the elaboration's fsm pass does not give")
            continue
        width = len(states[0][1])
        if len(states[0][0]) != len(nets[register]):
            fail(f"the encoding of {register} has codes of {len(states[0][0])} bits, the RTL {len(nets[register])}")
        if bits == set(range(width)) and any(old != new for old, new in states):
            encoded[register] = states
        elif past:
            fail(f"the netlist holds {register} in bits {sorted(bits)}, the encoding of the elaboration's "
                 f"fsm pass has {width}")
    return encoded


def cells_of(description, nets, drivers, encoded):
    """Every element of the description in the order of the replay's probes"""
    cells = []
    unmapped = []

    for index in sorted(description["chains"]):
        chain = description["chains"][index]
        position = -1
        previous = []
        for element in chain["elements"]:
            full = element["instance"] if element["hierarchy"] == "-" else f"{element['hierarchy']}/{element['instance']}"
            cell = {"probe": len(cells), "chain": index, "name": full, "kind": element["kind"],
                    "polarity": element["polarity"], "clock": element["clock"]}
            if element["kind"] == "flop":
                position += 1
                cell["position"] = position
                prefix = "" if element["hierarchy"] == "-" else element["hierarchy"] + "."
                plain = prefix + CELL_SUFFIX.sub("", element["instance"].replace("\\", "")).replace("/", ".")
                match = BIT.match(plain)
                found = rtl_bit(element["instance"], prefix, nets, drivers)
                if match and match.group(1) in encoded:
                    cell["state"], cell["state_bit"] = match.group(1), int(match.group(2))
                elif found is not None:
                    cell["register"], cell["bit"] = found
                elif (TAIL_FLOP.match(full) and len(previous) >= 2 and previous[-1]["kind"] == "lockup"
                      and previous[-2]["kind"] == "flop"
                      and (previous[-2].get("register") or previous[-2].get("state"))):
                    # The top's flop behind a partition chain takes the
                    # partition's scan_out pin, which the chain-end lockup
                    # drives from the last partition flop
                    cell["follows"] = previous[-2]["probe"]
                else:
                    unmapped.append(full)
            cells.append(cell)
            previous.append(cell)
    if unmapped:
        shown = ", ".join(unmapped[:MOST_REPORTS])
        fail(f"{len(unmapped)} scan flops have no register in the RTL: {shown}")
    owners = {}
    for cell in cells:
        if "register" in cell:
            owners.setdefault((cell["register"], cell["bit"]), []).append(cell["name"])
    shared = [names for names in owners.values() if len(names) > 1]
    if shared:
        fail(f"{len(shared)} RTL register bits stand for more than one scan flop, first {', '.join(shared[0])}")
    return cells


def draw_patterns(stil, description, count, seed):
    clocks = stil.groups["clocks"]
    resets = stil.groups.get("resets", [])
    primary = stil.groups["_pi"]
    shifts = max(chain["length"] for chain in description["chains"].values())
    generator = random.Random(seed)
    patterns = []
    for clock in clocks:
        for number in range(count):
            inputs = {}
            for name in primary:
                if name in resets:
                    # The last pattern of each clock asserts every reset
                    inputs[name] = "0" if number == count - 1 else "1"
                else:
                    inputs[name] = generator.choice("01")
            loads = {chain["scan_in"]: "".join(generator.choice("01") for _ in range(shifts))
                     for chain in description["chains"].values()}
            patterns.append({"clock": clock, "inputs": inputs, "loads": loads})
    final = {chain["scan_in"]: "".join(generator.choice("01") for _ in range(shifts))
             for chain in description["chains"].values()}
    return patterns, final, shifts


def load_states(loads, cells, chains, encoded, shifts, generator):
    """Each state register of the netlist set to the new code of a state drawn at random"""
    for register, states in sorted(encoded.items()):
        _, code = states[generator.randrange(len(states))]
        for cell in cells:
            if cell.get("state") == register:
                scan_in = chains[cell["chain"]]["scan_in"]
                index = shifts - 1 - cell["position"]
                bit = int(code[len(code) - 1 - cell["state_bit"]]) ^ cell["polarity"]
                loads[scan_in] = loads[scan_in][:index] + str(bit) + loads[scan_in][index + 1:]


def state_reference(register, states, bit):
    """The netlist's state flop as the RTL gives it, unknown outside the codes"""
    reference = "u_design." + escaped(register)
    terms = [f"{reference} == {len(old)}'b{old} ? 1'b{new[len(new) - 1 - bit]}" for old, new in states]
    return "(" + " : ".join(terms) + " : 1'bx)"


def loaded_value(cell, chain, load, shifts):
    """What the flop holds after a load, which is the RTL register bit"""
    bit = int(load[chain["scan_in"]][shifts - 1 - cell["position"]])
    return bit ^ cell["polarity"]


def prepare(args):
    stil = stil_facts(args.stil)
    description = read_chains(args.chains)
    module, nets, drivers = rtl_registers(args.rtl, args.rtl_json)
    if module != args.design or description["design"] != args.design:
        fail(f"the RTL is {module} and the description {description['design']}, expected {args.design}")
    encoded = encoded_registers(description, nets, state_encodings(args.state_encoding))
    cells = cells_of(description, nets, drivers, encoded)
    patterns, final, shifts = draw_patterns(stil, description, args.patterns, args.seed)
    chains = description["chains"]
    generator = random.Random(f"states {args.seed}")
    for load in [pattern["loads"] for pattern in patterns] + [final]:
        load_states(load, cells, chains, encoded, shifts, generator)

    expander = stil_replay.Expander(stil)
    inputs, outputs = expander.inputs, expander.outputs
    mapped = [cell for cell in cells if "register" in cell or "state" in cell]
    for number, cell in enumerate(mapped):
        cell["rtl"] = number
    fills, unknown = fills_of(cells, nets, drivers, args.rtl_optimized, encoded)

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "capture_rtl.svh"), "w") as header:
        header.write(f"// Generated by scripts/test_description/capture_patterns.py from {os.path.abspath(args.chains)}\n")
        header.write(f"localparam int DRIVES = {len(inputs)};\n")
        header.write(f"localparam int OBSERVES = {len(outputs)};\n")
        header.write(f"localparam int CELLS = {len(mapped)};\n")
        header.write(f"localparam int PATTERNS = {len(patterns)};\n")
        header.write(f"localparam int SCAN_EN = {inputs.index('scan_en')};\n")
        header.write("logic [DRIVES-1:0] drive;\n")
        header.write("wire [OBSERVES-1:0] observe;\n")
        header.write("wire [CELLS-1:0] register_bit;\n")
        connections = stil_replay.port_connections(inputs, "drive") + stil_replay.port_connections(outputs, "observe")
        header.write(f"{args.design} u_design (\n  " + ",\n  ".join(connections) + "\n);\n")
        references = {}
        for cell in mapped:
            if "state" in cell:
                header.write(f"assign register_bit[{cell['rtl']}] = "
                             f"{state_reference(cell['state'], encoded[cell['state']], cell['state_bit'])};\n")
            else:
                reference = "u_design." + escaped(cell["register"])
                references[cell["rtl"]] = reference + (f"[{cell['bit']}]" if cell["bit"] is not None else "")
                header.write(f"assign register_bit[{cell['rtl']}] = {references[cell['rtl']]};\n")
        header.write("task automatic load_cells(input logic [CELLS-1:0] value);\n")
        for number, reference in references.items():
            header.write(f"  {reference} = value[{number}];\n")
        for register, states in sorted(encoded.items()):
            flops = {cell["state_bit"]: cell["rtl"] for cell in mapped if cell.get("state") == register}
            terms = []
            for old, new in states:
                match = " && ".join(f"value[{flops[bit]}] == 1'b{new[len(new) - 1 - bit]}" for bit in sorted(flops))
                terms.append(f"{match} ? {len(old)}'b{old}")
            header.write(f"  u_design.{escaped(register)} = " + " : ".join(terms) + f" : {len(states[0][0])}'bx;\n")
        for (register, bit), source in fills:
            reference = "u_design." + escaped(register) + (f"[{bit}]" if bit is not None else "")
            value = f"1'b{source}" if isinstance(source, str) else f"value[{source}]"
            header.write(f"  {reference} = {value};\n")
        header.write("endtask\n")
        clock_index = ", ".join(str(inputs.index(pattern["clock"])) for pattern in patterns)
        periods = ", ".join(str(stil.tables[f"capture_{pattern['clock']}"]["period"]) for pattern in patterns)
        header.write(f"int pattern_clock [PATTERNS] = '{{{clock_index}}};\n")
        header.write(f"int pattern_period [PATTERNS] = '{{{periods}}};\n")

    # One line a pattern, bit 0 rightmost
    with open(os.path.join(args.output, "rtl_drive.memb"), "w") as table:
        for pattern in patterns:
            bits = []
            for name in inputs:
                if name in stil.groups["clocks"]:
                    bits.append("0")
                elif name == "test_mode":
                    bits.append("1")
                elif name == "scan_en":
                    bits.append("1")
                else:
                    bits.append(pattern["inputs"][name])
            table.write("".join(reversed(bits)) + "\n")
    with open(os.path.join(args.output, "rtl_load.memb"), "w") as table:
        for pattern in patterns:
            bits = [str(loaded_value(cell, chains[cell["chain"]], pattern["loads"], shifts)) for cell in mapped]
            table.write("".join(reversed(bits)) + "\n")

    facts = {"stil": os.path.abspath(args.stil), "chains": os.path.abspath(args.chains), "design": args.design,
             "seed": args.seed, "shifts": shifts, "inputs": inputs, "outputs": outputs, "cells": cells,
             "patterns": patterns, "final": final,
             "chain_ports": {str(index): [chain["scan_in"], chain["scan_out"], chain["length"], chain["inversion"]]
                             for index, chain in chains.items()}}
    with open(os.path.join(args.output, "capture.json"), "w") as output:
        json.dump(facts, output)
    with open(os.path.join(args.output, "pattern_count"), "w") as output:
        output.write(f"{len(patterns)}\n")
    with open(os.path.join(args.output, "rtl_unknown.txt"), "w") as listing:
        listing.write("# RTL flop bits that no chain loads, unknown in every capture\n")
        for register, bit in unknown:
            listing.write(register + (f"[{bit}]" if bit is not None else "") + "\n")
    tails = sum(1 for cell in cells if "follows" in cell)
    print(f"FIGURE capture_state_flops {sum(1 for cell in cells if 'state' in cell)}")
    print(f"FIGURE capture_rtl_bits_tied {sum(1 for _, source in fills if isinstance(source, str))}")
    print(f"FIGURE capture_rtl_bits_merged {sum(1 for _, source in fills if not isinstance(source, str))}")
    print(f"FIGURE capture_rtl_bits_unknown {len(unknown)}")
    print(f"FIGURE capture_patterns {len(patterns)}")
    print(f"FIGURE capture_rtl_cells {len(mapped)}")
    print(f"FIGURE capture_tail_flops {tails}")
    print(f"PASS {len(patterns)} capture patterns of {args.design} prepared in {args.output}: "
          f"{len(mapped)} scan flops mapped to RTL register bits, {tails} tail flops modelled")


# Responses and STIL

def read_facts(folder):
    path = os.path.join(folder, "capture.json")
    if not os.path.isfile(path):
        fail(f"cannot read {path}: run prepare first")
    with open(path) as source:
        return json.load(source)


def read_responses(facts, folder):
    """Per pattern the RTL's outputs at measurePO and its cells after launch and after capture"""
    mapped = sum(1 for cell in facts["cells"] if "rtl" in cell)
    responses = []
    for number in range(len(facts["patterns"])):
        path = os.path.join(folder, f"rtl_response_{number}.txt")
        if not os.path.isfile(path):
            fail(f"cannot read {path}: the RTL run of pattern {number} left no response")
        with open(path) as source:
            lines = [line.strip() for line in source if line.strip()]
        if len(lines) != 4 or lines[3] != "done":
            fail(f"{path}: the RTL run did not finish")
        observe, launch, capture = (line[::-1] for line in lines[:3])
        if len(observe) != len(facts["outputs"]) or len(launch) != mapped or len(capture) != mapped:
            fail(f"{path}: {len(observe)} outputs and {len(capture)} cells, expected "
                 f"{len(facts['outputs'])} and {mapped}")
        if set(observe + launch + capture) - set("01xz"):
            fail(f"{path}: a value that is not 0, 1, x or z")
        responses.append({"observe": observe, "launch": launch, "capture": capture})
    return responses


def expected_cells(facts, response, pattern):
    """What every flop holds after the capture, 0, 1 or None where the RTL gives x"""
    cells = facts["cells"]
    values = {}
    for cell in cells:
        if "rtl" in cell:
            value = response["capture"][cell["rtl"]]
            values[cell["probe"]] = int(value) if value in "01" else None
        elif "follows" in cell and cell["clock"] != pattern["clock"]:
            # Another clock's capture leaves the tail flop as loaded
            scan_in = facts["chain_ports"][str(cell["chain"])][0]
            bit = int(pattern["loads"][scan_in][facts["shifts"] - 1 - cell["position"]])
            values[cell["probe"]] = bit ^ cell["polarity"]
        elif "follows" in cell:
            # The tail flop takes at the capture edge the QN of the last
            # partition flop after the launch edge, through the lockup
            followed = cells[cell["follows"]]
            value = response["launch"][followed["rtl"]] if "rtl" in followed else "x"
            values[cell["probe"]] = 1 - int(value) if value in "01" else None
    return values


def unload_string(facts, index, values, next_load):
    scan_in, _, length, inversion = facts["chain_ports"][str(index)]
    shifts = facts["shifts"]
    by_position = {cell["position"]: cell for cell in facts["cells"]
                   if cell["chain"] == index and cell["kind"] == "flop"}
    characters = []
    for shift in range(shifts):
        if shift < length:
            cell = by_position[length - 1 - shift]
            value = None if values is None else values[cell["probe"]]
            characters.append("X" if value is None else "LH"[value ^ cell["polarity"] ^ inversion])
        else:
            characters.append("LH"[int(next_load[scan_in][shift - length]) ^ inversion])
    return "".join(characters)


def write_stil(args):
    facts = read_facts(args.prepared)
    responses = read_responses(facts, args.prepared)
    with open(facts["stil"]) as source:
        text = source.read()
    burst = re.compile(r'PatternBurst "scan" \{\s*PatList \{ "chain_test"; \}\s*\}')
    if len(burst.findall(text)) != 1:
        fail(f"{facts['stil']}: no single PatternBurst \"scan\" of the chain test to replace")
    text = burst.sub('PatternBurst "scan" {\n  PatList { "capture"; }\n}', text)
    text = text.replace("STIL 1.0;\n", "STIL 1.0;\n// Capture patterns written by scripts/test_description/"
                        "capture_patterns.py, expected values from the RTL\n", 1)

    outputs = facts["outputs"]
    scan_outputs = {ports[1] for ports in facts["chain_ports"].values()}
    lines = ['Pattern "capture" {', '  W "shift";', '  Macro "test_setup";']

    def load_call(load, values):
        lines.append('  Call "load_unload" {')
        for index in sorted(facts["chain_ports"], key=int):
            lines.append(f'    "{facts["chain_ports"][index][0]}" = {load[facts["chain_ports"][index][0]]};')
        for index in sorted(facts["chain_ports"], key=int):
            unload = unload_string(facts, int(index), values, load)
            lines.append(f'    "{facts["chain_ports"][index][1]}" = {repeated(unload)};')
        lines.append("  }")

    previous = None
    unknown = 0
    for number, (pattern, response) in enumerate(zip(facts["patterns"], responses)):
        lines.append(f"  Ann {{* capture {number + 1} of {len(facts['patterns'])}: capture_{pattern['clock']} *}}")
        load_call(pattern["loads"], previous)
        lines.append(f'  Call "capture_{pattern["clock"]}" {{')
        for name in facts["inputs"]:
            if name in pattern["inputs"]:
                lines.append(f'    "{name}" = {pattern["inputs"][name]};')
        for name, value in zip(outputs, response["observe"]):
            character = "X" if name in scan_outputs or value not in "01" else "LH"[int(value)]
            lines.append(f'    "{name}" = {character};')
        lines.append("  }")
        lines.append(f"  Ann {{* {RESPONSE_LABEL} {number} *}}")
        previous = expected_cells(facts, response, pattern)
        unknown += sum(1 for value in previous.values() if value is None)
    lines.append("  Ann {* unload of the last capture *}")
    load_call(facts["final"], previous)
    lines.append("}")
    with open(args.output, "w") as output:
        output.write(text.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n")
    print(f"FIGURE capture_expected_unknown {unknown}")
    print(f"PASS capture STIL of {facts['design']} written to {args.output}")


# Netlist against RTL

def compare(args):
    facts = read_facts(args.prepared)
    responses = read_responses(facts, args.prepared)
    cells = facts["cells"]
    failures = []
    summary = {}
    for dump in args.netlist:
        if not os.path.isfile(dump):
            fail(f"cannot read {dump}: the netlist run left no results")
        captured = {}
        ended = None
        wrong_lines = []
        with open(dump) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "response" and len(fields) == 3:
                    captured[int(fields[1])] = fields[2][::-1]
                elif fields[0] == "wrong":
                    wrong_lines.append(line.strip())
                elif fields[0] == "end" and len(fields) == 9:
                    ended = {fields[index]: int(fields[index + 1]) for index in range(1, 9, 2)}
                else:
                    fail(f"{dump}: line not understood: {line.strip()}")
        if ended is None:
            fail(f"{dump}: the netlist run did not finish")
        if sorted(captured) != list(range(len(facts["patterns"]))):
            fail(f"{dump}: responses {sorted(captured)}, expected one for each of {len(facts['patterns'])} patterns")
        compared = matched = unknown = states = 0
        unknown_cells = {}
        for number, response in enumerate(responses):
            probes = captured[number]
            if len(probes) != len(cells):
                fail(f"{dump}: response {number} has {len(probes)} cells, the description {len(cells)}")
            pattern = facts["patterns"][number]
            expected = expected_cells(facts, response, pattern)
            for probe, value in expected.items():
                cell = cells[probe]
                if value is None:
                    unknown += 1
                    unknown_cells.setdefault(cell["name"], []).append(number)
                    continue
                compared += 1
                states += "state" in cell
                held = probes[probe]
                if held in "01" and int(held) == value:
                    matched += 1
                    continue
                if "register" in cell:
                    source = f"RTL {cell['register']}" + (f"[{cell['bit']}]" if cell["bit"] is not None else "")
                elif "state" in cell:
                    source = f"RTL {cell['state']} through the encoding"
                else:
                    source = f"tail of {cells[cell['follows']]['name']}"
                failures.append(f"{os.path.basename(dump)} capture {number} (capture_{pattern['clock']}): chain "
                                f"{cell['chain']} position {cell['position']} {cell['name']} holds {held}, "
                                f"{source} gives {value}")
        summary[dump] = (compared, matched, unknown, ended, wrong_lines, states)
        print(f"{dump}: {compared} cell captures compared ({states} of state machines encoded again), "
              f"{matched} agree, {unknown} unknown in the RTL; "
              f"{ended['compares']} strobes, {ended['wrong']} wrong; "
              f"{ended['checked']} loaded cells checked, {ended['misloaded']} wrong")
        for line in wrong_lines[:MOST_REPORTS]:
            print(f"  {line}")
        if unknown_cells:
            print(f"  unknown in the RTL after capture, not compared ({len(unknown_cells)} cells):")
            for name, numbers in sorted(unknown_cells.items())[:MOST_REPORTS]:
                print(f"    {name} in captures {', '.join(str(number) for number in numbers)}")

    for line in failures[:MOST_REPORTS]:
        print(f"FAIL {line}")
    if len(failures) > MOST_REPORTS:
        print(f"FAIL ... {len(failures) - MOST_REPORTS} more differences")
    first = summary[args.netlist[0]]
    print(f"FIGURE capture_patterns {len(facts['patterns'])}")
    print(f"FIGURE capture_cells_compared {first[0]}")
    print(f"FIGURE capture_cells_unknown {first[2]}")
    print(f"FIGURE capture_cells_encoded {first[5]}")
    print(f"FIGURE capture_cells_different {len(failures)}")
    print(f"FIGURE capture_strobes_wrong {sum(item[3]['wrong'] for item in summary.values())}")
    print(f"FIGURE capture_loads_wrong {sum(item[3]['misloaded'] for item in summary.values())}")
    bad = (failures or any(item[3]["wrong"] or item[3]["misloaded"] for item in summary.values())
           or any(item[0] == 0 for item in summary.values()))
    if bad:
        print(f"FAIL capture of {facts['design']}: the netlist and the RTL differ")
        sys.exit(1)
    print(f"PASS capture of {facts['design']}: {len(facts['patterns'])} patterns, every compared cell agrees "
          f"with the RTL in {len(args.netlist)} netlist runs")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("stil", help="the level's scan STIL")
    first.add_argument("--chains", required=True, help="the level's chain description")
    first.add_argument("--rtl", required=True, help="the level's RTL elaborated flat, in Verilog")
    first.add_argument("--rtl-json", required=True, help="the same in Yosys's JSON")
    first.add_argument("--rtl-optimized", required=True, help="the same after Yosys's opt, in JSON")
    first.add_argument("--state-encoding", required=True, help="the encoding file of Yosys's fsm pass on the same")
    first.add_argument("--design", required=True)
    first.add_argument("--patterns", type=int, default=4, help="patterns for each capture clock")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--output", required=True)
    second = commands.add_parser("stil")
    second.add_argument("--prepared", required=True)
    second.add_argument("--output", required=True)
    third = commands.add_parser("compare")
    third.add_argument("--prepared", required=True)
    third.add_argument("netlist", nargs="+", help="results of the netlist runs")
    args = parser.parse_args()
    try:
        {"prepare": prepare, "stil": write_stil, "compare": compare}[args.command](args)
    except Failure as error:
        print(f"FAIL capture_patterns.py: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
