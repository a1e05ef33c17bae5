# mme_engine

`mme_engine` is the machine model of a drive hardware-in-the-loop emulator. Once every microsecond it
takes the three phase voltages and the rotor angle that the drive under test produces, integrates the
d- and q-axis flux of a permanent-magnet motor, solves for the currents that give that flux by a
Newton iteration on harmonic flux maps held in SRAM, and returns the three phase currents and the
torque. It is one flat block on sky130hd at 80 MHz, with eight 256x32 SRAM macros in two columns and
the logic in the strip between them.

**The block is not signed off.** Release 1.1 is its current delivery. Its run of record is
signoff-12, one `make signoff` from a clean clone of 761f9c3 at 8 threads on signoff-10's routing, whose verdict reads
"SIGNOFF OPEN mme_engine (not signed off): 27 passed; open: slack, electrical". Setup misses by
1.146 ns at ss on 66 of 8,092 endpoints, and 657 pins are over the slew limit at ss. Routing,
antennas, DRC, LVS, IR drop, capacitance and the clock checks pass, and hold is met in every mode
and corner. Of the own checks, store words, four-state reset, clock gating, scan shift, clock
ports and the floorplan pass, and core skew (0.978 ns at ss against 0.6 ns), idle power (18.6%
against 15%) and the detour check (123 nets) fail. Every open item is a row of `signoff/pending`
with its figure and cause, and the runs are in `runs/`.

![routed layout of run signoff-12 on met1 to met4: two columns of four SRAM macros, logic in the centre strip](runs/signoff-12.png)

Release 1.0 (run signoff-6, 3363d22) carries an APB bridge fault that 45ac0bf repairs: with
`presetn` released before `rst_n`, an access that starts around `rst_n`'s release can end with
`pslverr` yet take effect, and the next read can return that access's response. Release 1.1's
views replace all of release 1.0's.

## Release 1.1

Delivered from run signoff-12: the GDS, the abstract LEF, the pin table, the netlist with supply
pins, Liberty models at ss, tt and ff, SPEF at max, nom and min, and the func, shift and capture
SDCs, built by `make handoff HANDOFF_RUN="signoff-12 (761f9c3)"` from that run's build, whose
checks pass at every corner. The manifest (`README.txt` among the views) gives each view's size
and SHA-256, and run record signoff-12 keeps a copy. The integration notes describe the views.
Open at release:

| item | figure (run signoff-12) |
|---|---|
| setup at ss | -1.146 ns on 66 of 8,092 endpoints, TNS -30.44 ns, worst inside the Newton unit |
| slew | 657 pins over 0.75 ns at ss (67 at tt, 55 at ff), worst on SRAM din pins (3.878 ns) |
| core skew (own check) | 0.978 ns at ss, 0.412 ns at ff, against 0.6 ns |
| idle power (own check) | 18.6%: 3.169 mW halted against 17.059 mW in the sustained workload, standard cells, routed netlist with its SPEF at ss |
| detours (own check) | 123 nets routed over twice their half-perimeter and 500 um beyond it |

The layout of signoff-12 is signoff-10's (868fe50) through the ECO stage, whose input files are
the same; the rerouting stage ran again and wrote the same database byte for byte, and the mend
and antenna stages after it are new (run record signoff-12). No ECO script or patch outside the
flow is needed for it.

## Targets against measured results

Figures are those of run signoff-12 (761f9c3), the latest whole `make signoff`, unless the
source names another run. "Open" means the target is not yet met; every open sign-off item is
listed in `signoff/pending`.

| target (the specification's limit) | measured | source | status |
|---|---|---|---|
| core clock 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps setup uncertainty | routed, sign-off reads -1.146 ns (TNS -30.44 ns, 66 of 8,092 endpoints, worst in the Newton unit) | run signoff-12 (761f9c3) | open |
| slew 0.75 ns and the Liberty capacitance limits at every corner | 657 pins over the slew limit at ss (worst u_bank_1.u_half_0 din0[3] 3.878 ns); no pin over its capacitance limit at any corner | run signoff-12 (761f9c3) | open |
| hold at ss and ff, 50 ps uncertainty | met in every mode and corner at sign-off (worst +0.085 ns at ff, +0.205 ns at tt, +0.423 ns at ss) | run signoff-12 (761f9c3) | met |
| port register skew 0.5 ns, clock-pin slew 150 ps at tt (sign-off's bars) | 0.364 ns at ss, 0 of 188 port registers over; clock-pin slew 131.66 ps at tt, 0 of 3,835 pins over | run signoff-12 (761f9c3) | met |
| APB 40 MHz asynchronous, scan shift 20 MHz | constrained in the func, shift and capture SDCs; functional mode holds scan_enable low, shift mode times it live; sign-off passes sdc 30/30, constrained 26/26, exceptions 3/3 and crossings 10/10 | run signoff-12 (761f9c3), constraints of 5b2a887 | met |
| full scan, nine chains, none on two clocks or ending on a synchroniser | 8 clk chains of 468 or 469 flops and a pclk chain of 90; shift simulation passes on the routed netlist (3,835 flops) | run signoff-12 (761f9c3), `make check-scan` | met |
| clock gating | 2 root gates and the leaf gates from synthesis; the gated branches stay quiet outside steps and table accesses (`make check-gating`) | run signoff-12 (761f9c3), `make check-gating`; CI | met |
| Newton iteration within 20 cycles | 20 (24 and 22 with six and seven lanes, within their scaled bounds) | bench of run signoff-12 (761f9c3); six and seven lanes by `make bench-lanes` at ac17283, which the test command runs | met |
| step within 80 cycles | 73 (three iterations; 87 and 80 with six and seven lanes) | bench of run signoff-12 (761f9c3); six and seven lanes by `make bench-lanes` at ac17283, which the test command runs | met |
| outputs bit-exact to the reference model | 400-step workload, 20 vector cases and 5 solver cases bit-exact | bench of run signoff-12 (761f9c3), 14 of 14 items | met |
| APB accesses after staggered reset releases (interface specification, Requests that meet) | `presetn` released first, `rst_n` 1 to 6 `pclk` cycles later in quarter steps, a write in each quarter cycle around `rst_n`'s release and a table read back to back: 168 cases, none fails | bench run staggered_release of run signoff-12 (761f9c3) | met |
| coverage 90% of lines and branches | 99.82% of lines, 99.13% of branches | run signoff-12 (761f9c3), sign-off coverage; CI | met |
| idle power at most 15% of full load | 18.6% on the routed netlist and SPEF at ss (3.169 mW halted against 17.059 mW in the sustained workload, standard cells only, activity from the bench's halted and workload runs) | run signoff-12 (761f9c3), `make check-power` | open |
| core-domain skew within 0.6 ns, SRAM clk0 pins included | routed, the own check reads 0.978 ns at ss and 0.412 ns at ff with the SPEF; the own clock-port check passes at ss, tt and ff (clk port registers within 0.337 ns of their mean at ss, clock-pin slew 0.136 ns at tt) | run signoff-12 (761f9c3) | open |
| signal nets routed within twice their half-perimeter or 500 um of it (own detour check) | 123 nets over, 76 of them with a macro inside their pins' box | run signoff-12 (761f9c3), `make check-detour` | open |
| aspect ratio 1.0 to 1.3 at 46% utilization; outline at most 3,100,000 um2 | core 1,643.12 x 1,816.96 um, aspect 1.106, die 1,663.36 x 1,838.72 um (3,058,453 um2); utilization 43.8% at placement (run route-3, flow of 4fea2d4) | run signoff-12 (sign-off goals 3 of 3) | met |
| pin sides (streams west, results east, APB and trigger south, test north) | 266 signal pins on their planned edges | run signoff-12 (761f9c3), floorplan check 11 of 11 | met |
| signals on met1 to met4, grid on met4 and met5 | routing, antennas, DRC and LVS pass at sign-off | run signoff-12 (761f9c3) | met |
| static IR drop 3% per rail at 8 mW per macro | 0.108% (1.73 mV) on VDD, 0.101% (1.61 mV) on VSS, fed at the grid's block pins on the west and east die edges | run signoff-12 (761f9c3) | met |
| store of 2,048 words, no 512x32 macro | 8 x 256x32, 2,048 words | run signoff-12 (761f9c3), `make check-store` | met |
| planned size about 94,000 cells (sign-off allows 188,000) | 94,112 cells after synthesis with LANES = 8, 90,703 counted by sign-off | run signoff-12 (761f9c3) | met |

## What is open

Each item has its figure in `signoff/pending` and its runs in `runs/`.

- Setup: logic depth in the Newton back end, the basis and the lane sums, and placement spread:
  the basis's chain-to-terms paths run to cells about 300 um north of their registers and back
  (run signoff-9's record). The routed result moves by tenths of a nanosecond, and changes its
  worst unit, with small changes of the netlist or placement (runs signoff-9 and signoff-10).
  The ECO's setup repair by sizing loses more than it gains once its nets are routed again (runs
  signoff-7, eco-10 and eco-12), so the ECO repairs hold only, and makes hold buffers on failing
  setup paths faster where hold keeps its margin (run eco-13).
- Slew: most misses sit on nets of the repair's long-wire buffers and on SRAM din pins; the ECO's
  slew repair halves them but slows two read-data nets by up to 2.4 ns once routed (runs eco-5 and
  eco-8), so it is not in the flow.
- Core skew at ss: most of it lies between the datapath root gate's sinks and those fed from the
  clock port (run cts-8's record); a buffer at each clock gate that feeds copies fixed it at the
  first global route but not after the repair rounds (runs cts-9 and cts-10). The copy step of the
  tree stage also copies `clkbuf` cells that the placement's repair put on data nets, whose nets
  then route as clock nets (runs cts-9 and cts-11).
- Idle power: the stream inputs' long-wire and hold buffers toggle with the bench's random data
  while valid is low. The mend stage sizes their repeaters down where timing allows (18.6% against
  19.6% without, runs signoff-12 of 761f9c3 and signoff-11 of dbca568), but the wires still switch; fences for the
  capture registers beside their pins read 14.2% at the first global route of run route-22, at a
  setup cost from the tree stage on, so they are not in the flow.
- Detours: nets of repair buffers placed in the channels on both sides of a macro cross gcells of
  no capacity over the macro columns (run cts-7's record); the channel and margin blockages of run
  route-22 cut them at a setup cost and are not in the flow.

- Mutants at six and seven lanes: sign-off's mutants check runs the bench at eight lanes, where
  the paced lanes of `mme_lane_array` are not built. The test command runs the bench at six and
  seven lanes (`make bench-lanes`), but no mutation score exists for the paced lanes.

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
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants checks, the clock gating check, the bench's ten runs at six and seven lanes (`make bench-lanes`), the model's tests, the flow through placement, the early sign-off check and the floorplan check (a floorplan miss listed in `signoff/pending` as `floorplan_NAME` is printed as OPEN and does not fail the run) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/mme_engine/` |
| `make gds` | the rest of the flow: scan stitching, clock tree (with copies of the buffers of slow sparse clock nets for their far groups of loads, and leaf buffers far from their loads moved to them) and repair, a first global route, a buffer at every switching port with clock, slew, setup and hold repair on its parasitics (`flow/route_repair.tcl`), a second global route with three rounds of antenna diodes, a second repair round, a third global route with its own antenna rounds, detailed routing, the hold ECO on the routed database (extraction in its own session, the changed nets routed with every other wire kept), the nets that routing left with violations routed again with new guides that keep out of the SRAMs (`flow/reroute.tcl`), the mends on their own extraction (`flow/mend.tcl`: slow clock drivers sized up, delay cells taken from late clock leaves where setup and hold keep their margins, a buffer beside each SRAM output pin near its capacitance limit, overloaded cells sized up, repeaters on the data inputs sized down where timing allows; nets left with router violations routed again as in the rerouting stage), up to three rounds of antenna diodes on the routed wires until none is over the ratio and a diode beside each gate that they leave over it (`flow/antenna.tcl`), fill, netlist, SPEF and GDS |
| `make signoff PLACE_SOURCE=store_buffers` (or `stream_registers`) | the flow with a buffer at the strip end of each SRAM channel for the write data (and, with `stream_registers`, the stream-input registers beside their pins) ahead of placement; measured in runs route-19 and route-21, not in the default flow |
| `make antenna ECO_STEPS="setup hold"` | the ECO with setup repair by sizing and pin swaps as well as hold (undone when it changes more than 200 cells), then the rerouting, mend and antenna stages (runs eco-7 to eco-12 and signoff-7); `slew` and `clock` name the other repairs (runs eco-5 and eco-8 for slew) |
| `make routed-timing ROUTED_DB=... ROUTED_TIMING_OUT=...` | setup, hold and slew of an already routed database on the ECO's extraction, for trials that stop short of the final stage |
| `make signoff` | everything through the GDS, then the whole `signoff run signoff/mme_engine.toml --record` and `make -k checks` (outside CI; from an empty build folder run signoff-10 reached the GDS after 4 h 31 min at 8 threads and the verdict half an hour later) |
| `make handoff [HANDOFF_RUN=NAME]` | the views for chip integration from the final database (GDS, abstract LEF, pin table, netlist with supply pins, a Liberty model at ss, tt and ff, SPEF at max, nom and min, each mode's SDC), checked against each other and the database at every corner, with a manifest naming the run and the commit; see the integration notes |
| `make checks` | the own checks on the final netlist and database (skew at ss and ff, port register skew and clock-pin slew, store words, four-state reset, clock gating, scan shift, idle power, floorplan, detours) |
| `make power-sources` | after `make check-power`, the power of the repair's buffers grouped by the port or register that feeds them |
| `make bench-lanes [BENCH_LANES="6 7 8"]` | the bench's ten runs at other lane counts, with `LANES` changed in a copy of the package |
| `make synth-lanes SYNTH_LANES=6 BUILD=build/lanes6` | trial synthesis at another lane count in a folder of its own |
| `make check-same-synth REFERENCE_SYNTH=NETLIST` | the synthesized netlist against another one, equal up to instance names |
| `python3 model/gen_vectors.py`, `python3 tb/gen_solver_cases.py` | regenerate `tests/cases/` and `tb/cases/` |

`build/` is a scratch folder. Every result in it is rebuilt from the committed files.
