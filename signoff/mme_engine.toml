include = "signoff/mme_engine.limits.toml"
design = "design.json"
patience = 6

# build folders; a run judges another with -D build=PATH -D kit=PATH
[vars]
build = "build/mme_engine"
kit = "build/kit"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The static drop is fed at the grid's block pins, the met5 stripe ends on the west and east die edges
# that flow/pdn.tcl draws, so the feed points follow the outline of the layout that is judged.
[power]
mode = "func"

# The SRAM view limits these inputs to 0.04 ns, the edge of its own tables, which no kit cell can drive.
[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM's address and mask pins are characterised only up to 0.04 ns, so they are held to the SDC's design-wide 0.75 ns limit, as the flow's run-time copy of the view is"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register and leaf clock gate for its scan twin before placement and stitches the chains after it"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser, u_reset_sync_core on clk and u_reset_sync_apb on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronisers, so that the tester drives the flops' resets directly from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_bus_bridge.request", "u_bus_bridge.acknowledge", "u_reset_sync_core.second_stage"]
reason = "the APB bridge's four-phase request and acknowledge, and the core reset state seen on pclk. The acknowledge holds until the request has fallen. The request holds until the acknowledge is seen, or falls unanswered only when the APB side's copy shows the core in reset, within three pclk edges of the core reset's assertion. The core reset lasts at least four pclk cycles (specification, Resets), so the core side's request synchroniser is still in reset as the request falls and never takes it. The APB side starts no access before the copy holds a sample taken after its own reset released"

[[crossing]]
scheme = "qualified"
from = ["u_bus_bridge.held_write", "u_bus_bridge.held_address", "u_bus_bridge.held_write_data", "u_bus_bridge.response_read_data", "u_bus_bridge.response_error"]
reason = "held fields, loaded at the edge that raises the request or the acknowledge and unchanged until it is answered; the far side reads them only after the synchronised handshake shows them"

# netlist structure

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB slave starts an access on psel in its setup phase; an APB3 master always follows it with the access phase, and pready is registered, so it cannot rise before penable"
