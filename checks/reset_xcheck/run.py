#!/usr/bin/env python3
"""Four-state reset simulation in Icarus Verilog, on a gate-level netlist or on the RTL."""

import argparse
import re
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent))
import simulate  # noqa: E402

SAMPLES = 50
SUMMARY = re.compile(r"^xcheck: (clk|pclk) side: (\d+) samples, (\d+) with an unknown control output, "
                     r"(\d+) with unknown (result_data|prdata) \((\S+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", default="build/mme_engine/synth.v")
    source.add_argument("--rtl", action="store_true", help="the sources that design.json lists")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    name = "rtl" if arguments.rtl else Path(arguments.netlist).stem
    work = Path(arguments.work or f"build/checks/reset_xcheck/{name}")
    work.mkdir(parents=True, exist_ok=True)
    bench = here / "reset_xcheck_tb.sv"

    try:
        models = simulate.cell_models() + [simulate.macro_model(work)]
        if arguments.rtl:
            _, sources, includes = simulate.design_sources(".")
            print(f"xcheck: RTL from design.json, {len(sources)} files")
        else:
            if not Path(arguments.netlist).is_file():
                raise simulate.ToolError(f"{arguments.netlist}: no such netlist")
            sources, includes = [Path(arguments.netlist)], []
            print(f"xcheck: netlist {arguments.netlist}")
        command = ["iverilog", "-g2012", *simulate.CELL_DEFINES, "-s", "reset_xcheck_tb", "-o", work / "sim.vvp"]
        command += [f"-I{folder}" for folder in includes]
        command += [bench, *sources, *models]
        try:
            simulate.run(command, work / "compile.log", arguments.timeout)
        except simulate.ToolError as error:
            if arguments.rtl:
                print("xcheck: Icarus Verilog cannot read the RTL, so only the netlist run checks the resets")
            raise error
        output = simulate.run(["vvp", "-n", work / "sim.vvp"], work / "sim.log", arguments.timeout)
    except (simulate.ToolError, OSError, KeyError, ValueError) as error:
        print(f"xcheck: FAIL: {error}")
        return 1

    # judge
    failures = []
    summaries = {}
    for line in output.splitlines():
        if line.startswith("xcheck:"):
            print(line)
        match = SUMMARY.match(line)
        if match:
            summaries[match.group(1)] = match
    if "watchdog expired" in output:
        failures.append("the simulation hit its watchdog")
    for side in ("clk", "pclk"):
        summary = summaries.get(side)
        if summary is None:
            failures.append(f"no {side} summary in {work / 'sim.log'}")
            continue
        samples, unknown = int(summary.group(2)), int(summary.group(3))
        if samples != SAMPLES:
            failures.append(f"{side} side sampled {samples} edges, expected {SAMPLES}")
        if unknown:
            failures.append(f"{side} side: a control output was unknown at {unknown} of {samples} edges")
        if int(summary.group(4)):
            print(f"xcheck: note: {summary.group(5)} was unknown at {summary.group(4)} edges (data, not judged)")

    for failure in failures:
        print(f"xcheck: FAIL: {failure}")
    if failures:
        return 1
    print(f"xcheck: PASS ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
