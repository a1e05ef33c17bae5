# mme_engine

`mme_engine` is the machine model of a drive hardware-in-the-loop emulator. Once every microsecond it
takes the three phase voltages and the rotor angle that the drive under test produces, integrates the
d- and q-axis flux of a permanent-magnet motor, solves for the currents that give that flux by a
Newton iteration on harmonic flux maps held in SRAM, and returns the three phase currents and the
torque. It is one flat block on sky130hd at 80 MHz, with eight 256x32 SRAM macros in two columns and
the logic in the strip between them.

![routed layout of run route-6: two columns of four SRAM macros, logic in the centre strip](runs/route-6.png)

**Status: not signed off.** RTL, testbench, constraints and the own flow from synthesis to GDS are in.
Run route-6 repairs clocks, slew, setup and hold on the first global route's parasitics and routes the
repaired placement globally again before its only detailed route, which ended clean. Its GDS went
through a whole sign-off run (SIGNOFF FAIL: 24 checks pass,
and drc fails only because the pending row of the former npc.2 finding had nothing left to fail;
that row is removed): setup, hold, slew, clock slew and port skew, and
antennas are open and listed. Against route-5 it more than halves the slew misses, takes setup TNS
from -392 to -262 ns and the failing endpoints from 602 to 401, and cuts hold, clock slew and port
skew, but its worst setup path is 1.2 ns worse, through a
buffer of the repair that the second global route made long. The ECO on the extracted routing is
out of the default flow, since its rerouting did not converge. **RTL freeze is declared at 1e5a7c0.** It
differs from the first freeze (32ef791) only by the six- and seven-lane branches, which the
requirements allow and which had stopped elaboration before. The eight-lane netlist is the same
cell for cell (`make check-same-synth`), so layouts built from 32ef791 stand; route-6's sign-off
ran on the working tree of the commit that records it, whose RTL is 1e5a7c0's.
Later RTL changes need a reason from a report, a review or a failing test. Open items are listed
below and in `signoff/pending`.

## Targets against measured results

Figures name the run or commit that produced them. "Open" means the target is not yet met or not
yet measured; every open sign-off item is listed in `signoff/pending`.

| target (the specification's limit) | measured | source | status |
|---|---|---|---|
| core clock 80 MHz at ss, 1.60 V, 100 C, 5% OCV, 375 ps setup uncertainty | routed, sign-off reads -3.36 ns (TNS -262 ns, 401 of 12,014 endpoints); the repair at global route reached -0.469 ns on its own figures, and the second global route read -3.36 ns; route-5 read -2.13 ns (TNS -392 ns, 602 endpoints) | run route-6 | open |
| hold at ss and ff, 50 ps uncertainty | routed, sign-off reads -0.246 ns at ss on 12 scan-input endpoints and -0.076 ns at ff on 26; route-5 read -0.658 ns on 49 | run route-6 | open |
| APB 40 MHz asynchronous, scan shift 20 MHz | constrained in the func, shift and capture SDCs; `signoff --early` on route-3's placement passes sdc 30/30, constrained 26/26, exceptions 3/3 | commit 3dbdb3f | met in constraints and crossings (sign-off passes constrained, exceptions, sdc and crossings on route-3) |
| full scan, nine chains, none on two clocks or ending on a synchroniser | 8 clk chains of 468 or 469 flops and a pclk chain of 88; shift simulation passes on route-5's routed netlist | run route-5, `make check-scan` | met on route-5 |
| clock gating | 2 root gates and the leaf gates from synthesis; the gated branches stay quiet outside steps and table accesses (`make check-gating`) | commit 0ee8dda | met |
| Newton iteration within 20 cycles | 20 (24 and 22 with six and seven lanes, within their scaled bounds) | bench, commits 32ef791 and 1e5a7c0 (`make bench-lanes`) | met |
| step within 80 cycles | 73 (three iterations; 87 and 80 with six and seven lanes) | bench, commits 32ef791 and 1e5a7c0 (`make bench-lanes`) | met |
| outputs bit-exact to the reference model | 400-step workload, 20 vector cases and 5 solver cases bit-exact | bench, commit 32ef791 | met |
| coverage 90% of lines and branches | 99.8% of lines, 99.1% of branches | signoff coverage in CI | met |
| idle power at most 15% of full load | 17.4% on route-6's routed netlist and SPEF (2.658 mW halted, 15.314 mW at full load); route-5 also read 17.4%; most of the halted standard-cell power outside the clock is in the hold and long-wire buffers of the stream inputs, which the bench toggles with random data while valid is low | run route-6, `make check-power` | open |
| core-domain skew within 0.6 ns, SRAM clk0 pins included | routed, the own check reads 1.103 ns at ss with the SPEF (route-5 1.371 ns); sign-off reads port register skew of 0.566 ns on 109 of 3,745 and clock-pin slew of 286 ps at tt on 107 pins | run route-6 | open |
| aspect ratio 1.0 to 1.3 at 46% utilization | core 1,643.12 x 1,816.96 um, aspect 1.106, utilization 43.8% and strip density 50.6% at placement (46% with the routed cell area of route-1) | run route-3 placement | met |
| pin sides (streams west, results east, APB and trigger south, test north) | 266 signal pins on their planned edges | run route-3 placement | met |
| signals on met1 to met4, grid on met4 and met5 | detailed routing on met1 to met4 with no violations in 14 iterations; sign-off routing and lvs pass; 709 nets over the antenna ratio | run route-6 | open (antennas) |
| static IR drop 3% per rail at 8 mW per macro | 0.11% (1.7 mV) | run route-1 sign-off | met on route-1 |
| store of 2,048 words, no 512x32 macro | 8 x 256x32, 2,048 words | checks/store_check.py on the synthesized netlist | met |
| planned size about 37,000 instances (sign-off allows 1.5 x 74,000 synthesized) | 94,105 cells after synthesis with LANES = 8 | commit 32ef791 | over the plan, within sign-off's bar |

## Open items

- Setup after routing: route-6 repairs on the first global route's parasitics (`flow/route_repair.tcl`)
  and reaches -0.469 ns on them, but nets that the repair adds or changes are timed on placement
  estimates, and the second global route reads -3.36 ns, through a repair buffer (`buf_1`) on a long
  route. A second repair round on the second route did not help (-3.28 ns). See `runs/route-6.rst`.
- The ECO on the extracted routing (`make eco`) is out of the default flow: kept routed wires broke
  its rerouting twice and routing every net again from the guides did not converge (route-5).
- Clock slew (286 ps at tt on 107 pins) and port skew (0.566 ns) come from long routed clock wires.
  The clock balance on global-route wires diverged (1.715 to 2.039 ns in two rounds) and is off.
- Antennas (709 nets) are not repaired. Diodes on the guides with the route in memory stalled the
  global router's incremental reroute; read back from a database they take a minute, and the route
  from scratch after them cost 0.6 ns of setup (route-6's probes).
- The DRC deck finds nothing on route-6's GDS: swapping and2_0 for and2_1 removed the npc.2 finding of routes 3 and 5. The whole sign-off run ended in FAIL only because the pending row for that finding had nothing left to fail; the row is removed (see `runs/route-6.rst` for the drc-only run that confirms it).
- Idle power is 17.4% against 15%. The stream inputs' buffers toggle with the bench's random data
  while valid is low, and the balance's delay cells on the free leaves toggle while halted.
- The reset check on RTL cannot run in Icarus 13 (an assignment to an array slice in
  `mme_newton.sv`); the netlist run passes.
- The cell count is 2.5 times the planned 37,000 with the lane count already at its maximum of 8, so
  the planned size is corrected rather than cut. Per-unit figures are in `runs/place-4.rst` and the
  synthesis report. Fewer lanes do not close the gap: trial synthesis gives 91,440 cells with 6
  lanes and 96,464 with 7 (specification, Lane count).
- LANES = 6 and 7 pace the coefficient stream over the fewer lanes and pass the bench's nine runs
  (`make bench-lanes`), but only 8 goes through the flow, and the timing of 6 and 7 has not been
  analysed.
- Mutant survivors that no port can show: `prdata` outside the completion cycle (the interface leaves
  it free), the store clock-gate enable held at 1 (caught by `make check-gating` instead), the torque
  saturation compare at values the datapath cannot reach, and the enables of two kept register copies
  that reload the same value.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mme_engine.sv` is the top |
| `tb/` | self-checking top-level testbench (nine runs) and the generator of its solver cases |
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
| `make gds` | the rest of the flow: scan stitching, clock tree and repair, global routing, clock sizing and splitting with slew, setup and hold repair on the global route's parasitics (`flow/route_repair.tcl`), global routing again with one round of antenna diodes, detailed routing, fill, netlist, SPEF and GDS |
| `make eco`, then `make gds FINAL_SOURCE=route_eco` | the optional ECO on the extracted routing (the same repair, then routing again); its rerouting has not converged on this design (run route-5), so it is out of the default flow |
| `make signoff` | everything through the GDS, then the whole `signoff run signoff/mme_engine.toml --record` and `make checks` (outside CI, several hours) |
| `make handoff` | abstract LEF, a Liberty model at each corner, netlist, GDS and SDCs for chip integration, with a manifest |
| `make checks` | the own checks on the final netlist and database |
| `make bench-lanes [BENCH_LANES="6 7 8"]` | the bench's nine runs at other lane counts, with `LANES` changed in a copy of the package |
| `make synth-lanes SYNTH_LANES=6 BUILD=build/lanes6` | trial synthesis at another lane count in a folder of its own |
| `make check-same-synth REFERENCE_SYNTH=NETLIST` | the synthesized netlist against another one, equal up to instance names |
| `python3 model/gen_vectors.py`, `python3 tb/gen_solver_cases.py` | regenerate `tests/cases/` and `tb/cases/` |

`build/` is a scratch folder. Every result in it is rebuilt from the committed files.
