#!/usr/bin/env python3
"""Two gate-level netlists are the same circuit when they match cell for cell up to instance names."""

import argparse
import collections
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))
import netlist  # noqa: E402


def bit_text(bit):
    return bit if isinstance(bit, str) else f"{bit[0]}[{bit[1]}]" if bit[1] is not None else bit[0]


def cell_body(instance):
    pins = ",".join(f"{pin}={' '.join(bit_text(bit) for bit in bits)}"
                    for pin, bits in sorted(instance.connections.items()))
    return f"{instance.kind}({pins})"


def describe(module):
    return {
        "ports": (module.ports, sorted(module.directions.items())),
        "nets": sorted((name, bounds or ()) for name, bounds in module.ranges.items()),
        "assigns": collections.Counter(" ".join(map(bit_text, left)) + " = " + " ".join(map(bit_text, right))
                                       for left, right in module.assigns),
        "cells": collections.Counter(cell_body(instance) for instance in module.instances),
        "names": {instance.name: cell_body(instance) for instance in module.instances},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    for path in (arguments.reference, arguments.candidate):
        if not Path(path).is_file():
            print(f"same_netlist: FAIL: {path}: no such netlist")
            return 1
    if Path(arguments.reference).read_bytes() == Path(arguments.candidate).read_bytes():
        print("same_netlist: the files are identical")
        print("same_netlist: PASS")
        return 0

    try:
        reference = netlist.read_verilog(arguments.reference)
        candidate = netlist.read_verilog(arguments.candidate)
    except netlist.ReadError as error:
        print(f"same_netlist: FAIL: {error}")
        return 1

    problems = []
    if sorted(reference) != sorted(candidate):
        problems.append(f"modules {sorted(reference)} against {sorted(candidate)}")
    moved = 0
    cells = 0
    for name in sorted(set(reference) & set(candidate)):
        first, second = describe(reference[name]), describe(candidate[name])
        for part in ("ports", "nets", "assigns"):
            if first[part] != second[part]:
                problems.append(f"module {name}: the {part} differ")
        if first["cells"] != second["cells"]:
            missing = list((first["cells"] - second["cells"]).elements())
            extra = list((second["cells"] - first["cells"]).elements())
            problems.append(f"module {name}: {len(missing)} cells only in the reference, {len(extra)} only in "
                            f"the candidate, first {(missing or extra)[0][:200]}")
        cells += sum(first["cells"].values())
        moved += sum(1 for instance, body in first["names"].items() if second["names"].get(instance) != body)

    if problems:
        for problem in problems:
            print(f"same_netlist: {problem}")
        print("same_netlist: FAIL")
        return 1
    print(f"same_netlist: {cells} cells, nets, ports and assignments match; {moved} instance names sit on "
          "other cells of the same type and connections")
    print("same_netlist: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
