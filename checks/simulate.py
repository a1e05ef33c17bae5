"""Kit simulation models and a tool runner for the checks."""

import json
import os
import re
import subprocess
from pathlib import Path


class ToolError(Exception):
    pass


def kit_root():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"


def cell_models():
    folder = kit_root() / "sky130_fd_sc_hd/verilog"
    models = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise ToolError(f"{model}: no such cell model")
    return models


def macro_model(work, name="sky130_sram_1kbyte_1rw1r_32x256_8"):
    """A run-time copy of the kit's SRAM model that both simulators can elaborate.

    The kit's model reads its memory array before declaring it, which Icarus 13 takes for a
    scope name, so the declaration is moved ahead of the first process. Its read and write
    messages are switched off, because the store is read every cycle of a step.
    """
    model = kit_root() / "sky130_sram_macros/verilog" / f"{name}.v"
    if not model.is_file():
        raise ToolError(f"{model}: no such macro model")
    lines = model.read_text().splitlines()
    declaration = [number for number, line in enumerate(lines) if re.match(r"\s*reg\s.*\bmem\s*\[", line)]
    first_process = next((number for number, line in enumerate(lines) if re.match(r"\s*always\b", line)), None)
    verbose = [number for number, line in enumerate(lines) if re.match(r"\s*parameter\s+VERBOSE\s*=", line)]
    if len(declaration) != 1 or first_process is None or len(verbose) != 1:
        raise ToolError(f"{model}: not the layout this copy expects (memory declaration, processes, VERBOSE)")
    moved = lines.pop(declaration[0])
    if declaration[0] > first_process:
        lines.insert(first_process, moved)
    else:
        lines.insert(declaration[0], moved)
    lines[verbose[0]] = re.sub(r"=\s*\d+", "= 0", lines[verbose[0]])
    copy = Path(work) / f"{name}.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(f"// Run-time copy of {model}, written by checks/simulate.py\n" + "\n".join(lines) + "\n")
    return copy


# The functional cell views have no specify blocks. Each flop takes a unit delay, so a
# testbench that reads outputs at the clock edge sees the value from before the edge.
CELL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def design_sources(root, design="design.json"):
    description = json.loads((Path(root) / design).read_text())
    files = [Path(root) / name for name in description["files"]]
    includes = [Path(root) / name for name in description.get("inc") or []]
    for path in files:
        if not path.is_file():
            raise ToolError(f"{path}: listed in {design} but missing")
    return description, files, includes


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in log; a non-zero exit or a time-out raises."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print("run: " + " ".join(str(part) for part in command))
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise ToolError(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            raise ToolError(f"{Path(str(command[0])).name} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.search(r"\berror\b|%Error", line, re.I)]
        shown = errors[:15] if errors else lines[-15:]
        raise ToolError(f"{Path(str(command[0])).name} exited with {result.returncode} (log {log}):\n  " + "\n  ".join(shown))
    return log.read_text(errors="replace")
