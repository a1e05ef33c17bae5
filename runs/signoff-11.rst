signoff-11: make signoff of dbca568 on signoff-10's routing
===========================================================

Source: a clean clone of dbca568 (the mend stage and the antenna stage's gate step of 8f00395,
with the mend stage's log fix), ``make signoff`` at the Makefile's 8 threads. The build folder was
a copy of run signoff-10's (clean clone of 868fe50), emptied of every file from the antenna stage
on; the stages up to the rerouting were taken as built, with ``make -t``, since none of their
input files differs between 868fe50 and dbca568 (``git diff --stat`` over flow/, rtl/,
constraints/, scripts/ and design.json). Make then ran the mend stage, both antenna sessions,
the final stage and the GDS from 05:51 UTC (GDS at 06:33), the sign-off (verdict at 07:04) and
the own checks.

.. image:: mend-1.png

The picture is run mend-1's: this run's final database is the same file byte for byte
(final.odb ``7b83209e6d32aa6fb65bd9af3f912d60``, final.v ``e3d923c864a237b3095c81602552bf36``),
and a picture drawn from it is the same file too.

Why the run
-----------

Signoff-10 failed the antenna check on 2 nets and read 14 pins over capacitance, port register
skew of 0.699 ns on 11 port registers and clock-pin slew of 177.58 ps at tt on 6 pins, each
worse than signoff-9. The mend stage and the antenna stage's gate step (runs mend-1 and
antenna-3) address them on the routed database, so this run takes signoff-10's routing through
both and judges the result whole.

A first start from a clone of 1fbcb79 stopped at the mend stage: its routing ended clean, but
make's log check failed the stage on the timer's warnings for the removed delay cells when the
session read its extraction again (STA-1648 and STA-1650, 606 lines). dbca568 holds those two
warnings back around the two read_spef calls, and the run was started again.

Stages
------

.. code-block:: text

   mend, extraction      setup -1.156 ns, TNS -53.733 ns; hold +0.453 / +0.124 ns (slow / fast)
   [INFO FLW-0065] clock drivers over 0.200 ns at their sinks: 1 sized up, 1 at the largest size
   [INFO FLW-0125] late clock leaves: 19 delay cells removed ahead of 19 leaves, 3 leaves kept cells for timing
   [INFO FLW-0127] SRAM outputs over their capacitance limit less 10%: 12 buffered
   [INFO FLW-0130] cell outputs over their capacitance limit less 10%: 2 sized up, 0 kept
   [INFO FLW-0134] 75 nets rerouted
   [INFO FLW-0135] the mend's routing left 0 violations
   antenna rounds        56 nets; round 1: 370 diodes, 3 nets left; round 2: 41 diodes, none left
   [INFO FLW-0147] 0 nets over the antenna ratio after the diode rounds
   final, own extraction setup -0.858 ns, TNS -17.787 ns; hold +0.439 / +0.136 ns (slow / fast)

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN mme_engine (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   -1.1581 ns, u_newton.g_weights[1].value_copy[6] to
                             u_newton.g_residual[1].value[0][36]; 66 of 8,092 endpoints miss, by
                             30.57 ns in all
   hold                      met in every mode and corner, worst +0.093 ns at ff (tt +0.211, ss +0.422 ns)
   antenna                   0 nets break an antenna rule
   routing, drc, lvs         pass (drc 1,338 s, lvs 881 s)
   ir                        VDD 0.10819 % (1.73 mV), VSS 0.10087 % (1.61 mV), over 132 and 134 met5 pin shapes
   electrical at ss          659 pins over the slew limit, worst u_coef_store.u_bank_1.u_half_0.u_macro/din0[3]
                             3.878 ns; capacitance 0 pins over at ss, tt and ff
   clocks                    port register skew 0.37116 ns at ss (u_control.result_data[57]), 0 of 188 over;
                             clock-pin slew 133.69 ps at tt, 0 of 3,835 pins over
   bench                     14 of 14 items

   size                      94,112 cells after synthesis, 90,703 counted, 110,937 placed
   coverage, mutants         99.822 % of lines, 99.127 % of branches; mutants 93.3 % (control 90 %)
   power                     79.150 mW in the workload (macros at the configured 8 mW each)

.. list-table:: Against signoff-10 (868fe50) and signoff-9 (5ce47ed)
   :header-rows: 1

   * - item
     - signoff-11
     - signoff-10
     - signoff-9
   * - antenna nets
     - 0
     - 2
     - 0
   * - pins over capacitance at ss
     - 0
     - 14 (up to 88.06 fF on a dout pin)
     - 8 (up to 73.51 fF)
   * - port register skew at ss
     - 0.371 ns, none over
     - 0.699 ns on 11 of 188
     - 0.565 ns on 1
   * - clock-pin slew at tt
     - 133.69 ps, none over
     - 177.58 ps on 6 pins
     - passes
   * - setup at ss
     - -1.158 ns on 66, TNS -30.57 ns
     - -1.159 ns on 127, TNS -50.69 ns
     - -1.423 ns on 107, TNS -36.38 ns
   * - hold at ff
     - +0.093 ns
     - +0.097 ns
     - +0.125 ns
   * - slew pins at ss
     - 659
     - 662
     - 958

Hold at ff is 3.7 ps less than signoff-10's, on the same input-port path (voltage_data[26] to
u_control.voltage_held[26]); it is met.

The run wrote its figures to ``runs/signoff.csv`` in its clone (``--record``); the committed file
holds signoff-12's.

Own checks
----------

.. code-block:: text

   store, reset (netlist and RTL), clock gating, scan shift (9 chains, 3,835 flops)   PASS
   clock_skew: FAIL: spread 0.984 ns at ss over 3,753 sinks (limit 0.6 ns); 0.410 ns at ff, PASS
   clock_ports: PASS at ss, tt and ff (clk port registers within 0.340 ns of their mean at ss;
                clock-pin slew 0.138 ns at tt, 0 pins over 0.150 ns)
   idle_power: FAIL: 19.6% (3.379 mW halted against 17.269 mW at full load, standard cells,
               routed netlist with its SPEF at ss; limit 15%)
   detour: FAIL: 123 detoured nets, 76 with a macro inside their pins' box
   floorplan (final): 11 passed, 0 open, 0 failed

They ran by the clone's ``make -k checks`` after the sign-off. Against signoff-10 the core skew
at ss fell from 1.263 to 0.984 ns (signoff-9 1.119 ns), and the clock-port check, which failed at
ss and tt, passes. Idle power is 19.567% against signoff-10's 19.562% and signoff-9's 19.49%: the
mends leave the stream inputs' buffers, which carry most of the halted power, as they were.

What was not done
-----------------

Idle power was not addressed by this run's flow; 6ecc40c and 761f9c3 add the input-repeater step,
and run signoff-12 judges it. The hand-off views were not built from this run; release 1.1's come
from signoff-12.
