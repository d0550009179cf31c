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
     - ``{freq_q, freq_i}`` (8 hex digits)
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
     - W 1, both exponents 0, frequency offset -0.12 (largest)
   * - ``test=extremes_high``
     - W at its maximum, frequency exponent 8, lane exponent 4, frequency
       offset 0.12, taps all 255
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
``gaps``, ``extremes_low``, ``extremes_high``, ``reset`` and ``bist``.

Review findings that a lane count other than the built one decides (R1 at
lane counts 1 and 3) are covered by the model's own tests
(``tests/test_model.py``), which run the model at every lane count.
