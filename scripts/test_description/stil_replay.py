#!/usr/bin/env python3
"""A STIL file of ours turned into timed events for sim/scan/stil_replay_tb.sv

Reads the part of IEEE 1450 that scan_stil.py and bist_stil.py write and
fails on anything else. With the level's chain description it also checks
that the ScanStructures agree with it cell by cell, and after every load it
tells the testbench what each scan cell and lockup must hold.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_description import DescriptionError, read_description  # noqa: E402

TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*) |
    (?P<ann>\{\*.*?\*\}) |
    (?P<string>"[^"]*") | (?P<expr>'[^']*') |
    (?P<repeat>\\r\d+) |
    (?P<punct>[{};=:!]) |
    (?P<word>[^\s{};="':!\\]+)
""", re.S | re.X)
TIME = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*$")
FREE_RUNNING = re.compile(r'^\s*free-running "([^"]+)" period (\d+)ps\s*$', re.M)
BIT = re.compile(r"^(.*)\[(\d+)\]$")

DRIVE_0, DRIVE_1, COMPARE_0, COMPARE_1, PROBE_CHECK, LABEL, VECTOR, END = range(8)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            elif kind == "expr":
                value = value[1:-1]
            elif kind == "ann":
                value = value[2:-2].strip()
            elif kind == "repeat":
                value = int(value[2:])
            found.append((kind, value, text.count("\n", 0, position) + 1))
        position = match.end()
    return found


class Parser:
    def __init__(self, path):
        with open(path) as source:
            self.items = tokens(source.read(), path)
        self.path = path
        self.at = 0
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execute = None
        self.notes = []

    # Tokens
    def where(self):
        line = self.items[self.at][2] if self.at < len(self.items) else "end"
        return f"{self.path}:{line}"

    def peek(self, kind=None, value=None):
        if self.at >= len(self.items):
            return False
        item = self.items[self.at]
        return (kind is None or item[0] == kind) and (value is None or item[1] == value)

    def take(self, kind=None, value=None):
        if not self.peek(kind, value):
            found = self.items[self.at][:2] if self.at < len(self.items) else "the end"
            fail(f"{self.where()}: expected {value or kind}, found {found}")
        self.at += 1
        return self.items[self.at - 1][1]

    def name(self):
        if self.peek("string"):
            return self.take("string")
        return self.take("word")

    # Blocks
    def parse(self):
        self.take("word", "STIL")
        self.take("word")
        self.take("punct", ";")
        while self.at < len(self.items):
            block = self.take("word")
            if block == "Ann":
                self.notes.append(self.take("ann"))
                continue
            handler = {
                "Header": self.header, "Signals": self.signal_block, "SignalGroups": self.group_block,
                "ScanStructures": self.scan_block, "Timing": self.timing_block,
                "PatternBurst": self.burst_block, "PatternExec": self.exec_block,
                "Procedures": lambda: self.routine_block(self.procedures),
                "MacroDefs": lambda: self.routine_block(self.macros), "Pattern": self.pattern_block,
            }.get(block)
            if handler is None:
                fail(f"{self.where()}: block {block} is not read by this script")
            handler()

    def header(self):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            key = self.take("word")
            if key == "Ann":
                self.notes.append(self.take("ann"))
                continue
            if key not in ("Title", "Source", "Date"):
                fail(f"{self.where()}: {key} in Header is not read by this script")
            self.take("string")
            self.take("punct", ";")
        self.take("punct", "}")

    def signal_block(self):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            name = self.name()
            direction = self.take("word")
            if direction not in ("In", "Out"):
                fail(f"{self.where()}: signal {name} is {direction}, not In or Out")
            scan = None
            if self.peek("punct", "{"):
                self.take("punct", "{")
                scan = self.take("word")
                if scan not in ("ScanIn", "ScanOut"):
                    fail(f"{self.where()}: attribute {scan} is not read by this script")
                self.take("punct", ";")
                self.take("punct", "}")
            else:
                self.take("punct", ";")
            if name in self.signals:
                fail(f"{self.where()}: signal {name} is declared twice")
            self.signals[name] = {"direction": direction, "scan": scan}
            self.order.append(name)
        self.take("punct", "}")

    def group_block(self):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            name = self.name()
            self.take("punct", "=")
            expression = self.take("expr")
            members = []
            for part in expression.split("+"):
                part = part.strip()
                if not (part.startswith('"') and part.endswith('"')):
                    fail(f"{self.where()}: group {name}: '{part}' is not a quoted signal name")
                member = part[1:-1]
                if member not in self.signals:
                    fail(f"{self.where()}: group {name} names {member}, which is no signal")
                members.append(member)
            if self.peek("punct", "{"):
                self.take("punct", "{")
                self.take("word")
                self.take("punct", ";")
                self.take("punct", "}")
            else:
                self.take("punct", ";")
            self.groups[name] = members
        self.take("punct", "}")

    def scan_block(self):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            self.take("word", "ScanChain")
            name = self.name()
            chain = {"cells": [], "clocks": []}
            self.take("punct", "{")
            while not self.peek("punct", "}"):
                key = self.take("word")
                if key in ("ScanLength", "ScanInversion"):
                    chain[key] = int(self.take("word"))
                elif key in ("ScanIn", "ScanOut"):
                    chain[key] = self.name()
                elif key == "ScanMasterClock":
                    while not self.peek("punct", ";"):
                        chain["clocks"].append(self.name())
                elif key == "ScanCells":
                    inverted = False
                    while not self.peek("punct", ";"):
                        if self.peek("punct", "!"):
                            self.take("punct", "!")
                            inverted = True
                            continue
                        chain["cells"].append((self.name(), inverted))
                        inverted = False
                else:
                    fail(f"{self.where()}: {key} in ScanChain is not read by this script")
                self.take("punct", ";")
            self.take("punct", "}")
            for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
                if key not in chain:
                    fail(f"{self.path}: chain {name} has no {key}")
            if chain["ScanLength"] != len(chain["cells"]):
                fail(f"{self.path}: chain {name} has ScanLength {chain['ScanLength']} and {len(chain['cells'])} cells")
            self.chains[name] = chain
        self.take("punct", "}")

    def time(self, text):
        match = TIME.match(text)
        if not match:
            fail(f"{self.where()}: time '{text}' is not in ns or ps")
        value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        if abs(value - round(value)) > 1e-6:
            fail(f"{self.where()}: time '{text}' is not a whole number of ps")
        return int(round(value))

    def timing_block(self):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            self.take("word", "WaveformTable")
            name = self.name()
            table = {"period": None, "waves": []}
            self.take("punct", "{")
            while not self.peek("punct", "}"):
                key = self.take("word")
                if key == "Period":
                    table["period"] = self.time(self.take("expr"))
                    self.take("punct", ";")
                elif key == "Waveforms":
                    self.take("punct", "{")
                    while not self.peek("punct", "}"):
                        target = self.name()
                        members = self.members(target)
                        self.take("punct", "{")
                        while not self.peek("punct", "}"):
                            characters = self.take("word")
                            events = []
                            self.take("punct", "{")
                            while not self.peek("punct", "}"):
                                at = self.time(self.take("expr"))
                                letters = self.take("word").split("/")
                                if len(letters) == 1:
                                    letters = letters * len(characters)
                                if len(letters) != len(characters):
                                    fail(f"{self.where()}: {len(characters)} waveform characters, {len(letters)} events")
                                events.append((at, letters))
                                self.take("punct", ";")
                            self.take("punct", "}")
                            table["waves"].append((set(members), characters, events))
                        self.take("punct", "}")
                    self.take("punct", "}")
                else:
                    fail(f"{self.where()}: {key} in WaveformTable is not read by this script")
            self.take("punct", "}")
            if table["period"] is None:
                fail(f"{self.path}: table {name} has no Period")
            self.tables[name] = table
        self.take("punct", "}")

    def burst_block(self):
        name = self.name()
        self.take("punct", "{")
        self.take("word", "PatList")
        self.take("punct", "{")
        patterns = []
        while not self.peek("punct", "}"):
            patterns.append(self.name())
            self.take("punct", ";")
        self.take("punct", "}")
        self.take("punct", "}")
        self.bursts[name] = patterns

    def exec_block(self):
        if self.peek("string"):
            self.take("string")
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            key = self.take("word")
            if key != "PatternBurst":
                fail(f"{self.where()}: {key} in PatternExec is not read by this script")
            self.execute = self.name()
            self.take("punct", ";")
        self.take("punct", "}")

    def routine_block(self, into):
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            name = self.name()
            into[name] = self.statements()
        self.take("punct", "}")

    def pattern_block(self):
        name = self.name()
        self.patterns[name] = self.statements()

    # Statements
    def members(self, target):
        if target in self.groups:
            return self.groups[target]
        if target in self.signals:
            return [target]
        fail(f"{self.where()}: {target} is neither a signal nor a group")

    def assignments(self):
        found = []
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            target = self.name()
            self.take("punct", "=")
            values = []
            while not self.peek("punct", ";"):
                if self.peek("repeat"):
                    count = self.take("repeat")
                    values += list(self.take("word")) * count
                else:
                    values += list(self.take("word"))
            self.take("punct", ";")
            found.append((target, values))
        self.take("punct", "}")
        return found

    def statements(self):
        body = []
        self.take("punct", "{")
        while not self.peek("punct", "}"):
            if self.peek("string"):
                self.take("string")
                self.take("punct", ":")
                continue
            key = self.take("word")
            if key == "Ann":
                body.append(("Ann", self.take("ann")))
            elif key == "W":
                body.append(("W", self.name()))
                self.take("punct", ";")
            elif key in ("V", "C"):
                body.append((key, [(self.members(target), target, values) for target, values in self.assignments()]))
            elif key == "Shift":
                body.append(("Shift", self.statements()))
            elif key == "Loop":
                count = int(self.take("word"))
                body.append(("Loop", count, self.statements()))
            elif key in ("Call", "Macro"):
                routine = self.name()
                parameters = {}
                if self.peek("punct", "{"):
                    for target, values in self.assignments():
                        if target not in self.signals:
                            fail(f"{self.where()}: scan data for {target}, which is no signal")
                        parameters[target] = values
                else:
                    self.take("punct", ";")
                body.append((key, routine, parameters))
            else:
                fail(f"{self.where()}: statement {key} is not read by this script")
        self.take("punct", "}")
        return body


class Expander:
    """Runs the pattern burst and collects drive, compare, label and probe events"""

    def __init__(self, stil):
        self.stil = stil
        self.inputs = [name for name in stil.order if stil.signals[name]["direction"] == "In"]
        self.outputs = [name for name in stil.order if stil.signals[name]["direction"] == "Out"]
        self.drive_index = {name: index for index, name in enumerate(self.inputs)}
        self.observe_index = {name: index for index, name in enumerate(self.outputs)}
        self.characters = {}
        self.driven = {}
        self.table = None
        self.now = 0
        self.vectors = 0
        self.events = []
        self.labels = []
        self.loads = []
        self.cache = {}

    def waveform(self, signal, character):
        key = (self.table, signal, character)
        if key not in self.cache:
            table = self.stil.tables[self.table]
            found = None
            for members, characters, events in table["waves"]:
                if signal in members and character in characters:
                    if found is not None:
                        fail(f"table {self.table} gives {signal} two waveforms for {character}")
                    column = characters.index(character)
                    found = [(at, letters[column]) for at, letters in events]
            if found is None:
                fail(f"table {self.table} has no waveform {character} for {signal}")
            self.cache[key] = found
        return self.cache[key]

    def assign(self, assignments, context):
        for members, target, values in assignments:
            if len(values) != len(members):
                fail(f"{target} has {len(members)} signals but {len(values)} values")
            for signal, value in zip(members, values):
                if value == "#":
                    data = context.get(signal)
                    if data is None or data[1] >= len(data[0]):
                        fail(f"no scan data left for {signal}")
                    value = data[0][data[1]]
                    data[1] += 1
                self.characters[signal] = value

    def vector(self):
        if self.table is None:
            fail("a vector before any W statement")
        period = self.stil.tables[self.table]["period"]
        self.events.append((self.now, 0, VECTOR, self.vectors & 0xFFFFF))
        for signal in self.inputs:
            character = self.characters.get(signal)
            if character is None:
                fail(f"vector {self.vectors}: input {signal} has no value yet")
            for at, letter in self.waveform(signal, character):
                if at >= period:
                    fail(f"table {self.table}: an event at {at} ps lies outside the period")
                if letter not in ("D", "U"):
                    fail(f"table {self.table}: drive event {letter} for {signal} is not read by this script")
                value = int(letter == "U")
                if self.driven.get(signal) != value:
                    self.driven[signal] = value
                    self.events.append((self.now + at, 2, DRIVE_1 if value else DRIVE_0, self.drive_index[signal]))
        for signal in self.outputs:
            character = self.characters.get(signal, "X")
            for at, letter in self.waveform(signal, character):
                if letter in ("L", "H"):
                    self.events.append((self.now + at, 1, COMPARE_1 if letter == "H" else COMPARE_0,
                                        self.observe_index[signal]))
                elif letter != "X":
                    fail(f"table {self.table}: compare event {letter} for {signal} is not read by this script")
        self.now += period
        self.vectors += 1

    def scan_signals(self, body):
        found = set()
        for statement in body:
            if statement[0] == "V":
                for members, _, values in statement[1]:
                    found.update(signal for signal, value in zip(members, values) if value == "#")
        return found

    def run(self, body, context):
        for statement in body:
            kind = statement[0]
            if kind == "W":
                if statement[1] not in self.stil.tables:
                    fail(f"W {statement[1]}: no such WaveformTable")
                self.table = statement[1]
            elif kind == "V":
                self.assign(statement[1], context)
                self.vector()
            elif kind == "C":
                self.assign(statement[1], context)
            elif kind == "Ann":
                self.labels.append(" ".join(statement[1].split()))
                self.events.append((self.now, 0, LABEL, len(self.labels) - 1))
            elif kind == "Loop":
                for _ in range(statement[1]):
                    self.run(statement[2], context)
            elif kind == "Shift":
                signals = self.scan_signals(statement[1])
                left = {len(context[signal][0]) - context[signal][1] for signal in signals if signal in context}
                if not signals or len(left) != 1 or any(signal not in context for signal in signals):
                    fail("a Shift whose scan signals do not all carry data of one length")
                for _ in range(left.pop()):
                    self.run(statement[1], context)
            elif kind in ("Call", "Macro"):
                routines = self.stil.procedures if kind == "Call" else self.stil.macros
                if statement[1] not in routines:
                    fail(f"{kind} {statement[1]}: no such routine")
                inner = {signal: [values, 0] for signal, values in statement[2].items()}
                saved = self.table
                self.run(routines[statement[1]], inner)
                self.table = saved
                for signal, (values, used) in inner.items():
                    if used != len(values):
                        fail(f"{kind} {statement[1]}: {len(values) - used} values for {signal} were not used")
                if any(item[0] == "Shift" for item in routines[statement[1]]):
                    loaded = {signal: values for signal, values in statement[2].items()
                              if self.stil.signals[signal]["scan"] == "ScanIn"}
                    self.loads.append(loaded)
                    self.events.append((self.now, 0, PROBE_CHECK, len(self.loads) - 1))

    def run_all(self):
        if self.stil.execute is None or self.stil.execute not in self.stil.bursts:
            fail("no PatternExec with a known PatternBurst")
        for name in self.stil.bursts[self.stil.execute]:
            if name not in self.stil.patterns:
                fail(f"PatternBurst names {name}, which is no Pattern")
            self.run(self.stil.patterns[name], {})
        self.events.sort(key=lambda event: (event[0], event[1]))
        self.events.append((self.now, 3, END, 0))


def read_chain_description(path):
    try:
        return read_description(path)
    except DescriptionError as error:
        fail(str(error))


def probes_of(stil, description, loads):
    """Every cell and lockup of the description, checked against the ScanStructures, and what it holds after each load"""
    by_scan_in = {chain["ScanIn"]: (name, chain) for name, chain in stil.chains.items()}
    probes = []
    chains = []
    for index in sorted(description["chains"]):
        described = description["chains"][index]
        if described["scan_in"] not in by_scan_in:
            fail(f"chain {index}: the STIL has no chain from {described['scan_in']}")
        name, chain = by_scan_in[described["scan_in"]]
        if chain["ScanOut"] != described["scan_out"] or chain["ScanInversion"] != described["inversion"]:
            fail(f"chain {index}: the STIL's {name} ends at {chain['ScanOut']} with inversion {chain['ScanInversion']}, "
                 f"the description at {described['scan_out']} with {described['inversion']}")
        flops = [element for element in described["elements"] if element["kind"] == "flop"]
        if len(flops) != len(chain["cells"]):
            fail(f"chain {index}: {len(chain['cells'])} cells in the STIL, {len(flops)} flops in the description")
        parity = 0
        for position, ((cell, inverted), flop) in enumerate(zip(chain["cells"], flops)):
            parity ^= int(inverted)
            full = flop["instance"] if flop["hierarchy"] == "-" else f"{flop['hierarchy']}/{flop['instance']}"
            if cell != full or parity != flop["polarity"]:
                fail(f"chain {index} position {position}: the STIL has {cell} at polarity {parity}, "
                     f"the description {full} at {flop['polarity']}")
        chains.append(chain["ScanOut"])

        position = -1
        for element in described["elements"]:
            if element["kind"] == "flop":
                position += 1
            cell = element["cell"]
            if cell.startswith("SDF"):
                pin, inverted = "QN", 1
            elif cell.startswith(("DLL", "DHL")):
                pin, inverted = "Q", 0
            else:
                fail(f"chain {index}: {element['instance']} is a {cell}, which the probes do not know")
            path = "u_design." + ("" if element["hierarchy"] == "-" else element["hierarchy"] + ".")
            path += "\\" + element["instance"] + " ." + pin
            expected = []
            for load in loads:
                data = load.get(described["scan_in"])
                if data is None:
                    fail(f"a load carries no data for {described['scan_in']}")
                bit = data[len(data) - 1 - max(position, 0)]
                if bit not in "01":
                    fail(f"scan data {bit} for {described['scan_in']} is not 0 or 1")
                expected.append(int(bit) ^ element["polarity"])
            probes.append({"chain": len(chains) - 1, "position": position if element["kind"] == "flop" else -1,
                           "name": ("" if element["hierarchy"] == "-" else element["hierarchy"] + "/") + element["instance"],
                           "path": path, "inverted": inverted, "expected": expected})
    return probes, chains


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_array(declaration, items):
    """An initialized array, eight items a line"""
    lines = [", ".join(items[start:start + 8]) for start in range(0, len(items), 8)]
    return declaration + " = '{\n  " + ",\n  ".join(lines) + "\n};\n"


def port_connections(names, vector):
    """Port name to a concatenation of bits of vector, MSB first"""
    buses = {}
    for index, name in enumerate(names):
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {})[bit] = index
    connections = []
    for base, bits in buses.items():
        if None in bits:
            if len(bits) > 1:
                fail(f"port {base} appears both as a scalar and as a bus")
            connections.append(f".{base}({vector}[{bits[None]}])")
            continue
        width = max(bits) + 1
        if sorted(bits) != list(range(width)):
            fail(f"bus {base} lacks some of bits 0 to {width - 1}")
        connections.append(f".{base}({{" + ", ".join(f"{vector}[{bits[bit]}]" for bit in reversed(range(width))) + "})")
    return connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--design", required=True, help="module that the testbench instantiates")
    parser.add_argument("--chains", help="the level's chain description, for the cell probes")
    parser.add_argument("--output", required=True, help="folder for the testbench's include and data files")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.stil):
            fail(f"cannot read {args.stil}: no such file")
        stil = Parser(args.stil)
        stil.parse()
        expander = Expander(stil)
        expander.run_all()
        free = []
        for note in stil.notes:
            free += [(name, int(period)) for name, period in FREE_RUNNING.findall(note)]
        for name, _ in free:
            if name in stil.signals:
                fail(f"{name} is free-running and also a signal of the vectors")
        probes, chains = [], []
        if args.chains:
            if not expander.loads:
                fail("--chains given, but the pattern loads no chain")
            probes, chains = probes_of(stil, read_chain_description(args.chains), expander.loads)
        elif stil.chains:
            fail("the STIL has scan chains: give --chains so that every cell is checked")
    except Failure as error:
        print(f"FAIL stil_replay.py: {error}")
        sys.exit(1)

    os.makedirs(args.output, exist_ok=True)
    inputs, outputs = expander.inputs, expander.outputs
    with open(os.path.join(args.output, "stil_ports.svh"), "w") as ports:
        ports.write(f"// Generated by scripts/test_description/stil_replay.py from {os.path.abspath(args.stil)}\n")
        ports.write(f"localparam int DRIVES = {len(inputs)};\n")
        ports.write(f"localparam int OBSERVES = {len(outputs)};\n")
        ports.write(f"localparam int EVENTS = {len(expander.events)};\n")
        ports.write(f"localparam int LABELS = {max(1, len(expander.labels))};\n")
        ports.write("logic [DRIVES-1:0] drive;\n")
        ports.write("wire [OBSERVES-1:0] observe;\n")
        ports.write(sv_array("string observe_name [OBSERVES]", [sv_string(name) for name in outputs]))
        ports.write(sv_array("string label_text [LABELS]",
                             [sv_string(label) for label in (expander.labels or ["no label"])]))
        for name, period in free:
            ports.write(f"logic free_{name} = 1'b0;\n")
            ports.write(f"initial forever begin\n  #{period - period // 2};\n  free_{name} = 1'b1;\n"
                        f"  #{period // 2};\n  free_{name} = 1'b0;\nend\n")
        connections = port_connections(inputs, "drive") + port_connections(outputs, "observe")
        connections = [connection.replace(", ", ",\n    ") if len(connection) > 200 else connection
                       for connection in connections]
        connections += [f".{name}(free_{name})" for name, _ in free]
        ports.write(f"{args.design} u_design (\n  " + ",\n  ".join(connections) + "\n);\n")

    with open(os.path.join(args.output, "stil_probes.svh"), "w") as header:
        header.write(f"// Generated by scripts/test_description/stil_replay.py from {os.path.abspath(args.stil)}\n")
        if probes:
            header.write("`define STIL_PROBES\n")
            header.write(f"localparam int PROBES = {len(probes)};\n")
            header.write(f"localparam int CHECKS = {len(expander.loads)};\n")
            header.write(f"localparam int CHAINS = {len(chains)};\n")
            header.write("wire [PROBES-1:0] probe;\n")
            for number, probe in enumerate(probes):
                header.write(f"assign probe[{number}] = {'~' if probe['inverted'] else ''}{probe['path']};\n")
            header.write(sv_array("int probe_chain [PROBES]", [str(probe["chain"]) for probe in probes]))
            header.write(sv_array("int probe_position [PROBES]", [str(probe["position"]) for probe in probes]))
            header.write(sv_array("string probe_name [PROBES]", [sv_string(probe["name"]) for probe in probes]))
            header.write(sv_array("int chain_observe [CHAINS]", [str(outputs.index(name)) for name in chains]))
    with open(os.path.join(args.output, "probe_expect.memh"), "w") as table:
        for probe in probes:
            table.write(f"{sum(bit << check for check, bit in enumerate(probe['expected'])):x}\n")
        if probes:
            table.write(f"{(1 << len(expander.loads)) - 1:x}\n")
    with open(os.path.join(args.output, "events.memh"), "w") as table:
        for at, _, code, index in expander.events:
            table.write(f"{(at << 24) | (code << 20) | index:016x}\n")

    compares = sum(1 for event in expander.events if event[2] in (COMPARE_0, COMPARE_1))
    print(f"FIGURE stil_vectors {expander.vectors}")
    print(f"FIGURE stil_compares {compares}")
    print(f"FIGURE stil_loads {len(expander.loads)}")
    print(f"FIGURE stil_probes {len(probes)}")
    print(f"PASS {args.stil}: {expander.vectors} vectors, {len(expander.events)} events, written to {args.output}")


if __name__ == "__main__":
    main()
