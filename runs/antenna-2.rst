antenna-2: two rounds of diodes on the rerouted wires
=====================================================

Source: reroute-1's routed database (signoff-5's layout with the hold ECO and net4565 routed again,
no router violation) and the antenna stage of 2da037a (flow/antenna.tcl), ``make antenna`` at
4 threads: 38 min 46 s for both rounds.

.. image:: antenna-2.png

The picture shows the stage's routed database on met1 to met4.

.. code-block:: text

   [INFO FLW-0095] 0 router violations before the antenna rounds
   [INFO FLW-0090] 55 nets over the antenna ratio on the routed wires read
   [INFO GRT-0012] Found 137 antenna violations.
   [INFO GRT-0015] Inserted 318 diodes.
   [INFO FLW-0093] antenna round 1: 0 router violations, 6 nets over the antenna ratio
   [INFO GRT-0012] Found 16 antenna violations.
   [INFO GRT-0015] Inserted 63 diodes.
   [INFO FLW-0093] antenna round 2: 0 router violations, 0 nets over the antenna ratio

Router violations by iteration: round 1 3,021, 499, 411, 44, 15, 13, 13, 0; round 2 1,698, 327,
239, 53, 19, 19, 0.

With every placed cell held, 381 diodes in two rounds take the nets over the antenna ratio, as
OpenROAD's check reads the drawn wires, from 55 to none, and the router, started from the drawn
wires each time, ends both rounds clean. The diodes on the guides of the global-route stages had
left 55 (signoff-5); diodes where the wires are drawn finish the job.

Not run here: extraction, timing, the final stage, GDS and sign-off on this database; sign-off's
own antenna check reads the GDS. The whole run of the release (signoff-6) runs this stage in the
default flow at 8 threads.
