"""Write the manifest of the hand-off folder: each view, its corner or mode, what it was made from, the run and the commit."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

RC_OF_CORNER = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}


def command_output(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def views(corners, modes, sdc):
    rows = [
        ("mme_engine.gds", "all corners", "layout with fill and decap, SRAM and cell layouts included",
         "copy of final.gds (flow/gds.py)"),
        ("mme_engine.lef", "all corners", "abstract: outline, pins, supply pins, obstructions on every occupied layer",
         "write_abstract_lef -bloat_occupied_layers on final.odb"),
        ("mme_engine_pins.csv", "all corners", "every pin shape with its side, layer and offset",
         "final.odb (flow/handoff_abstract.tcl)"),
        ("mme_engine.v", "all corners", "netlist with supply pins, taps, decap and antenna diodes; fill cells left out",
         "write_verilog -include_pwr_gnd on final.odb"),
    ]
    for corner in corners:
        rc = RC_OF_CORNER[corner]
        rows.append((f"mme_engine_{corner}.lib", f"{corner}, {rc} RC, func mode",
                     "timing model: setup and hold at inputs, clock-to-output at outputs, clock tree paths",
                     f"write_timing_model on final.odb with sky130_fd_sc_hd__{corner}.lib alone, the SRAM's typical view, "
                     f"mme_engine_{rc}.spef and {sdc} without set_driving_cell"))
    for corner in corners:
        rc = RC_OF_CORNER[corner]
        rows.append((f"mme_engine_{rc}.spef", f"{rc} RC, for {corner}", "parasitics of every signal net",
                     f"extract_parasitics on final.odb with the PDK's rules.openrcx.sky130A.{rc}.calibre"))
    for mode in modes:
        rows.append((f"mme_engine_{mode}.sdc", f"{mode} mode", "the block's own constraints",
                     f"copy of constraints/{mode}.sdc"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--run", required=True, help="the run that built final.odb, as the release names it")
    parser.add_argument("--corners", required=True, nargs="+", choices=sorted(RC_OF_CORNER))
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--sdc", required=True, help="the SDC that the timing models were written from")
    arguments = parser.parse_args()

    folder = Path(arguments.handoff)
    commit = command_output(["git", "rev-parse", "HEAD"])
    changed = command_output(["git", "status", "--porcelain", "--untracked-files=no"])
    tool = command_output(["openroad", "-version"])

    rows = views(arguments.corners, arguments.modes, arguments.sdc)
    missing = [name for name, _, _, _ in rows if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        sys.exit(f"handoff_manifest: missing or empty in {folder}: {', '.join(missing)}")
    listed = {name for name, _, _, _ in rows} | {"README.txt"}
    unlisted = sorted(path.name for path in folder.iterdir() if path.name not in listed)
    if unlisted:
        sys.exit(f"handoff_manifest: {folder} holds files that no row lists: {', '.join(unlisted)}")

    lines = [
        "Written by flow/handoff_manifest.py.",
        "",
        "mme_engine hand-off views",
        "",
        f"Release: {arguments.release}",
        f"Run: {arguments.run}",
        f"Built by make handoff from commit {commit}" + (", with local changes to tracked files." if changed else "."),
        f"OpenROAD {tool}.",
        "The block is not signed off; the open items are listed in signoff/pending of that commit.",
        "The SRAM has only a typical timing view, so every arc through a macro pin is an estimate at ss and ff.",
        "The SDCs source /opt/signoff/sdc.tcl and set port budgets against register clock pins inside the block.",
        "",
    ]
    width = max(len(name) for name, _, _, _ in rows)
    for name, scope, contents, source in rows:
        path = folder / name
        lines.append(f"{name:<{width}}  {scope}")
        lines.append(f"{'':<{width}}  {contents}")
        lines.append(f"{'':<{width}}  from {source}")
        lines.append(f"{'':<{width}}  {path.stat().st_size} bytes, sha256 {sha256(path)}")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} views listed in {folder / 'README.txt'}, run {arguments.run}, commit {commit[:12]}")


if __name__ == "__main__":
    main()
