signoff-10: a whole make signoff of 868fe50 from a clean clone
===============================================================

Source: a clean clone of 868fe50 (the APB bridge repaired in 45ac0bf, the static drop fed at the
grid's block pins in 3686817, and the bench's staggered_release run), its build folder a new empty
folder, ``make signoff`` at the Makefile's 8 threads from 22:20 UTC: detailed routing done at 01:06,
GDS at 02:51 (4 h 31 min, with run rep-3 beside it at 8 threads), sign-off verdict at
03:21, own checks after it.

.. image:: signoff-10.png

The picture shows the routed layout on met1 to met4.

Why the run
-----------

The repair of the bridge changes the RTL (two flip-flops added, one reset value changed), so the
layout was made again from synthesis, and sign-off and the own checks judge it whole.

Repeatability
-------------

Run rep-3, a clean clone of 3686817 (the same RTL and flow; only the bench's run list in
design.json and documents differ), ran beside it under the same thread count. Its synthesis
netlist, placement, tree stage, global routes, detailed routing, ECO, rerouting, final database
and final netlist are the same files byte for byte as this run's (final.odb
``c4f57c6f8965538ba66ca697df79c527``); the GDS and the SPEF differ only in their date stamps.
This is the first pair of runs that repeats through the final database.

Stages
------

.. code-block:: text

   placement (ideal clocks)     -2.048 ns, TNS -215.580 ns at ss
   [INFO FLW-0118] mirroring: 38892 of 97439 cells flipped, half-perimeter 2840553.8 um to 2799062.8 um
   tree, repaired               -0.779 ns, TNS -36.389 ns; hold +0.133 / +0.017 ns (ss / ff)
   global routes                overflow 109 / 538 / 2,269
                                setup -1.212 / -1.484 / -1.664 ns at ss on each route's parasitics
   detailed routing             764 violations after 24 iterations
   ECO, extraction              -1.132 ns, TNS -74.533 ns, 177 failing endpoints; hold +0.452 ns at ss
   [INFO FLW-0120] hold buffers on the worst paths to 177 failing setup endpoints: 1 found, 1 made faster (0.958 ns earlier at ss in all), 0 kept for hold
   ECO                          34 nets rerouted, 547 router violations on 20 signal nets
   rerouting                    547 router violations to 0
   antenna rounds               56 nets; round 1 added 370 diodes and left 2 nets; round 2 added
                                34 diodes, left the same 2 and was undone
   final stage, own extraction  -0.859 ns, TNS -26.619 ns; hold +0.433 / +0.141 ns (ss / ff)

The third global route overflowed 2,269 times against signoff-9's 986: 1,676 of its 2,260
congested gcells have no capacity (over the macros), and 1,935 of the overflows are vertical, in
the band from y = 400 to 900 um across both macro columns and the strip
(scripts/congestion_map.py on the route's report). Detailed routing left 764 violations on 25
nets, 602 of them with an SRAM (422 with u_bank_0.u_half_1, 180 with u_bank_2.u_half_1); the rerouting stage,
which takes the router's capacity out of the macros for those nets, cleared them.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mme_engine (not signed off): 25 passed; failed: antenna; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   -1.1592 ns, u_newton.g_weights[1].value_copy[6] to
                             u_newton.g_residual[1].value[0][36]; 127 of 8,092 endpoints miss, by
                             50.69 ns in all
   hold                      met in every mode and corner, worst +0.097 ns at ff (tt +0.216, ss +0.420 ns)
   antenna                   2 nets: net281 on met2 at u_newton.slope_d[0][30] D (402.87 against 400),
                             net1258 on met3 at u_newton.g_weights[0].value_copy[15] D (923.37 against 400)
   routing, drc, lvs         pass
   ir                        pass, fed over VDD's 132 and VSS's 134 pin shapes on met5: VDD 0.10819 %
                             (1.73 mV at u_coef_store.u_bank_3.u_half_1.u_macro), VSS 0.10087 % (1.61 mV)
   electrical at ss          662 pins over the slew limit, worst u_coef_store.u_bank_1.u_half_0.u_macro/din0[3]
                             3.877 ns; 14 over capacitance, _i6182_/X 475 fF against 353.4 fF and SRAM
                             dout pins up to 88.06 fF against 27.56 fF
   clocks                    port register skew 0.6988 ns on 11 of 188 port registers
                             (u_control.result_data[6]); clock-pin slew 177.58 ps at tt on 6 of 3,835 pins
   bench                     14 of 14 items, staggered_release among them

   size                      94,112 cells after synthesis, 90,703 counted, 3,835 registers
   goals                     3 of 3: 73-cycle step, 20-cycle iteration at 8 lanes, die 3,058,450 um2
   coverage, mutants         99.822 % of lines, 99.127 % of branches; mutants 93.3 % (control 90 %)
   power                     79.151 mW in the workload (macros at the configured 8 mW each)

The static drop is now fed at the grid's block pins (3686817), where signoff-9's configuration
listed 140 points whose east ones lay 0.8 um inside the die of the narrower 1,572.74 um core, about
70.4 um inside the real east pins of this outline. The drop reads lower than signoff-9's 0.123 %
although the east feeds moved out to the die edge; the check now feeds each stripe over its whole
pin shape, and the layout and workload power differ, so the two figures are not a like-for-like
comparison, and the cause of the difference was not analysed further.

The run wrote its figures to ``runs/signoff.csv`` (``--record``). The antenna item was not on the
run's pending list, so the verdict reads FAIL; it is now listed in ``signoff/pending`` with its
figure, and the layout is unchanged.

Own checks
----------

.. code-block:: text

   store, reset (netlist and RTL), clock gating, scan shift (9 chains, 3,835 flops)   PASS
   clock_skew: FAIL: spread 1.263 ns at ss over 3,753 sinks (earliest u_front_end.accumulator_d[16]
               at 6.491 ns, latest u_control.result_data[6] at 7.754 ns); 0.474 ns at ff, PASS
   clock_ports: FAIL at ss (9 clk port registers outside 0.5 ns of the mean, within 0.642 ns;
                clock-pin slew 0.282 ns, 238 pins over 0.150 ns) and at tt (clock-pin slew
                0.182 ns at u_control.voltage_word[30], 6 pins over 0.150 ns); PASS at ff
   idle_power: FAIL: 19.6% (3.379 mW halted against 17.273 mW at full load, standard cells,
               routed netlist with its SPEF at ss; limit 15%)
   detour: FAIL: 124 detoured nets, 76 with a macro inside their pins' box (signoff-9: 166)
   floorplan (final): 11 passed, 0 open, 0 failed

They ran by the clone's ``make -k checks`` after the sign-off, on the run's final database,
netlist and SPEF. Run rep-3's clone ran the same sign-off (with 3686817's configuration, whose
bench has 13 runs) and reached the same verdict line; its own checks printed the same figures.

What was not done
-----------------

The two antenna nets were not repaired: the flow has no stage that hops a long met3 wire up near
the gate, and an ECO for them was not attempted in this run. The hand-off views were not built
from this run.
