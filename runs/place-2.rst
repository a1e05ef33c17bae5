place-2: placement with the restaged Newton loop, and the floorplan check
=========================================================================

The second ``make place`` used the Newton loop with its c13 to c17 arithmetic split over more
stages, but the same synthesis script as place-1. The worst setup slack at ss only moved from
-23.69 to -23.10 ns, because every carry-propagate adder is still a ripple chain (see place-1).
Timing-driven global placement on this netlist ran for 64 minutes and kept the resizer's trial
fixes as 28% more cell area, so the flow now places for wirelength until the period is near.

The floorplan check on this database passed eleven of its twelve items and failed one::

   PASS utilization: 496160 um2 of cells and taps over 1018480 um2 of core less macros = 48.7% (plan 46% +- 4)
   PASS strip_density: 483551 um2 in the 440.7 um strip = 60.4% (limit 65%)
   FAIL half_select_rows: no half-select cell under u_coef_store.u_bank_0; ... u_bank_3
   check_floorplan: 11 passed, 1 failed

The half-select muxes had been found by connectivity (a cell that reads both macros of a bank).
Flattening renames abc's cells, and in one bank abc merged the mux into other logic, so the
finder missed them. Synthesis now names the cells that drive from the bank's two macros
``half_select_N`` inside ``mme_coef_bank`` before flattening, and the floorplan finds them by
that name.

.. image:: place-2.png

Cells per unit after synthesis (the Newton loop of adc6cb8, ``build/mme_engine/synth_cells.rpt``):

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flops
     - plan (instances)
   * - mme_newton with mme_reciprocal and its ROM
     - 1
     - 24,223
     - 1,011
     - 14,000
   * - mme_mac_lane, mme_lane_array
     - 8, 1
     - 10,711
     - 355
     - 13,500
   * - mme_front_end
     - 1
     - 5,159
     - 448
     - 3,000
   * - mme_basis with mme_sincos and the sine ROM
     - 1
     - 4,942
     - 283
     - 3,000
   * - mme_output
     - 1
     - 2,368
     - 257
     - 2,500
   * - mme_coef_store, four mme_coef_bank, eight mme_sram_256x32
     - 1, 4, 8
     - 782
     - 173
     - 800
   * - mme_regs, mme_control, mme_bus_bridge, mme_apb_slave
     - 1
     - 1,944
     - 778
     - 2,000
   * - wrappers and top
     - 
     - 26
     - 10
     - 200
   * - total
     - 
     - 50,155
     - 3,315
     - 37,000
