Verification plan
=================

We verify the block against the reference model, bit for bit, at both
levels. The model (``model/cpr_model.py``) implements the numerical definition
of the specification. ``tests/gen_cases.py`` runs it on a simulated channel
and writes the stimulus and the expected outputs of every testbench run into
``tests/cases/``. The testbenches are written from the specification and the
interface specification, not from the RTL.

Channel
-------

Random 16- or 64-QAM symbols at the nominal levels of the specification, with
a frequency offset (normalized to the symbol rate, up to the estimator's
range of 1/8), laser phase noise as a Gaussian random walk (normalized
linewidth times symbol period), and AWGN at a given SNR. Components are
rounded and clipped to -64 to 63. Every case has its own seed.

Case files
----------

Each case NAME has these files, all read with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - content
   * - ``NAME.stim``
     - cycle
     - top: ``{3'b0, in_valid, in_data[223:0]}`` (57 hex digits);
       partition: ``{3'b0, in_valid, ramp_step, ramp_phase, in_data[55:0]}``
       (23 hex digits), where ramp and step belong to the word of that
       line and are driven one cycle later
   * - ``NAME.expect``
     - valid output word, in order
     - ``out_data`` (64 or 16 hex digits)
   * - ``NAME.freq``
     - accepted word, in order (partition only)
     - ``{freq_q, freq_i}``, 18 bits each (9 hex digits)
   * - ``NAME.count``
     - one line
     - number of stimulus lines, then number of expected lines (two lines)

Runs
----

At most 12 runs per level, under 40 s together. Each prints ``BENCH PASS`` as
its last line or ``BENCH FAIL`` with the first mismatch, and has a watchdog.

.. list-table::
   :header-rows: 1

   * - top run
     - what it checks
   * - ``test=workload``
     - random 64-QAM at full rate, frequency offset 0.01, linewidth 1e-5,
       SNR 24 dB, defaults; prints ``FIGURE symbols_per_cycle``; activity for
       power
   * - ``test=qam16``
     - 16-QAM, format 0, frequency exponent 5, lane exponent 4, W 4
   * - ``test=gaps``
     - ``in_valid`` on alternate cycles and in bursts, frequency offset 0.02
       (R13, R10, review case on invalid words)
   * - ``test=extremes_low``
     - W 1, both exponents 0, frequency offset -0.10 (largest)
   * - ``test=extremes_high``
     - W at its maximum, frequency exponent 8, lane exponent 4, frequency
       offset 0.10, taps all 255
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic, a new word in the first cycle that
       accepts it, an AXI4-Lite access in the first cycle after; no stale
       ``out_valid`` (R4)
   * - ``test=reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, an AXI4-Lite access on the first
       edge that accepts it; traffic unaffected
   * - ``test=reset_joint``
     - both resets together after W was changed; the default W is in force
       afterwards (R3, review case on joint reset)
   * - ``test=registers``
     - every register, byte strobes, SLVERR, read and write of one register
       in one cycle, configuration changed in mid-traffic and W written in
       mid-traffic (R9)
   * - ``test=tap``
     - ``trst_n`` with TCK stopped, IDCODE, BYPASS, TEST_MODE, ``trst_n``
       alone in mid-traffic (R2)
   * - ``test=bist``
     - BIST from the TAP and from AXI4-Lite, started in mid-traffic; all ten
       pass bits read both ways; ``out_valid`` low throughout; traffic
       resumes bit-exact (R10, review case on BIST release)

The partition bench has the same structure with ``workload``, ``qam16``,
``gaps``, ``extremes_low``, ``extremes_high``, ``reset`` and ``bist``, and
one more run, ``bist_fault``, in which the macro models read bit 0 of word 5
stuck at 1 (plusarg ``+memory_fault``) and both fail bits must be set.

Review findings that a lane count other than the built one decides (R1 at
lane counts 1 and 3) are covered by the model's own tests
(``tests/test_model.py``), which run the model at every lane count.

Model performance
-----------------

We run the bit-exact model of the top for 49,152 cycles at the default
configuration (a = 14, every coefficient 0x40), linewidth times symbol period
1e-5, and count symbol errors of tributary 0 up to the quadrant ambiguity
from cycle 32,768 on. The table comes from ``tests/test_model.py`` with the
paired taps and a loop latency of 24 cycles.

.. list-table::
   :header-rows: 1

   * - format, SNR
     - lanes
     - offset
     - largest settled step error
     - symbol error rate
   * - 64-QAM, 24 dB
     - 2
     - 0.01
     - 0.00084
     - 2.78%
   * - 64-QAM, 24 dB
     - 2
     - 0.05
     - 0.00103
     - 3.10%
   * - 64-QAM, 24 dB
     - 2
     - -0.08
     - 0.00050
     - 0.82%
   * - 16-QAM, 20 dB
     - 2
     - -0.08
     - 0.00072
     - 0.005%
   * - 64-QAM, 24 dB
     - 1
     - 0.01
     - 0.00084
     - 8.19%
   * - 64-QAM, 24 dB
     - 3
     - 0.01
     - 0.00084
     - 1.49%

At the reset coefficients the paired filter has 33 equal taps, exactly as a
filter with one coefficient per tap would, so pairing does not move these
figures. With the exact step, 64-QAM at 24 dB gives 0.62%, and 2.7% and
1.8% at a fixed step error of +0.0005 and -0.0005. The averaged step error
wanders over about 16,000 cycles, so the 64-QAM error rate swings between
0.5% and 4.6% from one stretch of 4,096 cycles to the next.

The rows for one and three lanes set the lane count in the model only, and
the package keeps two. The lane count does not reach the frequency loop, so
these runs share the channel, the seed and the step error of the two-lane
run at 0.01, and only stage 1 and the ML stage differ.

64-QAM misses its bound of 1e-2 at two of the three offsets with two lanes,
and at 0.01 with every lane count. The miss is listed as open, and the tests
that show it are kept.

Case table
----------

The cases are made for the built ``ESTIMATOR_LANES``, which the model holds
and ``tests/test_tables.py`` compares with the package. After a change of the
model, the lane count or a case, we regenerate them with
``python3 tests/gen_cases.py`` (about 30 s) and commit the result. The files
are deterministic, and each begins with one ``//`` line.

A bench plays one stimulus line per cycle, never pausing, and after the last
line drives ``in_valid`` low until it has seen every expected word. Line 0 of
every case is valid. Cycles before line 0 do not change the expected data, so
a case may start in any cycle at which the design accepts words, which is 8
cycles or more after ``rst_n`` rises. Both numbers in ``NAME.count`` are hex,
as ``$readmemh`` reads them. Invalid lines of the gaps cases carry random data
that must not reach any output.

Stage 1 filters every cycle with the 16 cycles on each side of it and
counts a cycle without an accepted word as zero, before line 0 and after the
last line alike. The expected data therefore hold from line 0 on, and the
last 17 words assume that ``in_valid`` stays low after the last line, which
the bench does while it waits for them.

The cases are bit-exact checks and too short to show performance. At the
default a = 14 the average of the window sum still weighs every window about
equally when a case ends, so the step has not settled. The model's own tests
measure the settled loop instead. They run 49,152 cycles at a = 14 and take
their figures from cycle 32,768 on, two time constants after the start.

Configuration is set before the case starts and held. At the top it is
written through AXI4-Lite while ``rst_n`` is asserted, so that W is copied.
The partition bench drives ``cfg_*`` directly and sets
``cfg_block_cycles`` while ``rst_n`` is low. Values outside the ranges are
deliberate (a W of 0 is taken as 1 and 63 as the maximum, exponents above 8
and 4 as 8 and 4).

A reset or a BIST run in mid-traffic splits a case into segments. The bench
asserts the reset (or starts BIST) in the cycle in which it drives the line
given below, and the words it sees leave before that must be a prefix of the
segment's expected list. The next segment starts from a freshly reset model,
once the design accepts words again (after ``BIST_STATUS`` reads done for
BIST), and is checked in full unless it is itself split. A word leaves 65 + W
cycles after it enters, later than the 17 lines that its stage-1 phase reads
ahead, so no word seen before the split depends on a line that the split cut
off.

``cpr_registers`` and ``cpr_registers_new`` share one stimulus. The bench
changes the format from 64-QAM to 16-QAM with its writes between lines 600
and 700, by writing ``CONTROL`` 0xE00, which keeps a at 14. It also writes
W, which must have no effect. Output word k is compared with
``cpr_registers.expect`` for k below 536 and with ``cpr_registers_new.expect``
from k = 764 on. Between them only the count is checked.

The format reaches only the slicer, which keeps no state beyond one block, so
the output settles exactly on the new run from the first block that is
sliced wholly after the change. The 33-cycle span of the FIR does not enter.
A word reaches the slicer 37 to 51 cycles after it enters (``STAGE1_DELAY``
and ``STAGE1_DELAY + ML_LATENCY``) and shares its stage-2 phase with up to
W - 1 = 7 later cycles, so a format that lands at line 600 or later can reach
words from line 542 on. Words from line 700 on are sliced after the last
write has landed. ``tests/gen_cases.py`` checks both limits against the model
with the change placed at lines 549, 600 and 700.

We change only the format in mid-traffic. The taps, the exponents, the hold
bit and a feed the unwrap reference, the average or the ramp, which carry
history. The residuals settle within 33 cycles of such a change, but the
unwrap may keep a quarter turn, so the data can differ from a run that
started with the new values.

.. list-table::
   :header-rows: 1

   * - case
     - lines
     - words
     - configuration
     - channel
     - event
   * - ``cpr_workload``
     - 3000
     - 3000
     - defaults (``CONTROL`` 0xE01)
     - 64-QAM, 0.01, 24 dB
     -
   * - ``cpr_qam16``
     - 1500
     - 1500
     - ``CONTROL`` 0xE00, ``EXPONENT`` 0x405, ``BLOCK`` 0x4, ``TAPS0``
       0x60708090, ``TAPS1`` 0x20304050, ``TAPS2`` 0x10
     - 16-QAM, 0.03, 20 dB
     -
   * - ``cpr_gaps``
     - 1500
     - 904
     - ``CONTROL`` 0x401 (a = 4)
     - 64-QAM, 0.02, 24 dB
     - alternate cycles in lines 0 to 373, then bursts and one gap of 80
       cycles
   * - ``cpr_extremes_low``
     - 1500
     - 1500
     - ``CONTROL`` 0x001 (a = 0), ``EXPONENT`` 0x000, ``BLOCK`` 0x0
     - 64-QAM, -0.10, 26 dB
     -
   * - ``cpr_extremes_high``
     - 1500
     - 1500
     - ``CONTROL`` 0xF01 (a = 15), ``EXPONENT`` 0x70F, ``BLOCK`` 0x3F,
       ``TAPS0`` and ``TAPS1`` 0xFFFFFFFF, ``TAPS2`` 0xFF
     - 64-QAM, 0.10, 26 dB
     -
   * - ``cpr_reset_core_a``, ``_b``
     - 900, 1000
     - 900, 1000
     - defaults (``CONTROL`` 0xE01)
     - 64-QAM, 0.01, 24 dB
     - ``rst_n`` alone at line 600 of a
   * - ``cpr_reset_reg``
     - 1500
     - 1500
     - defaults (``CONTROL`` 0xE01)
     - 64-QAM, 0.01, 24 dB
     - ``reg_rst_n`` alone at line 500, data unaffected
   * - ``cpr_reset_joint_a``, ``_b``
     - 900, 1000
     - 900, 1000
     - defaults (``CONTROL`` 0xE01), ``BLOCK`` 0x3 written at line 300 of a
     - 64-QAM, 0.01, 24 dB
     - both resets at line 600 of a, b runs with the default W
   * - ``cpr_registers``, ``_new``
     - 1500
     - 1500
     - defaults (``CONTROL`` 0xE01), then ``CONTROL`` 0xE00 and ``BLOCK`` 0x2
     - 16-QAM, 0.03, 20 dB
     - writes between lines 600 and 700
   * - ``cpr_tap``
     - 1500
     - 1500
     - defaults (``CONTROL`` 0xE01)
     - 64-QAM, 0.01, 24 dB
     - ``trst_n`` alone at line 500, data unaffected
   * - ``cpr_bist_a``, ``_b``, ``_c``
     - 900, 900, 1000
     - 900, 900, 1000
     - defaults (``CONTROL`` 0xE01)
     - 64-QAM, 0.01, 24 dB
     - BIST from AXI4-Lite at line 600 of a and from the TAP at line 600
       of b
   * - ``cpr_tributary_workload``
     - 2000
     - 2000
     - defaults, a = 14
     - 64-QAM, 0.01, 24 dB
     -
   * - ``cpr_tributary_qam16``
     - 2000
     - 2000
     - format 0, exponents 5 and 4, W 4, a = 14, taps 0x90 down to 0x10 (c0 to c8)
     - 16-QAM, -0.04, 20 dB
     -
   * - ``cpr_tributary_gaps``
     - 2000
     - 1289
     - defaults, a = 4
     - 64-QAM, 0.02, 24 dB
     - alternate cycles in lines 0 to 499, then bursts and one gap of 80
       cycles
   * - ``cpr_tributary_extremes_low``
     - 2000
     - 2000
     - exponents 0 and 0, W 1, a = 0
     - 64-QAM, -0.10, 26 dB
     -
   * - ``cpr_tributary_extremes_high``
     - 2000
     - 2000
     - exponents 8 and 4, W 16, taps all 255, a = 15
     - 64-QAM, 0.10, 26 dB
     -
   * - ``cpr_tributary_reset_a``, ``_b``
     - 1000, 1300
     - 1000, 1300
     - defaults, a = 14
     - 64-QAM, 0.01, 24 dB
     - ``rst_n`` at line 700 of a
   * - ``cpr_tributary_bist_a``, ``_b``
     - 1000, 1300
     - 1000, 1300
     - defaults, a = 14
     - 64-QAM, 0.01, 24 dB
     - ``bist_run`` raised at line 700 of a and held until ``bist_done``

The channel column gives the format, the frequency offset (cycles per symbol)
and the SNR (Es/N0). Every case has a linewidth times symbol period of 1e-5,
the same offset on all four tributaries, and its own seed. The partition
cases take ``ramp_phase`` and ``ramp_step`` from the top model run on four
tributaries with the configuration given, of which the case keeps tributary
0. The partition has no port for a, which acts only through that ramp.

The gaps cases run at a = 4, so that the average follows the window within a
few dozen words and a word that is not accepted visibly leaves it alone. The
extremes cases take the two ends of the field.
