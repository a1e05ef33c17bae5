"""Drive the SRAM edge pins of each bank from a buffer at its channel's mouth (openroad -python)."""

import os
import sys

import odb
from openroad import Design, Tech

# A net such as a write data bit reaches din0 of every SRAM, in four channels. Left to
# repair_design, its buffers sit on the straight line between the channels, one per channel
# and across the macro between them, and the routed wire then goes round the macro (route-9's
# net2782, 3,076 um against 463 um). A buffer at the strip end of each channel keeps the trunk
# in the strip and each branch inside one channel.
BUFFER = "sky130_fd_sc_hd__buf_4"
MOUTH_GAP = 2.0
EDGE = 5.0

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/fanout_trees.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
site = block.getRows()[0].getSite()
core = block.getCoreArea()
master = db.findMaster(BUFFER)
if master is None:
    sys.exit(f"store_buffers: no master {BUFFER}")

# gaps of each column, bottom to top
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 8:
    sys.exit(f"store_buffers: {len(macros)} macros, want 8")
middle_x = (core.xMin() + core.xMax()) // 2
gaps = {}
for west in (True, False):
    column = sorted((inst.getBBox() for inst in macros if (inst.getBBox().xMax() < middle_x) == west), key=lambda box: box.yMin())
    edges = [core.yMin()] + [y for box in column for y in (box.yMin(), box.yMax())] + [core.yMax()]
    mouth = max(box.xMax() for box in column) + int(dbu * MOUTH_GAP) if west else min(box.xMin() for box in column) - int(dbu * MOUTH_GAP) - master.getWidth()
    gaps[west] = [(edges[index], edges[index + 1], mouth) for index in range(0, len(edges), 2)]


def gap_of(iterm):
    """The column and gap that an edge pin of a macro faces, or None for a pin on a side edge."""
    inst_box = iterm.getInst().getBBox()
    pin = iterm.getBBox()
    west = inst_box.xMax() < middle_x
    y = (pin.yMin() + pin.yMax()) // 2
    if y - inst_box.yMin() < dbu * EDGE:
        edge = inst_box.yMin()
    elif inst_box.yMax() - y < dbu * EDGE:
        edge = inst_box.yMax()
    else:
        return None
    for index, (bottom, top, _) in enumerate(gaps[west]):
        if edge in (bottom, top):
            return (west, index)
    return None


def snapped(x, y):
    x = core.xMin() + (min(max(x, core.xMin()), core.xMax() - master.getWidth()) - core.xMin()) // site.getWidth() * site.getWidth()
    y = core.yMin() + (min(max(y, core.yMin()), core.yMax() - master.getHeight()) - core.yMin()) // site.getHeight() * site.getHeight()
    return x, y


def clock_net(net):
    return net.getSigType() == "CLOCK" or any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


created = 0
buffered_nets = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or clock_net(net):
        continue
    groups = {}
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock():
            gap = gap_of(iterm)
            if gap is not None:
                groups.setdefault(gap, []).append(iterm)
    if len(groups) < 2:
        continue
    buffered_nets += 1
    for (west, index), pins in sorted(groups.items()):
        bottom, top, mouth = gaps[west][index]
        created += 1
        inst = odb.dbInst_create(block, master, f"store_buffer_{created}")
        branch = odb.dbNet_create(block, f"store_net_{created}")
        inst.setLocation(*snapped(mouth, (bottom + top) // 2 - master.getHeight() // 2))
        inst.setPlacementStatus("PLACED")
        inst.findITerm("X").connect(branch)
        for pin in pins:
            pin.disconnect()
            pin.connect(branch)
        inst.findITerm("A").connect(net)

print(f"store_buffers: {created} buffers on {buffered_nets} nets that reach SRAM edge pins in two or more gaps")
design.writeDb(f"{build}/store_buffers.odb")
