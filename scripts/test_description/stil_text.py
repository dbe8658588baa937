"""Ports of a level and the STIL statements that the scan and BIST writers share"""

import re

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def port_key(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(block):
    """Signal ports of a block: inputs and outputs, buses in bit order"""
    inputs = []
    outputs = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        direction = bterm.getIoType()
        if direction == "INPUT":
            inputs.append(bterm.getName())
        elif direction == "OUTPUT":
            outputs.append(bterm.getName())
        else:
            raise ValueError(f"port {bterm.getName()} is {direction}, which the test descriptions do not drive")
    return sorted(inputs, key=port_key), sorted(outputs, key=port_key)


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def repeated(text):
    """A WFC string with runs of one character written as \\rN"""
    parts = []
    index = 0
    while index < len(text):
        end = index
        while end < len(text) and text[end] == text[index]:
            end += 1
        run = end - index
        parts.append(f"\\r{run} {text[index]}" if run > 3 else text[index] * run)
        index = end
    return " ".join(parts)


def picoseconds(value):
    """A time in ps written the way STIL expects it"""
    return f"'{value / 1000:g}ns'" if value % 10 == 0 else f"'{value}ps'"


class Text:
    """Lines with two spaces of indent for each open block"""

    def __init__(self):
        self.lines = []
        self.depth = 0

    def line(self, text=""):
        self.lines.append(("  " * self.depth + text) if text else "")

    def open(self, text):
        self.line(text + " {")
        self.depth += 1

    def close(self):
        self.depth -= 1
        self.line("}")

    def write(self, path):
        with open(path, "w") as output:
            output.write("\n".join(self.lines) + "\n")


def header(text, title, source, notes):
    text.line("STIL 1.0;")
    text.line()
    text.open("Header")
    text.line(f"Title {quoted(title)};")
    text.line(f"Source {quoted(source)};")
    if notes:
        text.line("Ann {*")
        for note in notes:
            text.line(f"  {note}")
        text.line("*}")
    text.close()
    text.line()


def signals(text, inputs, outputs, scan_inputs=(), scan_outputs=()):
    text.open("Signals")
    for name in inputs:
        text.line(f"{quoted(name)} In" + (" { ScanIn; }" if name in scan_inputs else ";"))
    for name in outputs:
        text.line(f"{quoted(name)} Out" + (" { ScanOut; }" if name in scan_outputs else ";"))
    text.close()
    text.line()


def signal_groups(text, groups):
    """groups: (name, members, attribute or None)"""
    text.open("SignalGroups")
    for name, members, attribute in groups:
        text.line(f"{quoted(name)} = {group(members)}" + (f" {{ {attribute}; }}" if attribute else ";"))
    text.close()
    text.line()
