eco-7: setup repair by sizing in the ECO, then rerouting, antenna rounds and sign-off
=====================================================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction)
and the stages of 60b179e from the ECO on, with ``ECO_STEPS="setup hold"`` (sizing and pin swaps
only, ``eco_setup_skip_buffering``; setup margin 0.05 ns), ``make antenna`` at 3 threads: 99 min
24 s for the ECO, the rerouting and two antenna rounds. Then the final stage and GDS at 4 threads,
and ``signoff run`` on that build from the project's checkout with the lock compared (``-j 4``,
40 min 21 s; not recorded in ``runs/signoff.csv``). synth.v is signoff-5's, from which the routed
database came.

.. image:: eco-7.png

The picture shows the antenna stage's routed database on met1 to met4.

.. code-block:: text

   [INFO FLW-0060] routed, extracted, slow corner: setup WNS -0.696 ns, TNS -28.092 ns, hold WNS 0.380 ns
   [INFO RSZ-0094] Found 108 endpoints with setup violations.
   [INFO RSZ-0051] Resized 67 instances: 67 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 21 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0060] setup repaired, slow corner: setup WNS 0.043 ns, TNS 0.000 ns, hold WNS 0.380 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0062] 65 cells added or resized, 3 of them added
   [INFO FLW-0063] 234 nets rerouted
   [INFO FLW-0059] ECO routing left 16 violations                  (all on net4565)
   [INFO FLW-0088] rerouting left 0 router violations, against 16
   [INFO FLW-0093] antenna round 1: 0 router violations, 7 nets over the antenna ratio
   [INFO FLW-0093] antenna round 2: 0 router violations, 0 nets over the antenna ratio

   make routed-timing on the antenna stage's database:
   routed_timing: slow: setup WNS -0.073 ns, TNS -0.101 ns, hold WNS 0.446 ns
   routed_timing: fast: setup WNS 3.470 ns, TNS 0.000 ns, hold WNS 0.113 ns

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mme_engine (not signed off): 26 passed; failed: record; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

   routing, antenna, drc, lvs   pass (0 router violations, 0 antenna nets, 0 DRC findings)
   slack     setup/func/ss_100C_1v60 -0.073 ns, u_newton.g_weights[1].q_digits[3] to
             u_newton.slope_d[0][38]; 2 of 8,090 endpoints miss, by 0.101 ns in all
             (signoff-5: -0.696 ns, 88 endpoints, 27.82 ns); hold met, worst +0.060 ns at ff
   clocks    port register skew 0.614 ns on 10 of 188 (signoff-5: 0.712 ns on 25);
             clock-pin slew 248 ps at tt on 120 pins (signoff-5: 242 ps on 127)
   electrical  913 pins over the slew limit at ss, worst SRAM u_bank_1 din0[10] 3.737 ns;
             14 over capacitance, worst u_bank_2.u_half_0 dout0[25] 78.18 fF
   record    fails because this build is not the run of record: setup -0.073 ns against the
             recorded -0.696 ns, excepted endpoints 22,341 against 22,317

On signoff-5's layout, the ECO's setup repair by sizing (67 cells up, 21 pin swaps), the rerouting
and two antenna rounds take sign-off from seven open items to three: routing, antenna, drc and lvs
pass, and setup misses by 0.073 ns on two endpoints instead of 0.696 ns on 88. The resizer read
+0.043 ns on its estimates for the 234 rerouted nets; routed, the margin of 0.05 ns was not
enough. Run eco-9 tries a wider margin. Not a whole run: the layout is signoff-5's, and no clean
make signoff has used the setup ECO yet.
