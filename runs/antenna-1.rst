antenna-1: a round of diodes on the ECO's routed wires
======================================================

Source: eco-3's routed database (signoff-5's layout, clean checkout of b2dcd61, with the hold ECO;
16 router violations on net4565) and the antenna stage of 2da037a (flow/antenna.tcl) reading it
directly, ``make antenna`` at 3 threads: 27 min 54 s.

.. image:: reroute-1_before.png

The round was undone, so the stage's database is eco-3's. The picture shows that layout's west
column on met1 to met4 with only net4565 drawn, the net whose shorts made the stage undo the round
(the same picture as the left one of reroute-1).

.. code-block:: text

   [INFO FLW-0095] 16 router violations left by the ECO
   [INFO FLW-0090] 55 nets over the antenna ratio on the routed wires read
   [INFO GRT-0012] Found 137 antenna violations.
   [INFO FLW-0091] antenna round 1: 317 diodes added
   [INFO FLW-0092] antenna round 1: 22 nets with a wire cut on a pin lose their wires
   [INFO FLW-0093] antenna round 1: 17 router violations, 6 nets over the antenna ratio
   [WARNING FLW-0094] antenna round 1 is undone: 17 router violations, 6 nets against 55

With every placed cell held, the repair added 317 diodes (it counts 137 nets at its 30% ratio
margin, against 55 over the ratio itself) and the router, started from the drawn wires, took the
antenna count from 55 to 6 nets. It ended with 17 violations, all on net4565 (14 with SRAM
u_bank_0.u_half_1, 3 with VDD and VSS), one more than before, so the stage undid the round as it
is written to. The round works on the wires; what stopped it is the shorted net, which the
rerouting stage now removes ahead of it (runs reroute-1 and antenna-2).
