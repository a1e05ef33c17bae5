signoff-3: the whole make signoff from a clean checkout of 9148b6c
===================================================================

Source: a clean clone of 9148b6c, ``make signoff THREADS=6``, with nothing copied in: synthesis,
floorplan, scan, placement, clock tree, three global routes with two repair rounds, detailed
routing, fill, the final views and the GDS, then ``signoff run signoff/mme_engine.toml --record``
and ``make -k checks``. Its flow is route-9's (42dac60) plus the input-port buffer of the second
repair round (test_mode). Begun at 02:47, detailed routing from 03:55 to 05:01, verdict at 05:38,
own checks to 05:54 (UTC, 2026-12-25).

.. image:: signoff-3.png

The picture shows the routed layout on met1 to met4. The wires that run along the west and east
die edges, between the edge and the SRAM columns, are the repair's long-wire buffer nets that join
two channels of one column round a macro (the detour check's nets); the first of them, net2834,
is the one that the detailed router left shorted.

Stages
------

.. code-block:: text

   clock tree repaired          setup WNS -0.894 ns, TNS -19.3 ns, hold +0.235 / +0.039 ns at ss / ff
   first global route           -1.307 ns, TNS -202.3 ns, overflow 88 (2 / 50 / 7 / 29 on met1 to met4)
   repair on the first route    2,453 cells added or resized, 1,465 added; on its estimates setup -0.398 ns,
                                TNS -0.58 ns, hold -0.540 ns at ss (TNS -3.2 ns) left by the hold repair
   second global route          -1.231 ns, TNS -117.3 ns, overflow 113; antenna rounds 1,160 / 171 / 94 nets,
                                2,827 + 794 + 395 diodes
   second repair round          1,119 cells, 510 added, test_mode buffered; +0.239 ns on its estimates
   third global route           -1.287 ns, TNS -42.8 ns, hold +0.042 / -0.040 ns, overflow 194 (97 on met2);
                                antenna rounds 629 / 57 / 33 nets, 1,321 + 293 + 132 diodes
   detailed routing             55,768 / 28,644 / 26,965 / 8,426 violations in the first four iterations,
                                32 left after 24 (60 minutes at 6 threads)
   final stage, own extraction  setup -0.864 ns, TNS -4.0 ns; hold -0.104 / -0.100 ns at ss / ff

Sign-off
--------

``SIGNOFF FAIL mme_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna,
slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``. The
clone has no lock beside it, so the lock was not compared in this run; it was compared in the
second sign-off run on the same build, below.

.. code-block:: text

   setup/func/ss_100C_1v60   -1.1077 ns, u_lane_array.g_lane[5].u_lane.sum[39] to u_newton.g_four_corner[2].fits_q;
                             60 of 12014 endpoints miss, by 13.75 ns in all         (route-9: -1.082 ns, 229, 55.0 ns)
   hold, every mode          -0.12685 ns at ss, -0.0487 at tt, -0.0398 at ff, 1 endpoint:
                             u_control.angle_word[18] to the scan input SCD of u_newton.g_weights[0].q_digits[11]
   antenna                   59 nets, worst _000576_ on met3 at rebuffer5429/A, ratio 810 against 400   (route-9: 54)
   electrical at ss          738 pins over the slew limit, worst wire1864/A 3.613 ns; 15 over capacitance,
                             u_bank_3.u_half_0 dout0[24] 83.06 fF against 27.56 fF; 9 ports meet logic with no buffer
   clocks                    port register skew 0.759 ns on 867 of 3,745 at ss; clock-pin slew 386 ps at tt on 121 pins
   routing                   30 router violations on net2834 and u_coef_store.bank_data[126]:
                             shorts with SRAM u_bank_0.u_half_1 on met1 and met2, and with VDD and VSS on met3
   drc                       4 of m1.2 at 74.7 to 76.0, 538.1 um and 2 of m3.2 at 82.6 to 83.0, 500.0 um (net2834)
   lvs                       6 wires touching the SRAM's inner met1 (net2834); 1 short of VDD, VSS and bank_data[126]
   ir                        0.12% (1.95 mV); power 78.4 mW, 68.8 mW of it in the macros

The worst setup path crosses a long routed net: ``_147180_`` (o21ai_4) drives 163 fF with a 1.74 ns
slew into the long-wire buffer wire900 (1.17 ns). net2834 runs from ``load_slew2835`` (265, 479 um)
in the west column's lowest channel to ``wire2834`` (262, 941 um) in the bank gap: the repair
chained its buffers from one channel to the next round SRAM u_bank_0.u_half_1, and the router took
the 70 um between the die edge and the macro, where it could not finish. The chain carries write
data: ``load_slew2835`` also drives din0[20] of both halves of bank 0, and ``wire2834`` the
pins of bank 1 (29 pins with diodes). This is the failure that route-9's detour check foretold, and
the kind of chain that the store-buffer stage of route-19 replaces with one buffer at the strip end
of each channel (not in this run's flow).

Own checks (make -k checks)
---------------------------

.. code-block:: text

   store_check: PASS (8 x 256x32, 2,048 words)
   xcheck: PASS on the synthesized netlist and on the RTL as Yosys elaborates it
   clock_gating: PASS
   scan_shift: PASS (9 chains, 3,833 flops, on final.v)
   clock_skew: FAIL: spread 1.415 ns exceeds 0.600 ns (ss; the ff corner did not run after the failure)
   idle_power: idle 3.068 mW / full load 15.982 mW = 19.2% (limit 15.0%), FAIL
   floorplan on the routed database: PASS (aspect, macros, keep-outs, pin sides, routing layers, half-select rows,
                                     scan cells, nothing under a macro, 225,974 cells placed, 9 scan chains)
   detour: FAIL: 159 detoured nets, 87 with a macro inside their pins' box, worst u_coef_store.bank_data[126]
           (3,331.7 um against 736.0 um) and net2896 (3,108.5 um against 452.8 um)

Sign-off again on the same build, with the lock and the pending list
--------------------------------------------------------------------

With the misses of the run above listed in ``signoff/pending`` (2b46055), ``signoff run
signoff/mme_engine.toml --record -j 4`` from the project's checkout on signoff-3's build and kit
read:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   OPEN  routing      4 of 9 items passed
   OPEN  drc          3 of 5 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mme_engine (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The figures are the first run's; ``runs/signoff.csv`` holds them.

After the run
-------------

An ECO round that routed the two nets again on the routed database in a new session (global route
incremental with their wires removed, then the detailed router) stopped before routing, at
``[ERROR DRT-1231] Pin u_output.ic[1]$_DFFE_PN0P_/RESET_B does not have access point``, a pin of
neither net. It is not in the flow.
