"""Reading a chain description as scan_chains.py writes it"""

import os

EDGES = ("rise", "fall", "high", "low")


class DescriptionError(Exception):
    pass


def read_description(path):
    """Chains by index, each with its ports, length, inversion, clocks and elements"""
    if not os.path.isfile(path):
        raise DescriptionError(f"cannot read {path}: no such file")
    design = None
    chains = {}
    chain = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            try:
                index = int(fields[1]) if fields[0] == "chain" else None
                length = int(fields[4]) if fields[0] == "chain" and len(fields) == 7 else None
                inversion = int(fields[5]) if fields[0] == "chain" and len(fields) == 7 else None
            except (ValueError, IndexError):
                raise DescriptionError(f"{where}: line not understood: {line.strip()}")
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "chain" and len(fields) == 7:
                chain = {"scan_in": fields[2], "scan_out": fields[3], "length": length,
                         "inversion": inversion, "clocks": fields[6].split(","), "elements": []}
                if index in chains:
                    raise DescriptionError(f"{where}: chain {index} appears twice")
                chains[index] = chain
            elif fields[0] in ("flop", "lockup") and len(fields) == 8 and chain is not None:
                kind, position, hierarchy, instance, cell, clock, edge, polarity = fields
                expected = sum(1 for element in chain["elements"] if element["kind"] == "flop")
                if kind == "flop" and position != str(expected):
                    raise DescriptionError(f"{where}: flop at position {position}, expected {expected}")
                if kind == "lockup" and position != "-":
                    raise DescriptionError(f"{where}: a lockup takes no position")
                if edge not in EDGES or polarity not in ("0", "1"):
                    raise DescriptionError(f"{where}: edge {edge} or polarity {polarity} is not understood")
                chain["elements"].append({"kind": kind, "hierarchy": hierarchy, "instance": instance,
                                          "cell": cell, "clock": clock, "edge": edge, "polarity": int(polarity)})
            else:
                raise DescriptionError(f"{where}: line not understood: {line.strip()}")
    if design is None or not chains:
        raise DescriptionError(f"{path}: no design line or no chain")
    for index, chain in chains.items():
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        if flops != chain["length"] or flops == 0:
            raise DescriptionError(f"{path}: chain {index} has length {chain['length']} but lists {flops} flops")
    return {"design": design, "chains": chains}
