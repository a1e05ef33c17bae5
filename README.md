# mme_engine

`mme_engine` is the machine model of a drive hardware-in-the-loop emulator. Once every microsecond it
takes the three phase voltages and the rotor angle that the drive under test produces, integrates the
d- and q-axis flux of a permanent-magnet motor, solves for the currents that give that flux by a
Newton iteration on harmonic flux maps held in SRAM, and returns the three phase currents and the
torque. It is one flat block on sky130hd at 80 MHz, with eight 256x32 SRAM macros in two columns and
the logic in the strip between them.

**The block is not signed off.** Release 1.0 is delivered with three sign-off items and four own
checks open. Its run of record is signoff-6, one `make signoff` from a clean checkout of 3363d22's
tree at 8 threads, whose verdict reads "SIGNOFF OPEN mme_engine (not signed off): 26 passed; open:
slack, clocks, electrical". Setup misses by 0.942 ns at ss on 171 of 8,089 endpoints, 574 pins
are over the slew limit and 12 over capacitance, and port register skew and clock-pin slew are
over their bars. Routing, antennas, DRC and LVS pass, and hold is met in every mode and corner. Of
the own checks, store words, four-state reset, clock gating, scan shift and the floorplan pass,
and skew (1.362 ns at ss), clock-pin slew at tt in the clock-port check (346 ps, 107 pins over 150 ps), idle power (19.1%) and the detour check (142 nets) fail.
Every open item is a row of `signoff/pending` with its figure and cause, and the runs are in `runs/`.

![routed layout of run signoff-6, the whole make signoff of release 1.0: two columns of four SRAM macros, logic in the centre strip](runs/signoff-6.png)

## After release 1.0

The latest whole run is signoff-10 (clean clone of 868fe50, `make signoff` at 8 threads, 4 h 31 min
to the GDS), made after the repair of the APB bridge (45ac0bf). Its verdict reads
"SIGNOFF FAIL mme_engine (not signed off): 25 passed; failed: antenna; open: slack, clocks,
electrical". The antenna item (2 nets) was not on that run's pending list and is listed now, with
the layout unchanged. The flow repeats through the final database: run rep-3, a clean clone of
3686817 run beside it, wrote the same synthesis, placement, tree-stage, routing, ECO, rerouting and
final files byte for byte. Figures against the earlier runs:

| item | signoff-10 (868fe50) | signoff-9 (5ce47ed) | cts-8 (f0a6d46) | signoff-6 (release 1.0) |
|---|---|---|---|---|
| setup at ss | -1.159 ns on 127 of 8,092 endpoints, TNS -50.69 ns | -1.423 ns on 107 of 8,089, TNS -36.38 ns | -1.266 ns on 155, TNS -42.87 ns | -0.942 ns on 171, TNS -53.19 ns |
| hold | met, worst +0.097 ns at ff | met, +0.125 ns at ff | met, +0.094 ns at ff | met, +0.112 ns |
| slew and capacitance at ss | 662 and 14 pins | 958 and 8 pins | 748 and 8 | 574 and 12 |
| port register skew, clock-pin slew | 0.699 ns on 11 of 188; 177.58 ps at tt on 6 pins | 0.565 ns on 1 of 188; passes | 0.577 ns on 4 of 188; passes | 0.591 ns on 18; 336 ps on 101 |
| global route overflows | 109 / 538 / 2,269 | 101 / 489 / 986 | 101 / 471 / 780 | 684 / 735 / 1,379 |
| detailed routing violations | 764 | 185 | 29 | 351 |
| antenna nets at sign-off | 2 | 0 | 0 | 0 |
| core skew at ss / ff (own check) | 1.263 / 0.474 ns | 1.119 / 0.480 ns | 1.304 / 0.528 ns | 1.362 / 0.505 ns |
| idle power, detours (own checks) | 19.6%; 124 nets | 19.5%; 166 nets | 19.3%; 185 nets | 19.1%; 142 nets |

Signoff-10's netlist differs from signoff-9's by the two flip-flops and the reset value of the
bridge repair, yet its third global route overflowed 2,269 times against 986, and its worst setup
paths moved from the basis to the Newton unit: the routed result stays sensitive to small changes
of the netlist.

The ECO's new step (5ce47ed) gives a faster cell to each hold buffer on the worst path to a failing
setup endpoint where hold keeps its margin: on cts-8's routing it took sign-off's setup from -1.266
to -1.004 ns (run eco-13), but on signoff-9's routing it found no such buffer, since 77 of the 109
failing endpoints there are paths of the basis (`u_basis.chain_c` and `chain_s` to `u_basis.terms`)
whose cells spread about 300 um north of their registers and back. The flows of cts-8 and
signoff-9 differ up to the ECO only in the mirroring order, yet their sign-off setup differs by
0.16 ns and their worst paths lie in different units: the routed result is sensitive to small changes of the
placement, now repeatably so.

What changed since the release, each measured in `runs/`:

- 7daebc4: the synthesis writes Yosys's netlist again in a canonical order and checks it cell for
  cell against Yosys's (`flow/canonical_netlist.py`). Six Yosys netlists of the same RTL and
  synthesis script from six builds in six folders (run syn-1) give one text, and the builds of
  signoff-7, cts-6, signoff-8 and a trial folder gave one placement (-1.655 ns, TNS -190.911 ns
  at ss; signoff-8's stitched placement is the same file as signoff-7's).
- 3086152, fec67b0 and ee77f44: the ECO's setup repair by sizing and pin swaps went into the
  default flow, got an undo for repairs of more than 200 cells, and left the default flow again.
  In signoff-7 the repair changed about 400 cells, and their rerouted nets took the worst endpoint
  from -0.629 to -1.231 ns; on signoff-6's layout 1,190 changes took it from -0.994 to -1.694 ns
  (run eco-10); a second round of 186 changes on signoff-7's routing took it from -1.219 to
  -1.416 ns (run eco-12). The undo restores the timing exactly (run eco-11). The ECO now repairs
  hold only unless `ECO_STEPS="setup hold"` is given.
- ddefedd: the tree stage copies the buffer of each slow sparse clock net for its far groups of
  loads. At the first global route the clock-pin slew at tt on the route's parasitics fell from
  0.948 ns on 182 pins (signoff-7) to 0.190 ns on 9 (run cts-7). A new buffer level in place of
  the copies overflowed 1,262 times (run cts-6).
- f0a6d46: the tree stage moves each leaf clock buffer that sits more than 50 um from its loads to
  them (38 buffers), since leaf nets are routed on the signal layers and detoured there. Sign-off's
  clock-pin slew at tt now passes (cts-8; 26 pins over 150 ps in signoff-8), the third global route
  overflowed 780 times against 1,281, and detailed routing left 29 violations against 263; port
  register skew now misses on 4 port registers.

- 583b5a7: cells are mirrored by an own stage in the block's instance order (flow/mirror.tcl) in
  place of the tool's step, whose order followed object addresses; the tree stage, the global
  routes and detailed routing now give the same files in every run of one commit (run rep-2).
- 5ce47ed: the ECO makes hold buffers on failing setup paths faster where hold keeps its margin:
  on cts-8's routing sign-off went from -1.266 to -1.004 ns (run eco-13); on signoff-9's routing
  the failing paths carried none, and on signoff-10's one.
- 45ac0bf: the APB bridge no longer starts or refuses an access on the reset value of its copy of
  the core reset. Before it, with `presetn` released 1.25 to 3.25 `pclk` cycles before `rst_n`, a
  write answered with `pslverr` could still take effect and the next read returned its response;
  the bench's staggered_release run (2115f6e) fails 40 of its 168 cases on the old bridge and none
  on the new one.
- 3686817: sign-off's static drop is fed at the grid's block pins, the met5 stripe ends on the die
  edges, so the feed points follow the outline; the listed points had the east edge of the
  narrower die.

Found and not yet fixed (runs cts-8 to cts-11 and signoff-9):

- The copy step of the tree stage takes every `clkbuf` cell, and the placement's repair uses
  `clkbuf` cells on data nets: 156 of its 410 copies are copies of data buffers, and their nets
  are marked as clock nets, so the global router keeps them on met3 and met4. Leaving them out
  cost about 1.7 ns of setup at the tree stage (run cts-9), and giving their nets the signal type
  of the net that they split ended the third global route with 1,482 overflows against 986 and
  twice the TNS (run cts-11), so the behaviour stays until a replacement repair is measured.
- A copy fed by a clock gate hangs its wire on the gate's output: the datapath root gate drives a
  copy 310 um away and gave 1.178 ns of output slew at the first global route, making the
  datapath domain about 0.8 ns later than the rest there. A buffer at the gate took the first
  route's skew from 1.560 to 0.884 ns, but the repair rounds took both layouts to the same skew by
  the third route (run cts-9). Run again on the repeatable flow, the buffer took the first route's
  hold misses away but left the tree stage's repair at -1.925 ns against -0.732 ns (run cts-10).
- Half of the third global route's overflow sits on gcells of no capacity over the macro columns,
  on nets of repair buffers placed in the channels above and below a macro (run cts-8's record).
- The basis's chain-to-terms paths, the worst of signoff-9 (77 of 109 failing endpoints on the
  ECO's extraction), run from their registers to cells of the basis product about 300 um to the
  north and back, two hops of about 1.5 and 1.1 ns at ss (run signoff-9's record).

## Release 1.0

Delivered from run signoff-6 (tree of 3363d22, `make signoff` at 8 threads, 3 h 23 min to the GDS
and SIGNOFF OPEN half an hour later): the GDS, the abstract LEF, the pin table, the netlist with
supply pins, Liberty models at ss, tt and ff, SPEF at max, nom and min, and the func, shift and
capture SDCs, all built by `make handoff HANDOFF_RUN="signoff-6 (3363d22)"` from that run's build,
whose checks pass at every corner. The integration notes describe the views. Release 1.0's
netlist and layout carry the APB bridge fault repaired in 45ac0bf: when `presetn` is released
before `rst_n`, an access that starts around `rst_n`'s release can end with `pslverr` yet take
effect, and the next read can return that access's response. Releasing `rst_n` first, or no
access until both resets have been released for a few `pclk` cycles, avoids it. Open at release:

| item | figure (run signoff-6) |
|---|---|
| setup at ss | -0.942 ns on 171 of 8,089 endpoints, TNS -53.19 ns |
| slew and capacitance | 574 pins over 0.75 ns at ss, 12 over capacitance |
| port register skew, clock-pin slew | 0.591 ns on 18 of 187 port registers, 336 ps at tt on 101 pins |
| core skew (own check) | 1.362 ns at ss, 0.505 ns at ff, against 0.6 ns |
| idle power (own check) | 19.1%: 3.108 mW halted against 16.262 mW in the sustained workload, standard cells, routed netlist with its SPEF at ss |
| detours (own check) | 142 nets routed over twice their half-perimeter and 500 um beyond it |

The flow of this release ends with three stages on the routed database: a hold ECO, a rerouting
stage that gives each net left with router violations new guides that keep out of the SRAMs, and
up to three rounds of antenna diodes on the routed wires. In signoff-6 the rerouting took 394
router violations on 12 nets to none, and two antenna rounds took 44 antenna nets to none.

Signoff-6's placement read 0.9 ns worse than signoff-5's, although the RTL, the flow up to routing
and the thread count were the same. The two netlists differ only in 22 instance names (checks/same_netlist.py), since
Yosys's netlist changes from run to run, and the placement differs with them. The next step for setup is the ECO's setup repair by
sizing, which on signoff-5's layout reads -0.073 ns on 2 endpoints at sign-off (run eco-7) and
-0.003 ns routed with a 0.15 ns margin (run eco-9), but is not in the release's flow.

RTL freeze stands at 1e5a7c0. Placement of the frozen RTL reads about -2 ns of setup at ss with
ideal clocks (runs place-5 and place-7), all of it logic depth in the Newton back end, and the repair
rounds recover most of it at the cost of long-wire buffers whose routed wires cause the slew misses,
detours and shorts. A new cycle schedule has been drawn and reviewed (review findings R11 to R20,
kept in the history with run place-5), and its first subset built (run place-6), but that subset read
-2.548 ns at placement and its mutant score fell to 24 of 30, so it is not on the main line.

## Targets against measured results

Figures name the run or commit that produced them: run signoff-10 (868fe50) is the latest clean whole
`make signoff` and runs the head's RTL and flow; signoff-9 (5ce47ed), cts-8 (f0a6d46) and eco-13 are
earlier layouts of the bridge before its repair (release 1.0's figures are in its section above). "Open"
means the target is not yet met or not yet measured; every open sign-off item is listed in
`signoff/pending`.

| target (the specification's limit) | measured | source | status |
|---|---|---|---|
| core clock 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps setup uncertainty | routed, sign-off reads -1.159 ns (TNS -50.69 ns, 127 of 8,092 endpoints, worst in the Newton unit); signoff-9 read -1.423 ns, and on cts-8's routing the head's ECO read -1.004 ns; release 1.0 read -0.942 ns | run signoff-10 (868fe50); runs signoff-9 (5ce47ed), eco-13 and cts-8 (f0a6d46); runs eco-10 to eco-12 | open |
| slew 0.75 ns and the Liberty capacitance limits at every corner | 662 pins over the slew limit at ss (worst u_bank_1.u_half_0 din0[3] 3.877 ns) and 14 over capacitance (SRAM dout up to 88.06 fF against 27.56 fF, and one cell output at 475 fF against 353.4 fF); signoff-9 958 and 8 | run signoff-10 (868fe50); run signoff-9 (5ce47ed) | open |
| hold at ss and ff, 50 ps uncertainty | met in every mode and corner at sign-off (worst +0.097 ns at ff, +0.216 ns at tt, +0.420 ns at ss) | run signoff-10 (868fe50) | met |
| APB 40 MHz asynchronous, scan shift 20 MHz | constrained in the func, shift and capture SDCs; functional mode holds scan_enable low, shift mode times it live; sign-off passes sdc 30/30, constrained 26/26, exceptions 3/3 and crossings 10/10 | run signoff-10 (868fe50), constraints of 5b2a887 | met |
| full scan, nine chains, none on two clocks or ending on a synchroniser | 8 clk chains of 468 or 469 flops and a pclk chain of 90; shift simulation passes on the routed netlist (3,835 flops) | run signoff-10 (868fe50), `make check-scan` | met |
| clock gating | 2 root gates and the leaf gates from synthesis; the gated branches stay quiet outside steps and table accesses (`make check-gating`) | run signoff-10 (868fe50), `make check-gating`; CI | met |
| Newton iteration within 20 cycles | 20 (24 and 22 with six and seven lanes, within their scaled bounds) | bench of run signoff-10 (868fe50); six and seven lanes at 1e5a7c0 (`make bench-lanes`) | met |
| step within 80 cycles | 73 (three iterations; 87 and 80 with six and seven lanes) | bench of run signoff-10 (868fe50); six and seven lanes at 1e5a7c0 (`make bench-lanes`) | met |
| outputs bit-exact to the reference model | 400-step workload, 20 vector cases and 5 solver cases bit-exact | bench of run signoff-10 (868fe50), 14 of 14 items | met |
| APB accesses after staggered reset releases (interface specification, Requests that meet) | `presetn` released first, `rst_n` 1 to 6 `pclk` cycles later in quarter steps, a write in each quarter cycle around `rst_n`'s release and a table read back to back: 168 cases, none fails (40 fail on the bridge before 45ac0bf) | bench run staggered_release of run signoff-10 (868fe50) | met |
| coverage 90% of lines and branches | 99.82% of lines, 99.13% of branches | run signoff-10 (868fe50), sign-off coverage; CI | met |
| idle power at most 15% of full load | 19.6% on the routed netlist and SPEF at ss (3.379 mW halted against 17.273 mW in the sustained workload, standard cells only, activity from the bench's halted and workload runs); signoff-9 19.5%; fences for the stream-input registers beside their pins read 14.2% at the first global route of run route-22, not in the flow | run signoff-10 (868fe50), `make check-power`; run signoff-9 (5ce47ed); route-22 at 8492d7f | open |
| core-domain skew within 0.6 ns, SRAM clk0 pins included | routed, the own check reads 1.263 ns at ss and 0.474 ns at ff with the SPEF (signoff-9: 1.119 and 0.480 ns); sign-off's port register skew reads 0.699 ns on 11 of 188 and its clock-pin slew 177.58 ps at tt on 6 pins; the own clock-port check finds 9 clk port registers outside 0.5 ns of the mean (within 0.642 ns) and 238 clock pins over 0.150 ns of slew at ss (0.282 ns), 6 pins over at tt (0.182 ns), and passes at ff | run signoff-10 (868fe50); run signoff-9 (5ce47ed); runs cts-9 and cts-10 | open |
| signal nets routed within twice their half-perimeter or 500 um of it (own detour check) | 124 nets over, 76 of them with a macro inside their pins' box; signoff-9 166 | run signoff-10 (868fe50), `make check-detour`; run signoff-9 (5ce47ed) | open |
| aspect ratio 1.0 to 1.3 at 46% utilization; outline at most 3,100,000 um2 | core 1,643.12 x 1,816.96 um, aspect 1.106, die 1,663.36 x 1,838.72 um (3,058,453 um2); utilization 43.8% at placement (run route-3, flow of 4fea2d4) | run signoff-10 (868fe50) (sign-off goals 3 of 3) | met |
| pin sides (streams west, results east, APB and trigger south, test north) | 266 signal pins on their planned edges | run signoff-10 (868fe50), floorplan check 11 of 11 | met |
| signals on met1 to met4, grid on met4 and met5 | routing, DRC and LVS pass at sign-off; the rerouting stage took 547 router violations on 20 nets to none; 2 nets stay over the antenna ratio (net1258 on met3 at 923.37 against 400, net281 on met2 at 402.87), which the flow's antenna rounds (56 nets to 2) did not clear; signoff-9 passed antennas | run signoff-10 (868fe50); run signoff-9 (5ce47ed) | open |
| static IR drop 3% per rail at 8 mW per macro | 0.108% (1.73 mV) on VDD, 0.101% (1.61 mV) on VSS, fed at the grid's block pins on the west and east die edges | run signoff-10 (868fe50) | met |
| store of 2,048 words, no 512x32 macro | 8 x 256x32, 2,048 words | run signoff-10 (868fe50), `make check-store` | met |
| planned size about 94,000 cells (sign-off allows 188,000) | 94,112 cells after synthesis with LANES = 8, 90,703 counted by sign-off | run signoff-10 (868fe50) | met |

## What is closed and what is open

Closed: the RTL, testbench, constraints and the own flow from synthesis to GDS, which repeats
byte for byte through the final database (runs signoff-10 and rep-3); the bench, coverage, mutants,
equivalence, gate-level simulation, crossings, placement, macros, grid, routing, DRC, LVS, IR drop
and power checks; hold; the port buffers; the outline; the hand-off views (`make handoff`, see the
integration notes), which have not been built from signoff-10.

Open, each with its figure in `signoff/pending` and its runs in `runs/`:

- Setup: logic depth in the Newton back end, the basis and the lane sums (runs place-5 to place-7,
  signoff-5, signoff-6, signoff-7); in signoff-9 the basis's chain-to-terms paths, whose cells
  spread about 300 um north of their registers, are 77 of the 109 failing endpoints, and in
  signoff-10 the worst path runs inside the Newton unit (-1.159 ns). The ECO's surplus step (hold
  buffers on failing paths made faster, 5ce47ed) gained 0.26 ns on cts-8's routing (run eco-13),
  found nothing to do on signoff-9's and one buffer on signoff-10's. The ECO's setup repair by sizing closed it on signoff-5's
  layout (runs eco-7 and eco-9) but lost more than it gained once routed on every later layout
  (signoff-7, eco-10, eco-12), so it is off by default; rebuffering in the ECO stops on RSZ-0074
  (run eco-6).
- Antennas: 2 nets of signoff-10 stay over the ratio after the flow's antenna rounds, net1258 with
  a long met3 wire at a flip-flop input (923.37 against 400), where the checker's limit on met3
  stays 400 with diodes; it needs a layer hop or a shorter route, which no stage makes yet.
- Slew and SRAM dout load (review finding R10): runs signoff-6 and route-22. The ECO's slew repair
  halves the slew misses but slows two read-data nets by up to 2.4 ns once routed (runs eco-5 and
  eco-8), so it is not in the default flow.
- Clock skew, port register skew and clock-pin slew: a tree laid out from the floorplan (run cts-3)
  meets every figure at the tree stage but overflows at the first global route; with fewer leaf-gate
  copies (run cts-4) the overflow is gone but setup, skew at ss and clock-pin slew are worse than
  the default tree's, so neither is in the default flow. Copies of the buffers of slow sparse
  clock nets (ddefedd, runs cts-5 to cts-7) and leaf buffers moved to their loads (f0a6d46, run
  cts-8) address the clock-pin slew at its cause: in signoff-9 sign-off's clock-pin slew passed and
  port register skew missed on 1 port register (0.565 ns), but in signoff-10 port register skew
  misses on 11 (0.699 ns) and clock-pin slew at tt on 6 pins (177.58 ps), and the core skew at ss
  (1.263 ns) and the own check's port register spread at ss remain. Most of the core skew lies between the datapath
  root gate's sinks and those fed from the clock port (0.74 ns of mean arrival at cts-8's third
  global route); a buffer at each clock gate that feeds copies fixed it at the first global route
  but not after the repair rounds (run cts-9).
- Idle power and detours: the channel, margin and fence placement of run route-22 meets idle power
  and cuts the detour-prone nets, but costs setup from the tree stage on (runs route-22 and route-23).
## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mme_engine.sv` is the top |
| `tb/` | self-checking top-level testbench (ten runs) and the generator of its solver cases |
| `model/` | bit-exact Python reference model, synthetic machine, vector and ROM generators |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/`, `scripts/`, `Makefile` | own Yosys and OpenROAD flow from synthesis to GDS and the hand-off views |
| `checks/` | own checks of what `signoff` does not measure (store words, four-state reset, clock gating, scan shift, skew, idle power) |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of flow runs, a record of each run that decided something, and the sign-off figures |

## Tools

The project needs the tools installed on the chip machine: Yosys (with its built-in `read_slang`),
OpenROAD and OpenSTA, KLayout's Python module (as `$PYTHON_EXE`), Verilator, Icarus Verilog, Python 3
with pytest, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`, and the `signoff` command, which is the project's sign-off. Nothing of the PDK
or of the installed flow is copied into the repository; run-time copies of the SRAM views are written
under `build/kit/`.

## Building and testing

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants checks, the clock gating check, the model's tests, the flow through placement, the early sign-off check and the floorplan check (a floorplan miss listed in `signoff/pending` as `floorplan_NAME` is printed as OPEN and does not fail the run) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/mme_engine/` |
| `make gds` | the rest of the flow: scan stitching, clock tree (with copies of the buffers of slow sparse clock nets for their far groups of loads, and leaf buffers far from their loads moved to them) and repair, a first global route, a buffer at every switching port with clock, slew, setup and hold repair on its parasitics (`flow/route_repair.tcl`), a second global route with three rounds of antenna diodes, a second repair round, a third global route with its own antenna rounds, detailed routing, the hold ECO on the routed database (extraction in its own session, the changed nets routed with every other wire kept), the nets that routing left with violations routed again with new guides that keep out of the SRAMs (`flow/reroute.tcl`), up to three rounds of antenna diodes on the routed wires until none is over the ratio (`flow/antenna.tcl`), fill, netlist, SPEF and GDS |
| `make signoff PLACE_SOURCE=store_buffers` (or `stream_registers`) | the flow with a buffer at the strip end of each SRAM channel for the write data (and, with `stream_registers`, the stream-input registers beside their pins) ahead of placement; measured in runs route-19 and route-21, not in the default flow |
| `make antenna ECO_STEPS="setup hold"` | the ECO with setup repair by sizing and pin swaps as well as hold (undone when it changes more than 200 cells), then the rerouting and antenna stages (runs eco-7 to eco-12 and signoff-7); `slew` and `clock` name the other repairs (runs eco-5 and eco-8 for slew) |
| `make routed-timing ROUTED_DB=... ROUTED_TIMING_OUT=...` | setup, hold and slew of an already routed database on the ECO's extraction, for trials that stop short of the final stage |
| `make signoff` | everything through the GDS, then the whole `signoff run signoff/mme_engine.toml --record` and `make -k checks` (outside CI; run signoff-6 reached the GDS after 3 h 23 min at 8 threads and the verdict half an hour later) |
| `make handoff [HANDOFF_RUN=NAME]` | the views for chip integration from the final database (GDS, abstract LEF, pin table, netlist with supply pins, a Liberty model at ss, tt and ff, SPEF at max, nom and min, each mode's SDC), checked against each other and the database at every corner, with a manifest naming the run and the commit; see the integration notes |
| `make checks` | the own checks on the final netlist and database (skew at ss and ff, port register skew and clock-pin slew, store words, four-state reset, clock gating, scan shift, idle power, floorplan, detours) |
| `make power-sources` | after `make check-power`, the power of the repair's buffers grouped by the port or register that feeds them |
| `make bench-lanes [BENCH_LANES="6 7 8"]` | the bench's ten runs at other lane counts, with `LANES` changed in a copy of the package |
| `make synth-lanes SYNTH_LANES=6 BUILD=build/lanes6` | trial synthesis at another lane count in a folder of its own |
| `make check-same-synth REFERENCE_SYNTH=NETLIST` | the synthesized netlist against another one, equal up to instance names |
| `python3 model/gen_vectors.py`, `python3 tb/gen_solver_cases.py` | regenerate `tests/cases/` and `tb/cases/` |

`build/` is a scratch folder. Every result in it is rebuilt from the committed files.
