eco-9: the setup ECO of eco-7 with a 0.15 ns margin
===================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction)
and the stages from the ECO on as in eco-7, with ``ECO_STEPS="setup hold" ECO_SETUP_MARGIN=0.15``
(the override is in flow/eco.tcl from a4783bb), ``make antenna`` at 6 threads: 45 min
53 s. Timing after routing by ``make routed-timing``.

.. image:: eco-9.png

The picture shows the antenna stage's routed database on met1 to met4.

.. code-block:: text

   [INFO RSZ-0051] Resized 111 instances: 111 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 39 instances.
   [INFO FLW-0060] setup repaired, slow corner: setup WNS 0.125 ns, TNS 0.000 ns, hold WNS 0.380 ns
   [INFO FLW-0063] 342 nets rerouted
   [INFO FLW-0059] ECO routing left 16 violations                  (all on net4565)
   [INFO FLW-0088] rerouting left 0 router violations, against 16
   [INFO FLW-0093] antenna round 2: 0 router violations, 0 nets over the antenna ratio

   routed_timing: slow: setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.441 ns
   routed_timing: fast: setup WNS 3.469 ns, TNS 0.000 ns, hold WNS 0.112 ns

.. list-table::
   :header-rows: 1

   * - setup margin of the ECO
     - cells resized, pins swapped
     - on the resizer's estimates
     - routed (the ECO's extraction)
   * - 0.05 ns (eco-7)
     - 67, 21
     - +0.043 ns
     - -0.073 ns, 2 endpoints (sign-off: -0.073 ns)
   * - 0.15 ns (eco-9)
     - 111, 39
     - +0.125 ns
     - -0.003 ns, 1 endpoint

The rerouted nets lose about 0.12 ns against the resizer's estimates in both runs, so a margin of
0.15 ns leaves u_newton.slope_d[0][38] 3 ps short. A wider margin, or a second round on the
routed result, should close it; neither was run. Not run here: the final stage and sign-off.
