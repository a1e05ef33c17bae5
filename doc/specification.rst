==========================
mme_engine specification
==========================

The engine models a permanent-magnet machine against the drive under test,
one step every microsecond. Each step takes three phase voltages and a rotor
angle with its speed, and returns three phase currents and a torque. We
integrate the d- and q-axis flux from the voltages, and then solve for the
current that produces that flux. The flux maps are stored as harmonic
coefficients on an 8 (d) by 16 (q) current grid, so the solve is a short
Newton iteration on a bilinear interpolation of those maps. The block is one
flat level, ``mme_engine``, on sky130hd at 80 MHz with eight 256x32 SRAM
macros and a planned size of about 37,000 instances.

What is seen at the ports and registers, including the outcome wherever two
requests meet, is specified in the interface specification.


Design
======

A step runs as follows.

1. The front end applies the Clarke and Park transforms to the phase
   voltages at the new angle. It integrates the flux with the previous step's
   currents for the resistive drop and the speed for the rotational terms.
2. The basis generator forms cos and sin of 6θ from a quarter-wave table and
   steps a recurrence to 12θ, 18θ, 24θ and 30θ. With the DC term that gives
   eleven basis terms.
3. The Newton unit holds the current estimate in grid coordinates. Its
   integer part picks the grid cell and its fraction gives the interpolation
   weights. Each iteration fetches the eleven flux words of the cell's four
   corners, forms the harmonic sums in the lanes, interpolates, solves the
   2x2 Jacobian system with a table reciprocal of the determinant, and
   updates the estimate. It stops on convergence or after three iterations.
4. A torque pass fetches the five torque words of the four corners at the
   final estimate and interpolates the torque. Beside it, the output stage
   converts the estimate to amperes and applies the inverse Park and Clarke
   transforms.
5. The result word is loaded into the result register, and the flux and the
   estimate are kept as the state for the next step.

The estimate is warm-started from the previous step's final estimate, so
each step's iteration starts close to its answer.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Job
   * - ``mme_front_end``
     - Clarke, Park, flux integration
   * - ``mme_basis``, ``mme_sincos``, ``mme_sine_rom``
     - 6θ seed, recurrence to 30θ, cos and sin of θ
   * - ``mme_lane_array``, ``mme_mac_lane``, ``mme_ring_lane``
     - multiply-accumulate lanes, eight with sums of their own or six to
       seven on a ring of sums (section `Lane count`_)
   * - ``mme_newton``, ``mme_reciprocal``, ``mme_recip_rom``
     - interpolation, Jacobian, solve, update, clamp, convergence, torque
       interpolation
   * - ``mme_output``
     - grid to amperes, inverse Park and Clarke
   * - ``mme_coef_store``, ``mme_coef_bank``, ``mme_sram_256x32``
     - four parity banks of two macros, half select, coefficient registers
   * - ``mme_control``, ``mme_regs``
     - step sequencer, streams, result register, registers and counters
   * - ``mme_apb_slave``, ``mme_bus_bridge``
     - APB3 slave and its crossing into the core clock domain
   * - ``mme_clock_gate``, ``mme_sync``, ``mme_reset_sync``
     - wrappers for the clock gate and synchroniser cells

The state kept between steps is the flux (``psi_d``, ``psi_q``), the
estimate (``xd``, ``xq``) and the last voltage and angle words used by a
step. All of it is zero after ``rst_n`` and halting keeps it. The flux and
the estimate can be read back over APB.


Run start and initial state
---------------------------

When the engine goes from halted to running, the next accepted step loads
the flux from ``INIT_FLUX_D``/``INIT_FLUX_Q`` and the estimate from
``INIT_EST_D``/``INIT_EST_Q`` before it computes anything. The estimate is
clamped into the grid as it is loaded (section `Newton iteration`_). Every
later step uses the state left by the step before. A halt followed by a new
run start therefore reloads the initial values rather than resuming.

We need this because zero flux is not a state of rest for a machine with
magnets. With the state at zero, the first step solves for the current that
cancels the magnet flux. For 0.1 Wb of magnet flux and 0.2 mH of d-axis
inductance that is -500 A. Writing ``INIT_FLUX_D`` = round(0.1 x 2^22) =
419,430 (0x066666) and setting ``INIT_EST_D``/``INIT_EST_Q`` to the grid
point of zero current starts the model at rest.


Number formats
==============

Every operation below is bit-exact, and the reference model implements
exactly these equations. The notation is:

* ``>>`` is an arithmetic right shift, which rounds toward minus infinity.
* ``sat(x, n)`` saturates ``x`` to a signed n-bit value.
* ``rnd(x, s) = (x + 2^(s-1)) >> s`` rounds half up.
* ``clamp(x, lo, hi)`` limits ``x`` to the closed range.

Where no ``sat`` or ``clamp`` is written, the result is exact at the width
given in the table.

.. list-table:: Quantities
   :header-rows: 1
   :widths: 30 10 20 40

   * - Quantity
     - Bits
     - Format
     - One LSB
   * - phase voltages ``va``, ``vb``, ``vc``
     - 16
     - signed
     - voltage LSB (full scale / 32768)
   * - ``valpha``, ``vbeta``
     - 17
     - signed
     - voltage LSB
   * - ``vd``, ``vq``
     - 18
     - signed, saturated
     - voltage LSB
   * - rotor angle ``theta``
     - 16
     - unsigned
     - 2^-16 electrical turn
   * - ``speed``
     - 16
     - signed
     - 2^-24 electrical turn per step
   * - rotation per step ``w``
     - 19
     - signed
     - 2^-24 rad per step
   * - sine table entry
     - 15
     - unsigned
     - 2^-14
   * - cos, sin, basis ``b[0..10]``
     - 16
     - signed Q2.14
     - 2^-14
   * - flux state and target ``psi_d``, ``psi_q``
     - 24
     - signed, saturated
     - 2^-22 Wb (flux LSB)
   * - ``VOLT_GAIN``
     - 16
     - unsigned
     - 2^-16 flux LSB per voltage LSB per step
   * - ``RES_GAIN``
     - 16
     - unsigned
     - 2^-20 flux LSB per current LSB per step
   * - flux coefficient
     - 16
     - signed
     - 2^-16 Wb
   * - torque coefficient
     - 16
     - signed
     - 2^-6 N m
   * - lane accumulator
     - 40
     - signed, carry-save in the loop
     - coefficient LSB x 2^-14
   * - corner flux ``Fd(P)``, ``Fq(P)``
     - 24
     - signed, saturated
     - flux LSB
   * - corner torque ``T(P)``
     - 24
     - signed, saturated
     - 2^-12 N m
   * - estimate ``xd``
     - 19
     - unsigned 3.16
     - 2^-16 grid unit, 0 to 7 - 2^-16
   * - estimate ``xq``
     - 20
     - unsigned 4.16
     - 2^-16 grid unit, 0 to 15 - 2^-16
   * - weights ``wd``, ``wq``
     - 12
     - unsigned
     - 2^-12 grid unit
   * - corner differences ``e1``, ``e2``, ``e3``, slopes ``gd``, ``gq``
     - 20
     - signed, saturated
     - flux LSB (per grid unit)
   * - interpolated flux
     - 26
     - signed, exact
     - flux LSB
   * - residuals ``rd``, ``rq``
     - 24
     - signed, saturated
     - flux LSB
   * - determinant ``det``
     - 41
     - signed, exact
     -
   * - numerators ``nd``, ``nq``
     - 45
     - signed, exact
     -
   * - reciprocal ``RT``
     - 16
     - unsigned
     -
   * - normalized numerators ``vd_``, ``vq_``
     - 24
     - signed, saturated
     -
   * - corrections ``delta_d``, ``delta_q``
     - 25
     - signed, exact
     - 2^-16 grid unit
   * - ``ID_MIN``, ``IQ_MIN``
     - 16
     - signed
     - current LSB
   * - ``ID_STEP``, ``IQ_STEP``
     - 16
     - unsigned
     - current LSB per grid unit
   * - currents ``id``, ``iq``, ``ia``, ``ib``, ``ic``
     - 16
     - signed, saturated
     - 2^-4 A (current LSB)
   * - torque out
     - 24
     - signed, saturated
     - 2^-12 N m


Inputs
------

``voltage_data`` is {vc, vb, va}, with ``va`` in bits [15:0]. ``angle_data``
is {speed, theta}, with ``theta`` in bits [15:0] and ``speed`` in bits
[31:16].

The speed unit is 2^-24 turn per step. At 1 MS/s one LSB is 0.0596 Hz, and
the range is about +/-1.95 kHz electrical. An earlier unit of 2^-16 turn per
step gave 15.3 Hz steps, so a 100 Hz machine had to run at 7 LSB, which is
106.8 Hz. With the present unit, 100 Hz is 1,678 LSB, which is 100.017 Hz.


Sine table
----------

The table holds 257 entries of a quarter wave::

    tab(n) = floor(16384 * sin(2*pi*n/1024) + 0.5)      n = 0..256

so ``tab(0)`` = 0, ``tab(128)`` = 11,585 and ``tab(256)`` = 16,384. The same
constants are generated for the model and for ``mme_sine_rom``.

``sincos(phi)`` for an unsigned 16-bit angle uses the quadrant ``Q =
phi[15:14]`` and the index ``n = phi[13:6]``. The low six bits are dropped,
so the table resolves 1/1024 turn.

=========  ==============  ==============
Quadrant   cos             sin
=========  ==============  ==============
0          tab(256 - n)    tab(n)
1          -tab(n)         tab(256 - n)
2          -tab(256 - n)   -tab(n)
3          tab(n)          -tab(256 - n)
=========  ==============  ==============


Basis
-----

The basis has eleven Q2.14 terms::

    b[0] = 16384
    (c1, s1) = sincos((6 * theta) & 0xFFFF)
    b[1] = c1,  b[2] = s1
    for k = 2..5:
        ck = sat(((c[k-1] * c1) - (s[k-1] * s1)) >> 14, 16)
        sk = sat(((s[k-1] * c1) + (c[k-1] * s1)) >> 14, 16)
        b[2k-1] = ck,  b[2k] = sk

so ``b[1]``, ``b[2]`` are cos and sin of 6θ and ``b[9]``, ``b[10]`` are cos
and sin of 30θ. The recurrence error grows by at most one LSB a term, which
the model reproduces exactly.


Front end
---------

::

    (cos_t, sin_t) = sincos(theta)
    valpha = ((2*va - vb - vc) * 21845) >> 16
    vbeta  = ((vb - vc) * 37837) >> 16
    vd = sat((valpha*cos_t + vbeta*sin_t) >> 14, 18)
    vq = sat((vbeta*cos_t - valpha*sin_t) >> 14, 18)

    (id_prev, iq_prev) = amps(xd_start, xq_start)
    w = (speed * 25736) >> 12

    psi_d_new = sat(psi_d + rnd(vd*VOLT_GAIN, 16) - rnd(id_prev*RES_GAIN, 20)
                          + rnd(psi_q*w, 24), 24)
    psi_q_new = sat(psi_q + rnd(vq*VOLT_GAIN, 16) - rnd(iq_prev*RES_GAIN, 20)
                          - rnd(psi_d*w, 24), 24)

``psi_d``, ``psi_q``, ``xd_start`` and ``xq_start`` are the step-start
state, after any initial load. ``amps`` is defined under `Output`_. The
constant 25,736 is 2π x 2^12, so ``w`` is the rotation per step in 2^-24
rad. Note the sign of the q rotational term.

Example. With ``va`` = 10,000, ``vb`` = ``vc`` = -5,000 and ``theta`` =
0x2000 (45 degrees), ``valpha`` = (30,000 x 21,845) >> 16 = 9,999 and
``vbeta`` = 0. Both table values are 11,585, so ``vd`` = (9,999 x 11,585)
>> 14 = 7,070 and ``vq`` = -115,838,415 >> 14 = -7,071. The two axes differ
by one LSB because the shift rounds toward minus infinity.

Example. At 100 Hz, ``speed`` = 1,678 and ``w`` = (1,678 x 25,736) >> 12 =
10,543, which is 6.284e-4 rad per step against 2π x 100 x 1 us = 6.283e-4.


Coefficient sums
----------------

For a grid point P, with ``lo(P, w)`` and ``hi(P, w)`` the low and high
halves of word w::

    accd(P) = sum over w = 0..10 of lo(P, w) * b[w]              (40 bits, exact)
    accq(P) = sum over w = 0..10 of hi(P, w) * b[w]
    Fd(P) = sat(accd(P) >> 8, 24)
    Fq(P) = sat(accq(P) >> 8, 24)

    acct(P) = sum over j = 0..4 of lo(P, 11+j) * b[2j] + hi(P, 11+j) * b[2j+1]
    T(P) = sat(acct(P) >> 8, 24)

In hardware the low and high lanes of a corner keep separate sums in the
torque pass, and ``T(P)`` is ``sat((acc_lo + acc_hi) >> 8, 24)``, which is
the same value.


Newton iteration
----------------

The estimate is split into a cell and 12-bit weights::

    i  = xd >> 16,              j  = xq >> 16
    wd = (xd & 0xFFFF) >> 4,    wq = (xq & 0xFFFF) >> 4

The corners are P00 = (i, j), P10 = (i+1, j), P01 = (i, j+1) and P11 = (i+1,
j+1). For corner values V00, V10, V01 and V11 the interpolation returns a
value and two slopes::

    e0 = V00
    e1 = sat(V10 - V00, 20)
    e2 = sat(V01 - V00, 20)
    e3 = sat(V11 - V10 - V01 + V00, 20)
    gd = sat(e1 + ((e3 * wq) >> 12), 20)
    gq = sat(e2 + ((e3 * wd) >> 12), 20)
    value = e0 + ((e1 * wd) >> 12) + ((gq * wq) >> 12)       (exact, 26 bits)

Applied to the flux maps this gives (Fd, a, b) and (Fq, c, d), and the solve
is::

    rd = sat(psi_d_new - Fd, 24)
    rq = sat(psi_q_new - Fq, 24)
    det = a*d - b*c
    nd  = d*rd - b*rq
    nq  = a*rq - c*rd

    m = abs(det)
    skip when m < 2^15 or m <= DET_FLOOR * 2^16

    p   = m.bit_length() - 1                   (15 <= p <= 40)
    idx = (m >> (p - 7)) & 0x7F
    RT  = (2^25 // (257 + 2*idx) + 1) // 2     (65,281 down to 32,832)
    s   = p - 15
    vd_ = sat(nd >> s, 24),  vq_ = sat(nq >> s, 24)
    if det < 0:  vd_ = sat(-vd_, 24),  vq_ = sat(-vq_, 24)
    delta_d = (vd_ * RT) >> 15
    delta_q = (vq_ * RT) >> 15

    converged = abs(delta_d) < TOLERANCE and abs(delta_q) < TOLERANCE
    xd' = clamp(xd + delta_d, 0, 7*65536 - 1)
    xq' = clamp(xq + delta_q, 0, 15*65536 - 1)

The iteration stops when it has converged, when the update was skipped, or
after the third iteration. The final estimate includes the correction of the
last iteration, so a converged iteration still moves the estimate. A skipped
iteration leaves the estimate as it was. Because det depends only on the
estimate, a skipped update repeats at every later step until the next run
start. The table and ``DET_FLOOR`` must keep abs(det) above the skip threshold
at every estimate in the grid. The iteration count k of a step counts every
iteration started, including one that ended in a skip.

The counters see these events:

================  ======================================================================
Counter           Counts
================  ======================================================================
``DET_SKIPS``     iterations whose update was skipped (either condition of the skip rule)
``CLAMPS``        iterations in which x + delta lay outside the grid on either axis
``NONCONVERGED``  steps whose third iteration ended without convergence
================  ======================================================================

A step that ends in a skip is not counted as nonconverged.

The correction keeps every integer bit. ``delta_d`` and ``delta_q`` are
25-bit signed values that are never saturated, and the sum with the
estimate is exact before the clamp. A large correction therefore always
clamps toward the edge it points at. For example, a correction of +15 grid
units (983,040) from ``xd`` = 2.0 (131,072) gives 1,114,112, which clamps to
458,751 (7 - 2^-16). If the correction were held to the estimate's width
plus one bit (20 bits, at most 8 - 2^-16) and summed at that width, the
same case would wrap to a negative sum and clamp to 0, the opposite edge.
The clamp also keeps the cell index at or below (6, 14), so the far corners
of a cell are always inside the grid.

Example. Take slopes a = 3,000, b = 200, c = -150, d = 2,500 (flux LSB per
grid unit) and residuals rd = 4,000, rq = -1,000. Then det = 7,530,000, nd =
10,200,000 and nq = -2,400,000. The highest set bit of abs(det) is p = 22,
so idx = 101 and RT = 36,552. With s = 7, vd\_ = 79,687 and vq\_ =
-18,750, which give delta_d = 88,889 and delta_q = -20,916 (1.3563 and
-0.3192 grid units). The exact quotients are 1.3546 and -0.3187. The
difference comes from the 7-bit reciprocal and is corrected by the next
iteration.


Output
------

::

    amps(xd, xq):
        id = sat(ID_MIN + ((xd * ID_STEP) >> 16), 16)
        iq = sat(IQ_MIN + ((xq * IQ_STEP) >> 16), 16)

    (id, iq) = amps(xd_final, xq_final)
    ialpha = (id*cos_t - iq*sin_t) >> 14
    ibeta  = (id*sin_t + iq*cos_t) >> 14
    ia = sat(ialpha, 16)
    ib = sat((-ialpha*32768 + ibeta*56756) >> 16, 16)
    ic = sat((-ialpha*32768 - ibeta*56756) >> 16, 16)

    torque = sat(value of interp(T corners at the final estimate), 24)

``result_data`` is {torque[23:0], ic, ib, ia}, with ``ia`` in bits [15:0].


Coefficient store
=================

Each grid point (a, b), with a = 0..7 along d and b = 0..15 along q, has 16
words. Software sees the store as 2,048 linear words at word address
(16a + b) x 16 + w, which is byte address 0x2000 + 4 x that.

=========  ==============================  ================================
Word       Bits [15:0]                     Bits [31:16]
=========  ==============================  ================================
0 to 10    d-flux coefficient for b[w]     q-flux coefficient for b[w]
11 + j     torque coefficient for b[2j]    torque coefficient for b[2j+1]
=========  ==============================  ================================

Word 15 bits [31:16] multiply ``b[9]``. The tables store zero there, but the
hardware uses whatever is stored.

The store is four banks of two ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. A point's place follows from its coordinates:

* bank g = 2 x b[0] + a[0], so the four corners of any cell fall in four
  different banks and read in parallel
* half h = b[3]
* local address = {a[2:1], b[2:1], w[3:0]}, eight bits

Here a[n] and b[n] are bits of the grid coordinates, not basis terms.
* macro = 2g + h

For cell (i, j), a bank whose parity differs from (i[0], j[0]) on an axis
holds the far corner on that axis, so it uses i + 1 or j + 1 before the half
and the local address are formed. Lane outputs, weights and differences are
then permuted by the cell's parity. Cell (3, 7) reads as follows.

=========  ====  ====  =====  =============  ===============  ============
Corner     Bank  Half  Macro  Local address  Software word    Byte address
=========  ====  ====  =====  =============  ===============  ============
(3, 7)     3     0     6      0x70 + w       880 + w          0x2DC0
(4, 7)     2     0     4      0xB0 + w       1136 + w         0x31C0
(3, 8)     1     1     3      0x40 + w       896 + w          0x2E00
(4, 8)     0     1     1      0x80 + w       1152 + w         0x3200
=========  ====  ====  =====  =============  ===============  ============

(The byte address is that of word 0.) Only the addressed macro of a bank is
enabled, and its half select is registered beside the read so that the
select picks the right macro's data. Port 0 of every macro serves both the
fetch and APB table access. Port 1 is unused, with its chip select held
high and its other inputs tied. The 512x32 macro must not appear in the
design, and the flow's macro list leaves it out so that any instance of it
fails the build.


Step schedule
=============

Edges of ``clk`` are numbered from E0, the edge at which ``step_trigger`` is
sampled high and the step is accepted. A step with k iterations (k = 1 to
3) takes 20k + 13 cycles, which is 33, 53 or 73 cycles. The bound is 80.
This section describes the built design with eight lanes. Section `Lane
count`_ gives the schedule with six or seven.

=================  ==========================================================
Edge               Event
=================  ==========================================================
E0                 step accepted, stream words captured, initial load
                   requested if this is the first step of a run,
                   ``datapath_clock_en`` asserted
E1                 first gated edge, iteration 1 begins
E3                 ``b[1]`` valid
E4                 ``b[2]`` valid
E5                 ``b[3]``, ``b[4]`` and cos θ valid
E6                 ``b[5]``, ``b[6]`` and sin θ valid
E8                 every basis term valid
E15                flux target ``psi_new`` registered (needed in c14 of
                   iteration 1)
E(1 + 20(i-1))     iteration i begins
E(1 + 20k)         torque pass begins
E(2 + 20k)         final estimate registered
E(20k + 11)        torque registered
E(20k + 12)        last phase current registered
E(20k + 13)        result register loads, step complete, counters and
                   ``STATUS`` updated
E(20k + 14)        first edge at which the next step can be accepted
=================  ==========================================================

Cycle c_m of iteration i is the interval from E(1 + 20(i-1) + m) to
E(2 + 20(i-1) + m). Every iteration takes exactly 20 cycles.

===========  =================================================================
Cycle        Work
===========  =================================================================
c0           the registered sum x + delta is clamped (from its sign and top
             bits) and drives the word 0 address of the four corners; the
             macros sample it at the end of c0 (iteration 1 uses the
             step-start estimate); the registered convergence flag may end
             the solve
c1 to c10    words 1 to 10 addressed; word k-1 read after the falling edge
             and registered after the half select at the end of c_k
c2 to c12    lanes multiply and accumulate words 0 to 10 (word k in c_{k+2})
c13          lane sums resolved, corner values, the single differences
             saturated, the four-corner difference registered with a flag
             that says whether it fits
c14, c15     four-corner difference saturated from its flag, interpolation,
             Jacobian and residual against the flux target
c16, c17     determinant and adjugate times residual, side by side
c18          reciprocal (normalize and table, kept as Booth digits with the
             determinant's sign) and normalized numerators
c19          correction trees with the estimate as a third addend, so x +
             delta is registered; two bound trees give the tolerance test as
             two signs, registered beside it
===========  =================================================================

The torque pass starts at E(1 + 20k), in place of a further iteration's c0.

===========  =================================================================
Cycle        Work
===========  =================================================================
c0 to c4     words 11 to 15 addressed at the final estimate
c1 to c5     words registered
c2 to c6     lanes accumulate, low and high halves on their own basis terms
c7           low and high lane sums of each corner added
c8, c9       torque interpolation, registered at the end of c9, E(20k + 11)
c10          last phase current registered at E(20k + 12)
c11          output stage presents the result word, loaded at E(20k + 13)
===========  =================================================================

The output stage converts the final estimate to currents during the torque
pass. It starts in c1 from the estimate register, which holds the final
estimate from E(2 + 20k), so the update adder of c0 drives only the fetch
address. This costs the step one cycle over a stage that took the unregistered
sum. In run place-4 that sum began the worst path, at -7.16 ns.

The front end and the basis run beside iteration 1, because its fetch
needs only the step-start estimate and word 0 is the DC term, which needs no
basis.


Newton loop stage budget
========================

The iteration is a loop from the address through the fetch, the sums, the
interpolation and the solve back to the next address. Every stage added to
it costs one cycle in each of up to three iterations, and the plan uses all
20 cycles with no reserve. Each stage is therefore budgeted from ss cell
delays before its RTL is written.

At ss (1.60 V, 100 C) a full adder takes about 1.3 ns, and a flip-flop's
clock-to-output plus setup about 1.3 ns. The 12.5 ns period less 375 ps of
uncertainty leaves about 12.1 ns a cycle, with the OCV derate carried on the
cell delays. After the flip-flop that is about 10.8 ns of logic, or eight
full-adder delays.

=====================================  ===========  ==========================
Operation                              Cycles       Reason
=====================================  ===========  ==========================
18 x 12 Booth radix-4 multiply with    1            a short tree and one
its carry-propagate add                             add fit
24 x 16 multiply                       2            too deep for one cycle
20 x 20 multiply, product pair with    2            too deep for one cycle
its difference
=====================================  ===========  ==========================

The schedule follows from this.

* The lanes keep their 40-bit sums in carry-save form through c2 to c12 and
  resolve them once in c13.
* The interpolation has two dependent rounds of weight products (about
  20 x 12), the slopes in c14 and the value in c15, with the residual folded
  into the second round's tree. These are at the edge of the one-cycle
  budget.
* The determinant and the two numerators (products of 20-bit slopes and
  24-bit residuals with their differences) take two cycles, c16 and c17.
* The reciprocal takes c18 for the search for the highest set bit, the
  128-entry table and the numerator shift.
* The correction (24 x 16) takes the estimate into its tree in c19, so the
  sum x + delta and the tolerance test are registered there. The next c0
  only clamps the sum and drives the address, because the wires to the
  macros at the core edges take a large part of that cycle. The macro's own
  input register is the address stage.

The read half of the fetch is the tightest part. The macro drives its data
after the falling edge of its clock, so the data, the half select and the
coefficient register setup share half a cycle. The only SRAM timing model in
the kit for this macro is typical (1.8 V, 25 C), so the ss and ff figures for
this path are estimates. The placed timing of each stage is in the run
records.


Clocking
========

===================  ==========  ============================================
Clock                Period      Mode
===================  ==========  ============================================
``clk``              12.5 ns     functional (80 MHz)
``pclk``             25 ns       functional (40 MHz), asynchronous to ``clk``
``clk``, ``pclk``    50 ns       shift and capture (20 MHz)
===================  ==========  ============================================

Every clock has 375 ps of setup and 50 ps of hold uncertainty. The modes are
functional, shift (``test_mode`` = 1, ``scan_enable`` = 1) and capture
(``test_mode`` = 1, ``scan_enable`` = 0).

The functional constraints hold ``test_mode`` and ``scan_enable`` low by
case analysis. Left live, the scan enable reaches the SCE pin of every scan
flip-flop, and every register would count as a port register. The shift
constraints leave ``scan_enable`` live against both clocks at the tester's
period, which times the shift hops and the capture edge after the enable
falls, while capture holds it low. The flow reads the functional
constraints with the enable live (``constraints/flow.sdc``), so that its
hold repair also sees the scan hops.

The core clock is gated in two levels. Two root gates near the clock entry
switch whole branches, and synthesis adds leaf gates for enable registers
below them (the RTL only writes the enables). Root gates are
``mme_clock_gate`` instances of ``sky130_fd_sc_hd__sdlclkp`` with the test
enable on ``scan_enable``, so every branch clocks in shift mode.

.. list-table:: Core clock branches
   :header-rows: 1
   :widths: 16 30 30 24

   * - Branch
     - Enable
     - Logic
     - Reason
   * - ``clk_datapath``
     - ``datapath_clock_en``, from the accept cycle to the end of the step
       (gated edges E1 to E(20k + 13))
     - ``mme_front_end``, ``mme_basis``, ``mme_lane_array``,
       ``mme_newton``, ``mme_output``
     - only needed during a step
   * - ``clk_store``
     - ``datapath_clock_en`` or a table access pending
     - ``mme_coef_store`` with the macros and coefficient registers
     - needed for the fetch and for table loads while halted
   * - free
     - none
     - ``mme_control``, ``mme_regs``, the core side of ``mme_bus_bridge``,
       the stream holding registers, the result register and their valid
       and ready flops
     - handshakes must complete between steps and while halted

The result register and the holding registers sit on the free branch
because a valid or ready flop on a gated branch cannot change once its gate
closes. With the result register on ``clk_datapath``, ``result_valid``
stayed high after the step and the sink took the same word many times.

Halted with the clocks running, only the free branch and ``pclk`` toggle,
which is what the idle target (standard-cell power no more than 15% of full
load) relies on. The ratio is to be measured from the workload and halted
bench runs.

The core clock enters at the south centre and the root gates sit near the
middle of the centre strip, so both gated branches reach the macro clock
pins at the inner edges of the two macro columns. Skew across every
core-domain sink, the macro clock pins included, must stay within 0.6 ns.

The tree builder evens out the latency of the gated branches against the
free one with chains of ``clkbuf_16`` ahead of the free leaves. Those chains
toggle while the engine is halted, so every chain of four or more buffers is
rebuilt from ``clkdlybuf4s50_1`` delay cells ahead of its last buffer. Leaves
that still come early then get ``clkdlybuf4s15_1`` cells ahead of their
driver until every leaf lies within 0.4 ns of the latest sink at ss. The
first repair round on the global route sizes up the leaf drivers whose clock
pins see more than 0.2 ns of slew at ss. Each SRAM ``clk0`` pin has a leaf buffer of its own beside
the pin, because the macros of one leaf stand hundreds of microns apart.

The only crossing between the two clocks is the APB bridge. It uses a
four-phase request and acknowledge with ``mme_sync`` two-flop synchronisers
each way. Address, data and direction are held from request to
acknowledge, and the read data is held by the core side until the request
falls. Those held registers have no reset, so a reset of one side never
changes a value that the other side is sampling. Only the request, the
acknowledge and the synchronisers are reset. The APB side also sees the core
reset through a synchronised copy. The copy resets to "core in reset", and
the APB side neither starts nor refuses an access until the copy holds its
first sample, two ``pclk`` edges after the APB reset synchroniser releases.
A request that the APB side ends without an acknowledge, because the copy
shows the core in reset, falls while the core reset still holds the core
side's request synchroniser, so the core never performs it.


Resets
======

Each clock domain has its own ``mme_reset_sync``, which asserts
asynchronously and releases after two edges of its clock. In test mode the
synchroniser is bypassed and the port reset drives the domain directly.
Neither reset clears the coefficient tables.

.. list-table:: Reset outcomes
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Seen by the other side
   * - ``rst_n`` alone
     - every core-domain register: ``CONTROL``, parameters, counters,
       ``STATUS``, ``running``, any step in progress, the stream holding
       registers, the result register, flux, estimate and the last words;
       the core side of the bridge (request synchroniser, acknowledge)
     - every APB access ends with ``pslverr`` = 1 until the APB side has
       seen the core reset release; an access in flight when ``rst_n``
       falls ends normally or with ``pslverr`` (the order is free)
   * - ``presetn`` alone
     - the APB side: ``pready``, ``pslverr``, ``prdata``, the request and
       the acknowledge synchroniser
     - the core keeps running; an access that had already reached the core
       completes or does not (the order is free) but never half-completes
   * - both together
     - both of the above
     - each port takes transfers once its own domain's synchroniser has
       released. APB accesses end with ``pslverr`` until the APB side has
       seen the core reset release, as for ``rst_n`` alone

No port accepts a transfer while the logic behind it is in reset. From
``rst_n`` falling until the core reset synchroniser releases,
``voltage_ready`` and ``angle_ready`` are 0, ``result_valid`` is 0, and
``step_trigger`` is ignored. While ``presetn`` is low and until the APB
reset synchroniser releases, ``pready`` is 0 and no access completes. An
access that starts in the first ``pclk`` cycle after ``presetn`` rises waits
with ``pready`` = 0 until the synchroniser has released and the APB side has
sampled the core reset. It is then served normally, or ends with ``pslverr``
if the core domain is still in reset.

Each reset must be held low for a minimum time, long enough for both clocks
to clear the bridge handshake.

=============  ==========================================  ===============
Reset          Minimum low time                            At nominal
                                                           clocks
=============  ==========================================  ===============
``rst_n``      4 ``clk`` cycles and 4 ``pclk`` cycles      100 ns
``presetn``    4 ``pclk`` cycles and 4 ``clk`` cycles      100 ns
both           each at least its own minimum               100 ns
=============  ==========================================  ===============

The four ``pclk`` cycles on ``rst_n`` let the APB side's synchronised copy of
the core reset assert (two edges) and end any waiting access. The four
``clk`` cycles on ``presetn`` let the core see the request fall through its
synchroniser (two edges) and drop its acknowledge before the APB side leaves
reset. A reset shorter than this is outside the specification.

After ``rst_n`` the engine is halted with all state zero, so a step needs a
``CONTROL`` write first. The tables keep their contents through either
reset, but a table write that was in flight when ``rst_n`` fell may or may
not have been written and must be repeated.


Scan
====

The design has full scan with nine chains. Chains 0 to 7 hold the flip-flops
of every ``clk`` branch and chain 8 holds the ``pclk`` flip-flops, so no
chain mixes clocks. The RTL drives ``scan_out`` with 0,
and the flow inserts the scan flip-flops and stitches the chains by location
after placement, which keeps the scan wiring short. The ``clk`` flip-flops
are cut into eight vertical strips of equal count, and each chain runs from
its ``scan_in`` pin at the north edge down and back up its strip to its
``scan_out`` pin, which the last flip-flop drives through the port buffer.
In run cts-1 the ``clk`` chains hold 468 or 469 flip-flops and chain 8
holds 88, so a full load takes 469 shift cycles, and the chains take about
67 mm of wire between cell centres.

No chain ends on the first stage of a synchroniser. That flip-flop must
drive only its second stage, and not a scan output, to keep its resolution
time. The flow finds the synchronisers by their instance names (``u_sync``
and ``u_reset_sync``).

In shift mode the root gates are open through their test enable and the
reset synchronisers are bypassed, so every flip-flop shifts. ``test_mode``
is static and must be 0 in functional operation.


Floorplan
=========

The floorplan is set by the eight macros, which take most of the outline.
The plan sized the core for about 0.47 mm² of standard cells. The netlist
came out at 2.5 times the planned instance count, so the core was sized
again from the cell area of the first routed layout (0.67 mm² after scan,
clock tree, repair and antenna diodes).

==========================================  ============================  ============================
Quantity                                    Plan                          Built (from run route-2)
==========================================  ============================  ============================
macro                                       479.78 x 397.5 um,            same
                                            0.1907 mm²
eight macros                                1.526 mm²                     same
standard-cell area                          about 0.47 mm²                0.636 mm² placed, about
                                                                          0.67 mm² routed
core area                                   1.526 + 0.47 / 0.46           1.526 + 0.67 / 0.46
                                            = 2.55 mm²                    = 2.99 mm²
core                                        about 1,400 x 1,820 um        1,643.12 x 1,816.96 um
aspect ratio                                1.3                           1.106
centre strip width                          440 um                        683.6 um
centre strip density                        59%                           50.2% placed
utilization                                 46%                           43.6% placed
==========================================  ============================  ============================

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area less the macro area. The core area is
therefore the macro area plus the cell area divided by 0.46. We size it
with the routed cell area, since the clock tree, hold buffers and antenna
diodes add about three points after placement. At the width of the first
routed run (1,572.74 um, 50% utilization after routing) the strip
overflowed at global routing once met1 and met2 were given adjustments of
0.5 and 0.4, and the detailed router did not converge.

Four macros in a row would need over 2,000 um of width. At an aspect ratio
of 1.3 that core would be at least 3.1 mm², which is 30% utilization, so the
macros are placed in two columns of four. Each column is flush with the west
or east core edge. A column holds two banks, and each bank's two macros face
each other across a channel of about 60 um, with about 60 um between the
banks. That makes a column 4 x 397.5 + 3 x 60 = 1,770 um high within the
1,820 um core.

The macros are never rotated by 90 degrees, because their met4 power bars
would then run parallel to the met5 stripes and could not be reached. They
are mirrored so that the port 0 pin corner of each macro faces the centre
strip and its channel (MY and R180 in the west column, R0 and MX in the
east column).

The centre strip holds almost all the logic. At 46% utilization over the
whole core it would be too dense, so we state its local density and keep it
near 60% or below (68% has routed clean on met1 to met4, 74% has not). The
planned 59% assumed every cell in the strip, so the select rows in the
channels only lower it. Density alone does not decide it here, though. The
netlist has many small cells, so its pin and wire density per unit of cell
area is high, and at 56% the strip of run route-1 could not be routed.

The macro outputs allow only 27.6 fF, so a half select at the channel mouth
would leave dout wires too long. Each bank's 32 half-select muxes sit in a
tapped row in the middle of its channel, between the facing pins, and only
the select output crosses to the strip. Soft blockages cover the channel
mouths so that the placer leaves them to the routing. The lanes sit beside
the banks they read, the Newton unit between them, the front end towards
the west and the output stage towards the east.

==========  =========================================================  =====
Edge        Ports                                                       Pins
==========  =========================================================  =====
west        ``voltage_*``, ``angle_*``                                  84
east        ``result_*``                                                74
south       APB (``pclk``, ``presetn``, ``p*``), ``step_trigger``,     88
            ``clk``, ``rst_n`` (clock and reset at the centre)
north       ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``   20
==========  =========================================================  =====

The west and east pins reach the strip through the channels, and port 1's
tied inputs on the outer edges are reached through the core-to-die margin
and the channels.

Signals route on met1 to met4. The power grid has met1 rails, met4 vertical
stripes and met5 horizontal stripes. The met5 stripes cross the macros and
land on their met4 power bars, and the grid is fed at the met5 stripe ends
on the west and east edges. The static drop limit is 3% per rail with 8 mW
per macro at full load.



Flow
====

The flow is one sequence of OpenROAD stages, each writing a database that
the next one reads. The settings below are the ones that decided a run; the
runs named are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Stage
     - Settings
     - Reason
   * - synthesis
     - Sklansky carries, abc with mapping, buffering and sizing at ss
     - -1.3 ns before placement against -21 ns with ripple carries and
       abc's default script; a delay target for abc changed nothing
       (place-7)
   * - canonical netlist
     - Yosys's flat netlist written again with its instances sorted by
       cell type and connections and its auto-named instances numbered
       in that order (flow/canonical_netlist.py); checks/same_netlist.py
       confirms that the result matches Yosys's netlist cell for cell
     - Yosys's instance order changes from run to run, and the placement
       with it (signoff-6); six netlists of the same RTL and synthesis script from six builds in six folders (run syn-1)
       gave one canonical text
   * - floorplan, scan, grid
     - the outline of section `Floorplan`_, every flip-flop swapped for its
       scan twin, met4 and met5 straps
     - the outline and scan targets
   * - placement
     - density 0.55, half-select cells in tapped rows under their SRAM
       pins, fanout trees, slew and capacitance repair at a 10% margin
     - dout wires within the macro's load (review finding R10)
   * - cell mirroring (placement, clock tree, both repair rounds)
     - each movable core cell flipped about its vertical axis where that
       shortens the half-perimeter of its signal nets of at most 100
       pins, in the block's instance order (flow/mirror.tcl)
     - the tool's own step (optimize_mirroring) takes its cells in the
       order of a table keyed by object addresses: the tree stage run
       twice from one placement gave databases that differ in the
       orientation of one flip-flop and in nothing else (signoff-8 and
       rep-1), and sign-off's setup of the two layouts differed by
       0.85 ns; with the own step two runs of the placement and tree
       stages side by side gave the same files byte for byte (rep-2)
   * - stitching and clock tree
     - chains by location; the tree builder; on each clock buffer whose
       loads see over 0.2 ns at ss, the loads cut into groups of at most
       150 um half-perimeter and every group but the nearest driven by a
       copy of the buffer on its input net; each leaf buffer more than
       50 um from the centre of its loads (one such group) moved to it;
       then slow clock drivers sized up; long chains rebuilt from delay
       cells, leaves balanced within 0.4 ns at ss
     - idle power and skew (section `Clocking`_); the tree builder left
       leaf nets of gated registers over 400 to 900 um, 546 clock pins over
       0.2 ns at ss, and a new buffer level for each group instead of a
       copy tripled the balance's delay cells (cts-5, cts-6); at the first
       global route the copies took the clock-pin slew at tt from 0.948 ns
       on 182 pins to 0.190 ns on 9 (cts-7 against signoff-7); leaf nets
       are routed on the signal layers, and a leaf buffer left at the
       tree's branch point 170 um from its 16 registers gave 0.201 ns at tt
       once routed (cts-7); moving 38 such buffers took the first global
       route's figure to 0.168 ns on 4 pins, and sign-off's clock-pin slew
       passes on the routed layout (cts-8)
   * - first global route and repair
     - layer adjustments 0.5, 0.4, 0.1 and 0.1 on met1 to met4,
       resistance-aware; a buffer at every switching port; slew, setup
       (0.5 ns margin) and hold (0.2 ns margin) repair on the route's
       parasitics, new nets on placement estimates at 1.5 times the kit's
       wire RC
     - the estimates alone missed the routed delays by about 1 ns
       (route-5, route-8); sign-off wants a buffer at every port
   * - second and third global routes
     - three rounds of antenna diodes on the guides, with a site blocked
       beside each tie cell; a second repair round between them
     - antennas left to the detailed router broke its convergence
       (route-3); tie-cell padding (signoff-2)
   * - detailed routing
     - 24 iterations on met1 to met4
     - signals stay below the grid on met5
   * - ECO
     - extraction with the kit's max and min rules in a session of its
       own; each hold buffer on the worst path to a failing setup endpoint
       given a faster cell (buf_2, dlygate4sd1_1 or dlygate4sd2_1) where
       every load keeps 0.1 ns of hold slack; hold repair at a 0.1 ns
       margin; only the changed nets and the
       nets cut on a pin routed again with every other wire kept; setup
       repair by sizing and pin swaps at a 0.25 ns margin, undone when it
       changes more than 200 cells, only on request (ECO_STEPS)
     - extraction in the routing session garbled the wires that the router
       reads back, and a wire cut on a pin left that pin without access
       (eco-1, eco-2); rebuffering stopped on RSZ-0074 (eco-6); the
       rerouted nets lost about 0.12 ns against the repair's estimates
       (eco-7, eco-9), and more than the repair gained on every later
       layout, with 186 to 1,190 cells changed (signoff-7, eco-10, eco-12);
       the repair rounds ahead of routing fix hold on global-route skews,
       and on cts-8's routing the worst setup path ran through hold
       buffers with 0.77 to 1.37 ns of hold slack left through them: 48
       such buffers made faster took the extracted setup from -1.270 to
       -1.006 ns and sign-off's from -1.266 to -1.004 ns (eco-13); on
       signoff-9's routing the failing paths carried none, and on
       signoff-10's one
   * - rerouting
     - each net with a router violation moved to a new net and routed
       again, globally with no capacity inside the SRAM macros and then in
       detail, every other wire kept, in a session of its own
     - the global route had sent a stream input through an SRAM, and the
       router shorted it to the macro in every iteration (signoff-5); no
       violation left (reroute-1)
   * - mend
     - on its own extraction: clock drivers over 0.2 ns at their sinks at ss
       one size up; clock leaves whose latest sink lies more than 0.95 ns
       after the clock's earliest at ss lose delay cells while setup into
       their registers and hold out of them keep 0.1 ns; SRAM outputs within
       10% of their capacitance limit get a buffer beside the pin; cell
       outputs within 10% of their limit one size up; repeaters on the data
       inputs' wires sized down where setup keeps 0.3 ns and slew stays
       within 0.6 ns; the changed nets routed again with every other wire
       kept, and nets left with router violations routed again as in the
       rerouting stage
     - dout wires follow guides round the channel mouth, so the wire, not
       the pin, is the load; leaves that the tree stage's balance delayed
       came late once the routing repair's clock split buffers added levels
       ahead of them (signoff-10); the stream inputs' repeaters toggle
       while the block is halted, and their smaller sizes took idle power
       from 19.6% to 18.6% (signoff-11, signoff-12)
   * - antenna rounds
     - up to three rounds of diodes on the routed wires, until no net is over
       the ratio, with every other cell held, each routed again from the
       wires in the stage's own session; a round
       that raises the router's violations or does not lower the antenna
       count is undone; then, in a session of its own, a diode beside each
       gate pin still over the ratio, its net routed again, kept only if no
       net is left over the ratio
     - diodes on the guides leave about 55 nets over the ratio on the
       wires (signoff-5); the repair adds no diode to a net that already
       has one, and such a diode can stand beside another gate of the net,
       joined to the failing one only on a higher layer (signoff-10)
   * - final
     - fill and decap, netlist with supplies, extraction, GDS
     - the hand-off views and sign-off read these

Lane count
==========

``LANES`` in ``mme_pkg`` sets the number of multiply-accumulate lanes. Eight
is the built value, one lane for each flux axis at each of the four corners,
so that a corner's two coefficients of a word are taken in the cycle after
they are read. Six and seven lanes are implemented for trial synthesis, and
elaboration stops for any other value. The lanes take the same coefficients
with the same basis terms in every case, so the results are bit-exact to the
reference model at any of the three counts. Only the schedule changes.

With fewer lanes the coefficient stream is paced at ``LANES`` coefficients a
cycle. A flux pass has 88 coefficients (eleven words of four corners and two
halves) and a torque pass has 40, so a pass needs ceil(88 / ``LANES``) or
ceil(40 / ``LANES``) multiply cycles. The stages after the lane sums keep
their cycle counts and move by the extra multiply cycles. Below eight lanes
both cycle bounds scale by 8 / ``LANES``, rounded down, and the bench spaces
its steps by the step bound.

======  ================  =========  ==================  ============  ==========  ===============
Lanes   Multiply cycles   Iteration  Step, k iterations  Longest step  Step bound  Iteration bound
        (flux, torque)
======  ================  =========  ==================  ============  ==========  ===============
8       11, 5             20         20k + 13            73            80          20
7       13, 6             22         22k + 14            80            91          22
6       15, 7             24         24k + 15            87            106         26
======  ================  =========  ==================  ============  ==========  ===============

The iteration and step lengths are also what ``STATUS`` reports, and the
edges of the step schedule move with them. With seven lanes, for example,
the result register loads at E(22k + 14).

Paced schedule
--------------

Word w of a pass is addressed in cycle floor(8w / ``LANES``) and reaches the
corner registers at the end of the next cycle, as with eight lanes. Cycles
in which no new word is needed read nothing and leave the corner registers
as they are. Multiply cycle t (cycle c_{t+2}) takes the stream's
coefficients ``LANES`` x t to ``LANES`` x t + ``LANES`` - 1, counted by
word, then corner, then half. When these straddle two words, the lanes take
the older word from a copy that the lane array makes at the edge that loads
the newer one.

=============================================  ===================  ===================
Work                                           6 lanes              7 lanes
=============================================  ===================  ===================
flux words 0 to 10 addressed                   c0 to c2, c4 to c6,  c0 to c6, c8 to c11
                                               c8 to c10, c12, c13
lanes multiply and accumulate                  c2 to c16            c2 to c14
lane sums resolved, corner values              c17                  c15
interpolation, Jacobian and residual           c18, c19             c16, c17
determinant and adjugate times residual        c20, c21             c18, c19
reciprocal and normalized numerators           c22                  c20
correction and tolerance test                  c23                  c21
=============================================  ===================  ===================

The torque pass follows the same rule.

=============================================  ===================  ===================
Work                                           6 lanes              7 lanes
=============================================  ===================  ===================
words 11 to 15 addressed                       c0 to c2, c4, c5     c0 to c4
lanes accumulate                               c2 to c8             c2 to c7
low and high lane sums of each corner added    c9                   c8
torque interpolation, registered at the end    c10, c11             c9, c10
result register loads                          E(24k + 15)          E(22k + 14)
=============================================  ===================  ===================

The output stage keeps its own sequence from the start of the torque pass,
so the last phase current is registered at E(kN + 12) for an iteration of N
cycles and waits in its register for the torque.

The eight sums sit on a ring of eight 40-bit registers. In every multiply
cycle lane j adds its product to ring position j and writes the result to
position j + 8 - ``LANES``, while positions ``LANES`` to 7 move down by
``LANES``. The ring turns by as many positions as the stream advances, so
each lane finds the sum that its coefficient belongs to. A sum starts from
zero with its word 0 coefficient. In the last multiply cycle of a pass the
lanes past the last coefficient add zero. After a pass of m multiply cycles
sum s is at position (s - ``LANES`` x m) mod 8, which is the same for both
passes with six lanes. With seven lanes it differs, and the lane array
selects the position by the pass type.

A paced lane takes its basis term as Booth digits that are encoded a cycle
ahead, and the coefficient is the multiplicand. The coefficient comes
through an AND-OR select over the word offsets at which a multiply cycle
can start (four with six lanes, eight with seven), driven by one-hot flops.
With seven lanes, lanes 3 to 6 meet word 3 in the fourth multiply cycle, as
the lanes of the eight-lane array do, and take ``b[3]`` straight from the
basis generator in the first iteration.

The timing of six and seven lanes has not been analysed. The coefficient
select lengthens the multiply cycle, and with seven lanes the pass select of
the lane sums lengthens the corner value cycle, which holds the worst placed
paths of the eight-lane design.

The instance count at eight lanes is to be measured at the first synthesis,
and if it misses the planned size the plan is corrected rather than logic
added or removed. Trial synthesis of the three counts (the flow's synthesis
at ss, before placement) gives these cells.

======  ==================  ==========  =============
Lanes   Lanes (cells)       Lane array  Whole design
======  ==================  ==========  =============
8       8 x 3,021 = 24,168  1,198       94,105
7       7 x 3,073 = 21,511  6,419       96,464
6       6 x 3,073 = 18,438  4,240       91,440
======  ==================  ==========  =============

A paced lane is about as large as an eight-lane lane without its sum
register, while the ring, the word copy, the term digits and the coefficient
selects move into the lane array. Six lanes therefore save 2.8% of the
cells, and seven lanes cost 2.5% more than eight.
