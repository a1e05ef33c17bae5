eco-8: slew, setup and hold repair in the ECO, then rerouting and antenna rounds
================================================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction)
and the stages of 60b179e from the ECO on, with ``ECO_STEPS="slew setup hold"`` (setup by sizing
and pin swaps only), ``make antenna`` at 3 threads: 100 min 1 s. Timing after routing by ``make
routed-timing`` (the ECO's extraction with the kit's rules).

.. image:: eco-8.png

The picture shows the antenna stage's routed database on met1 to met4.

.. code-block:: text

   [INFO RSZ-0034] Found 268 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 182 nets.
   [INFO RSZ-0051] Resized 128 instances: 128 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 55 instances.
   [INFO FLW-0060] setup repaired, slow corner: setup WNS -0.028 ns, TNS -0.028 ns, hold WNS 0.380 ns
   [INFO FLW-0062] 328 cells added or resized, 39 of them added
   [INFO FLW-0063] 908 nets rerouted
   [INFO FLW-0059] ECO routing left 17 violations
   [INFO FLW-0088] rerouting left 0 router violations, against 17
   [INFO FLW-0093] antenna round 1: 0 router violations, 4 nets over the antenna ratio
   [INFO FLW-0093] antenna round 2: 0 router violations, 0 nets over the antenna ratio

   routed_timing: slow: setup WNS -2.447 ns, TNS -33.669 ns, hold WNS 0.435 ns
   routed_timing: fast: setup WNS 2.256 ns, TNS 0.000 ns, hold WNS 0.115 ns
   routed_timing: slew/cap violators: 349 lines VIOLATED

The 908 rerouted nets route in clean after the rerouting stage, and the slew and capacitance
misses fall to 349 pins, but setup after routing is far worse than on the resizer's estimates:
u_coef_store.table_read_data[7] reads -2.447 ns behind 2.75 ns of wire after the long-wire buffer
wire1026, and u_newton.g_residual[1].value[0][26] -1.12 ns. It is eco-5's failure (there
table_read_data[0], -1.444 ns behind wire1020) on a neighbouring bit: with the slew step, nets from
the repair's read-data buffers come out of the rerouting far slower than their estimates. The cause
is not traced; the slew step stays out of the default flow.

Not run: the final stage, GDS and sign-off on this database.
