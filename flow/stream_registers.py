"""Put each register that an input port feeds alone beside that port (openroad -python)."""

import os
import sys

from openroad import Design, Tech

# The stream inputs enter on the west edge, in front of the SRAM channels, and their capture
# registers load only when a word is taken. Placed in the strip, each bit crossed the west column
# through a long-wire buffer that toggled with every change at the port, taken or not (route-9:
# 0.767 mW of the 2.987 mW halted). Beside the pin, the long wire follows the register instead.
CLEARANCE = 5.0

build = os.environ["BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/store_buffers.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = block.getRows()[0].getSite()
core = block.getCoreArea()
die = block.getDieArea()


def register_input(iterm):
    """True for the data pin of a flop."""
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getName() == "D" and any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


moved = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getIoType() != "INPUT" or net.getSigType() == "CLOCK":
        continue
    pin = bterm.getBBox()
    if pin.xMin() > die.xMin():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads or not all(register_input(iterm) for iterm in loads):
        continue
    y = (pin.yMin() + pin.yMax()) // 2
    for iterm in loads:
        inst = iterm.getInst()
        master = inst.getMaster()
        x = core.xMin() + int(dbu * CLEARANCE) // site.getWidth() * site.getWidth()
        row_y = core.yMin() + (min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight()) - core.yMin()) // site.getHeight() * site.getHeight()
        inst.setLocation(x, row_y)
        inst.setPlacementStatus("PLACED")
        moved += 1

if moved == 0:
    sys.exit("stream_registers: no register fed by a west-edge input port alone")
print(f"stream_registers: {moved} registers moved beside their west-edge input pins")
design.writeDb(f"{build}/stream_registers.odb")
