route-21: stream-input registers beside their pins, with the store buffers, from a clean checkout
==================================================================================================

Source: a clean clone of c9b7702 (route-20's stage rebased on route-19's store buffers, on the
flow of 9148b6c). ``make build/mme_engine/global_route_repair.odb THREADS=2`` to the second
global route, then the idle power check on that route (netlist written from its database by
``flow/write_netlist.tcl`` with ``NETLIST_STAGE=global_route_repair``, and its slow SPEF), then
``make signoff THREADS=6`` from there. The thread count changed between the two parts, so the run
repeats only as two parts.

The same flow is ``make PLACE_SOURCE=stream_registers`` from 038f8d1, which also has the
tie-cell blockages of ee13013 in its global-route stage (not in this run).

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
   detailed routing              30,418 violations after the second iteration (signoff-3: 28,644), 67 left at the end
   final stage, own extraction   setup -1.238 ns, TNS -30.0 ns; hold +0.197 / +0.077 ns at ss / ff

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

The routed layout
-----------------

.. image:: route-21.png

The wires along the west and east die edges that signoff-3 shows are gone: with the store buffers,
no write-data chain joins two channels of a column round a macro. The west bank gap, where the
moved registers sit beside the angle_data pins, is the crowded place.

Sign-off (``make signoff`` from the second global route on)
------------------------------------------------------------

``SIGNOFF FAIL mme_engine (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna,
slack, clocks, electrical``. The clone has no lock beside it, so the lock was not compared.

.. code-block:: text

   setup/func/ss_100C_1v60  -1.5677 ns, u_lane_array.g_lane[3].u_lane.sum[39] to u_newton.g_four_corner[2].fits_q;
                            143 of 12014 endpoints miss, by 67.53 ns in all              (signoff-3: -1.108 ns, 60)
   hold                     met in every mode and corner (+0.107 ns)                     (signoff-3: -0.127 ns)
   routing                  70 router violations, on angle_data[0], [10], [30] and u_control.angle_held[20] in the
                            west bank gap, shorted with SRAM u_bank_1.u_half_0 and with VDD and VSS on met3
   drc                      15 (9 of m1.2, 6 of m3.2), all in the west bank gap
   lvs                      14 wires touching the inner met1 or met2 of an SRAM; 1 short of VDD, VSS and angle_held[20]
   antenna                  58 nets                                                      (signoff-3: 59)
   electrical at ss         940 pins over the slew limit; u_control.voltage_held[9]/Q at 762.5 fF against 365.3 fF;
                            16 ports meet logic with no buffer
   clocks                   port register skew 0.639 ns on 96 of 3,745; clock-pin slew 362 ps at tt on 104 pins

Own checks:

.. code-block:: text

   store_check: PASS
   scan_shift: PASS (9 chains, 3833 flops)
   clock_skew: FAIL: spread 1.109 ns exceeds 0.600 ns                                   (signoff-3: 1.415 ns)
   idle_power: idle 2.197 mW / full load 15.449 mW = 14.2% (limit 15.0%)                (signoff-3: 19.2%)
   detour: FAIL: 138 detoured nets, 34 of them with a macro inside their pins' box      (signoff-3: 159, 87)

The idle power limit is met on the routed netlist with its SPEF for the first time. The registers
beside the pins move the failure from the die edges into the west bank gap: the 32 angle_data
inputs and their registers, and the buffers of the repair, fill it, and the router left its
shorts there. Before this stage can join the flow, the registers need room of their own (a region
at the gap's west end, out of the channel's routing) rather than being dropped beside the pins.
