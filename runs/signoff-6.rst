signoff-6: the whole make signoff of the release candidate (not finished)
=========================================================================

Source: a clean clone of b0676a5, whose tree is that of 3363d22 on the main line (the commit was
reworded before it landed, since this run did not finish), ``make signoff`` at the Makefile's 8
threads, started 15:04 UTC on 2026-12-25 and still running when the session's work landed.

No layout picture: the run had written no routed database by then beyond detailed routing, and
the run ends with the session.

Stages
------

.. code-block:: text

                                signoff-6                      signoff-5 (b2dcd61)
   placement                    setup WNS -2.746 ns, TNS -287.8  -1.841 ns, TNS -217.2
   clock tree repaired          -2.331 ns, TNS -681.1            -0.703 ns, TNS -21.6
   global route overflow        684 / 735 / 1,379                22 / 55 / 149
   third global route           -1.231 ns, TNS -187.3            -0.963 ns, TNS -86.8
   detailed routing             57,745 / 29,143 / 27,695 / 9,136 in the first four iterations,
                                351 left after 24              19 left after 24

The RTL, the flow up to detailed routing and the thread count are signoff-5's, but the synthesized
netlist is not: it matches signoff-5's cell for cell and differs in 22 instance names
(checks/same_netlist.py passes on such a pair), and from placement on the layout differs. This
placement came out 0.9 ns worse and far more crowded, so the three global routes overflowed 684,
735 and 1,379 times against 22, 55 and 149, and detailed routing ended with 351 violations
against 19. The rerouting stage, which routes again only nets with violations, was built for
signoff-5's one shorted net; a run with hundreds of violations on many nets is beyond what it has
been tried on.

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
Yosys is not found; until it is, a whole run's layout is reproduced only from its own build.
