#!/usr/bin/env python3
"""The bench's runs at another lane count, with LANES changed in a copy of the package."""

import argparse
import json
import re
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))
import cell_models  # noqa: E402
import netlist  # noqa: E402
import simulate  # noqa: E402

PACKAGE = "rtl/mme_pkg.sv"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)\d+(\s*;)", re.M)


class CheckError(Exception):
    pass


def package_copy(lanes, work):
    text = Path(PACKAGE).read_text()
    if len(LANES_LINE.findall(text)) != 1:
        raise CheckError(f"{PACKAGE}: not exactly one 'parameter int LANES = N;' line")
    copy = work / "mme_pkg.sv"
    copy.write_text(LANES_LINE.sub(rf"\g<1>{lanes}\g<2>", text))
    return copy


def run_lanes(lanes, description, models, work, jobs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    package = package_copy(lanes, work)
    if PACKAGE not in description["files"]:
        raise CheckError(f"design.json does not list {PACKAGE}")
    rtl_files = [package if name == PACKAGE else Path(name).resolve() for name in description["files"]]
    bench_files = [Path(name).resolve() for name in description["bench"]["files"]]
    for path in bench_files + rtl_files:
        if not path.is_file():
            raise CheckError(f"{path}: no such file")

    # same build as sign-off's bench
    top = description["bench"]["top"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "--top-module", top, "-Mdir", str(work / "obj")]
    simulate.run(command + [str(path) for path in bench_files + rtl_files + models], work / "build.log", timeout)
    binary = work / "obj" / f"V{top}"

    period = description["clocks"][0]["period_ns"]
    failures = 0
    counted = 0
    for plusargs in description["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"{name.replace('=', '_').replace(',', '_')}.log"
        output = simulate.run([str(binary), *plusargs.split(), f"+period_ns={period}"], log, timeout)
        # Verilator's own summary lines begin with "- " and follow the bench's last line.
        lines = [line.strip() for line in output.strip().splitlines() if not line.startswith("- ")]
        passed = bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        figures = [line for line in lines if re.match(r"FIGURE (step_cycles|iteration_cycles|lanes) ", line)]
        shown = figures if passed else [line for line in lines if line.startswith("BENCH")][:4]
        for line in shown:
            print(f"lane_bench: lanes {lanes}: {name}: {line}")
        reported = [line for line in figures if line.startswith("FIGURE lanes ")]
        if passed and reported and reported != [f"FIGURE lanes {lanes}"]:
            print(f"lane_bench: lanes {lanes}: {name}: the bench ran with {reported[0].split()[-1]} lanes (log {log})")
            passed = False
        print(f"lane_bench: lanes {lanes}: {name} {'passes' if passed else 'FAILS'}")
        failures += not passed
        counted += bool(reported)
    # Only some runs print figures, and one of them must, or the lane count went unchecked.
    if counted == 0:
        print(f"lane_bench: lanes {lanes}: no run reported its lane count")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--work", default="build/checks/lane_bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    try:
        description = json.loads(Path("design.json").read_text())

        # models for the kit cells that the RTL instantiates
        cells = netlist.read_liberty(simulate.kit_root() / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
        if CLOCK_GATE not in cells:
            raise CheckError(f"{CLOCK_GATE} is not in the Liberty")
        models = [work / "cells.v", simulate.macro_model(work, MACRO)]
        cell_models.write_models({CLOCK_GATE: cells[CLOCK_GATE]}, models[0], needed={CLOCK_GATE})

        for lanes in arguments.lanes:
            failures += run_lanes(lanes, description, models, work / f"lanes{lanes}", arguments.jobs,
                                  arguments.timeout)
    except (CheckError, simulate.ToolError, netlist.ReadError) as error:
        print(f"lane_bench: FAIL: {error}")
        return 1
    print("lane_bench: PASS" if failures == 0 else f"lane_bench: FAIL ({failures} runs)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
