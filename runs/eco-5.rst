eco-5: the ECO with slew repair, then the rerouting and antenna stages
=====================================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction)
and the stages of 2da037a from the ECO on, with ``ECO_STEPS="slew hold"``, ``make antenna`` at
6 threads: 63 min 45 s for the ECO, the rerouting and two antenna rounds. Timing after routing is
the ECO's own extraction (the kit's max and min rules) of the last database, read with OpenSTA on
the flow's SDC; on eco-3's input that extraction read what sign-off read (-0.696 ns).

.. image:: eco-5.png

The picture shows the antenna stage's routed database on met1 to met4.

.. code-block:: text

   [INFO RSZ-0034] Found 268 slew violations.
   [INFO RSZ-0036] Found 13 capacitance violations.
   [INFO RSZ-0039] Resized 166 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 182 nets.
   [INFO FLW-0060] slew repaired, slow corner: setup WNS -0.696 ns, TNS -25.722 ns, hold WNS 0.380 ns
   [INFO FLW-0062] 205 cells added or resized, 39 of them added
   [INFO FLW-0063] 585 nets rerouted
   [INFO FLW-0059] ECO routing left 20 violations                  (all on net4565)
   [INFO FLW-0088] rerouting left 0 router violations, against 20
   [INFO FLW-0093] antenna round 1: 0 router violations, 5 nets over the antenna ratio
   [INFO FLW-0093] antenna round 2: 0 router violations, 0 nets over the antenna ratio

   extracted after routing, slow corner: setup WNS -1.444 ns, TNS -21.996 ns, hold WNS 0.423 ns
   extracted after routing, fast corner: setup WNS 2.712 ns, hold WNS 0.109 ns
   slew and capacitance pins over their limits (OpenROAD, slow corner): 447, against 1,055 before

The slew repair's 585 rerouted nets routed in with every other wire kept; the router's only
violations were net4565's, which the rerouting stage cleared, and two antenna rounds left none.
Slew and capacitance misses fell from 1,055 to 447 pins as OpenROAD counts them. Setup got worse
at one endpoint: u_coef_store.table_read_data[0] reads -1.444 ns behind a 2.15 ns wire from the
long-wire buffer wire1020; the next endpoints are the basis terms at -0.61 ns, as before. Why that
one net got so slow was not traced. The slew step is not in the default flow.

Not run: the final stage, GDS and sign-off on this database.
