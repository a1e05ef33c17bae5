=================
Integration notes
=================

``mme_engine`` is delivered as one hard block on sky130hd, with eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros in two columns at the west and
east edges and the logic in the strip between them. Signals route on met1 to
met4 inside the block, and its power grid uses met4 and met5.

**The block is not signed off.** The views described here are those of
release 1.1, built from the routed layout of run signoff-12 (the whole
``make signoff`` of a clean clone of commit 761f9c3). Release 1.1 replaces
release 1.0, whose netlist and layout carry an APB bridge fault repaired in
commit 45ac0bf. Antennas, capacitance, port register skew and clock-pin slew
pass, and hold is met in every mode and corner. Setup at ss and slew are
open, and so are the block's own checks of core skew, idle power and
detours. Every open item is listed with its figure in the sign-off pending
list (``signoff/pending``). Until one sign-off run passes every check, these
views serve floorplanning and chip timing with those misses known.

Every figure below names its source. "Hand-off views" means the views that
``make handoff HANDOFF_RUN="signoff-12 (761f9c3)"`` built from signoff-12's
final database at that commit.


Outline and pins
================

The outline is 1,663.36 x 1,838.72 um (3.058 mm²) with its origin at the
south-west corner, and the core sits 10.12 um inside the west and east edges
and 10.88 um inside the south and north edges (hand-off views of run
signoff-12, commit 761f9c3). The macro is
``CLASS BLOCK`` and its LEF states no symmetry, so it is placed as drawn
(R0), with the met5 stripes running east to west.

Every signal pin is a shape on the outline's edge. The table groups them by
edge. Offsets are measured along the edge from the south-west corner to the
pin's centre. The LEF holds the exact shapes, and the hand-off folder's
``mme_engine_pins.csv`` lists every shape with its side, layer and offset.

.. list-table:: Signal pins (hand-off views of run signoff-12, commit 761f9c3)
   :header-rows: 1
   :widths: 9 9 13 47 22

   * - Edge
     - Layer
     - Shape (um)
     - Ports
     - Offsets (um)
   * - west
     - met3
     - 0.30 x 0.80
     - ``voltage_valid``, ``voltage_data[47:0]``, ``voltage_ready``
     - 476.34 to 1,399.78
   * - west
     - met3
     - 0.30 x 0.80
     - ``angle_valid``, ``angle_ready``, ``angle_data[31:0]``
     - 899.30 to 944.18
   * - east
     - met3
     - 0.30 x 0.80
     - ``result_valid``, ``result_ready``, ``result_data[71:0]``
     - 450.50 to 1,360.34
   * - south
     - met2
     - 0.14 x 0.485
     - ``clk`` (832.37), ``rst_n`` (831.45), ``step_trigger`` (833.29)
     - 831.45 to 833.29
   * - south
     - met2
     - 0.14 x 0.485
     - ``pclk`` (821.33), ``presetn``, ``psel``, ``pwrite``,
       ``paddr[13:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 791.89 to 871.01
   * - south
     - met2
     - 0.14 x 0.485
     - ``penable``, which the block never reads
     - 510.37
   * - north
     - met2
     - 0.14 x 0.485
     - ``scan_enable``, ``scan_out[8:0]``, ``test_mode``
     - 826.85 to 836.05
   * - north
     - met2
     - 0.14 x 0.485
     - ``scan_in[8:0]``
     - 1,146.09 to 1,153.45

The bits of the stream buses are spread along the west and east edges where
they reach the strip through the SRAM channels, so the bus members are not
in bit order. Every output is driven from a flip-flop, so the block adds no
combinational path between chip-level blocks.


Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. The grid has met1
rails, met4 vertical stripes and met5 horizontal stripes, and the met5
stripes cross the whole block and land on the macros' met4 power bars. The
chip grid feeds the block at the met5 stripe ends on the west and east
edges, which the LEF gives as 1.6 x 1.6 um supply pins.

.. list-table:: Supply pins (hand-off views of run signoff-12, commit 761f9c3)
   :header-rows: 1
   :widths: 12 12 18 58

   * - Net
     - Layer
     - Pins
     - Centres
   * - ``VDD``
     - met5
     - 66 on each edge
     - y = 38.08 um, then every 27.2 um to 1,806.08 um
   * - ``VSS``
     - met5
     - 67 on each edge
     - y = 24.48 um, then every 27.2 um to 1,819.68 um

Both ends of every stripe must be tied to the chip grid, since the block's
static drop was analysed with every supply pin as a feed point. With 8 mW per
macro at full load the drop is 0.108% (1.73 mV) on ``VDD`` and 0.101%
(1.61 mV) on ``VSS`` of the 1.60 V ss supply, against the specification's 3%
per rail (run signoff-12, commit 761f9c3). That figure rests on the 8 mW per
macro, which is an assumed load and not an extracted one, so it is an
estimate. Sign-off's workload run on signoff-12 reads 78.9 mW for the block
(an estimate for the same reason). The
drop is measured from the block's own feed points, so the chip's drop up to
those points comes on top, and the chip's limit has to be shared between the
chip grid and the block.


Keep-outs and halo
==================

The abstract blocks every occupied layer (the wells, li1 and met1 to met5)
over the whole outline, so no chip wire may cross the block, met5 included.
The block holds its own taps, decap and fill up to the core edge, and the
core-to-die margin holds only pins, the met5 stripe ends and the routes to
them. Inside the block each macro has a 4 um halo and soft blockages at its
channel mouths, and none of that concerns the chip.

We suggest a routing halo of at least 10 um around the outline at the chip
level. In the hand-off views of run signoff-12 (commit 761f9c3) the signal
pins sit at a pitch of 1.36 um on met3 along the west and east edges and
0.92 um on met2 along the south and north edges, and they need room to fan
out from there.


Clocks
======

.. list-table:: Clocks (entry offsets from the hand-off views of run signoff-12, commit 761f9c3)
   :header-rows: 1
   :widths: 12 20 20 48

   * - Clock
     - Functional
     - Shift and capture
     - Entry and use
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - south edge at 832.37 um, core logic, the SRAMs and scan chains 0 to 7
   * - ``pclk``
     - 25 ns (40 MHz)
     - 50 ns (20 MHz)
     - south edge at 821.33 um, the APB slave and scan chain 8

Both clocks have 375 ps of setup and 50 ps of hold uncertainty in the
block's constraints, and the chip's own uncertainty replaces them. The two
clocks are asynchronous and need no phase relation. The only crossing is
the APB bridge, with a four-phase request and acknowledge through two-flop
synchronisers each way and held address, data and read data, so the chip
may run ``pclk`` from any source up to 40 MHz. Both clocks must run while
either reset is low, because the minimum reset lengths count their cycles.
``pclk`` may stop while no APB access is in progress and neither reset is
low.

The core clock is gated inside the block by two root gates near the middle
of the strip (the datapath and the coefficient store branches) and by the
leaf gates from synthesis. The gates are ``sdlclkp`` cells whose test enable
is ``scan_enable``, so every branch clocks in shift. The chip feeds ``clk``
free-running and gates nothing itself, because the result and stream
handshakes sit on the ungated branch and must keep running between steps.

The trees are built inside the block. The insertion delay from each clock pin
to the registers and macro clock pins is given in the Liberty models as the
clock pin's minimum and maximum clock tree path. The table gives those
paths, without any derate, and the mean arrival at the registers (midway
between the early and the late arrival) that the port budgets count from.

.. list-table:: Insertion delay (hand-off views of run signoff-12, commit 761f9c3)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``clk`` mean
     - ``pclk`` min
     - ``pclk`` max
     - ``pclk`` mean
   * - ss_100C_1v60
     - 5.01 ns
     - 6.27 ns
     - 5.826 ns
     - 1.22 ns
     - 1.42 ns
     - 1.290 ns
   * - tt_025C_1v80
     - 2.77 ns
     - 3.52 ns
     - 3.171 ns
     - 0.67 ns
     - 0.80 ns
     - 0.704 ns
   * - ff_n40C_1v95
     - 1.86 ns
     - 2.33 ns
     - 2.071 ns
     - 0.45 ns
     - 0.54 ns
     - 0.472 ns

The spread of the core tree is larger than the specification's 0.6 ns at
ss, and it is an open item. The block's own skew check on signoff-12's
layout and SPEF (commit 761f9c3) reads 0.978 ns at ss over 3,753 sinks,
with the eight SRAM ``clk0`` pins at 6.959 to 7.310 ns from the pin, and
0.412 ns at ff. Sign-off reads a port register skew of 0.364 ns at ss, with
none of the 188 port registers of ``clk`` over 0.5 ns, and a clock-pin slew
of 131.66 ps at tt, with none of 3,835 pins over 150 ps (run signoff-12,
commit 761f9c3). The ``clk`` pin loads the chip's clock driver with
0.326 pF in the ss model (0.268 pF at ff) of the hand-off views of run
signoff-12 (commit 761f9c3).

Sign-off's clock arrival at the port registers (mean 7.247 ns at ss) lies
about 1.4 ns after the model's mean of 5.826 ns. Sign-off drives the ``clk``
pin with the buf_4 that the block's SDC sets on every input, which takes
about 0.6 ns at ss into the pin's 0.33 pF, and applies the 5% late derate,
while the model counts from the pin and holds no derate. That account comes
from reading the two setups and has not been measured term by term.


Resets
======

Each domain has its own reset synchroniser, which asserts asynchronously
and releases after two edges of its own clock. Neither reset clears the
coefficient tables. In shift and capture the synchronisers are bypassed and
the tester drives the resets directly.

.. list-table:: Resets (specification, Resets)
   :header-rows: 1
   :widths: 12 26 62

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``clk`` and 4 ``pclk`` cycles (100 ns at the functional clocks)
     - every core-domain register (``CONTROL``, parameters, counters,
       ``STATUS``, any step in progress, the stream holding registers, the
       result register, flux, estimate and the last words) and the core side
       of the bridge
   * - ``presetn``
     - 4 ``pclk`` and 4 ``clk`` cycles (100 ns at the functional clocks)
     - the APB side (``pready``, ``pslverr``, ``prdata``, the request and the
       acknowledge synchroniser)

Both resets are active low, may be asserted and released at any time, and
have no timing budget. The block's constraints bound the assertion from each
reset pin to every register within 12.5 ns. After ``rst_n`` the engine is
halted with all state zero, so a step needs a ``CONTROL`` write first. Until
the APB side has seen ``rst_n`` released, every APB access ends with
``pslverr`` = 1.


Scan
====

The block has full scan with nine chains, stitched by location after
placement. No chain mixes clocks, and none ends on the first stage of a
synchroniser.

.. list-table:: Scan chains (run signoff-12, commit 761f9c3, shift simulation on its netlist)
   :header-rows: 1
   :widths: 14 14 18 54

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0 to 7
     - ``clk``
     - 469 (chain 0), 468 (1 to 7)
     - ``scan_in[0]`` to ``scan_in[7]`` in, ``scan_out[0]`` to
       ``scan_out[7]`` out
   * - 8
     - ``pclk``
     - 90
     - ``scan_in[8]`` in, ``scan_out[8]`` out

A full load takes 469 shift cycles, 23.45 us at the 20 MHz shift clock, and
the 3,835 scan flip-flops shift as expected on the routed netlist of
signoff-12 (commit 761f9c3). The modes are set by two static pins.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 16 14 16 54

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Effect
   * - functional
     - 0
     - 0
     - reset synchronisers in use, clock gates follow their enables
   * - shift
     - 1
     - 1
     - every clock gate open, reset synchronisers bypassed
   * - capture
     - 1
     - 0
     - clock gates follow their enables, reset synchronisers bypassed

Both pins must be held at 0 in functional operation, and the functional
constraints hold both by case analysis. ``scan_enable`` reaches flip-flops of
both domains and its net is long. The shift constraints time it live against
both clocks at the tester period, which covers the shift hops and the capture
edge after it falls, so it needs no static value beyond that period.


Port timing budgets
===================

The budgets are the specification's limits by interface, in functional mode.
Each counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin, and the minimum delay is 0 ns on every
port. Every port is driven as by a ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF.

.. list-table:: Port budgets (the specification's limits)
   :header-rows: 1
   :widths: 38 10 12 10 30

   * - Ports
     - Clock
     - Outside
     - Direction
     - Left inside (period less outside less 375 ps)
   * - ``voltage_valid``, ``voltage_data``, ``step_trigger``,
       ``result_ready``
     - ``clk``
     - 5.6 ns
     - in
     - 6.525 ns
   * - ``angle_valid``, ``angle_data``
     - ``clk``
     - 5.0 ns
     - in
     - 7.125 ns
   * - ``voltage_ready``, ``angle_ready``, ``result_valid``,
       ``result_data``
     - ``clk``
     - 6.2 ns
     - out
     - 5.925 ns
   * - ``psel``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 11 ns
     - in
     - 13.625 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 11 ns
     - out
     - 13.625 ns
   * - ``scan_*``, ``test_mode``
     - both
     - 20% of the period
     - in and out
     - 80% of the period less 375 ps
   * - every port, shift and capture
     - both
     - 10 ns
     - in and out
     - 39.625 ns

The Liberty models count from the clock pin instead, with the tree inside
the arcs. For example, the ss model of run signoff-12 (commit 761f9c3) gives
``result_data`` a clock-to-output of up to 8.44 ns from the ``clk`` pin at
10.8 fF. Less the mean arrival of 5.826 ns that leaves 2.61 ns inside the
block, within the 5.925 ns of the budget. The input hold arcs are large for
the same reason. At ss the ``voltage_*`` and ``angle_*`` inputs must be held
up to 4.62 and 4.57 ns after the ``clk`` edge at the pin, which a sender on
the chip's own clock meets only if its clock arrives about as late as the
block's registers' clock. We expect the chip to balance its tree against the
block's clock tree path rather than to pad the data.

.. list-table:: Model arcs by interface (hand-off views of run signoff-12, commit 761f9c3)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Clock
     - Setup, worst at ss
     - Hold, worst at ss
     - Clock-to-output at ss / ff
   * - ``voltage_*`` in, ``step_trigger``
     - ``clk``
     - -0.241 ns
     - 4.621 ns
     -
   * - ``angle_*`` in
     - ``clk``
     - -0.256 ns
     - 4.565 ns
     -
   * - ``result_ready``
     - ``clk``
     - -0.543 ns
     - 3.529 ns
     -
   * - ``voltage_ready``, ``angle_ready``
     - ``clk``
     -
     -
     - 7.84 to 8.08 / 2.86 to 3.00 ns
   * - ``result_valid``, ``result_data``
     - ``clk``
     -
     -
     - 6.99 to 8.44 / 2.48 to 2.99 ns
   * - ``psel``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 1.045 ns
     - 0.280 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     -
     - 2.18 to 3.53 / 0.76 to 1.18 ns

Clock-to-output figures are interpolated in the tables at 10.8 fF, and a
negative setup means that the data may arrive after the clock edge at the
pin. The block's own sign-off reads -1.146 ns of setup at ss on 66 of 8,092
endpoints, the worst on a path between registers inside the block. It meets
hold in every mode and corner, with a worst slack of 0.085 ns at ff,
0.205 ns at tt and 0.423 ns at ss (run signoff-12, commit 761f9c3).


Timing models
=============

The hand-off folder has one Liberty model for each of ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, written by ``write_timing_model`` from the
final database in functional mode. Each is written in a session of its own
that holds only its corner's cell Liberty, the SRAM's typical view and the
SPEF of the matching RC corner (max, nom and min), so ss is timed with max
RC and ff with min. With a second corner in the session, the fast model
would take the slow clock-to-output and hide hold misses at the top. The models are
written from a run-time copy of the functional constraints without
``set_driving_cell``, since ``write_timing_model`` counts the clock port's
driver into every arc. ``VDD`` and ``VSS`` are ``pg_pin`` groups and the area
is the outline's 3,058,453 um², both set by the flow after the writer has
listed the supplies as plain inputs and given the cells' area.

The models hold no on-chip variation derate, and their setup and hold arcs
are single values, so the chip's derate reaches only the clock-to-output
arcs. On the netlist with the SPEF, with the block's 5% derate, the port
slack is up to 0.414 ns (setup) and 0.459 ns (hold) smaller at ss than
through the model, 0.219 and 0.251 ns at tt and 0.144 and 0.165 ns at ff. The
chip must keep that much margin at the block's inputs, or time the block
from its netlist and SPEF. Without the derate the two agree within 0.042 ns
at ss, 0.026 ns at tt and 0.019 ns at ff, worst at the hold of
``result_data[45]`` (hand-off views of run signoff-12, commit 761f9c3).

Two kinds of port are not represented well by the models. The reset pins
carry a setup arc made from the 12.5 ns assertion bound, which the chip
should not read as a synchronous budget. ``test_mode`` and ``scan_enable``
have no arc, since the models are written with both held at 0. The models are for functional mode
only. Shift and capture run at 20 MHz and are timed on the netlist with the
SPEF and the mode's constraints.

The kit has only a typical (1.8 V, 25 C) timing model for the SRAM macro,
and every session reads it. Every figure that rests on macro timing at ss or
ff is therefore an estimate. That covers the SRAM read and setup paths, the
macro clock pins in the insertion delay and skew figures, any model arc that
reaches a macro pin, the macro power of 8 mW each and the static drop. The
block's constraints double the cell derate on the SRAM to 10% to cover part
of that.


Constraints at the chip level
=============================

The hand-off SDCs are the block's own constraints of each mode, copied
unchanged with a title line, so that they follow every change of the
block's constraints. They time the block's netlist with its SPEF, as sign-off
does. They source the sign-off's clock arrival procedures and set port
delays against register clock pins inside the block, so they cannot be read
as chip constraints. The table says which of their settings the chip must not
repeat and which it must keep when it times the block from its netlist
rather than from the models.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Block setting
     - At the chip level
   * - ``create_clock`` on ``clk`` and ``pclk``, and their uncertainty
     - not repeated, since the chip defines its clocks at their sources
   * - ``set_driving_cell`` (``buf_4``) and ``set_load`` (10 fF) on every
       port
     - not repeated, since the chip's own cells and wires replace them
   * - port delays against the mean clock arrival
     - not repeated, since the chip's paths replace the budgets
   * - the 5% derate and the 0.75 ns transition limit on the whole design
     - not repeated, since the chip's own apply. The chip's drivers must
       still meet 0.75 ns at the block's pins.
   * - ``test_mode`` (and ``scan_enable`` in functional and capture mode) by
       case analysis
     - kept, set at the chip's test pins for the mode
   * - the bounds between ``clk`` and ``pclk`` (12.5 ns, no hold), from the
       reset pins (12.5 ns, no hold) and, in shift mode, through
       ``scan_enable`` between the two clocks (50 ns)
     - kept for the block's instance when its netlist is timed, since the
       crossings and resets inside the block need them
   * - the 10% derate on the SRAM macro
     - kept when the block's netlist is timed

The copies follow every change of the block's constraints at the next
``make handoff``. The timing models are written in functional mode, so they
have no arcs at ``test_mode`` and ``scan_enable``.


Hand-off views
==============

``make handoff`` writes every view from the final database into the build
folder's ``handoff`` folder, checks that they load together, and then writes
its ``README.txt`` with the run (``HANDOFF_RUN``, by default the build
folder), the commit, each file's corner or mode, its source, size and
checksum. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Corner or mode
     - Contents
   * - ``mme_engine.gds``
     - every corner
     - the stream that sign-off judged, with fill, decap, the kit's cells
       and the SRAMs
   * - ``mme_engine.lef``
     - every corner
     - outline, pins, supply pins and obstructions
   * - ``mme_engine_pins.csv``
     - every corner
     - each pin shape with its side, layer and offset
   * - ``mme_engine.v``
     - every corner
     - netlist with supply pins, taps, decap and antenna diodes, for the
       chip's LVS, with the fill cells left out
   * - ``mme_engine_ss_100C_1v60.lib``, ``mme_engine_tt_025C_1v80.lib``,
       ``mme_engine_ff_n40C_1v95.lib``
     - one corner each, functional mode
     - timing model
   * - ``mme_engine_max.spef``, ``mme_engine_nom.spef``,
       ``mme_engine_min.spef``
     - max, nom and min RC, for ss, tt and ff
     - parasitics of every signal net
   * - ``mme_engine_func.sdc``, ``mme_engine_shift.sdc``,
       ``mme_engine_capture.sdc``
     - one mode each
     - the block's constraints

The SPEFs are extracted with OpenRCX from the PDK's max, nom and min rules,
read where they lie, with the per-cut via resistances that sign-off uses. The
platform's own rules file holds a single nominal model, so the flow's
``final.spef`` comes from it and is not handed off. The netlist keeps the
decap cells and antenna diodes because they hold devices, and the taps
because they tie the wells. The fill cells hold no device and the PDK's LVS
setup ignores them.

Before the manifest is written, ``make handoff`` runs these checks, and any
fault stops it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Fails on
   * - LEF against GDS
     - an outline that differs, a LEF pin without the matching pin shape or
       its label in the GDS, a GDS pin shape or label that the LEF lacks, a
       pin off met1 to met4 (signals) or met4 and met5 (supplies), a layer
       with shapes beyond the LEF's obstructions, and a cell count that
       differs from the database's
   * - LEF and model under a small top (each corner)
     - a pin missing from or extra in the LEF or the model, a direction, use
       or layer that differs from the database's port, a pin that does not
       link, a port without its setup, hold or clock-to-output arc against
       ``clk`` or ``pclk``, and a model area other than the outline's
   * - netlist with SPEF (each corner)
     - a port missing, extra or of another direction, a cell count that
       differs from the database's, an untied supply pin, a SPEF that does
       not load, a driver with loads that the SPEF leaves unannotated, and a
       port slack more than 0.15 ns from the model's

The small top (``mme_engine_top``, one instance with every port brought
out) is written at run time into the build folder's ``handoff_work``
folder, with the port slack of both sides. On the views of run signoff-12,
built at its own commit 761f9c3, all three corners pass. Each SPEF annotates
every driver that has a load. The 760 drivers without one have no wire to
extract. They are the 256 outputs of the unused SRAM read ports, 292 dummy
clock loads, 155 tie-cell outputs, 54 buffers whose outputs drive nothing,
which the flow leaves in place, the two supply nets and the unread
``penable``.

The table gives the first failing line of each check with one fault put in
by hand. These runs were made at commit e7ef470 on the views of run
signoff-5 (b2dcd61), each in a scratch copy of the hand-off folder with the
other views linked in. They were not repeated on the views of release 1.1,
and the counts and line numbers in the table are those of signoff-5's views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failing line
   * - pin ``angle_data[5]`` removed from the LEF
     - ``handoff_gds_check: FAIL 1 met3 pin shapes in the GDS that the LEF
       lacks, first ['(0,907.31;0.8,907.61)']``, and in the top check
       ``[WARNING FLW-0090] LEF lacks port angle_data[5]``, then
       ``[ERROR FLW-0097] 2 faults between the abstract, the tt_025C_1v80
       model and the database``
   * - ``angle_valid`` made an output in the tt model
     - ``[WARNING FLW-0090] mme_engine_tt_025C_1v80.lib pin angle_valid is
       output, the database's port is input``
   * - the nom SPEF cut to its first 60 MB
     - ``[ERROR STA-1670] ... mme_engine_nom.spef line 2229676, syntax
       error``
   * - the tt model's area set to the sum of the block's cell areas in the
       tt Liberty (2,842,006.568 um²) instead of the outline
     - ``[WARNING FLW-0090] mme_engine_tt_025C_1v80.lib gives an area of
       2842006.500000 um2, the LEF's outline 3058453.2992 um2``
   * - one decap cell taken out of the netlist and one tap's ``VGND`` left
       open
     - ``[WARNING FLW-0100] netlist has 22081 sky130_fd_sc_hd__decap_12, the
       database 22082`` and ``[WARNING FLW-0100] TAP_TAPCELL_ROW_0_1/VGND is
       not tied to VSS``
