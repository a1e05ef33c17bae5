eco-4: rerouting the shorted net inside the ECO's session (stopped)
====================================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction),
with the ECO stage of 9724e2e and a trial step added to it in the working tree, never committed in
that form: after the ECO's
detailed routing, each net named in the router's report was moved to a new net, given new guides by
an incremental global route with no capacity inside the SRAM macros, and routed a second time in the
same session. ``make eco`` at 8 threads.

No layout picture: the run wrote no database.

.. code-block:: text

   [INFO FLW-0059] ECO routing left 16 violations
   [INFO FLW-0087] round 1: net4565 routed again as eco_reroute_net4565
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   Signal 11 received

The second detailed route in the session stopped with a segmentation fault after 14 min 53 s, and
the second incremental global route wrote its congestion report under a garbled file name in the
working folder. The same step in a session of its own is run reroute-1, and that is how the flow
runs it (flow/reroute.tcl).
