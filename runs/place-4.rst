place-4: wider core, half-select cells moved under their pins, fanout trees
============================================================================

Changes against place-3, each from a cause found there:

- abc runs ``strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c`` with the
  Sklansky carries. Before placement the worst slack was -1.3 ns, against -4.0 ns with
  ``map -D 7000``.
- The core is 1,572.74 um wide, which brings utilization back to 46% at an aspect ratio of 1.155.
- After global placement the half-select cells are moved under the SRAM output pins that they read
  (``flow/half_select.py``), so repair no longer buffers the dout nets, and all 256 cells stay in
  their channel rows.
- ``repair_design`` had chained ``scan_enable`` (3,404 loads) and ``rst_core_n`` through dozens of
  buffers, about 19 ns deep. ``flow/fanout_trees.py`` now builds a four-way tree for every non-clock
  net of over 64 loads before repair, which took TNS from -6,261 to -2,282 ns.

.. image:: place-4.png

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - synthesized cells (SRAMs included)
     - 68,208
     - 91,525 (510,990 um2)
   * - core
     - 1,400.24 x 1,816.96 um
     - 1,572.74 x 1,816.96 um (aspect 1.155)
   * - utilization over core less macros
     - 55.6%
     - 45.9%
   * - centre strip density
     - 68.9%
     - 53.7% (613.2 um strip)
   * - half-select cells outside their channel
     - 25
     - 0
   * - setup WNS / TNS at ss
     - -9.52 / -5,054 ns
     - -7.16 / -2,282 ns
   * - setup WNS at ff
     - +4.02 ns
     - +4.06 ns
   * - hold WNS at ss / ff (ideal clocks)
     - +0.23 / +0.03 ns
     - +0.27 / +0.05 ns
   * - slew, capacitance and fanout violations after repair
     - not kept
     - 0

The ten worst paths still start at ``u_newton.delta_q`` and end in the front end (``wide_sum``) or
the output stage (``partial_sum``), 56 to 60 cells deep, at -6.85 to -7.16 ns. The cause is the one
found in place-3: the estimate of the update cycle is combinational from the correction, and the
front end and the output stage multiply with it in the same cycle. The worst paths of the other
units are the basis at -4.94 ns, the Newton corner differences (``diff_dq``) at -4.08 ns, the bank
``read_half`` at -2.81 ns and the bus bridge at -2.71 ns.

The floorplan check passes all twelve of its items on this database, so its three pending rows are
removed. Utilization is judged at placement. The clock tree and hold repair will add to it.
Not run: clock tree, routing and anything after them. ``PDN-0110`` warns of a few met4 and met5
overlaps too small for a via at the bank gaps and the top margin, which have not been checked.
