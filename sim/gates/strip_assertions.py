#!/usr/bin/env python3
"""Copies RTL for Icarus without its concurrent assertions, which Icarus cannot parse"""

import os
import re
import sys

STATEMENT = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")

if len(sys.argv) < 3:
    print("FAIL strip_assertions.py: give an output folder and the RTL files")
    sys.exit(1)

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
removed = 0
for path in sys.argv[2:]:
    if not os.path.isfile(path):
        print(f"FAIL strip_assertions.py: cannot read {path}")
        sys.exit(1)
    text = open(path).read()
    output = []
    position = 0
    for match in STATEMENT.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
            end += 1
        end = text.find(";", end)
        if end < 0:
            print(f"FAIL strip_assertions.py: unterminated assertion in {path}")
            sys.exit(1)

        # Blank lines keep the line numbers of every message
        output.append(text[position:match.start()])
        output.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        removed += 1
    output.append(text[position:])
    with open(os.path.join(folder, os.path.basename(path)), "w") as copy:
        copy.write("".join(output))
print(f"strip_assertions: {removed} concurrent assertions left out of {len(sys.argv) - 2} files")
