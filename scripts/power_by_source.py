"""Power of the repair's buffers grouped by the port or register that feeds them (openroad -python).

Arguments: a routed database and one or more instance power reports written by OpenSTA's
report_power -instances for the same netlist (for example from the SAIF files of check-power).
"""

import re
import sys
from collections import defaultdict

import odb

REPAIR = re.compile(r"^(wire|load_slew|split|rebuffer|max_cap|hold|route_repair|port_buffer|fanout_tree_|store_buffer_)\d+$")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-\d.eE+]+)\s+(\S+)\s*$")

if len(sys.argv) < 3:
    sys.exit("usage: power_by_source.py DATABASE REPORT...")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def source(inst):
    """The port or the first cell outside the repair's buffers that drives a buffer chain."""
    for _ in range(100):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not inputs:
            return "unconnected"
        net = inputs[0].getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "port " + re.sub(r"\[\d+\]", "[*]", ",".join(bterm.getName() for bterm in net.getBTerms()))
        inst = drivers[0].getInst()
        if not REPAIR.match(inst.getName()):
            return re.sub(r"\\?\[\d+\\?\]", "[*]", inst.getName())
    return "chain over 100 buffers"


groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if REPAIR.match(name):
        groups[name] = (name.rstrip("0123456789").rstrip("_"), source(inst))

reports = []
for path in sys.argv[2:]:
    power = {}
    total = 0.0
    for line in open(path):
        match = ROW.match(line)
        if not match or not re.fullmatch(r"[-\d.eE+]+", match.group(1)):
            continue
        power[match.group(5)] = float(match.group(4))
        if not block.findInst(match.group(5)).getMaster().isBlock():
            total += float(match.group(4))
    if not power:
        sys.exit(f"power_by_source: no instance rows in {path}")
    reports.append((path, power, total))

sums = defaultdict(lambda: [0] + [0.0] * len(reports))
for name, key in groups.items():
    sums[key][0] += 1
    for index, (_, power, _) in enumerate(reports):
        sums[key][index + 1] += power.get(name, 0.0)

for path, _, total in reports:
    print(f"power_by_source: {path}: standard cells {total * 1e3:.3f} mW")
print("buffers  " + "  ".join(f"report {index + 1} (mW)" for index in range(len(reports))) + "  kind, source")
for key, values in sorted(sums.items(), key=lambda item: -item[1][-1])[:20]:
    print(f"{values[0]:7d}  " + "  ".join(f"{value * 1e3:14.3f}" for value in values[1:]) + f"  {key[0]}, {key[1]}")
