#!/usr/bin/env python3
"""The coefficient store in a gate-level netlist: eight 256x32 macros, 2,048 words, no other SRAM."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_COUNT = 8
STORE_WORDS = 2048


def model_depth(path):
    """Words of an OpenRAM Verilog model, from its ADDR_WIDTH parameter."""
    text = path.read_text()
    width = re.search(r"parameter\s+ADDR_WIDTH\s*=\s*(\d+)", text)
    depth = re.search(r"parameter\s+RAM_DEPTH\s*=\s*1\s*<<\s*ADDR_WIDTH", text)
    if not width or not depth:
        raise netlist.ReadError(f"{path}: no ADDR_WIDTH and RAM_DEPTH parameters")
    return 1 << int(width.group(1))


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/mme_engine/synth.v")
    parser.add_argument("--top", default=None)
    parser.add_argument("--cells", default=str(pdk / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--macros", default=str(pdk / "sky130_sram_macros"))
    arguments = parser.parse_args()

    try:
        print(f"store_check: netlist {arguments.netlist}")
        modules = netlist.read_verilog(arguments.netlist)
        top = netlist.top_module(modules, arguments.top)
        counts, names = netlist.leaf_counts(modules, top)
        print(f"store_check: top {top.name}, {sum(counts.values())} cell instances of {len(counts)} types")

        print(f"store_check: standard cells from {arguments.cells}")
        standard = netlist.read_liberty(arguments.cells)

        # every type that is not a kit cell must be a macro with a Liberty view
        macro_dir = Path(arguments.macros)
        macros = {}
        unknown = []
        for kind in sorted(counts):
            if kind in standard:
                continue
            views = sorted((macro_dir / "lib").glob(f"{kind}_TT_*.lib"))
            model = macro_dir / "verilog" / f"{kind}.v"
            if not views:
                unknown.append(kind)
                continue
            cell = netlist.read_liberty(views[0]).get(kind)
            if cell is None or cell.address_width is None:
                raise netlist.ReadError(f"{views[0]}: no memory group for {kind}")
            words = 1 << cell.address_width
            print(f"store_check: {kind}: {words} words of {cell.word_width} bits ({views[0].name})")
            if model.is_file():
                depth = model_depth(model)
                print(f"store_check: {kind}: {depth} words in its Verilog model")
                if depth != words:
                    raise netlist.ReadError(f"{kind}: Liberty and Verilog model disagree on the depth")
            macros[kind] = words
    except netlist.ReadError as error:
        print(f"store_check: FAIL: {error}")
        return 1

    failures = []
    for kind in unknown:
        failures.append(f"{counts[kind]} instances of {kind}, which is neither a kit cell nor a kit macro")
    for kind, words in macros.items():
        for name in names[kind]:
            print(f"store_check:   {kind} {name}")
        if kind != MACRO:
            failures.append(f"{counts[kind]} instances of {kind}; only {MACRO} may hold the store")

    count = counts.get(MACRO, 0)
    total = sum(counts[kind] * words for kind, words in macros.items())
    print(f"store_check: {count} instances of {MACRO} (expected {MACRO_COUNT})")
    print(f"store_check: {total} words in all macros (expected {STORE_WORDS})")
    if count != MACRO_COUNT:
        failures.append(f"{count} instances of {MACRO}, expected {MACRO_COUNT}")
    if total != STORE_WORDS:
        failures.append(f"the macros hold {total} words, expected {STORE_WORDS}")

    for failure in failures:
        print(f"store_check: FAIL: {failure}")
    if failures:
        return 1
    print("store_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
