=================
Integration notes
=================

``mme_engine`` is delivered as one hard block on sky130hd. Its core is about
1,400 x 1,820 um and contains eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros in two columns at the west and east edges, with the logic in the
strip between them. Signals route on met1 to met4 inside the block, and its
power grid uses met4 and met5. The exact outline and pin positions are in the
LEF.


Ports and edges
===============

=========  =================================================  ==============
Edge       Ports                                              Clock
=========  =================================================  ==============
west       ``voltage_valid``, ``voltage_ready``,              ``clk``
           ``voltage_data[47:0]``, ``angle_valid``,
           ``angle_ready``, ``angle_data[31:0]``
east       ``result_valid``, ``result_ready``,                ``clk``
           ``result_data[71:0]``
south      ``clk``, ``rst_n`` (centre), ``step_trigger``      ``clk``
south      ``pclk``, ``presetn``, ``psel``, ``penable``,      ``pclk``
           ``pwrite``, ``paddr[13:0]``, ``pwdata[31:0]``,
           ``prdata[31:0]``, ``pready``, ``pslverr``
north      ``test_mode``, ``scan_enable``, ``scan_in[8:0]``,  test
           ``scan_out[8:0]``
=========  =================================================  ==============

The stream and APB protocols, the registers and the outcome of colliding
requests are in the interface specification. Every output is driven from a
flip-flop, so the block adds no combinational path between chip-level
blocks.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Port
     - Functional
     - Notes
   * - ``clk``
     - 12.5 ns (80 MHz)
     - core clock; 50 ns in shift and capture
   * - ``pclk``
     - 25 ns (40 MHz)
     - asynchronous to ``clk``, no phase relation needed; 50 ns in shift
       and capture
   * - ``rst_n``
     - active low, asynchronous
     - low for at least 4 ``clk`` and 4 ``pclk`` cycles (100 ns at
       nominal clocks); release may be asynchronous
   * - ``presetn``
     - active low, asynchronous
     - low for at least 4 ``pclk`` and 4 ``clk`` cycles (100 ns at
       nominal clocks); release may be asynchronous
   * - ``test_mode``
     - tied 0
     - 1 in shift and capture, static within a mode
   * - ``scan_enable``
     - tied 0
     - 1 in shift

Both clocks must run while either reset is low, because the minimum lengths
count their cycles. In shift and capture the reset synchronisers are
bypassed, so ``rst_n`` and ``presetn`` act directly and must be held by the
tester. Chains 0 to 7 shift on ``clk`` and chain 8 on ``pclk``. Both clocks
are taken straight from the block's pins, and no port is on a divided clock.

The core clock tree is built inside the block, with skew held within 0.6 ns
across every sink including the macro clock pins. Its insertion delay falls
inside the port budgets below and is to be measured at the first routed run.


Port timing budgets
===================

The budgets are the specification's limits, set relative to the clock at the
block's pin. Every port is driven as by a ``sky130_fd_sc_hd__buf_4`` and
loaded with 10 fF, in every mode. The minimum delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Ports
     - Clock
     - Outside
     - Direction
     - Left inside the block (period less outside less 375 ps)
   * - ``voltage_valid``, ``voltage_data``, ``step_trigger``,
       ``result_ready``
     - ``clk``
     - 5.6 ns
     - in
     - 6.5 ns
   * - ``angle_valid``, ``angle_data``
     - ``clk``
     - 5.0 ns
     - in
     - 7.1 ns
   * - ``voltage_ready``, ``angle_ready``, ``result_valid``,
       ``result_data``
     - ``clk``
     - 6.2 ns
     - out
     - 5.9 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 11 ns
     - in
     - 13.6 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 11 ns
     - out
     - 13.6 ns
   * - ``scan_*``, ``test_mode`` in functional mode
     - both
     - 20% of the period
     - in and out
     - 80% of the period less 375 ps
   * - every port in shift and capture
     - both
     - 10 ns
     - in and out
     - 39.6 ns

``rst_n`` and ``presetn`` are asynchronous and synchronised inside, so they
have no budget.


Power
=====

The block has one supply and one ground, named in the LEF. The grid has
met1 rails, met4 vertical stripes and met5 horizontal stripes. The met5
stripes run across the macros, land on the macros' met4 power bars, and end
at the west and east edges of the block, where the chip grid must feed them.

The static drop limit is 3% per rail (48 mV at the 1.60 V ss corner),
analysed with 8 mW per macro at full load, 64 mW for the eight macros. The
standard-cell power is to be measured from the workload run. The block's 3%
is measured from its own feed points. Static drops add through a
hierarchy, so the chip's drop up to those feed points comes on top, and the
chip's limit has to be divided between the chip grid and this block.

Halted with both clocks running, only the ungated part of the core clock
tree and the APB side toggle. The standard-cell power in that state is held
to 15% of full load, to be measured from the halted and workload runs.


Hand-off views
==============

Every view is built by ``make handoff`` from a clean checkout and the
installed tools. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - View
     - Contents
     - Note
   * - GDS
     - layout of the block, macros included
     - built by make handoff
   * - LEF
     - outline, pins, obstructions and power pins
     - built by make handoff
   * - Liberty
     - timing model at the ss, tt and ff corners
     - built by make handoff; estimate where it includes macro paths
   * - Verilog netlist
     - final netlist with scan
     - built by make handoff
   * - SPEF
     - extracted parasitics at each RC corner
     - built by make handoff
   * - SDC
     - constraints for functional, shift and capture modes
     - built by make handoff

The kit has only a typical (1.8 V, 25 C) timing model for the SRAM macro.
Every figure that depends on macro timing at ss or ff is therefore an
estimate, and so is any figure that depends on the 8 mW per macro, which is
an assumed load rather than an extracted one. This covers the fetch path,
the macro clock pins in the skew figure, the macro arcs in the Liberty
model and the static drop.


Sign-off status
===============

The sign-off status of the block, with the figures measured so far, is given
in the README. Until one sign-off run passes at every check, the views above
are not signed off.
