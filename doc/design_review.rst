=============
Design review
=============

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it. Rows R1 to R10 are the
faults that review showed. Rows S1 to S4 come from a second reading of the
plan and are settled in the specification. Bench runs are named by their
``+test`` argument. A flow run that has not yet been made is marked "not yet
run".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The result register was on the gated datapath branch. Once the step
       ended the gate closed with ``result_valid`` high, so the flop could
       not clear when ``result_ready`` rose and the sink took the same word
       about 14 times a step. The input holding registers failed the same way
       between steps.
     - high
     - The holding registers, the result register and their valid and ready
       flops are on the free branch.
     - ``streams`` (ready low across steps, pulsed between steps and while
       halted, each result taken once), ``halted``
   * - R2
     - Every bank was addressed from the cell index. For cell (3, 7) the
       corners (4, 7), (3, 8) and (4, 8) need a + 1 or b + 1 in their bank,
       and (3, 8) is in the upper half, so three cells in four interpolated
       the wrong points.
     - high
     - Each bank adds its parity mismatch to a and b before forming the half
       select and local address. Lanes, weights and differences are permuted
       by the cell's parity.
     - ``newton`` (cells of all four parities, b = 7 to 8, cell (6, 14)),
       ``workload``
   * - R3
     - The estimate could reach 7.0 (d) or 15.0 (q). The far corners of cell
       7 wrapped to a = 0, the d slope changed sign and the solve stuck at
       the edge. A 3.16 update also wrapped -0.25 to 7.75.
     - high
     - The update is a signed sum wider than the estimate, clamped to
       7 - 2^-16 and 15 - 2^-16 in the RTL and the model.
     - ``newton`` (estimate driven to and past each edge, ``CLAMPS``
       checked)
   * - R4
     - A step waited for both input words. A trigger before the first angle
       word left the step pending for ever, so the run bit never took effect
       and table loads failed until ``rst_n``.
     - high
     - Every trigger while running and idle starts a step. A missing word is
       an underrun, which reuses the last word (zero after reset) and is
       counted.
     - ``streams`` (trigger before any word after reset, then halt and
       table reload), ``table``
   * - R5
     - Each back-end stage was one full multiply with its carry-propagate
       add. At ss a 24 x 16 product needs 13 to 14 ns and the determinant 17
       to 18 ns against about 12.1 ns, so the 18-cycle iteration could not
       close.
     - high
     - Stages are budgeted from ss cell delays, widths are cut to what the
       model needs, sums stay in carry-save form across stages and the large
       products take two cycles. The iteration uses 20 cycles and a step
       20k + 13 (73 at three iterations).
     - ``workload`` (step and iteration cycle figures), placed runs
       place-1 to place-4: open, worst setup slack -7.16 ns at ss in
       place-4, on the estimate path into the front end and output stage.
       Still open at the frozen RTL: placement reads -2.194 ns with ideal
       clocks (place-5), all of it logic depth in the Newton back end, and
       sign-off of the routed layout reads -0.696 ns (signoff-5)
   * - R6
     - A torque word pairs two basis terms, but the lanes got one term a
       cycle and no cycle added a corner's two lane sums.
     - medium
     - Word 11 + j holds term 2j low and 2j + 1 high. The high lanes get
       their own basis term in the torque pass, and the corner's two sums
       are added before interpolation.
     - ``workload`` (torque compared bit for bit on every step), ``newton``
   * - R7
     - A reset of one side cleared the bridge's held address, data and read
       data while the other side was sampling them. A read could complete
       without ``pslverr`` on cleared data, or a write could land at 0x0000.
     - medium
     - The held fields and read data have no reset. Only the request, the
       acknowledge and the synchronisers are reset.
     - ``resets`` (each reset alone in each phase of the handshake, at its
       minimum length)
   * - R8
     - Only table writes were refused while running, so a table read took
       port 0 in the middle of a fetch and corrupted a step without any
       error.
     - medium
     - Table reads are refused with ``pslverr`` while running, like writes.
     - ``apb_errors`` (table reads during steps)
   * - R9
     - At 46% utilization over the core less the macros, with channels and
       gaps taking no cells, the centre strip would run at 65 to 72%
       density, and 74% is known not to route.
     - medium
     - The macros are flush with the core edges, the channels carry the
       select rows, and the strip's density is stated and held near 60% or
       below.
     - floorplan check in CI: strip density 50.6% in route-3 (55.9% in
       cts-1, 68.9% in place-3). At 55.9% the strip of route-1 did not
       route in detail (81,567 violations after two iterations). With the
       core widened to 1,643 um and a placement density of 0.55, route-3
       overflowed 250 times at global routing and its detailed routing
       converged to no violations in 17 iterations. Closed by run route-3,
       and again by route-4 (12 iterations), route-5 (16 iterations),
       route-6 (14 iterations), route-7 (20 iterations, with 4,254
       antenna diodes), route-8 (14), route-9 (17, with 5,790 diodes) and
       route-12 (15) from the same floorplan. Route-10 and route-11, with
       five times as many cells resized for slew in the second repair
       round, did not converge (stopped at 430 and 236 violations).
       The whole make signoff of 9148b6c (signoff-3) overflowed 194 times
       at its third global route, and its detailed routing stopped at 32
       violations after 24 iterations, all on two nets beside SRAMs outside
       the strip (a write-data chain round a macro at the die edge, and one
       bank_data net): the strip itself routed.
   * - R10
     - A half select at the channel mouth left dout wires up to 364 um,
       over the macro's 27.6 fF output limit on up to 24 bits a macro, and
       put 144 nets through a 60 um mouth.
     - medium
     - Each bank's select muxes sit in a tapped row in the middle of its
       channel, between the facing pins.
     - floorplan check in CI (all 256 select cells in their channel rows
       from place-4 on). The select rows alone did not close it: each dout
       net has one load within 39 um, but on the lower macro of each bank
       the global route sends about a dozen nets along the macro edge to
       the end of the column and back (run route-22), and the routed wires
       follow, up to 88.06 fF at ss in signoff-10. The mend stage
       (flow/mend.tcl) puts a buffer beside each SRAM output pin whose load
       is within 10% of its limit, so that the wire hangs on the buffer:
       signoff-12 (761f9c3) has no pin over its capacitance limit at any
       corner, with 12 dout pins buffered. Closed.
   * - S1
     - The speed word was in 2^-16 turn per step, which is 15.3 Hz steps at
       1 MS/s. A 100 Hz machine ran at 106.8 Hz.
     - high
     - The unit is 2^-24 turn per step, 0.06 Hz steps over about +/-1.95 kHz
       electrical.
     - ``workload`` (bit for bit against the model at realistic speeds)
   * - S2
     - A correction held to 20 bits and summed at that width wraps. A
       correction of +15 grid units from d = 2.0 wrapped negative and
       clamped to 0, the wrong edge.
     - high
     - The correction keeps every integer bit (25-bit signed) and the sum is
       exact before the clamp, so the case clamps to 7 - 2^-16.
     - ``newton`` (large corrections of each sign on both axes)
   * - S3
     - The plan did not say what happens when a step finishes while the
       previous result is still waiting. Overwriting loses a word without
       notice, and stalling breaks the step rate.
     - medium
     - The held word stays, the new result is dropped and counted in
       ``RESULT_DROPS``, and the step completes with its state updated.
     - ``streams`` (``result_ready`` low across steps)
   * - S4
     - The flux and the estimate could only start at zero. A machine with
       0.1 Wb of magnet flux then started at about -500 A instead of at
       rest.
     - high
     - ``INIT_FLUX_D``/``INIT_FLUX_Q`` and ``INIT_EST_D``/``INIT_EST_Q``
       are loaded at the first step after the run takes effect.
     - ``initial_state``
