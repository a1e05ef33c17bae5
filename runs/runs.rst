Runs
====

One row for each flow run that decided something. Timing is at ss_100C_1v60 with 5% derate and
375 ps setup uncertainty, at the last stage that the run reached: after placement with ideal
clocks, or after the clock tree and its repair with placement parasitics. Overflow is that of
global routing, and the DRC count that of detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS ss / ff (ns)
     - overflow
     - DRC
     - cells
     - record
   * - place-1
     - working tree before 8d2baf5
     - placement
     - -23.69
     - -9,046
     - +0.35 / +0.07
     - not routed
     - not routed
     - 52,328
     - place-1.rst
   * - place-2
     - working tree between 8d2baf5 and adc6cb8
     - placement
     - -23.10
     - not kept
     - not kept
     - not routed
     - not routed
     - 50,155 (synthesis of adc6cb8's loop)
     - place-2.rst
   * - place-3
     - clean clone of 24511b1
     - placement
     - -9.52
     - -5,054
     - +0.23 / +0.03
     - not routed
     - not routed
     - 68,208 (84,248 placed)
     - place-3.rst
   * - place-4
     - 34b12e5 with the wider core, half-select placement and fanout trees
     - placement
     - -7.16
     - -2,282
     - +0.27 / +0.05
     - not routed
     - not routed
     - 91,525
     - place-4.rst
   * - cts-1
     - c7379c8 RTL, flow of 1b410ef
     - clock tree and repair
     - -0.456
     - -1.84
     - +0.177 / +0.033
     - not routed
     - not routed
     - 94,304
     - cts-1.rst
   * - cts-2
     - branch loop-merge-cycle (52da430), 4 threads
     - clock tree and repair
     - -1.148
     - -74.4
     - +0.207 / -0.012
     - not routed
     - not routed
     - 97,752
     - cts-2.rst
   * - route-1
     - cts-1 database, flow of 69ecbaa
     - GDS, whole sign-off (FAIL)
     - -1.52
     - -399
     - +0.007
     - 0
     - 20,314
     - 94,304
     - route-1.rst
   * - route-2
     - 32ef791 RTL, flow of a0df9b4
     - global route (stopped in antenna repair)
     - -0.409 (tree)
     - -8.9 (tree)
     - +0.152 / -0.022 (tree)
     - 2,262
     - not routed
     - 94,105
     - route-2.rst
   * - route-3
     - 32ef791 RTL, flow of 4fea2d4 (route stage), 219424f for the repeat
     - GDS, whole sign-off (FAIL)
     - -4.77 (signoff); -0.058 after the tree
     - -771 (signoff)
     - -0.518 (signoff, ss)
     - 250
     - 0
     - 94,105
     - route-3.rst
   * - route-4
     - 32ef791 RTL, flow of 15b0b39 with the tree builder's chains kept
     - detailed route; ECO stopped twice (DRT-1010)
     - -3.63 (extracted); -0.058 after the tree
     - -589 (extracted)
     - -0.416 / -0.149 (extracted)
     - 239
     - 0
     - 94,105
     - route-4.rst
   * - route-5
     - 32ef791 RTL, tree of 7328057, 6 threads
     - GDS without the ECO, whole sign-off (OPEN)
     - -2.13 (signoff); -0.110 after the tree
     - -392 (signoff)
     - -0.658 (signoff, ss)
     - 247
     - 0
     - 94,105
     - route-5.rst
   * - route-6
     - 32ef791 RTL, route-5's tree, repair on the first global route (ce37f92 and its record), 8 threads
     - GDS, whole sign-off (OPEN)
     - -3.36 (signoff); -0.469 on the repair's own figures; -3.36 at the second global route
     - -262 (signoff)
     - -0.246 / -0.076 (signoff)
     - 206 first, 214 second route
     - 0
     - 94,105
     - route-6.rst
   * - route-7
     - 32ef791 RTL, route-5's placement, new tree; scaled estimates, repair at global route, diodes on the guides (9403db5), 8 threads
     - GDS, whole sign-off (OPEN)
     - -0.995 (signoff); -0.757 on the repair's own figures; -1.243 at the second global route with diodes
     - -58.1 (signoff)
     - -0.194 / -0.105 (signoff)
     - 83 first, 77 second route
     - 0
     - 94,105
     - route-7.rst
   * - route-8
     - as route-7 from its first global route; hold margin 0.2 ns in the repair at global route (0db65a2), 8 threads
     - GDS, whole sign-off (OPEN)
     - -0.986 (signoff); -0.744 on the repair's own figures; -1.305 at the second global route with diodes
     - -76.1 (signoff)
     - -0.0125 / met (signoff)
     - 83 first (route-7's), 167 second route
     - 0
     - 94,105
     - route-8.rst
   * - route-9
     - route-8's second global route; second repair round and third global route (42dac60), 8 threads
     - GDS, whole sign-off (OPEN)
     - -1.082 (signoff); -0.353 on the second round's own figures; -1.145 at the third global route with diodes
     - -55.0 (signoff)
     - met / met (signoff)
     - 284 third route
     - 0
     - 94,105
     - route-9.rst
   * - route-10
     - route-8's second global route; second round at 20% slew margin, buffer on test_mode (6102eb3), 8 threads
     - detailed routing, stopped at 430 violations after 17 iterations
     - -0.353 on the second round's own figures; -1.295 at the third global route with diodes
     - -3.0 (second round)
     - +0.560 / +0.200 (second round)
     - 1,330 third route
     - 430 (stopped)
     - 94,105
     - route-10.rst
   * - route-11
     - as route-10, with clock sizing and splitting in the second round (86793f0), 8 threads
     - detailed routing, stopped at 236 violations after 14 iterations
     - -0.353 on the second round's own figures; -1.123 at the third global route with diodes
     - -3.1 (second round)
     - +0.560 / +0.200 (second round)
     - 792 third route
     - 236 (stopped)
     - 94,105
     - route-11.rst
   * - route-12
     - route-8's second global route; second round at 10% with the buffer on test_mode and clock sizing and splitting (be6f315), 8 threads
     - GDS, whole sign-off (OPEN)
     - -1.861 (signoff); -0.353 on the second round's own figures; -1.773 at the third global route with diodes
     - -175.3 (signoff)
     - met / met (signoff)
     - 262 third route
     - 0
     - 94,105
     - route-12.rst
   * - route-13
     - route-9's detailed routing; ECO keeping untouched wires (6c43801, c3a4bd3), 8 threads
     - ECO rerouting, stopped at 636,005 and 793,676 violations
     - -1.082 before the ECO (sign-off's extraction rules); the repair's own figures timed new nets on wire-load models
     - -57.8 before the ECO
     - +0.270 / +0.091 before the ECO
     - n/a
     - 793,676 (stopped)
     - 94,105
     - route-13.rst
   * - route-14
     - as route-13, every net routed again from the session's guides (3cd11cc), 7 threads
     - final views
     - -11.311 (final stage)
     - -852.0 (final stage)
     - +0.387 / +0.083 (final stage)
     - n/a
     - 0
     - 94,105
     - route-14.rst
   * - route-16
     - as route-14, with antenna rounds on the routed wires (cb023a2), 7 threads
     - ECO routing; antenna round stopped with DRT-0352
     - as route-14
     - as route-14
     - as route-14
     - n/a
     - 0 before the round
     - 94,105
     - route-16.rst
   * - route-17
     - as route-14, with parasitics estimated before the repair (b3c4af7), 7 threads
     - GDS
     - -3.950 (sign-off's extraction rules); -3.469 (final stage)
     - -234.8 (sign-off's extraction rules)
     - +0.346 / +0.081 (final stage)
     - n/a
     - 0
     - 94,105
     - route-17.rst
   * - route-18
     - route-9's detailed routing; the ECO's repaired placement through the global-route stage (ef2d75b), 8 threads
     - global route, stopped before detailed routing
     - -1.785 (global route)
     - -206.0 (global route)
     - +0.370 / +0.104 (global route)
     - 1,268
     - n/a
     - 94,105
     - route-18.rst
   * - route-19
     - route-9's flow with a buffer at the strip end of each SRAM channel for the write data (bf91b97), stages before placement copied from route-9, 6 threads
     - detailed routing, stopped by a machine restart
     - -1.690 (third global route)
     - -203.5 (third global route)
     - n/a
     - 149
     - n/a
     - 94,105
     - route-19.rst
   * - route-20
     - route-19's flow with the stream-input registers moved beside their pins (1dd7709), 4 threads
     - first repair, stopped by a machine restart
     - -2.467 (first global route)
     - -656.5 (first global route)
     - n/a
     - 23
     - n/a
     - 94,105
     - route-20.rst
   * - signoff-1
     - clean checkout of 092098b, ``make signoff``, 8 threads
     - detailed routing, stopped by a machine restart
     - -1.702 (third global route)
     - -271.0 (third global route)
     - n/a
     - 608
     - n/a
     - 94,105
     - signoff-1.rst
   * - signoff-2
     - clean checkout of da02f4d (store buffers), ``make signoff``, 8 threads
     - second global route, stopped by check_placement (diodes against a tie cell's padding)
     - -1.957 (first global route)
     - -490.0 (first global route)
     - n/a
     - 8 (first), 13 (second)
     - n/a
     - 94,105
     - signoff-2.rst
   * - signoff-3
     - clean checkout of 9148b6c, ``make signoff``, 6 threads
     - GDS, sign-off (SIGNOFF FAIL) and the own checks
     - -1.108 (sign-off)
     - -13.75 (sign-off)
     - -0.127 / -0.040 (sign-off)
     - 194
     - 32 (30 at sign-off)
     - 94,105
     - signoff-3.rst
   * - route-21
     - clean checkout of c9b7702 (store buffers and stream-input registers beside their pins), 2 then 6 threads
     - GDS, sign-off (SIGNOFF FAIL) and the own checks
     - -1.568 (sign-off)
     - -67.53 (sign-off)
     - +0.107 (sign-off)
     - 816
     - 67 (70 at sign-off)
     - 94,105
     - route-21.rst
   * - signoff-4
     - clean checkout of f0e39a7 (store buffers and tie-cell blockages), ``make signoff``, 8 threads
     - detailed routing; stopped there
     - -1.991 (third global route)
     - -153.5 (third global route)
     - +0.431 / +0.133 (third global route)
     - 207
     - 22 (one net)
     - 94,105
     - signoff-4.rst
   * - place-5
     - signoff-3's placement (9148b6c) measured by register with ``flow/setup_depth.tcl``
     - placement (measured only)
     - -2.194
     - -244.6
     - +0.354 / +0.072
     - not routed
     - not routed
     - 94,105
     - place-5.rst
   * - place-6
     - commit 119de1b (first subset of the redrawn schedule, step 20k + 15; not on the main line), ``make place THREADS=4``
     - placement
     - -2.548 (-2.706 placed again)
     - -368.4 (-390.4)
     - +0.350 / +0.071
     - not routed
     - not routed
     - 99,322
     - place-6.rst
   * - eco-1
     - signoff-3's routed database, ``flow/eco.tcl`` of bef2297 with ``ECO_STEPS=hold``
     - ECO routing, stopped at 826,921 violations
     - -1.108 (extracted)
     - -13.75 (extracted)
     - +0.181 after six hold buffers, before routing
     - n/a
     - not finished
     - 94,105
     - eco-1.rst
   * - cts-3
     - signoff-3's stitched placement, tree of f710c0a (not in the default flow), 4 threads
     - clock tree and repair, then the first global route
     - -0.735 (tree), -1.166 (route)
     - -29.8 (tree), -208.0 (route)
     - +0.165 / +0.027 (tree)
     - 651
     - not routed
     - not counted
     - cts-3.rst
   * - route-22
     - signoff-3's floorplan_init.odb and kit with the flow of 8492d7f (and trials a to c; not in the default flow), by hand, 2 threads
     - first global route
     - -2.753 (first global route)
     - -547.6 (first global route)
     - -0.438 / -0.212 (first global route)
     - 118
     - not routed
     - 94,105
     - route-22.rst
   * - route-23
     - commit 9836ea6 (cts-3's tree with route-22's placement; not in the default flow), signoff-3's netlist, ``make THREADS=4``
     - first global route
     - -2.921 (first global route)
     - -725.1 (first global route)
     - -0.367 / -0.270 (first global route)
     - 1,352
     - not routed
     - 94,105
     - route-23.rst
   * - place-7
     - 6f5aa66 with abc mapping against an 8,000 ps delay target (not kept), ``make place THREADS=3``
     - placement
     - -2.164
     - -266.9
     - +0.349 / +0.077
     - not routed
     - not routed
     - 92,256
     - place-7.rst
   * - signoff-5
     - clean checkout of b2dcd61, ``make signoff``, 8 threads
     - GDS, sign-off (SIGNOFF OPEN) and the own checks
     - -0.696 (sign-off)
     - -27.82 (sign-off)
     - met (sign-off)
     - 149
     - 19 (one net)
     - 94,105
     - signoff-5.rst
   * - eco-2
     - signoff-3's routed database, ``make eco`` of 70974ae with ``ECO_STEPS=hold ECO_REROUTE_ALL=0``, 4 threads
     - ECO routing, 24 iterations
     - -1.108 (extracted)
     - -13.825 (extracted)
     - +0.181 / +0.110 (extracted)
     - n/a
     - 20, all on signoff-3's two shorted nets
     - 94,111
     - eco-2.rst
   * - cts-4
     - signoff-3's stitched placement, tree of e4169af (not in the default flow), 2 threads
     - clock tree and repair, then the first global route
     - -1.980 (tree), -2.314 (route)
     - -542.9 (tree), -658.5 (route)
     - +0.196 / +0.036 (tree)
     - 80
     - not routed
     - not counted
     - cts-4.rst
   * - eco-3
     - signoff-5's routed database, the default flow's hold ECO at c9cd335, 8 threads
     - ECO routing, 24 iterations
     - -0.696 (extracted)
     - -28.09 (extracted)
     - +0.414 / +0.115 (extracted)
     - n/a
     - 16, all on signoff-5's shorted net
     - 94,105 plus 3
     - eco-3.rst
   * - eco-4
     - eco-3's inputs, the ECO of 9724e2e with the rerouting step in its own session (trial, not committed), 8 threads
     - ECO routing; the second detailed route stopped (segmentation fault)
     - -0.696 (extracted, before the repair)
     - -28.09 (extracted, before the repair)
     - not measured
     - n/a
     - 16 before the rerouting; none after (stopped)
     - 94,105 plus 3
     - eco-4.rst
   * - reroute-1
     - eco-3's routed database, the rerouting stage of 2da037a, 8 threads
     - rerouting of the nets with router violations
     - not measured
     - not measured
     - not measured
     - n/a
     - 0 (16 before)
     - 94,105 plus 3
     - reroute-1.rst
   * - antenna-1
     - eco-3's routed database, the antenna stage of 2da037a read directly, 3 threads
     - one antenna round, undone
     - not measured
     - not measured
     - not measured
     - n/a
     - 17 after the round, all on net4565 (16 before); round undone
     - 94,105 plus 3 (317 diodes undone)
     - antenna-1.rst
   * - antenna-2
     - reroute-1's routed database, the antenna stage of 2da037a, 4 threads
     - two antenna rounds, each routed
     - not measured
     - not measured
     - not measured
     - n/a
     - 0 after each round; antenna nets 55, 6, 0
     - 94,105 plus 3 plus 381 diodes
     - antenna-2.rst
   * - eco-6
     - eco-3's inputs, the ECO of 2da037a with ``ECO_STEPS="setup hold"``, 4 threads
     - ECO setup repair; stopped on RSZ-0074
     - -0.696 (extracted, before the repair)
     - -28.09 (extracted, before the repair)
     - not measured
     - n/a
     - not routed
     - 94,105 plus 3
     - eco-6.rst
   * - eco-5
     - eco-3's inputs, the stages of 2da037a from the ECO on with ``ECO_STEPS="slew hold"``, 6 threads
     - ECO, rerouting and two antenna rounds
     - -1.444 (extracted after routing)
     - -22.00 (extracted after routing)
     - +0.423 / +0.109 (extracted after routing)
     - n/a
     - 20 after the ECO (net4565), 0 after the rerouting and each antenna round
     - 94,105 plus 39 plus 368 diodes
     - eco-5.rst
   * - eco-7
     - eco-3's inputs, the stages of 60b179e from the ECO on with ``ECO_STEPS="setup hold"``, 3 threads; final stage and sign-off
     - ECO, rerouting, two antenna rounds, GDS and sign-off (FAIL only on record; open slack, clocks, electrical)
     - -0.073 (sign-off)
     - -0.10 (sign-off)
     - met (sign-off)
     - n/a
     - 16 after the ECO (net4565), 0 after the rerouting and each antenna round
     - 94,105 plus 3 plus 383 diodes
     - eco-7.rst
   * - eco-8
     - eco-3's inputs, the stages of 60b179e from the ECO on with ``ECO_STEPS="slew setup hold"``, 3 threads
     - ECO, rerouting and two antenna rounds
     - -2.447 (extracted after routing)
     - -33.67 (extracted after routing)
     - +0.435 / +0.115 (extracted after routing)
     - n/a
     - 17 after the ECO, 0 after the rerouting and each antenna round
     - 94,105 plus 39 plus 376 diodes
     - eco-8.rst
   * - signoff-6
     - clean clone of the tree of 3363d22, ``make signoff``, 8 threads (release 1.0)
     - GDS, sign-off (SIGNOFF OPEN) and the own checks
     - -0.942 (sign-off)
     - -53.19 (sign-off)
     - met (sign-off)
     - 684 / 735 / 1,379
     - 351 after detailed routing, 394 after the ECO, 0 after the rerouting
     - 94,105
     - signoff-6.rst
   * - eco-9
     - eco-3's inputs, the stages from the ECO on with ``ECO_STEPS="setup hold" ECO_SETUP_MARGIN=0.15``, 6 threads
     - ECO, rerouting and two antenna rounds
     - -0.003 (extracted after routing)
     - -0.003 (extracted after routing)
     - +0.441 / +0.112 (extracted after routing)
     - n/a
     - 16 after the ECO (net4565), 0 after the rerouting and each antenna round
     - 94,105 plus 3 plus 376 diodes
     - eco-9.rst
   * - cts-5
     - the stitched placement of 7daebc4's tree (signoff-7's placement figures), tree step trials by ``runs/cts-5_trial.tcl``, 2 threads
     - clock tree and balance, no repair
     - not compared (before the stage's repair)
     - not compared
     - not measured
     - not routed
     - not routed
     - not counted
     - cts-5.rst
   * - cts-6
     - ``make signoff`` of 74efccb (a new buffer level for every sparse clock net), 8 threads, stopped
     - first global route
     - -2.866 (tree), -3.169 (route)
     - -759.4 (tree), -904.6 (route)
     - +0.124 / +0.018 (tree)
     - 1,262
     - not routed
     - not counted
     - cts-6.rst
   * - eco-10
     - signoff-6's routed database and the ECO's extraction, the stages from the ECO on with ``ECO_STEPS="setup hold" ECO_SETUP_MARGIN=0.25``, 8 threads
     - ECO, rerouting and two antenna rounds
     - -1.694 (extracted after routing)
     - -72.69 (extracted after routing)
     - +0.483 / +0.111 (extracted after routing)
     - n/a
     - 398 after the ECO, 0 after the rerouting and each antenna round
     - 862 cells sized or added (1 added), 277 diodes; total not counted
     - eco-10.rst
   * - route-24
     - signoff-7's route_repair2.odb with the second route's 4,631 diodes removed, third global route of 3086152, 4 threads
     - third global route with its antenna rounds
     - -0.885
     - -81.7
     - +0.110 / +0.012
     - 995
     - not routed
     - not counted
     - route-24.rst
   * - eco-11
     - eco-10's inputs, the ECO stage of fec67b0 with a 400-cell limit, 4 threads
     - ECO
     - -0.994 (extracted, before routing)
     - -53.65 (extracted, before routing)
     - +0.486 / +0.109 (extracted, before routing)
     - n/a
     - 398 after the ECO (signoff-6's own)
     - 1 hold buffer added; total not counted
     - eco-11.rst
   * - signoff-7
     - clean clone of 3086152, ``make signoff``, 8 threads
     - sign-off and own checks
     - -1.219 (sign-off)
     - -24.75 (sign-off)
     - met (sign-off)
     - 63 / 94 / 1,040
     - 74 after detailed routing, 73 after the ECO, 0 after the rerouting
     - 110,548 placed (sign-off)
     - signoff-7.rst
   * - eco-12
     - signoff-7's antenna-stage database, the stages from the extraction on of fec67b0 with ``ECO_STEPS="setup hold"``, 8 threads
     - ECO, rerouting and antenna stage
     - -1.416 (extracted after routing)
     - -30.30 (extracted after routing)
     - +0.354 / +0.106 (extracted after routing)
     - n/a
     - 0 after the ECO
     - 92 sized, 2 added; total not counted
     - eco-12.rst
   * - cts-7
     - signoff-7's stitched placement, the tree of ddefedd, then ``make signoff`` of a clean clone of de53427 pulled to fec67b0 before its ECO (the setup repair undone), 8 threads
     - sign-off and six own checks
     - -0.607 (sign-off)
     - -15.92 (sign-off)
     - met (sign-off)
     - 97 / 459 / 1,281
     - 261 after detailed routing, 272 after the ECO, 0 after the rerouting
     - 111,546 placed (sign-off)
     - cts-7.rst
   * - syn-1
     - six Yosys netlists of the same RTL (b2dcd61, 50eb36a, 3363d22, 7daebc4 builds), made canonical; ``make place`` of 7daebc4's tree, 8 threads
     - placement
     - -1.655
     - -190.9
     - +0.346 / +0.069
     - not routed
     - not routed
     - 94,105
     - syn-1.rst
   * - cts-9
     - signoff-7's stitched placement; f0a6d46 with ``runs/cts-9_trial.diff`` (a: a clock buffer at each clock gate that feeds copies, copies of the tree builder's buffers only; b: no copies under a gate; c: a with copies of data buffers), ``make`` to the first global route (c to the third), 8 threads
     - third global route (trial c); first global route (a, b)
     - -1.455 (c, third global route)
     - -136.2 (c, third global route)
     - +0.397 (c, third global route, ss)
     - 118 / 417 / 953 (c)
     - not routed
     - not counted
     - cts-9.rst
   * - cts-8
     - signoff-7's stitched placement (the same file as signoff-8's), ``make`` to the first global route and then ``make signoff`` of f0a6d46 (leaf clock buffers moved to their loads), 8 threads
     - sign-off and every own check
     - -1.266 (sign-off)
     - -42.87 (sign-off)
     - met (sign-off)
     - 101 / 471 / 780
     - 29 after detailed routing, 32 after the ECO, 0 after the rerouting
     - 111,519 placed (sign-off)
     - cts-8.rst
   * - signoff-8
     - clean clone of ada98b9, ``make signoff``, 8 threads
     - sign-off and every own check
     - -1.461 (sign-off)
     - -74.49 (sign-off)
     - met (sign-off)
     - 97 / 459 / 1,281
     - 263 after detailed routing, 259 after the ECO, 0 after the rerouting
     - 111,550 placed (sign-off)
     - signoff-8.rst
   * - rep-1
     - ada98b9's tree stage from signoff-8's stitched placement; ada98b9's detailed routing twice from signoff-8's third global route (stopped after two iterations), 8 threads each
     - tree stage; two detailed-routing iterations
     - -0.665 (tree repaired)
     - -31.039 (tree repaired; signoff-8 -31.035)
     - +0.253 / +0.027
     - not run
     - 58,974 and 30,450 after iterations 0 and 1, both repeats
     - not counted
     - rep-1.rst
   * - rep-2
     - 583b5a7's placement, tree stage and global routes in folders m1 and m2 and in a clean clone c1 (stopped after detailed routing), side by side, 8 threads each; c1's files compared with signoff-9's
     - detailed routing (c1); third global route (m1); tree stage (m2)
     - -1.534 (third global route)
     - -83.17 (third global route)
     - +0.543 / +0.109 (third global route)
     - 101 / 489 / 986
     - 185 after detailed routing (c1, the same file as signoff-9's)
     - not counted
     - rep-2.rst
   * - cts-10
     - 583b5a7's stitched placement with ``runs/cts-10_trial.diff`` (a clock buffer at each clock gate that feeds copies), ``make`` to the first repair round, 8 threads; stopped there
     - first global route
     - -2.604 (first global route)
     - -406.9 (first global route)
     - -0.213 / -0.137 (first global route)
     - 118
     - not routed
     - not counted
     - cts-10.rst
   * - cts-11
     - 583b5a7's stitched placement with ``runs/cts-11_trial.diff`` (copies keep the signal type of the net that they split), ``make`` to the third global route, 8 threads
     - third global route
     - -1.548 (third global route)
     - -185.7 (third global route)
     - -0.023 / -0.013 (third global route)
     - 82 / 297 / 1,482
     - not routed
     - not counted
     - cts-11.rst
   * - eco-13
     - cts-8's routed database; the ECO of 5ce47ed's tree with ``ECO_STEPS="surplus hold"`` (hold buffers on failing setup paths made faster), then rerouting, antenna and final stages, 8 threads, and sign-off
     - sign-off (own checks not run)
     - -1.004 (sign-off)
     - -19.57 (sign-off)
     - met (sign-off, +0.094 at ff)
     - cts-8's
     - 32 after the ECO's routing, 0 after the rerouting
     - not counted
     - eco-13.rst
   * - signoff-9
     - clean clone of 5ce47ed, ``make signoff``, 8 threads
     - sign-off and the own checks
     - -1.423 (sign-off)
     - -36.38 (sign-off)
     - met (sign-off, +0.438 / +0.125)
     - 101 / 489 / 986
     - 185 after detailed routing, 190 after the ECO, 0 after the rerouting
     - not counted
     - signoff-9.rst
   * - signoff-10
     - clean clone of 868fe50, ``make signoff``, 8 threads
     - sign-off and the own checks
     - -1.159 (sign-off)
     - -50.69 (sign-off)
     - met (sign-off, +0.420 / +0.097)
     - 109 / 538 / 2,269
     - 764 after detailed routing, 547 after the ECO, 0 after the rerouting
     - 90,703 (sign-off)
     - signoff-10.rst
   * - rep-3
     - clean clone of 3686817 (signoff-10's RTL and flow), ``make signoff``, 8 threads, beside
       signoff-10
     - sign-off (with 3686817's configuration) and the own checks
     - the same final database as signoff-10
     - the same
     - the same
     - the same
     - the same
     - the same
     - signoff-10.rst
   * - mend-1
     - flow of 8f00395 by hand on signoff-10's rerouted database, 8 threads
     - final stage and GDS; sign-off's antenna, clocks, electrical, slack, parasitics and power
       items, own skew, clock-port and idle-power checks
     - -1.158 (sign-off)
     - -30.57 (sign-off)
     - met (sign-off, +0.422 / +0.093)
     - signoff-10's
     - 0 after the mend's routing and after each antenna round
     - not counted
     - mend-1.rst
   * - antenna-3
     - antenna stage's gate step of 8f00395 by hand on signoff-10's antenna-stage database,
       4 threads
     - antenna stage (2 nets over the ratio to none)
     - not timed
     - not timed
     - not timed
     - signoff-10's
     - 0
     - not counted
     - mend-1.rst
   * - signoff-11
     - clean clone of dbca568, ``make signoff``, 8 threads, on a copy of signoff-10's build
       (stages through the rerouting taken as built)
     - sign-off and the own checks
     - -1.158 (sign-off)
     - -30.57 (sign-off)
     - met (sign-off, +0.422 / +0.093)
     - signoff-10's
     - 0 after the mend's routing and after each antenna round
     - 90,703 (sign-off)
     - signoff-11.rst
   * - signoff-12
     - clean clone of 761f9c3, ``make signoff`` and ``make handoff``, 8 threads, on a copy of
       signoff-10's build (stages through the ECO taken as built)
     - sign-off, the own checks and the hand-off views (release 1.1)
     - -1.146 (sign-off)
     - -30.44 (sign-off)
     - met (sign-off, +0.423 / +0.085)
     - signoff-10's
     - 16 after the mend's routing, 0 after its rerouting and after each antenna round
     - 90,703 (sign-off)
     - signoff-12.rst
