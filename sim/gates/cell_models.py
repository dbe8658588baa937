#!/usr/bin/env python3
"""Simulation models of the kit's cells, built from its Liberty by Yosys"""

import gzip
import os
import re
import subprocess
import sys

# Yosys models a latch with a blocking assignment, so a flop on the edge
# that opens the latch could take its new value. These models assign
# without blocking, so the flop takes the old one, as in silicon.
LATCH = """module {name} (CLK, D, Q);
  input CLK;
  input D;
  output reg Q;
  always @(CLK or D)
    if ({open})
      Q <= D;
endmodule
"""

CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

if len(sys.argv) < 3:
    print("FAIL cell_models.py: give the output file and the Liberty files")
    sys.exit(1)
output = sys.argv[1]
libraries = sys.argv[2:]

names = set()
for path in libraries:
    if not os.path.isfile(path):
        print(f"FAIL cell_models.py: cannot read {path}")
        sys.exit(1)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", library.read(), re.MULTILINE))

# Combinational cells and flops from their Liberty functions
script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
script += f" delete DLL* DHL* ICG*; write_verilog -noattr {output}"
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                        env=dict(os.environ, TMPDIR="/tmp"))
if result.returncode != 0:
    print(result.stdout + result.stderr)
    print("FAIL cell_models.py: yosys could not read the Liberty files")
    sys.exit(1)

# Latches and clock gates
with open(output, "a") as models:
    for name in sorted(names):
        if name.startswith("DLL"):
            models.write(LATCH.format(name=name, open="!CLK"))
        elif name.startswith("DHL"):
            models.write(LATCH.format(name=name, open="CLK"))
        elif name.startswith("ICG"):
            models.write(CLOCK_GATE.format(name=name))
print(f"cell_models: {len(names)} cells written to {output}")
