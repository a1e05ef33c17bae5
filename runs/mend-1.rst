mend-1 and antenna-3: the mend and antenna stages on signoff-10's routed databases
====================================================================================

Source: the flow of 8f00395 (``flow/mend.tcl``, ``flow/mend_config.tcl``, ``flow/antenna.tcl``), run
by hand from a copy of the flow on copies of run signoff-10's databases (clean clone of 868fe50).

- mend-1: signoff-10's ``route_reroute.odb``; the mend stage's extraction and mend sessions, the
  antenna stage's two sessions, the final stage and the GDS, at 8 threads; then sign-off's
  antenna, clocks, electrical, slack, parasitics and power items (``signoff run ... --only``, own
  ``--out``) and the own skew, clock-port and idle-power checks on its final database, netlist and
  SPEF.
- antenna-3: the antenna stage's second session alone (``ANTENNA_STEP=gates``) on signoff-10's
  ``route_antenna.odb``, whose 2 nets were over the ratio at sign-off, at 4 threads.

.. image:: mend-1.png

The picture shows mend-1's routed layout on met1 to met4.

Why the runs
------------

Signoff-10 failed the antenna check on 2 nets and read 14 capacitance misses, port register skew
of 0.699 ns on 11 of 188 port registers and clock-pin slew of 177.58 ps at tt on 6 pins, all
worse than signoff-9. The causes read on its layout are in the header of ``flow/mend.tcl`` and of
the gate step in ``flow/antenna.tcl``. The runs judge the new stages before a whole run uses them.

mend-1
------

.. code-block:: text

   rerouted, extracted   setup -1.156 ns, TNS -53.733 ns; hold +0.453 / +0.124 ns (slow / fast)
   [INFO FLW-0065] clock drivers over 0.200 ns at their sinks: 1 sized up, 1 at the largest size
   [INFO FLW-0124] clkbuf_3_0__f__011975_: latest sink 1.329 ns after the earliest, 1 delay cells removed (0.448 ns at ss)
   [INFO FLW-0137] clkbuf_2_1__f__041459_: latest sink 1.010 ns after the earliest keeps clock_delay_5433626
                   (0.436 ns at ss, 0.150 at ff): setup slack 1.063 ns into its registers, hold slack 0.213 ns out of them
   [INFO FLW-0125] late clock leaves: 19 delay cells removed ahead of 19 leaves, 3 leaves kept cells for timing
   [INFO FLW-0126] u_coef_store.u_bank_0.u_half_0.u_macro/dout0[14]: 88.1 fF against 27.6 fF, buffered
   [INFO FLW-0127] SRAM outputs over their capacitance limit less 10%: 12 buffered
   [INFO FLW-0129] _i6182_/X: 482.3 fF against 353.4 fF, sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_8
   [INFO FLW-0129] _i3872_/X: 394.5 fF against 353.4 fF, sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_8
   [INFO FLW-0134] 75 nets rerouted
   [INFO FLW-0135] the mend's routing left 0 violations
   antenna rounds        56 nets; round 1: 370 diodes, 3 nets left (net281, net1258, net2106);
                         round 2: 41 diodes, 0 nets, 0 router violations
   [INFO FLW-0147] 0 nets over the antenna ratio after the diode rounds
   final, own extraction setup -0.858 ns, TNS -17.787 ns; hold +0.439 / +0.136 ns (slow / fast)

The 12 dout buffers stand 6.2 to 9.7 um from their pins. A first try of the clock step took each
cell's shift at ff as 0.6 of its shift at ss, against a 0.15 ns hold margin, and kept 18 of 22 late
leaves for hold. With each cell's own delay at ff (report_dcalc, 0.14 to 0.15 ns against 0.36 to
0.45 ns at ss) and the ECO's 0.1 ns margin it keeps 3. An earlier session of the same trial
stopped after its routing because its script was edited while it ran; the run above started again
from the extraction. The trial's logs were not held to make's log check; in the whole run that
followed, the check stopped the stage on the timer's warnings for the removed delay cells when the
extraction was read again, which dbca568 holds back (run signoff-11).

Sign-off, items run:

.. code-block:: text

   antenna      0 nets (fails only on the pending row mme_engine:antenna, now removed)
   clocks       port_skew func ss clk 0.37116 ns (at most 0.5), u_control.result_data[57], 0 of 188 over;
                slew func tt 133.69 ps (at most 150), 0 of 3,835 pins over (fails only on the pending row
                mme_engine:clocks, now removed)
   electrical   capacitance: 0 pins over at ss, tt and ff; slew 659 pins over at ss (worst
                u_bank_1.u_half_0 din0[3] 3.878 ns), 66 at tt, 55 at ff
   slack        setup func ss -1.1581 ns, 66 of 8,092 endpoints, 30.57 ns in all; hold worst
                +0.093175 ns at ff (voltage_data[26] to u_control.voltage_held[26]), +0.21097 tt,
                +0.42246 ss
   parasitics, power   pass

Own checks on the final database and SPEF:

.. code-block:: text

   clock_skew: spread 0.984 ns over 3753 sinks at ss (earliest u_front_end.accumulator_d[16] 6.487 ns,
               latest u_lane_array.g_lane[6].u_lane.sum[7] 7.471 ns); 0.410 ns at ff
   clock_ports: PASS at ss, tt and ff: clk port registers within 0.340 ns of their mean at ss;
                clock-pin slew 0.138 ns at tt, 0 pins over 0.150 ns (232 over at ss, where it is not judged)
   idle_power: 19.6% (3.379 mW halted against 17.269 mW at full load; limit 15%)

Against signoff-10 the hold at ff is 3.7 ps less (+0.093 against +0.097 ns, on the same input-port
path). Idle power is unchanged at its first decimal (19.567% against 19.562%); of the 3.379 mW
halted, 1.16 mW is in the long-wire and hold buffers of the voltage_data and angle_data inputs
(``scripts/power_by_source.py`` on signoff-10's reports), which the mends do not touch.

antenna-3
---------

.. code-block:: text

   [INFO FLW-0147] 2 nets over the antenna ratio after the diode rounds
   [INFO FLW-0143] antenna_gate_0 beside u_newton.slope_d\[0\]\[30\]$_DFFE_PP_/D on net281
   [INFO FLW-0143] antenna_gate_1 beside u_newton.g_weights\[0\].value_copy\[15\]$_DFFE_PP_/D on net1258
   [INFO FLW-0144] diodes beside 2 gate pins: 0 router violations, 0 nets over the antenna ratio

.. image:: antenna-3.png

The picture shows antenna-3's routed database (before fill) on met1 to met4; the two new diodes
are single cells and do not show at this scale.

The step took signoff-10's 2 antenna nets to none with the router clean, in about 6 minutes. In
mend-1 and in signoff-11 the diode rounds leave no net, so the step has nothing to do there; on
another layout it is the step that handles what the rounds leave. Its result was not carried on to
sign-off, which was not run on it.
