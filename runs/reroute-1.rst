reroute-1: the shorted stream input routed again with new guides
=================================================================

Source: eco-3's routed database (signoff-5's layout, clean checkout of b2dcd61, with the default
flow's hold ECO) and the rerouting stage of 2da037a (flow/reroute.tcl), run by ``make reroute`` at
8 threads: 8 min 14 s.

.. image:: reroute-1_before.png

.. image:: reroute-1.png

Both pictures show the west column from the lower channel (y = 400 um) to the bank gap
(y = 960 um) on met1 to met4, with only the one net drawn: above, net4565 as the ECO left it, from
the long-wire buffer wire4566 in the bank gap east into the strip, down the macro's east edge and
then across SRAM u_bank_0.u_half_1 to u_control.angle_held[19] in the lower channel; below, the
same terminals on reroute_net4565, from the buffer west to the die margin, down the margin and east
along the channel.

.. code-block:: text

   [INFO FLW-0097] 16 router violations in .../reports/eco_drc.rpt, on 1 signal nets
   [INFO FLW-0087] net4565 routed again as reroute_net4565
   [INFO FLW-0092] 26 nets with a wire cut on a pin lose their wires
   [INFO DRT-0199]   Number of violations = 503.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0088] rerouting left 0 router violations, against 16
   [INFO ANT-0002] Found 55 net violations.

The cause, read from the guides: signoff-5's last global route gave net4565 guides on met1 and met2
through the macro (x = 400 to 524 um at y = 683 to 690 um, then down x = 400 to 407 um), where
the global router had left vertical capacity inside the macro's obstruction; the congestion report
lists one overflow on the net, at (420.9, 683.1) um. The detailed router follows the guides and
shorted the net to the macro in every iteration of signoff-5's routing and of the ECO's. An
incremental global route gives no new guides to a net that it already routed, even with its wires
gone, so the stage moves the terminals (the driver, the register's D pin and the 15 antenna
diodes) to a new net, takes the global router's capacity away inside each macro, and routes that
net again with every other wire kept.

The routing is clean. The antenna count is the ECO's (55 nets). Not run here: extraction, timing,
the final stage, GDS and sign-off on this database; the whole run of the release (signoff-6) runs
this stage in the default flow.
