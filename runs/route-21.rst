route-21: stream-input registers beside their pins, with the store buffers, from a clean checkout
==================================================================================================

Source: a clean clone of c9b7702 (route-20's stage rebased on route-19's store buffers, on the
flow of 9148b6c). ``make build/mme_engine/global_route_repair.odb THREADS=2`` to the second
global route, then the idle power check on that route (netlist written from its database by
``flow/write_netlist.tcl`` with ``NETLIST_STAGE=global_route_repair``, and its slow SPEF), then
``make signoff THREADS=6`` from there. The thread count changed between the two parts, so the run
repeats only as two parts.

Figures
-------

.. code-block:: text

                                 route-21                                   signoff-3 (flow of 9148b6c)
   clock tree repaired           -0.921 ns, TNS -19.8 ns                    -0.894 ns, TNS -19.3 ns
   first global route            -1.677 ns, TNS -193.3 ns, overflow 65      -1.307 ns, TNS -202.3 ns, overflow 88
   repair on the first route     3,005 cells, 1,692 added                   2,453 cells, 1,465 added
   second global route           -1.793 ns, TNS -90.6 ns, overflow 666      -1.231 ns, TNS -117.3 ns, overflow 113
   second repair round           1,154 cells, 428 added, test_mode buffered 1,119 cells, 510 added
   third global route            -1.675 ns, TNS -83.4 ns, overflow 816      -1.287 ns, TNS -42.8 ns, overflow 194
                                 (136 / 335 / 109 / 236 on met1 to met4)
   antenna rounds, third route   610 / 66 / 34 nets, 1,090 + 269 + 135 diodes
   detailed routing              30,418 violations after the second iteration (signoff-3: 28,644)

Idle power on the second global route:

.. code-block:: text

   idle_power: halted: standard cells 2.151 mW (sequential 0.218, combinational 0.779, clock 1.154)
   idle_power: idle 2.151 mW / full load 15.337 mW = 14.0% (limit 15.0%)
   idle_power: PASS

Route-19's flow (store buffers alone) read 18.1% at the same stage (2.987 mW halted, 16.539 mW at
full load), and the routed route-9 18.2%, so moving the 80 held registers to the west edge takes
about 0.8 mW of halted power out of the long-wire and hold buffers on the stream inputs, as the
power-by-source figures of route-9 predicted. It costs setup (0.4 to 0.6 ns worse than signoff-3 at every
global route) and routing room: the moved registers crowd the west channel mouths, and the overflow
of the second and third global routes is six and four times signoff-3's.

Not yet run when this record was written: the end of detailed routing, the final views, sign-off
and the own checks.
