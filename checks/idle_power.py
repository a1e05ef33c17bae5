#!/usr/bin/env python3
"""Standard-cell power while halted against full load, from the bench's workload and halted runs."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))
import cell_models  # noqa: E402
import netlist  # noqa: E402
import simulate  # noqa: E402

LIMIT = 0.15
SAIF_COUNTS = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                       r"([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
SCOPE = ("power_window", "bench", "dut")


class CheckError(Exception):
    pass


def figures(text):
    return {match.group(1): int(match.group(2)) for match in re.finditer(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)}


def verilator(sources, top, folder, log, timeout, jobs, trace=False, config=None):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "--top-module", top, "-Mdir", folder]
    if trace:
        command += ["--trace-saif", "--trace-underscore"]
    if config:
        command.append(config)
    simulate.run(command + list(sources), log, timeout)
    return Path(folder) / f"V{top}"


def bench_run(binary, arguments, log, timeout):
    output = simulate.run([binary, *arguments], log, timeout)
    errors = [line for line in output.splitlines() if line.startswith(("BENCH ERROR", "BENCH FAIL", "%Error"))]
    return output, errors


def window_activity(before, after, window_ps, target):
    """Activity between two dumps of one run, by subtracting the earlier totals from the later."""
    early = before.read_text().splitlines()
    late = after.read_text().splitlines()
    if len(early) != len(late):
        raise CheckError(f"{before.name} and {after.name} differ in structure")
    lines = []
    for first, second in zip(early, late):
        counts_first = SAIF_COUNTS.findall(first)
        counts_second = SAIF_COUNTS.findall(second)
        if re.match(r"\s*\(DURATION \d+\)", second):
            lines.append(re.sub(r"\d+", str(window_ps), second))
            continue
        if not counts_second:
            if first != second:
                raise CheckError(f"{before.name} and {after.name} differ at {second.strip()!r}")
            lines.append(second)
            continue
        name_first, name_second = first.split("(T")[0], second.split("(T")[0]
        if name_first != name_second or [key for key, _ in counts_first] != [key for key, _ in counts_second]:
            raise CheckError(f"{before.name} and {after.name} differ at {second.strip()!r}")
        values = {key: int(late_value) - int(early_value)
                  for (key, early_value), (_, late_value) in zip(counts_first, counts_second)}
        if min(values.values()) < 0 or values["T0"] + values["T1"] + values["TZ"] + values["TX"] != window_ps:
            raise CheckError(f"inconsistent activity for {name_second.strip()} {values}")
        lines.append(name_second + " ".join(f"({key} {value})" for key, value in values.items()) + ")")
    target.write_text("\n".join(lines) + "\n")


def net_activity(path, scope):
    """Counts of the nets directly in one instance of a SAIF file."""
    nets, stack, depth = {}, [], 0
    for line in path.read_text().splitlines():
        opened = re.match(r"\s*\(INSTANCE (\S+)", line)
        if opened:
            stack.append((opened.group(1), depth))
        counts = SAIF_COUNTS.findall(line)
        if counts and [name for name, _ in stack] == scope:
            name = line.strip()[1:].split(" (T")[0]
            nets[name] = {key: int(value) for key, value in counts}
        depth += line.count("(") - line.count(")")
        while stack and stack[-1][1] >= depth:
            stack.pop()
    return nets


def simulator_name(bit, ranges):
    """The name under which Verilator's SAIF lists one bit of a netlist net."""
    name, index = bit
    if ranges.get(name) is None:
        return name
    return f"{name}\\[{index}\\]"


def pin_activity(top, cells, nets, window_ps, scope, target):
    """Per-pin SAIF of the standard cells, since OpenSTA reads activity by instance pin."""
    constants = {"0": {"T0": window_ps, "T1": 0}, "1": {"T0": 0, "T1": window_ps}}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {window_ps})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    written, missing = 0, []
    for instance in top.instances:
        if instance.kind not in cells:
            continue
        entries = []
        for pin, bits in instance.connections.items():
            if len(bits) != 1:
                continue
            bit = bits[0]
            if isinstance(bit, str):
                if bit not in constants:
                    continue
                counts = dict(constants[bit], TZ=0, TX=0, TB=0, TC=0)
            else:
                counts = nets.get(simulator_name(bit, top.ranges))
                if counts is None:
                    missing.append(f"{instance.name}/{pin}")
                    continue
            entries.append(f" ({pin} " + " ".join(f"({key} {counts[key]})" for key in ("T0", "T1", "TZ", "TX", "TB", "TC")) + ")")
        if entries:
            lines.append(f"(INSTANCE {instance.name}")
            lines.append("(NET" + "".join(entries) + "))")
            written += len(entries)
    lines += [")"] * len(scope)
    lines.append(")")
    target.write_text("\n".join(lines) + "\n")
    return written, missing


def power(netlist_path, top, spef, activity, scope, libraries, sdc, work, name, timeout):
    script = [f"read_liberty {library}" for library in libraries]
    script += [f"read_verilog {netlist_path}", f"link_design {top}", f"read_sdc {sdc}"]
    if spef:
        script += ["set_propagated_clock [all_clocks]", f"read_spef {spef}"]
    script += [f"read_saif -scope {scope} {activity}", "report_activity_annotation",
               "report_power -digits 6",
               f"report_power -instances [get_cells *] -digits 6 > {work / f'power_{name}_instances.rpt'}", "exit"]
    tcl = work / f"power_{name}.tcl"
    tcl.write_text("\n".join(script) + "\n")
    log = work / f"power_{name}.log"
    output = simulate.run(["sta", "-no_init", "-no_splash", "-exit", tcl], log, timeout)
    rows = {}
    for line in output.splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in STANDARD_GROUPS + ("Macro", "Total") if group not in rows]
    if missing:
        raise CheckError(f"report_power gave no {', '.join(missing)} row (log {log})")
    annotated = re.search(r"^Annotated (\d+) pin activities", output, re.M)
    if annotated is None:
        raise CheckError(f"no activity annotation summary in {log}")
    return rows, int(annotated.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/mme_engine/final.v")
    parser.add_argument("--spef", default=None, help="extracted parasitics of the netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    netlist_path = Path(arguments.netlist).resolve()
    work = Path(arguments.work or f"build/checks/idle_power/{netlist_path.stem}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = simulate.kit_root()

    try:
        # design, bench and corner
        description = json.loads(Path("design.json").read_text())
        limits = tomllib.loads(Path("signoff/mme_engine.limits.toml").read_text())
        corner = limits["power"]["corner"]
        period = description["clocks"][0]["period_ns"]
        bench_files = [Path(name).resolve() for name in description["bench"]["files"]]
        rtl_files = [Path(name).resolve() for name in description["files"]]
        cell_library = kit / f"sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
        macro = "sky130_sram_1kbyte_1rw1r_32x256_8"
        macro_library = kit / f"sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib"
        for path in [netlist_path, cell_library, macro_library] + bench_files + rtl_files:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")
        spef = Path(arguments.spef).resolve() if arguments.spef else None
        if spef and not spef.is_file():
            raise CheckError(f"{spef}: no such file")
        print(f"idle_power: netlist {netlist_path}")
        print(f"idle_power: parasitics {spef or 'none, so wires add no load'}")
        print(f"idle_power: corner {corner}, clk {period} ns")

        # cell models
        modules = netlist.read_verilog(netlist_path)
        top = netlist.top_module(modules, description["top"])
        counts, _ = netlist.leaf_counts(modules, top)
        cells = netlist.read_liberty(cell_library)
        physical = [kind for kind in counts if kind not in cells and kind != macro]
        for kind in physical:
            if any(instance.connections for instance in top.instances if instance.kind == kind):
                raise CheckError(f"{kind} has connections but no Liberty view")
        models = work / "cells.v"
        written, skipped = cell_models.write_models(cells, models, needed=set(counts))
        with open(models, "a") as extra:
            for kind in physical:
                extra.write(f"module {kind} ();\nendmodule\n")
        print(f"idle_power: {written} cell models from {cell_library.name}, {len(skipped)} three-state cells left out")
        sram = simulate.macro_model(work, macro)

        # windows from the RTL
        rtl_binary = verilator(bench_files + rtl_files + [models, sram], description["bench"]["top"], work / "rtl_obj",
                               work / "rtl_build.log", arguments.timeout, arguments.jobs)
        windows = {}
        for test, start, end in (("workload", "workload_start_ns", "workload_end_ns"),
                                 ("halted", "idle_start_ns", "idle_end_ns")):
            output, errors = bench_run(rtl_binary, [f"+test={test}", f"+period_ns={period}"],
                                       work / f"rtl_{test}.log", arguments.timeout)
            found = figures(output)
            if errors or "BENCH PASS" not in output:
                raise CheckError(f"the RTL bench did not pass +test={test} (log {work / f'rtl_{test}.log'})")
            if start not in found or end not in found or found[end] <= found[start]:
                raise CheckError(f"+test={test} printed no window {start} to {end}")
            windows[test] = (found[start], found[end], start)
            print(f"idle_power: RTL +test={test}: window {found[start]} ns to {found[end]} ns")

        # gate-level bench with activity
        # Only the design's own nets are traced. A file-wide tracing_off on the bench would also drop
        # everything below it, so the bench and its wrapper are cut out by scope, one level deep.
        config = work / "trace.vlt"
        config.write_text("`verilator_config\n"
                          + "".join(f'tracing_off -file "{path}"\n' for path in (models, sram))
                          + 'tracing_off -scope "power_window" -levels 1\n'
                          + 'tracing_off -scope "power_window.bench" -levels 1\n')
        # The bench reads the lane count from the RTL package, so the package files go in too.
        packages = [path for path in rtl_files if re.search(r"^\s*package\s+\w+", Path(path).read_text(), re.M)]
        gate_binary = verilator(packages + bench_files + [here / "power_window.sv", netlist_path, models, sram],
                                "power_window",
                                work / "gate_obj", work / "gate_build.log", arguments.timeout, arguments.jobs,
                                trace=True, config=config)
        activities = {}
        for test, (start, end, start_figure) in windows.items():
            dumps = []
            for time in (start, end):
                dump = work / f"{test}_{time}.saif"
                log = work / f"gate_{test}_{time}.log"
                output, errors = bench_run(gate_binary, [f"+test={test}", f"+period_ns={period}",
                                                         f"+activity_to_ns={time}", f"+activity_file={dump}"],
                                           log, arguments.timeout)
                if errors:
                    raise CheckError(f"the bench failed on the netlist in +test={test}: {errors[0]} (log {log})")
                if f"power_window: activity to {time:.1f} ns" not in output or not dump.is_file():
                    raise CheckError(f"+test={test} ended before {time} ns (log {log})")
                if time == end and figures(output).get(start_figure) != start:
                    raise CheckError(f"+test={test} on the netlist printed {start_figure} "
                                     f"{figures(output).get(start_figure)}, the RTL {start}")
                dumps.append(dump)
            window = work / f"{test}_window.saif"
            window_ps = (end - start) * 1000
            window_activity(dumps[0], dumps[1], window_ps, window)
            nets = net_activity(window, list(SCOPE))
            activity = work / f"{test}_pins.saif"
            written, missing = pin_activity(top, cells, nets, window_ps, SCOPE, activity)
            if missing:
                raise CheckError(f"{len(missing)} cell pins have no traced net, such as {missing[0]}")
            activities[test] = (activity, written)
            print(f"idle_power: netlist +test={test}: bench clean to {end} ns, {len(nets)} nets, "
                  f"{written} cell pins in {activity.name}")

        # power
        results = {}
        for test, (activity, written) in activities.items():
            rows, annotated = power(netlist_path, top.name, spef, activity, "/".join(SCOPE),
                                    [cell_library, macro_library], Path("constraints/func.sdc").resolve(),
                                    work, test, arguments.timeout)
            if annotated < written:
                raise CheckError(f"OpenSTA took {annotated} of {written} pin activities in {test}")
            standard = sum(rows[group][3] for group in STANDARD_GROUPS)
            results[test] = standard
            print(f"idle_power: {test}: standard cells {standard * 1e3:.3f} mW "
                  f"(sequential {rows['Sequential'][3] * 1e3:.3f}, combinational {rows['Combinational'][3] * 1e3:.3f}, "
                  f"clock {rows['Clock'][3] * 1e3:.3f}), macros {rows['Macro'][3] * 1e3:.3f} mW not counted, "
                  f"{annotated} pins annotated")
    except (CheckError, simulate.ToolError, netlist.ReadError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"idle_power: FAIL: {error}")
        return 1

    if results["workload"] <= 0:
        print("idle_power: FAIL: no full-load power")
        return 1
    ratio = results["halted"] / results["workload"]
    print(f"idle_power: idle {results['halted'] * 1e3:.3f} mW / full load {results['workload'] * 1e3:.3f} mW "
          f"= {ratio * 100:.1f}% (limit {arguments.limit * 100:.1f}%)")
    if ratio > arguments.limit:
        print("idle_power: FAIL: idle power above the limit")
        return 1
    print("idle_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
