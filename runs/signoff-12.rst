signoff-12: make signoff of 761f9c3 on signoff-10's routing, release 1.1
=========================================================================

Source: a clean clone of 761f9c3 (the mend stage with the input-repeater step of 6ecc40c and the
rerouting of the mend's leftover violations), ``make signoff`` at the Makefile's 8 threads, then
``make handoff HANDOFF_RUN="signoff-12 (761f9c3)"`` in the same clone. The build folder was a copy
of run signoff-10's (clean clone of 868fe50), emptied of every file from the antenna stage on;
the stages up to the ECO were taken as built, with ``make -t``, since none of their input files
differs between 868fe50 and 761f9c3. Make ran the rerouting stage again (its script gained a
target name), then the mend stage, its rerouting, both antenna sessions, the final stage and the
GDS from 06:12 UTC (GDS at 07:06), the sign-off (verdict at 07:34) and the own checks. The
rerouting stage wrote the same database as signoff-10's byte for byte (route_reroute.odb
``55e240facea47cad88c7950f3e72ebaf``). This run is release 1.1's run of record.

.. image:: signoff-12.png

The picture shows the routed layout on met1 to met4.

Why the run
-----------

Run signoff-11 (dbca568) cleared the antenna, capacitance and clock items but left idle power at
19.6%, against signoff-9's 19.5%. Of the halted power, the long-wire buffers of the
voltage_data and angle_data inputs, 110 of them buf_16, drew 0.41 mW of internal power, and a
netlist with them as buf_8, timed on the same parasitics and activity, read 18.6%. 6ecc40c adds
the step that sizes such repeaters down where timing, slew and load keep their margins.

A first start from a clone of 6ecc40c stopped at the mend stage: its routing left 16 violations,
all on fanout_net_239 (a scan-enable fanout buffer's net, one of the resized cells), shorted to
SRAM u_bank_2.u_half_1 in every iteration from the 7th on. 761f9c3 sends such nets through the
rerouting stage's script, which routes them again with no global-route capacity inside the
macros, and the run was started again.

Stages
------

.. code-block:: text

   mend, extraction      setup -1.156 ns, TNS -53.733 ns; hold +0.453 / +0.124 ns (slow / fast)
   [INFO FLW-0065] clock drivers over 0.200 ns at their sinks: 1 sized up, 1 at the largest size
   [INFO FLW-0125] late clock leaves: 19 delay cells removed ahead of 19 leaves, 3 leaves kept cells for timing
   [INFO FLW-0127] SRAM outputs over their capacitance limit less 10%: 12 buffered
   [INFO FLW-0130] cell outputs over their capacitance limit less 10%: 2 sized up, 0 kept
   [INFO FLW-0139] input repeaters: 174 sized down, 11 kept at their size
   [INFO FLW-0134] 397 nets rerouted
   [INFO FLW-0135] the mend's routing left 16 violations
   mend's rerouting      [INFO FLW-0087] fanout_net_239 routed again as reroute_fanout_net_239
                         [INFO FLW-0088] rerouting left 0 router violations, against 16
   antenna rounds        58 nets; round 1: 388 diodes, 3 nets left; round 2: 45 diodes, none left
   [INFO FLW-0147] 0 nets over the antenna ratio after the diode rounds
   final, own extraction setup -0.850 ns, TNS -17.674 ns; hold +0.437 / +0.137 ns (slow / fast)

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN mme_engine (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   -1.1459 ns, u_newton.g_weights[1].value_copy[6] to
                             u_newton.g_residual[1].value[0][36]; 66 of 8,092 endpoints miss, by
                             30.44 ns in all
   hold                      met in every mode and corner, worst +0.085 ns at ff (voltage_data[26] to
                             u_control.voltage_held[26]); tt +0.205, ss +0.423 ns
   antenna                   0 nets break an antenna rule
   routing, drc, lvs         pass (drc 1,193 s, lvs 733 s)
   ir                        VDD 0.10813 % (1.73 mV), VSS 0.10081 % (1.61 mV), over 132 and 134 met5 pin shapes
   electrical                slew 657 pins over at ss (worst u_coef_store.u_bank_1.u_half_0.u_macro/din0[3]
                             3.878 ns), 67 at tt, 55 at ff; capacitance 0 pins over at ss, tt and ff
   clocks                    port register skew 0.36417 ns at ss (u_control.result_data[57]), 0 of 188 over;
                             clock-pin slew 131.66 ps at tt, 0 of 3,835 pins over
   bench                     14 of 14 items
   size                      94,112 cells after synthesis, 90,703 counted, 110,959 placed
   coverage, mutants         99.822 % of lines, 99.127 % of branches; mutants 93.3 % (control 90 %)
   power                     78.942 mW in the workload (macros at the configured 8 mW each)

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which is committed with this
record.

Own checks
----------

.. code-block:: text

   store, reset (netlist and RTL), clock gating, scan shift (9 chains, 3,835 flops)   PASS
   clock_skew: FAIL: spread 0.978 ns at ss over 3,753 sinks (limit 0.6 ns); 0.412 ns at ff, PASS
   clock_ports: PASS at ss, tt and ff (clk port registers within 0.337 ns of their mean at ss;
                clock-pin slew 0.136 ns at tt, 0 pins over 0.150 ns; 238 over at ss, not judged there)
   idle_power: FAIL: 18.6% (3.169 mW halted against 17.059 mW at full load, standard cells,
               routed netlist with its SPEF at ss; limit 15%)
   detour: FAIL: 123 detoured nets, 76 with a macro inside their pins' box
   floorplan (final): 11 passed, 0 open, 0 failed

Against the runs before
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-12
     - signoff-11
     - signoff-10
     - signoff-9
   * - antenna nets
     - 0
     - 0
     - 2
     - 0
   * - pins over capacitance at ss
     - 0
     - 0
     - 14
     - 8
   * - port register skew at ss
     - 0.364 ns, none over
     - 0.371 ns, none over
     - 0.699 ns on 11
     - 0.565 ns on 1
   * - clock-pin slew at tt
     - 131.66 ps, none over
     - 133.69 ps, none over
     - 177.58 ps on 6
     - passes
   * - own clock-port check
     - passes
     - passes
     - fails at ss and tt
     - fails at ss
   * - own skew at ss
     - 0.978 ns
     - 0.984 ns
     - 1.263 ns
     - 1.119 ns
   * - own idle power
     - 18.6%
     - 19.6%
     - 19.6%
     - 19.5%
   * - setup at ss
     - -1.146 ns on 66
     - -1.158 ns on 66
     - -1.159 ns on 127
     - -1.423 ns on 107
   * - slew pins at ss
     - 657
     - 659
     - 662
     - 958
   * - detours
     - 123
     - 123
     - 124
     - 166
   * - hold at ff
     - +0.085 ns
     - +0.093 ns
     - +0.097 ns
     - +0.125 ns

Hold at ff stays met but is 12 ps less than signoff-10's, on the input-port path from
voltage_data[26] to u_control.voltage_held[26], and the cause of the shift was not traced. Slew at tt has 67 pins over against
signoff-11's 66.

Hand-off views
--------------

``make handoff HANDOFF_RUN="signoff-12 (761f9c3)"`` in the run's clone wrote the views and
checked them against each other and the database at every corner. Its manifest:

.. code-block:: text

   Release: 1.1
   Run: signoff-12 (761f9c3)
   Built by make handoff from commit 761f9c38117f4960412cefcbe82cc87d02958207.
   mme_engine.gds               118983370 bytes, sha256 5c7fd69339c095a73574b510b0d233e84f7b91791786d6dbff8ccbb614baad19
   mme_engine.lef                   53189 bytes, sha256 db3edb0fa6adb26c23b8782d4f68985349b1cbb6814911ecfc3d247395bd5c3f
   mme_engine_pins.csv              28009 bytes, sha256 91a360846577b19bff74e23c1d3f473b21cc08485ee3e21c97eaf69c0921ef44
   mme_engine.v                  26862866 bytes, sha256 1c4e609e956bcec5888d06aacacbcf39c8fd2ec39c5cf929a4430e8308aa91c7
   mme_engine_ss_100C_1v60.lib     204928 bytes, sha256 7815e93a7a01e7fc63a87e264970480defcf5cab346e403b3237a231c88540dd
   mme_engine_tt_025C_1v80.lib     204826 bytes, sha256 e10b0685faccc16765ec6345463c8ba0715d22621673f45d85f8fda5fffda180
   mme_engine_ff_n40C_1v95.lib     204832 bytes, sha256 5fcc50d2511a8a44717aab53b28dd8714cd901468b2c2138c7f67be0b3d273e5
   mme_engine_max.spef          117334678 bytes, sha256 73c68bcd0de6243b33f680eb3dffc24d46d45b65ebd11fde6b4cd67e2535a435
   mme_engine_nom.spef          116058571 bytes, sha256 33c480c80573f957d6d4ded5ecf73a85bc661a63b9fff47026a55711b27c84ad
   mme_engine_min.spef          115088256 bytes, sha256 3fb2d6bf7c81701a96006959025ce7b4d9e6fa6745509cf952a0a4bffeb3887f
   mme_engine_func.sdc               5373 bytes, sha256 df9a4cc2f0d5839cd480770ad29cb23078ea019c87f38efb1af55af516cb81b4
   mme_engine_shift.sdc              4097 bytes, sha256 a3ebcecccbb57447c74fc49688963c18c13df7db6da838a156f6d705767a4514
   mme_engine_capture.sdc            3354 bytes, sha256 20ddceb7cca360f5a7de1e3ec9544cb2719a0846d194feacd582f6cb31b72b16

What was not done
-----------------

The flow was not run from an empty build folder with these stages; the stages up to the ECO are
signoff-10's, whose inputs are unchanged, and run rep-3 showed that they repeat byte for byte.
The fault-injection table of the integration notes was not repeated on these views.
