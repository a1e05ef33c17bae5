signoff-6: the whole make signoff of release 1.0
=================================================

Source: a clean clone of the tree of 3363d22 (cloned as b0676a5, the same tree before the commit's
message was reworded), ``make signoff`` at the Makefile's 8 threads, with nothing copied in. The
clone sits beside the lock, so the run compared it. Begun at 15:04, GDS at 18:27, sign-off verdict
at 18:59 (UTC, 2026-12-25); ``make handoff HANDOFF_RUN="signoff-6 (3363d22)"`` built the views from
its build, and every view check passed at every corner. The views' manifest, with each file's size
and SHA-256 as flow/handoff_manifest.py wrote it, is kept beside this record.

.. image:: signoff-6.png

The picture shows the routed layout on met1 to met4.

Stages
------

.. code-block:: text

                                signoff-6                        signoff-5 (b2dcd61)
   placement                    setup WNS -2.746 ns, TNS -287.8  -1.841 ns, TNS -217.2
   clock tree repaired          -2.331 ns, TNS -681.1            -0.703 ns, TNS -21.6
   global route overflow        684 / 735 / 1,379                22 / 55 / 149
   third global route           -1.231 ns, TNS -187.3            -0.963 ns, TNS -86.8
   detailed routing             351 violations after 24          19 after 24
                                iterations (2 h 38 min from the start to route.odb)
   hold ECO                     1 hold buffer, 36 nets rerouted; 394 violations on 12 nets left
   rerouting                    12 nets routed again; 741, 62, 29, 1, 1, 0 violations
   antenna rounds               44 nets; 274 diodes, 1 net left; 9 diodes, none left; router clean
   final stage, own extraction  setup -0.797 ns, TNS -22.5 ns; hold +0.468 / +0.113 ns at ss / ff

The RTL, the flow up to detailed routing and the thread count are signoff-5's, but the netlist is
not: it matches signoff-5's cell for cell and differs in 22 instance names (checks/same_netlist.py). From placement
on the layout differs, and this one came out 0.9 ns worse and far more crowded, with hundreds of
overflows at each global route and 351 violations after detailed routing. Those sat on 12 nets,
write-data chains of the west column and one read-data bit, which the global route had sent across
SRAM macros. The rerouting stage gave the 12 nets guides that keep out of the macros and routed
them clean in 6 minutes, and the antenna rounds finished on clean routing.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN mme_engine (not signed off): 26 passed; open: slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   -0.942 ns, u_basis.terms[126] to u_lane_array.g_lane[3].u_lane.sum[34];
                             171 of 8,089 endpoints miss, by 53.19 ns in all  (signoff-5: -0.696 ns, 88)
   hold                      met in every mode and corner, worst +0.112 ns
   routing, antenna, drc, lvs  pass                                        (signoff-5: all four failed)
   electrical at ss          574 pins over the slew limit, worst wire2776/A 4.188 ns; 12 over
                             capacitance, half-select drivers at up to 684 fF against 596.9 fF
                                                                           (signoff-5: 1,040 and 15)
   clocks                    port register skew 0.591 ns on 18 of 187 at ss (u_control.step_cycles[3]);
                             clock-pin slew 336 ps at tt on 101 pins       (signoff-5: 0.712 ns on 25;
                                                                            242 ps on 127)
   ir                        0.121% (1.94 mV)
   goals                     3 of 3, the outline of 3,058,453 um2 within 3,100,000 um2

The worst setup paths run from the basis terms into the lane sums, the same logic depth as
signoff-5's, with a worse placement on top.

Own checks
----------

.. code-block:: text

   store_check: PASS
   xcheck: PASS (netlist, and the RTL as Yosys elaborates it)
   clock_gating: PASS
   scan_shift: PASS (9 chains, 3833 flops)
   check_floorplan: 11 passed, 0 open, 0 failed
   clock_skew: FAIL: spread 1.362 ns exceeds 0.600 ns          (at ss; 0.505 ns at ff, PASS)
   clock_ports: FAIL: a figure at tt exceeds its limit         (clock-pin slew 0.346 ns, 107 pins;
                                                                PASS at ss and ff)
   idle_power: idle 3.108 mW / full load 16.262 mW = 19.1% (limit 15.0%)
   detour: FAIL: 142 detoured nets

The own checks ran in the same ``make signoff`` (``make -k checks``), which took 4 h 2 min in
all and ended with make's error for the four failing checks (skew, clock ports, idle power, detour). Idle power is 19.1% against
signoff-5's 18.7%, and the detour check lists 142 nets against 185.

Synthesis is not repeatable
---------------------------

Runs of ``make synth`` of one commit in one clone, with the sources given by absolute or relative
path and with address-space randomisation on or off (setarch -R), gave four different netlists in
five runs. The one pair compared with checks/same_netlist.py matches cell for cell and differs in
22 instance names, among the buffers that insbuf puts on the assignments of u_newton.g_weights; the
other pairs, compared with diff only, differ in the same lines (around line 515,115). With
YOSYS_MAX_THREADS=1 (Yosys runs its ABC jobs on a thread pool) three runs in that clone gave one
netlist, but two runs in a second clone gave two, and removing the source attributes after
elaboration did not make the two clones agree. So the netlist, and through it the placement, the
congestion and the routing, can change between two clean runs of one commit. The cause inside
Yosys is not found; until it is, a whole run's layout is reproduced only from its own build, and
the views of release 1.0 come from this run's build.
