place-3: prefix carries and a mapped abc script, placed from a clean clone
==========================================================================

This run is ``make place`` from a clean clone of commit 24511b1, as CI runs it, with 8 threads.
Synthesis now maps ``$lcu`` as a Sklansky prefix network and runs abc with
``strash; dch -f; map -D 7000; topo; buffer -p; upsize -D 7000``; placement is wirelength-driven.

.. image:: place-3.png

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - synthesized cells
     - 50,155
     - 68,208 (mme_newton 32,275, lanes 13,352)
   * - placed cells, taps and repair buffers included
     - 67,149
     - 84,248
   * - setup WNS / TNS at ss
     - -23.10 ns / not kept
     - -9.52 ns / -5,054 ns
   * - setup WNS at ff
     - not kept
     - +4.02 ns
   * - hold WNS at ss / ff (before the clock tree)
     - not kept
     - +0.23 / +0.03 ns
   * - utilization over core less macros
     - 48.7%
     - 55.6%
   * - centre strip density
     - 60.4%
     - 68.9%
   * - make place time
     - about 60 min (timing-driven)
     - 807 s

The ripple chains are gone, and the Newton loop's own stages no longer lead the list. Every one of
the worst paths now starts at the Newton unit's correction register and ends in the front end or
the output stage::

   Startpoint: u_newton.delta_q[1]$_DFFE_PN0P_
   Endpoint: u_front_end.wide_sum[12]$_DFFE_PN0P_
                 20.94   data arrival time
                 -9.52   slack (VIOLATED)
   (-9.21 ns) u_newton.delta_q[1] -> u_output.partial_sum[25]

The Newton unit drives its estimate output from the update adder and clamp in the update cycle, so
that the output stage has the final estimate from the torque pass's first cycle. The front end and
the output stage select the estimate into a multiplier in the same cycle. The path through the
front end is not exercised (it reads the estimate only at the start of a step, when it is a
register), but nothing in the RTL or the constraints says so, and no multicycle path may stand
without a proof. The fix is in the RTL: register the estimate in the Newton unit and move the output
stage's first product one cycle later, which needs one spare cycle in the output schedule.

The larger netlist broke three floorplan targets, which are listed in ``signoff/pending``:
utilization 55.6% against 46% +- 4, strip density 68.9% against 65%, and 25 cells on the SRAM
outputs of banks 2 and 3 placed outside their channel row (repair buffers on the dout nets, which
join no region). The core has to widen to about 1,536 um to bring utilization back to 46% at an
aspect ratio of about 1.18, and repair buffers on dout nets have to join their bank's region.

The floorplan check reads::

   FAIL half_select_rows: 22 half-select cells of u_coef_store.u_bank_2 lie outside its channel; 3 half-select cells of u_coef_store.u_bank_3 lie outside its channel
   FAIL utilization: 566338 um2 of cells and taps over 1018480 um2 of core less macros = 55.6% (plan 46% +- 4)
   FAIL strip_density: 551988 um2 in the 440.7 um strip = 68.9% (limit 65%)
   check_floorplan: 9 passed, 3 failed

The same clone passed ``signoff --only lock,design,bench,mutants`` (design 14/14, bench 13/13,
mutants 2/2), the model's tests, and ``signoff --early`` on this database (lock, placement taps,
constrained, exceptions, sdc). Not run: clock tree, routing, anything after them.
