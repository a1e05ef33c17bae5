==========================
mme_engine interface
==========================

The engine has three streams on the core clock ``clk``, a step trigger on the
same clock, and an APB3 slave on its own clock ``pclk``, which is
asynchronous to ``clk``. Every output comes straight from a flip-flop, so
no port has a combinational path to another. The function behind these
ports, the number formats and the clocking are given in the specification.


Ports
=====

Reset values are those seen while the reset of the port's own domain is
asserted and until its synchroniser releases.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 9 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``voltage_valid``
     - in
     - 1
     - ``clk``
     -
     - voltage word offered
   * - ``voltage_ready``
     - out
     - 1
     - ``clk``
     - 0
     - voltage holding register empty
   * - ``voltage_data``
     - in
     - 48
     - ``clk``
     -
     - {vc, vb, va}, each signed 16, ``va`` in [15:0]
   * - ``angle_valid``
     - in
     - 1
     - ``clk``
     -
     - angle word offered
   * - ``angle_ready``
     - out
     - 1
     - ``clk``
     - 0
     - angle holding register empty
   * - ``angle_data``
     - in
     - 32
     - ``clk``
     -
     - {speed, theta}, ``theta`` unsigned in [15:0], ``speed`` signed in
       [31:16]
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - 0
     - result register full
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     -
     - sink takes the result word
   * - ``result_data``
     - out
     - 72
     - ``clk``
     - 0
     - {torque[23:0], ic, ib, ia}, ``ia`` in [15:0]
   * - ``step_trigger``
     - in
     - 1
     - ``clk``
     -
     - level, sampled at every edge
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 25 ns
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     -
     - APB3 control
   * - ``paddr``
     - in
     - 14
     - ``pclk``
     -
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     -
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - 0
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - 0
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - 0
     - access failed, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in shift and capture, 0 in functional operation
   * - ``scan_enable``
     - in
     - 1
     -
     -
     - 1 in shift
   * - ``scan_in``
     - in
     - 9
     -
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - 0
     - 0 in the RTL, chain outputs after stitching

``voltage_ready`` and ``angle_ready`` rise at the first ``clk`` edge after
the core reset synchroniser has released (the third edge that samples
``rst_n`` high). ``pready`` stays 0 until the APB reset synchroniser has
released.


Streams
=======

The voltage and angle streams and the result stream are valid/ready
interfaces on ``clk``. A word is transferred at a ``clk`` edge at which
valid and ready are both 1. The engine's valid and ready outputs are
registered, so neither depends on the other side's signal within a cycle.


Input streams
-------------

Each input stream has a one-word holding register on the free clock branch.
Its ready is a flip-flop that is 1 exactly while the register is empty.
After a transfer, ready is 0 from the next cycle until a step takes the
word.

The step accepted at edge E0 takes the held word of each stream, and the
register is empty after E0. If a register is empty at E0, the step reuses
the last word used by a step (zero after ``rst_n``) and the stream's
underrun counter (``VOLTAGE_UNDERRUNS`` or ``ANGLE_UNDERRUNS``) counts
once. A trigger never waits for a word.

A word transferred at E0 itself is not used by the step accepted at E0. It
can only arrive when the register was empty, so that step underruns and the
word is kept for the next step. A stream therefore takes at most one word
per step, and a source may offer the next word at any time after the step
has taken the previous one.


Result stream
-------------

The result register and ``result_valid`` are on the free clock branch, so a
result can be taken between steps and while halted. ``result_data`` is
stable while ``result_valid`` is 1 until the word has been transferred.

At the edge E(20k + 13) that completes a step:

* If ``result_valid`` is 0, or ``result_valid`` and ``result_ready`` are
  both 1, the register loads the new result and ``result_valid`` is 1 after
  the edge. In the second case the old word is transferred at that edge.
* Otherwise the held word stays, the new result is dropped and
  ``RESULT_DROPS`` counts once. The step still completes and its flux and
  estimate are kept as the state.

At any other edge, ``result_valid`` falls when ``result_ready`` is 1.


Step trigger
============

``step_trigger`` is a level sampled at every ``clk`` edge. A step is accepted
at an edge E0 at which ``step_trigger`` is 1, ``running`` is 1,
``CONTROL.run`` is 1 and no step is in progress. The step is in progress from E0 up to and including E(20k +
13), where k is its iteration count (1 to 3).

* A trigger sampled while a step is in progress is an overrun. It is dropped
  and ``OVERRUNS`` counts once for every such edge.
* A trigger sampled while ``running`` or ``CONTROL.run`` is 0, with no step
  in progress, is ignored and not counted.
* The first edge that can accept the next step is E(20k + 14).

The source should therefore hold ``step_trigger`` high for one cycle per
step. A trigger held high for several cycles counts an overrun at each
further edge of the step, and once the step is complete it starts another.

=================  =====================================================
Edge               Seen at the ports
=================  =====================================================
E0                 step accepted, held words taken, ready of each stream
                   that was full rises after the edge
E1 to E(20k + 13)  a trigger here is an overrun
E(20k + 13)        ``result_valid`` is 1 after this edge (or the result
                   is dropped), counters and ``STATUS`` updated
E(20k + 14)        earliest acceptance of the next step
=================  =====================================================

A step with one iteration sets ``result_valid`` after E33, with two after
E53 and with three after E73.

These edges are those of the built design with eight lanes. A trial build
with six or seven lanes takes 24k + 15 or 22k + 14 cycles a step (the
specification, Lane count).


Run and halt
------------

``running`` is the effective run state, read as ``STATUS.running``. At every
edge at which no step is in progress, ``running`` takes the value of
``CONTROL.run``. A step in progress always completes, and a run or halt
request takes effect at a step boundary.

A halt wins over a trigger. Once ``CONTROL.run`` is 0 no further step is
accepted, even at the edge at which ``running`` is still 1 and falls. A
trigger held high therefore never delays a halt.

The first step accepted after ``running`` rises loads the initial flux and
estimate registers before it computes (the specification, Run start and
initial state). When an APB write to ``CONTROL`` completes, the new run
value has been written in the core, and ``running`` follows it unless a step
is in progress.


APB
===

The slave follows APB3. An access has a setup phase (``psel`` = 1,
``penable`` = 0) and an access phase (``penable`` = 1), and ends at the
``pclk`` edge at which ``pready`` is 1. ``pready``, ``pslverr`` and
``prdata`` are registered and are 1 (or valid) for that one cycle.
``pslverr`` = 1 means the access had no effect, and a failed read returns
``prdata`` = 0. The one exception is a table write cut short by ``rst_n``
(see Requests that meet).

Every access that reaches a register or the table crosses into the core
clock domain and back, so ``pready`` stays 0 for several ``pclk`` cycles.
The number of wait states varies with the phase of the two clocks and is not
specified. Accesses are served one at a time and in order.

The slave starts an access on ``psel`` in its setup phase and never reads
``penable``. An APB3 master always follows a setup phase with an access
phase, and ``pready`` cannot rise before the access phase because every
answer is registered, so the protocol is kept.


Register map
------------

Addresses are byte addresses, and ``paddr[1:0]`` must be 0. Bits outside a
register's field are ignored on a write and read as 0, except ``FLUX_D``
and ``FLUX_Q``, which are sign-extended on a read. Every register resets to
0.

.. list-table::
   :header-rows: 1
   :widths: 13 20 10 12 45

   * - Address
     - Name
     - Access
     - Field
     - Meaning
   * - 0x000
     - ``CONTROL``
     - RW
     - [0] run
     - run request, takes effect at a step boundary
   * - 0x004
     - ``STATUS``
     - RO
     - [17:0]
     - state and the last completed step, below
   * - 0x008
     - ``VOLT_GAIN``
     - RW
     - [15:0] unsigned
     - flux per voltage LSB per step, 2^-16 flux LSB
   * - 0x00C
     - ``RES_GAIN``
     - RW
     - [15:0] unsigned
     - flux per current LSB per step, 2^-20 flux LSB
   * - 0x010
     - ``ID_MIN``
     - RW
     - [15:0] signed
     - d current at grid coordinate 0, current LSB
   * - 0x014
     - ``ID_STEP``
     - RW
     - [15:0] unsigned
     - d current per grid unit
   * - 0x018
     - ``IQ_MIN``
     - RW
     - [15:0] signed
     - q current at grid coordinate 0
   * - 0x01C
     - ``IQ_STEP``
     - RW
     - [15:0] unsigned
     - q current per grid unit
   * - 0x020
     - ``TOLERANCE``
     - RW
     - [15:0] unsigned
     - converged when both corrections are below this, 2^-16 grid unit
   * - 0x024
     - ``DET_FLOOR``
     - RW
     - [15:0] unsigned
     - update skipped when abs(det) <= ``DET_FLOOR`` x 2^16 or
       abs(det) < 2^15
   * - 0x028
     - ``INIT_FLUX_D``
     - RW
     - [23:0] signed
     - d flux loaded at the first step of a run
   * - 0x02C
     - ``INIT_FLUX_Q``
     - RW
     - [23:0] signed
     - q flux loaded at the first step of a run
   * - 0x030
     - ``INIT_EST_D``
     - RW
     - [18:0] unsigned
     - d estimate loaded, clamped to 7 - 2^-16, at the first step of a run
   * - 0x034
     - ``INIT_EST_Q``
     - RW
     - [19:0] unsigned
     - q estimate loaded, clamped to 15 - 2^-16, at the first step of a run
   * - 0x040
     - ``STEP_COUNT``
     - RO/clear
     - [15:0]
     - completed steps
   * - 0x044
     - ``VOLTAGE_UNDERRUNS``
     - RO/clear
     - [15:0]
     - steps that found no voltage word
   * - 0x048
     - ``ANGLE_UNDERRUNS``
     - RO/clear
     - [15:0]
     - steps that found no angle word
   * - 0x04C
     - ``OVERRUNS``
     - RO/clear
     - [15:0]
     - triggers dropped because a step was in progress
   * - 0x050
     - ``RESULT_DROPS``
     - RO/clear
     - [15:0]
     - results dropped because the result register was full
   * - 0x054
     - ``DET_SKIPS``
     - RO/clear
     - [15:0]
     - iterations whose update was skipped (either condition of the skip
       rule)
   * - 0x058
     - ``CLAMPS``
     - RO/clear
     - [15:0]
     - iterations in which x + delta lay outside the grid on either axis
   * - 0x05C
     - ``NONCONVERGED``
     - RO/clear
     - [15:0]
     - steps that ended after three iterations without convergence
   * - 0x060
     - ``FLUX_D``
     - RO
     - [23:0]
     - d flux state, sign-extended
   * - 0x064
     - ``FLUX_Q``
     - RO
     - [23:0]
     - q flux state, sign-extended
   * - 0x068
     - ``EST_D``
     - RO
     - [18:0]
     - d estimate state
   * - 0x06C
     - ``EST_Q``
     - RO
     - [19:0]
     - q estimate state
   * - 0x2000 to 0x3FFC
     - ``TABLE``
     - RW
     - [31:0]
     - coefficient word (paddr - 0x2000) >> 2, not reset

``STEP_COUNT`` counts every completed step, including one whose result was
dropped. Counters saturate at 0xFFFF. A write of any value clears a counter,
and like a parameter write it is refused while running.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Field
     - Meaning
   * - [0]
     - running
     - effective run state
   * - [1]
     - step_busy
     - a step is in progress
   * - [3:2]
     - last_iterations
     - iterations of the last completed step, 1 to 3
   * - [10:4]
     - last_step_cycles
     - cycles of the last completed step, 20k + 13 with eight lanes
   * - [15:11]
     - last_max_iteration_cycles
     - longest iteration of the last completed step, 20 with eight lanes
   * - [16]
     - last_converged
     - the last completed step converged (0 if it ended in a skip)
   * - [17]
     - table access pending
     - always 0 when read, because accesses are served one at a time

The ``last_*`` fields are updated at E(20k + 13) and are 0 until the first
step completes.

Values read while a step is in progress are not tied to a step boundary. A
counter, ``STATUS``, ``FLUX_*`` or ``EST_*`` read during a step may return
the value before the step (in the first step of a run, also the loaded
initial value), after it, or (for ``EST_D``, ``EST_Q``) the
estimate of an intermediate iteration. Read them while halted for a
consistent set.


Table
-----

The table is the 2,048-word coefficient store. Word address (16a + b) x 16
+ w holds word w of grid point (a, b), so point (3, 7) starts at byte
0x2DC0. The layout of the words is in the specification. The table is
reached only while the engine is halted, because port 0 of the macros is
busy with the fetch while it runs. The macros are not reset and have no
defined contents after power-up.


Errors
------

An access ends with ``pslverr`` = 1, no effect and ``prdata`` = 0 in these
cases:

=====================================================  ======================
Case                                                   Addresses
=====================================================  ======================
``paddr[1:0]`` not 0                                   any
address not in the map                                 0x038, 0x03C, 0x070 to
                                                       0x1FFF
write to a read-only register                          ``STATUS``,
                                                       ``FLUX_*``, ``EST_*``
table read or write while running                      0x2000 to 0x3FFF
write other than to ``CONTROL`` while running          0x008 to 0x05C
any access while the core domain is in reset           any
=====================================================  ======================

``CONTROL`` can always be written, and every register can be read while
running. "Running" here is ``STATUS.running`` at the ``clk`` edge at which
the core serves the access.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Edges are ``clk`` edges, and "at an edge" means sampled at that
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ``step_trigger`` at the edge at which a halt takes effect
       (``CONTROL.run`` = 0, ``running`` = 1, no step in progress)
     - No step is accepted and the trigger is not counted. ``running``
       falls at that edge.
   * - ``step_trigger`` at the edge at which ``running`` rises
     - Ignored and not counted, because ``running`` was 0 at that edge. The
       next edge can accept.
   * - ``step_trigger`` while ``running`` is 0
     - Ignored and not counted.
   * - ``step_trigger`` at E1 to E(20k + 13)
     - Overrun, dropped, ``OVERRUNS`` counts once per edge.
   * - ``step_trigger`` and a stream word arriving at E0
     - The step takes the word held before E0, or underruns if none was
       held. The arriving word is kept for the next step.
   * - Both streams empty at E0
     - Both underrun counters count, and both last words are reused.
   * - Result transferred at E(20k + 13)
     - The old word is transferred and the new result is loaded.
       ``result_valid`` stays 1.
   * - Result still held and not taken at E(20k + 13)
     - The new result is dropped and ``RESULT_DROPS`` counts. The step
       completes, its state is kept and ``STEP_COUNT`` counts.
   * - APB write other than ``CONTROL`` at the edge a step is accepted
     - Refused with ``pslverr``, because ``running`` is 1. A step can only
       be accepted while running.
   * - APB table access and the fetch
     - Cannot meet. Table accesses are refused while running, and
       ``running`` changes only through a ``CONTROL`` write, which the
       bridge never serves while a table access is pending.
   * - ``CONTROL`` write during a step
     - Accepted. The new run value takes effect after the step, as above.
   * - APB read of a counter at the edge of one of its events
     - Returns the count before or after that event. The order is free.
   * - Counter clear and a counter event
     - Cannot meet. Counter writes are refused while running, and every
       counted event happens while running.
   * - ``rst_n`` during a step
     - The step is abandoned without a result and the state is cleared.
   * - ``rst_n`` during a stream transfer
     - ``voltage_ready`` and ``angle_ready`` are 0 and ``result_valid`` is 0
       from the assertion, so no transfer happens. Held words and the held
       result are lost.
   * - ``rst_n`` during an APB access
     - The access ends normally or with ``pslverr``. The order is free. A
       table write that ends with ``pslverr`` this way may or may not have
       been written.
   * - ``presetn`` during an APB access
     - The access does not complete on APB. If its request had already
       reached the core, the core access completes or does not (the order is
       free), and never half-completes.
   * - ``presetn`` during a step or a stream transfer
     - No effect.
   * - APB access that starts after ``presetn`` rises while ``rst_n`` is
       still low
     - Waits with ``pready`` = 0 until the APB side holds its first sample
       of the core reset. Served normally if that sample shows the core
       domain out of reset, else ends with ``pslverr``, no effect and
       ``prdata`` = 0.

After ``presetn`` rises, the APB side holds its first sample of the core
reset two ``pclk`` edges after the APB reset synchroniser has released.
After ``rst_n`` rises, APB accesses end with ``pslverr`` until the APB side
has seen the core reset release through its synchroniser. With ``presetn``
high, an access whose setup phase begins more than two ``clk`` cycles and
two ``pclk`` cycles after ``rst_n`` rises is served normally.

Each reset has a minimum low time, given in the specification (Resets).


Examples
========

A one-iteration step with an overrun, followed by a second step, with the
result taken three cycles after it is loaded. Inputs are the values sampled
at each edge, and ``result_valid`` is the value after the edge.

====  ================  ================  ================  ========================
Edge  ``step_trigger``  ``result_ready``  ``result_valid``  Event
====  ================  ================  ================  ========================
E0    1                 0                 0                 step accepted
E1    0                 0                 0                 first gated edge
E20   1                 0                 0                 overrun
E33   0                 0                 1                 result loaded
E34   1                 0                 1                 next step accepted (E0')
E36   0                 1                 0                 result transferred
====  ================  ================  ================  ========================

A result that is not taken in time. The first step's result is still held
when the second step, which also has one iteration, completes at
E0' + 33 = E67.

=========  ================  ================  ===========================================
Edge       ``result_ready``  ``result_valid``  Event
=========  ================  ================  ===========================================
E33        0                 1                 first result loaded
E34 (E0')  0                 1                 second step accepted
E67        0                 1                 second result dropped, ``RESULT_DROPS`` = 1
E68        1                 0                 first result transferred
=========  ================  ================  ===========================================

A voltage word that arrives at the accepting edge while the register is
empty. Values are those sampled at each edge.

====  =================  =================  ================================================
Edge  ``voltage_valid``  ``voltage_ready``  Event
====  =================  =================  ================================================
E0    1                  1                  step accepted with an underrun, word transferred
E1    0                  0                  word held for the next step
====  =================  =================  ================================================
