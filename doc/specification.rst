Carrier-phase recovery block: specification
=============================================

The block recovers carrier frequency and phase for four tributaries (two
subcarriers on two polarizations) of a coherent optical receiver. Each
tributary carries four symbols per cycle of a 1.0625 GHz clock, so the block
takes 16 symbols per cycle (17 GBd) and never stalls. It is built in ASAP7 as
two levels:

* ``cpr_tributary``, the partition, serves one tributary. It is hardened once
  and placed four times as ``u_tributary0`` to ``u_tributary3``.
* ``cpr``, the top, holds the four partitions, the frequency combiner that
  they share, the AXI4-Lite register file, the TAP and the BIST controller.

The estimators follow "Frequency Offset Estimation and Carrier Phase Recovery
for High-order QAM Constellations Using the Viterbi-Viterbi Monomial
Estimator" (CSNDSP 2014): section II for the frequency estimator, section
III.A for stage 1 and section III.B for the maximum-likelihood (ML) stage.
What is seen at the ports and registers is given in the interface
specification. This document gives the algorithm bit for bit, the pipeline,
the memories, the clocks, the floorplan and the main sizes and margins.

The reference model (``model/cpr_model.py``) implements the numerical
definition below. Where the model and this text disagree, this text governs
and the model is corrected.

Data flow
---------

Each cycle a partition takes one word of four symbols and a valid bit on its
west edge and gives four corrected symbols and a valid bit on its east edge,
a fixed number of cycles later. Inside it, in pipeline order:

1. The front end registers the word and forms the ramp phase of each symbol
   from the ramp value and step that the top broadcasts.
2. The frequency lane multiplies symbol 1 by the conjugate of symbol 0,
   raises the product to the fourth power, weights it by its amplitude and
   sends it to the top on ``freq_*``.
3. ``ESTIMATOR_LANES`` estimator lanes each take one symbol position. A lane
   raises its symbol to the fourth power, weights it and removes four times
   the symbol's ramp phase. The lane samples of a cycle are added, and a
   symmetric 33-tap Wiener FIR filters these sums across cycles, so the
   filter spans 33 cycles of lane samples in symbol order. Its taps come in
   pairs, so nine coefficients and nine multipliers a component serve it. The arctangent of
   the filter output gives the residual phase of the cycle.
4. The residual is unwrapped against the previous cycle's unwrapped
   residual. This is the only loop in the partition.
5. Each symbol position gets its stage-1 phase: its own ramp phase plus the
   residual interpolated between its cycle and the next.
6. The ML stage takes the lane symbols out of ``u_stage1_delay``, rotates
   them by their stage-1 phases, slices them to the nearest QAM point and
   sums the decision-conjugate products over a block of W cycles. The
   arctangent of the sum is the stage-2 phase of every symbol of the block.
7. The output rotator takes the word out of ``u_stage2_delay`` and rotates
   each symbol once, by the sum of its stage-1 and stage-2 phases.

The top adds the four partitions' frequency products, keeps their sum over
the last 256 valid cycles in ``u_window_memory0`` and ``u_window_memory1``,
and turns the arctangent of that sum into the phase step per symbol. It
advances the ramp by four steps on every accepted word and broadcasts ramp
and step to the partitions.

Quadrant ambiguity (a multiple of 90 degrees) is not resolved here. The
differential decoder downstream removes it.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input symbol component
     - 7-bit two's complement, -64 to 63
   * - output symbol component
     - 8-bit two's complement, saturated to -127 to 127
   * - phase
     - 10-bit unsigned, 1024 units for 2 pi, arithmetic modulo 1024
   * - ramp value and step
     - 16-bit, 65536 units for 2 pi, arithmetic modulo 65536; the step is
       read as two's complement
   * - CORDIC angle accumulator
     - 16-bit, 65536 units for 2 pi

``a >>> n`` is an arithmetic shift right (floor division by 2^n). ``wrap(v,
n)`` keeps the low n bits of v. ``sext(v, n)`` reads an n-bit value as two's
complement. No step rounds unless a rounding constant is added explicitly.

The nominal 64-QAM levels at the input are -35, -25, -15, -5, 5, 15, 25 and
35 on each axis, and the 16-QAM levels are -33, -11, 11 and 33. The
equalizer ahead of the block sets this scale, which keeps a rotated corner
point (radius 49.5) and its noise inside the 7-bit range.

Numerical definition
--------------------

CORDIC constants
~~~~~~~~~~~~~~~~

Micro-rotation angles, ``A[i] = round(65536 * atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

Rotation
~~~~~~~~

``rotate(vI, vQ, phi, G, N)`` turns the vector (vI, vQ) by +phi, where phi is
a 10-bit phase::

    xI = vI << G ; xQ = vQ << G
    q = phi[9:8]
    q = 0: (xI, xQ) unchanged
    q = 1: (xI, xQ) = (-xQ, xI)
    q = 2: (xI, xQ) = (-xI, -xQ)
    q = 3: (xI, xQ) = (xQ, -xI)
    z = phi[7:0] << 6                          # 0 to 16320
    for i in 0 .. N-1:
        if z >= 0: (xI, xQ, z) = (xI - (xQ >>> i), xQ + (xI >>> i), z - A[i])
        else:      (xI, xQ, z) = (xI + (xQ >>> i), xQ - (xI >>> i), z + A[i])
    result (xI, xQ)

Every rotation in the block uses N = 8, so the result carries the gain
K = 1.64674 and a residual angle error of at most 81 units of the 16-bit
accumulator (0.45 degrees). ``z`` is signed and needs 16 bits. The vector
needs ``Win + G + 2`` bits for an input of ``Win`` bits, which never
overflows.

Vectoring
~~~~~~~~~

``vector(hI, hQ, N)`` returns the angle of (hI, hQ) in 16-bit units::

    if hI < 0: (xI, xQ, z) = (-hI, -hQ, 32768)
    else:      (xI, xQ, z) = (hI, hQ, 0)
    for i in 0 .. N-1:
        if xQ < 0: (xI, xQ, z) = (xI - (xQ >>> i), xQ + (xI >>> i), z - A[i])
        else:      (xI, xQ, z) = (xI + (xQ >>> i), xQ - (xI >>> i), z + A[i])
    result wrap(z, 16)

The vector needs ``Win + 2`` bits. A zero input gives ``wrap(sum A[i], 16)``,
which is a defined value and not an error.

Amplitude weight table
~~~~~~~~~~~~~~~~~~~~~~

For a symbol x, ``index(x) = min(31, (xI^2 + xQ^2) >> 6)``. The weight for
exponent e is ``T[e][index] = round(256 * ((index + 0.5) / 32)^(e / 2))``, a
9-bit unsigned value in which 256 stands for 1, rounded half to even. The estimator lanes use rows
0 to 4 and the frequency lane rows 0 to 8. The table is typed into the RTL
package and the model, and ``tests/test_tables.py`` compares both with the
formula.

Frequency lane
~~~~~~~~~~~~~~

For the word of cycle n, with symbols x0 (earliest) to x3::

    dI = x1I*x0I + x1Q*x0Q ;  dQ = x1Q*x0I - x1I*x0Q        # 15 bits
    sI = dI^2 - dQ^2 ; sQ = 2*dI*dQ                          # 28 bits
    sI = (sI + 2048) >>> 12 ; sQ = (sQ + 2048) >>> 12        # 16 bits
    fI = sI^2 - sQ^2 ; fQ = 2*sI*sQ                          # 32 bits
    fI = (fI + 2048) >>> 12 ; fQ = (fQ + 2048) >>> 12        # 18 bits
    weight = (T[ef][index(x1)] * T[ef][index(x0)]) >> 8      # 0 to 256
    freq_i = (fI * weight + 128) >>> 8
    freq_q = (fQ * weight + 128) >>> 8                       # 18 bits

The shifts of the frequency lane round, because a floor at each of them
biases the estimate by up to 0.003 cycles per symbol at 64-QAM.

``ef`` is the frequency exponent (0 to 8). ``freq_i``, ``freq_q`` and
``freq_valid`` are zero for a word that was not accepted.

Estimator lane
~~~~~~~~~~~~~~

Lane i takes the symbol at position ``POS[L][i]``, where L is
``ESTIMATOR_LANES``:

.. list-table::
   :header-rows: 1

   * - L
     - lane positions
   * - 1
     - 0
   * - 2
     - 0, 2
   * - 3
     - 0, 1, 2

For that symbol x with ramp phase ``ramp10`` (see stage-1 phase below)::

    sI = xI^2 - xQ^2 ; sQ = 2*xI*xQ                          # 15 bits
    fI = sQ^2 - sI^2 ; fQ = -2*sI*sQ                         # 28 bits
    fI = fI >>> 12 ; fQ = fQ >>> 12                          # 16 bits
    w = T[el][index(x)]                                      # 0 to 256
    fI = (fI * w) >>> 8 ; fQ = (fQ * w) >>> 8                # 16 bits
    (gI, gQ) = rotate(fI, fQ, wrap(-4*ramp10, 10), 0, 8)     # 18 bits

The fourth power is negated (``f = -x^4``) so that an aligned square
constellation, whose corner points raise to a negative real value, gives a
residual near zero. ``el`` is the lane exponent (0 to 4).

The lane samples of cycle n are added, ``a(n) = sum over lanes of g``
(20 bits). The sum of a word that was not accepted is zero. The FIR has 33
taps with nine programmable unsigned 8-bit coefficients c0 to c8. Tap m
takes coefficient ``c[ceil(|m| / 2)]``, so the taps at distance 2k - 1 and 2k
from the centre share c_k::

    b_k(n) = a(n+2k-1) + a(n+2k) + a(n-2k+1) + a(n-2k)        # k = 1 .. 8
    h(n) = c0 * a(n) + sum over k = 1 .. 8 of c_k * b_k(n)   # 31 bits
    h(n) = h(n) >>> 12                                        # 19 bits
    theta = wrap((vector(hI(n), hQ(n), 12) + 8) >> 4, 12)     # 4096 units
    res(n) = sext(theta, 12) >>> 4                            # -128 to 127

The FIR reads 16 cycles ahead of the cycle it filters. Sharing one filter
across the lanes keeps its span long enough for 64-QAM (33 cycles hold 66
lane samples at two lanes) for the cost of one filter, and the paired taps
halve its multipliers. A Wiener filter for this phase noise is close to flat
over its span, so pairs of equal taps cost little.

Unwrap
~~~~~~

``fold(v) = sext(wrap(v, 8), 8)`` folds a phase difference into a quarter
turn. ``ref`` is the unwrap reference, 0 after a reset. For the word of cycle
n::

    if the word is accepted:
        u(n) = wrap(ref + fold(res(n) - ref), 10)
        ref = u(n)
    else:
        u(n) = ref

The update is the only loop in the partition and closes in one cycle: a
subtract, a fold and an add on 10 bits.

Stage-1 phase
~~~~~~~~~~~~~

The top's ramp value R(n) and step(n) for the word of cycle n (see Frequency
loop) give each position p its ramp phase::

    ramp16_p = wrap(R(n) + p*step(n), 16)
    ramp10_p = ramp16_p >> 6

The residual of position p interpolates between the unwrapped residuals of
its cycle and the next. If the word of cycle n + 1 is accepted::

    r_p = wrap(u(n) + ((sext(wrap(u(n+1) - u(n), 10), 10) * p) >>> 2), 10)

Otherwise ``r_p = u(n)``. The stage-1 phase is::

    phi1_p = wrap(ramp10_p + r_p, 10)

The residual carries any error of the frequency estimate as a slope, so the
interpolation removes that error at every position, lanes or not. The
residual of a cycle stands for the centre of its lane positions, not position
0, so every position is off by the same small constant, which the ML stage
removes.

ML stage
~~~~~~~~

Blocks are W cycles long and count cycles, accepted or not, from the first
accepted word after a reset or a BIST run: the word of cycle n belongs to
block ``floor((n - n0) / W)``, where n0 is the cycle of that first word.
A block always starts on a word, so at most one block closes per cycle.
For each lane symbol x of an accepted word, with its stage-1 phase phi1::

    (yI, yQ) = rotate(xI, xQ, wrap(-phi1, 10), 3, 8)          # 12 bits

The slicer decides each axis on its own. The 64-QAM thresholds are 132,
263 and 395 (``8 K`` times 10, 20 and 30, rounded), and the 16-QAM threshold
is 290 (``8 K`` times 22):

.. list-table::
   :header-rows: 1

   * - format
     - y
     - c
   * - 64-QAM
     - below -395, -263, -132, 0
     - -7, -5, -3, -1
   * - 64-QAM
     - from 0, 132, 263, 395
     - 1, 3, 5, 7
   * - 16-QAM
     - below -290, below 0
     - -3, -1
   * - 16-QAM
     - from 0, from 290
     - 1, 3

A row lists the lower edges of its ranges: for 64-QAM, y below -395 gives -7,
y from -395 to below -263 gives -5, and y from 395 upward gives 7. Then::

    pI = yI*cI + yQ*cQ ; pQ = yQ*cI - yI*cQ                  # 17 bits
    PI = sum of pI over the block ; PQ = sum of pQ            # 22 bits
    phi2 = wrap((vector(PI, PQ, 12) + 32) >> 6, 10)

A word that was not accepted adds zero. ``phi2`` is the stage-2 phase of
every word of the block.

Output rotator
~~~~~~~~~~~~~~

For each position p of an accepted word::

    (oI, oQ) = rotate(xI, xQ, wrap(-(phi1_p + phi2), 10), 3, 8)
    out_I = clamp((oI + 2) >>> 2, -127, 127)
    out_Q = clamp((oQ + 2) >>> 2, -127, 127)

The output carries twice the rotation gain, 2 K = 3.2935, so the 64-QAM
output levels lie near 16.5, 49.4, 82.3 and 115.3, and the 16-QAM levels near
36.2 and 108.7. A word that was not accepted
leaves as zero with ``out_valid`` low.

Frequency loop
~~~~~~~~~~~~~~

The top sums the four partitions' products of each cycle (20 bits), keeps a
window sum over the last 256 accepted words (28 bits) and averages it::

    F(n)  = sum over partitions of (freq_i, freq_q) for the word of cycle n
    V(n)  = sum of F over the last min(count, 256) accepted words up to n
    Y(n)  = Y(n') + (((V(n) << 16) - Y(n')) >>> a)       # 44 bits
    step  = sext(vector(YI >>> 16, YQ >>> 16, 14), 16) >>> 2

Y is a first-order average of the window sum, updated once for every
accepted word (n' is the cycle of the accepted word before n). At the first
accepted word after a reset or a BIST run, Y takes ``V << 16`` instead, so
the step has full precision from the start. The averaging exponent a (0 to 15) sets its time
constant to 2^a accepted words. At a = 0 the step follows the window sum
alone. The window holds 1,024 products, which leave a step error of about
0.005 cycles per symbol RMS at 64-QAM, while the 33-cycle stage-1 filter
needs about 0.00025 for a symbol error rate of 1e-2. The default a = 14
brings the error to about 0.0004 RMS once the average has settled, after
about 30,000 words. The model's figures are in the verification plan.

``step(u)``, the step in force in cycle u, is::

    if hold: step(u - 1)
    elif no word was accepted at or before cycle u - LOOP_LATENCY: 0
    else: step computed from Y(u - LOOP_LATENCY)

and the ramp value of the word of cycle u is the sum of ``4 * step`` over the
accepted words before it, both from 0 after a reset::

    R(u) = wrap(sum over accepted cycles v < u of 4 * step(v), 16)

The hold bit stops the step, never the ramp. ``LOOP_LATENCY`` is 32 cycles.

Acceptance
~~~~~~~~~~

A partition accepts the word at its ports in cycle n when ``in_valid`` is high
in cycle n, and in cycle n - 1 its ``rst_n`` was high and its ``bist_run``
low. The top accepts exactly the words that its partitions accept. No state
from before a reset or a BIST run reaches an output: every sum, window and
reference behaves as if the words before the first accepted word had not
been accepted.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``BROADCAST_LATENCY``
     - 1
     - the ramp value and step for the word at the partition's ``in_data`` in
       cycle n are on ``ramp_phase`` and ``ramp_step`` in cycle n + 1
   * - ``FREQ_LATENCY``
     - 10
     - the word in cycle n gives ``freq_*`` in cycle n + 10
   * - ``LOOP_LATENCY``
     - 32
     - see Frequency loop
   * - ``STAGE1_DELAY`` (D1)
     - 43
     - distance between the write and read addresses of ``u_stage1_delay``
   * - ``ML_LATENCY``
     - 20
     - D2 = W - 1 + ``ML_LATENCY``, the address distance of
       ``u_stage2_delay``
   * - ``OUTPUT_LATENCY``
     - 77 + W
     - the word in cycle n leaves on ``out_data`` in cycle n + 77 + W

The values are the same for every lane count. D1 and D2 stay within
2 to 63 cycles for every lane count and every W, so a delay line never reads
and writes one address in the same cycle.

Every multiplier wider than 8 by 8 bits has two pipeline stages or more. A
CORDIC takes one or two micro-rotations a stage. The rotations take two and
the three arctangents one. The frequency combiner's arctangent works on 28
bits and has 15 register stages, because at two micro-rotations a stage it
missed setup at SS after routing. SRAM inputs come straight from registers,
and SRAM outputs are registered before any logic.

Block length W
~~~~~~~~~~~~~~

W is the number of cycles in an ML block, from 1 to ``32 / L`` (16 for two
lanes), so a block holds at most 32 lane symbols. A register value of 0 is
taken as 1 and a value above the maximum as the maximum. D2, and with it the
latency, follows W, so the partition copies W only while its ``rst_n`` is
low. A write of W takes effect at the next core reset, and the latency stays
fixed between core resets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - level
     - word
   * - ``u_stage1_delay``
     - ``fakeregfile_64x64``
     - partition, west edge
     - four raw symbols and valid (57 of 64 bits)
   * - ``u_stage2_delay``
     - ``fakeregfile_64x64``
     - partition, east edge
     - the word out of ``u_stage1_delay``
   * - ``u_window_memory0``, ``u_window_memory1``
     - ``fakeregfile_128x64``
     - top, south strip
     - one combined product F (40 of 64 bits)

Each delay line is a circular buffer, written every cycle and read at a fixed
distance behind the write pointer. The stored valid bit is not trusted after
a reset or a BIST run, because the macros are not cleared. A fill counter per
delay line, cleared by the datapath reset, forces the read valid low until
as many words have been written as the line delays.

The four stage-1 phases of a word wait beside ``u_stage2_delay`` in a register
file of 32 rows of 40 bits (64 rows at one lane), written every cycle and read at the same distance
as the macro. Each row has its own clock gate.

The window stores the products alternately in the two window memories, so
each memory takes every other accepted word. In every cycle the top reads
the entry that the next accepted word will overwrite, from the memory that
is not written in that cycle. For the first 256 accepted words nothing is
subtracted.

Each macro sits in a wrapper (``cpr_sram_64x64`` or ``cpr_sram_128x64``) with
its March C- engine and the multiplexer between engine and function. Both
clocks of every macro are tied to ``clk``. The kit ships only a typical
Liberty view of these macros, so their timing and power figures are
estimates and carry the 10% derate.

Memory BIST
~~~~~~~~~~~

The engine runs March C- at one operation a cycle, with a solid background::

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

This is 10 operations a word, so a 64-word macro finishes in about 640
cycles and a 128-word macro in about 1,280. A read that differs from the
expected value sets the macro's sticky fail bit.

The top's BIST controller starts all ten engines at once. It raises
``bist_run`` to the partitions and holds it until every engine is done. The
rising edge of ``bist_run`` starts a partition's two engines, and its high
level holds the partition's datapath in reset. The top's datapath is held in
reset for the same time, so ``out_valid`` stays low during BIST and the window
refills afterwards. The engines and the results are outside that reset.
Fail bits are numbered as follows:

.. list-table::
   :header-rows: 1

   * - bit
     - macro
   * - 2p
     - ``u_tributary<p>.u_stage1_delay``
   * - 2p + 1
     - ``u_tributary<p>.u_stage2_delay``
   * - 8
     - ``u_window_memory0``
   * - 9
     - ``u_window_memory1``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func, bist
     - shift, capture
   * - ``clk``
     - port ``clk``
     - 941 ps
     - 4 ns
   * - ``reg_clk``
     - ``clk`` divided by 2 in the top
     - 1882 ps
     - 4 ns, ``clk`` itself
   * - ``tck``
     - port ``tck``, asynchronous
     - 20 ns
     - 20 ns

``clk`` and ``reg_clk`` have one source and a fixed phase and are timed
together. A path from ``reg_clk`` to ``clk`` is a synchronous path of one
``clk`` cycle, so configuration needs no synchronizer. ``tck`` is asynchronous
to both, and every crossing from or to it goes through a two-stage
synchronizer. ``reg_clk_out`` forwards ``reg_clk`` to the AXI4-Lite master.

``reg_clk`` comes from a clock gate on ``clk`` in ``u_clock_divider``. The
gate's enable comes from a divider flop that toggles every ``clk`` cycle, so
the gate passes every other ``clk`` pulse. ``reg_clk`` is high for one
``clk`` high phase and low for three (a duty cycle of 25%), and only its
rising edges are used. Each of them is a ``clk`` edge passed through the
gate rather than a flop output, so a ``reg_clk`` register samples
``clk``-domain data from before the edge, in zero-delay simulation too.

``rst_n`` and ``reg_rst_n`` are both synchronized on ``clk``, which runs
through every reset. The divider is held only while both are asserted, and
the gate then parks ``reg_clk`` low. The register-domain reset is formed on
``clk`` and held for at least two ``reg_clk`` edges after the divider starts.
The core reset is held until the register-domain reset has ended and the
configuration, W included, has reached the partitions, so the default W is
in force after a joint reset. A register-domain request that has not yet
reached the register-domain reset holds the core reset as well, so a joint
reset that overlaps at a single ``clk`` edge also ends the core reset only
after the register-domain reset has been applied and released. ``trst_n`` clears the TAP asynchronously.
Flip-flops outside the TAP have a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. The interface specification
gives what each reset alone does.

Test
~~~~

In test mode the test pin of the register clock's gate holds it open, so
``reg_clk`` is ``clk``, and the reset synchronizers are bypassed. The gate's
latch takes a new enable only while ``clk`` is low, so entering or leaving
test mode never cuts a ``reg_clk`` pulse short. ``scan_en`` opens the other
clock gates. Scan flops and chains (8 per partition, 4 at the top, chain
4 + 8p + i for chain i of partition p) are added after synthesis, with
lockup latches at every clock crossing in a chain and at every
partition-to-top hop. Until then the scan outputs are tied low.

Floorplan
---------

Partition. The outline is about 3 to 2, wider than tall, at 56% utilization.
Data flows west to east. ``u_stage1_delay`` stands against the west core edge
with its pins facing east, and ``u_stage2_delay`` against the east core edge
with its pins facing west. The estimator lanes, the ML stage and the output
rotator lie between them in pipeline order. Symbol inputs are on the west
edge, symbol outputs on the east edge, and the top link, BIST and scan pins
on the south edge. Signals route on M1 to M6. The grid has M1 rails and M5
and M6 straps, and its pins are on M6.

Top. The four partitions stand in one column, tributary 0 at the bottom, all
in R0, with channels of at most 10 um between them. A strip along the south
edge holds the top's logic, the two window memories and the AXI4-Lite, TAP,
clock, reset and scan pins. Signals between the strip and the upper
partitions run on M7 over the lower ones. A channel holds only repeaters and
lockup latches, never a flip-flop. M8 and M9 carry only power, as a mesh fed
from bumps on a 50 um pitch.

Power
~~~~~

The workload is random 64-QAM at full rate. The static IR limit is 3% per
rail at 1.25 times that power, so we judge the drop at the measured power
against 2.4%: 0.4% inside a partition, from its M6 pins, and 2.0% at the top,
from the bumps to the partition pins and the top's own cells. Each 64x64
macro counts 2 mW and each 128x64 macro 3 mW.

Scan chains
-----------

The partition placed at commit fec6e7a holds 8,304 scan flops, so each of
its eight chains has 1,038 and the 2% balance allows a spread of 20 flops
between the longest and the shortest. Loading a chain takes 1,038 shift
cycles, 4.15 us at the 4 ns shift period. The partition has only ``clk``, so
its chains need no lockup latch.

A scan flop has only a ``QN`` output, and the next flop's ``SI`` is joined to
it, so every flop of a chain inverts. With ``test_mode`` and ``scan_en`` at 1,
the value on ``scan_in[i]`` in shift cycle c appears on ``scan_out[i]`` in
cycle c + L, where L is the length of chain i, and inverted when L is odd.
The chain report of the stitch gives L for every chain.

Top chains
~~~~~~~~~~

Chains 0 to 3 hold the top's own scan flops. The top's synthesized netlist
gives 1,410 of them, 1,280 on ``clk`` and 130 on ``reg_clk``, so each chain
has 352 or 353 and the 2% balance allows a spread of 7. The TAP's flops on
``tck`` stay plain, because the TAP holds the test mode during shift. So do
both stages of the synchronizer that carries ``test_mode`` to the register
clock's gate, because a shifted stage would toggle the test mode, and with it
the gate and the reset bypass, while the chains shift.

In test mode ``reg_clk`` is ``clk`` through the gate, on a branch of the tree
of its own. A chain therefore takes the ``reg_clk`` flops of its slice first
and its ``clk`` flops after, and passes the change through one lockup latch
on ``reg_clk``. Every lockup latch is a ``DLLx1_ASAP7_75t_R``, transparent
while its clock is low. RVT is the lowest-leakage flavour that the flow
loads (2.2 nW at SS, against 15.4 nW in LVT).

Chain 4 + 8p + i runs from ``scan_in[4 + 8p + i]`` into chain i of partition
p and leaves through a lockup latch on the partition's ``clk`` net, in the
channel below the partition (in the strip for partition 0), to
``scan_out[4 + 8p + i]``. The latch holds the partition's last bit until the
falling edge, which gives the path to the port the budget in the timing
constraints and the tester half a period of hold, whatever the partition's
clock latency.

The scan inputs of the partitions have no latch. ``scan_in`` is driven by
the tester, not by a flop on another branch of the tree, so it is an input
with the port budget of 0 to 1000 ps, and its hold is repaired like that of
any other input. A latch there would pass the bit only at the falling edge,
2000 ps into the cycle, later than the partition's scan input budget of
1450 ps.

Neither kind of latch inverts or adds a shift cycle. Chain 4 + 8p + i
therefore has the length and parity of chain i of the partition, and the
longest chain to load is a partition's.
