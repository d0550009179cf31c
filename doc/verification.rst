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
       edge that accepts it; traffic unaffected; a pending write and read
       response cancelled by the reset, once at each phase of
       ``reg_clk_out``
   * - ``test=reset_joint``
     - both resets together after W was changed; the default W is in force
       afterwards (R3, review case on joint reset). Then, each from W = 20,
       resets that overlap at one ``clk`` edge (at both phases of
       ``reg_clk_out``), a one-cycle ``rst_n`` inside a ``reg_rst_n`` pulse and
       both pulsed for one cycle: no word is taken until 6 cycles after
       ``reg_rst_n`` rises (8 for the joint pulse), and the words after it
       leave at the latency of W = 8 with ``BLOCK`` reading 8 (R16)
   * - ``test=registers``
     - every register, byte strobes, SLVERR, responses held while the
       request lines move, read and write of one register in one cycle,
       configuration changed in mid-traffic and W written in mid-traffic (R9)
   * - ``test=tap``
     - ``trst_n`` with TCK stopped, IDCODE, BYPASS, TEST_MODE, ``trst_n``
       alone in mid-traffic (R2). ``tdo`` is sampled at each rising edge of
       ``tck`` as a standard host samples it: IDCODE reads 0x1C9B0001, the
       instruction capture 0101, BYPASS delays by one bit, and ``tdo`` is 0 at
       every rising edge outside Shift-IR and Shift-DR. Test mode is entered
       and left with ``tck`` stopped low after the falling edge in
       Update-DR
   * - ``test=bist``
     - BIST from the TAP and from AXI4-Lite, started in mid-traffic; all ten
       pass bits read both ways; ``out_valid`` low throughout; traffic
       resumes bit-exact (R10, review case on BIST release). The TAP's start
       stops ``tck`` low after the falling edge in Update-DR, and
       ``BIST_STATUS`` must read busy within 20 ``clk`` cycles of that edge
   * - ``test=bist_fault``
     - with ``+memory_fault``, which makes every macro model read bit 0 of
       word 5 stuck at 1; BIST from AXI4-Lite and then from the TAP, with no
       traffic; done and all ten fail bits read both ways after each run

The partition bench has the same structure with ``workload``, ``qam16``,
``gaps``, ``extremes_low``, ``extremes_high``, ``reset``, ``bist`` and
``bist_fault``, in which both fail bits must be set.

Review findings that a lane count other than the built one decides (R1 at
lane counts 1 and 3) are covered by the model's own tests
(``tests/test_model.py``), which run the model at every lane count.

Mutants
-------

The sign-off draws mutants from the RTL and counts one as caught when a run
fails or hangs. The fault runs catch the engine mutants that read too little,
because a macro whose engine misses the faulty word reports no fail. With the
macro models, the mutants below change no output under any stimulus, so no
bench can catch them:

* ``descending`` stuck at 1 (``rtl/cpr_march_engine.sv``, line 53) walks
  every element downwards, which the macro model cannot tell from the upward
  order, because each element still reads and writes every word once and the
  model's only fault is a read stuck at 1.
* The write enable held high in every read cycle
  (``rtl/cpr_march_engine.sv``, line 57) writes the value that the word
  takes in the next cycle, or already holds in the final read-only element,
  and the read on the same edge returns the old word.
* ``second_operation`` stuck at 0 in the read enable
  (``rtl/cpr_march_engine.sv``, line 58) adds a read in the write cycle,
  which returns the old word, the value that the pair has just read and
  checked.
* Bit 0 of ``write_row`` stuck at 1 in the clock-gate enable of an odd row
  (``rtl/cpr_phase_buffer.sv``, line 52) also writes the row one cycle early
  with the phase of the row below, and it is rewritten before any read,
  since rows are read at a distance of at least ``ML_LATENCY`` (20), except
  after a reset, when the stage-2 fill counter rejects the word that is read.
* The lost reset of a ``marker_pipe`` stage (``rtl/cpr_ml_stage.sv``, line
  36) lets a stale marker out within 21 cycles of the release, while the
  first marker after a reset reaches the ML stage at least 48 cycles after
  it, and that marker restarts the block sum and loads the block phase of
  the block before the first word, which no word uses.

Model performance
-----------------

We run the bit-exact model of the top for 49,152 cycles at the default
configuration (a = 14, every coefficient 0x40), linewidth times symbol period
1e-5, with phase noise and white noise drawn afresh for each tributary, and
decide tributary 0 from cycle 32,768 on. Symbol errors are counted up to the
quadrant ambiguity: each run of 64 symbols takes its best quadrant, as a
differential decoder would. The model is bit-exact with the RTL on every
testbench case: ``tests/gen_cases.py`` writes the committed cases unchanged,
and both sign-off benches pass on them (the top's at commit b1dde57, the
partition's at 29bf0ad). These are therefore the design's figures.

One channel draw says little, so each case is drawn 32 times, each with its
own seed. ``scripts/model_draws.py`` runs the long runs of
``tests/test_model.py`` over those seeds and writes every draw to
``runs/model_draws.csv`` (commit 5b590e9). It refuses fewer than 4 draws a
case (``tests/test_model_draws.py``). The table gives the mean and the worst
of the 32 draws.

.. list-table::
   :header-rows: 1

   * - format, SNR
     - lanes
     - offset
     - largest settled step error, mean
     - worst
     - symbol error rate, mean
     - worst
   * - 64-QAM, 24 dB
     - 1
     - 0.01
     - 0.00081
     - 0.00144
     - 7.18%
     - 15.51%
   * - 64-QAM, 24 dB
     - 1
     - 0.05
     - 0.00080
     - 0.00134
     - 6.98%
     - 20.11%
   * - 64-QAM, 24 dB
     - 1
     - -0.08
     - 0.00080
     - 0.00133
     - 7.00%
     - 18.36%
   * - 16-QAM, 20 dB
     - 1
     - -0.08
     - 0.00034
     - 0.00055
     - 0.049%
     - 0.168%
   * - 64-QAM, 24 dB
     - 2
     - 0.01
     - 0.00081
     - 0.00144
     - 2.38%
     - 9.43%
   * - 64-QAM, 24 dB
     - 2
     - 0.05
     - 0.00080
     - 0.00134
     - 2.21%
     - 9.37%
   * - 64-QAM, 24 dB
     - 2
     - -0.08
     - 0.00080
     - 0.00133
     - 2.16%
     - 9.08%
   * - 16-QAM, 20 dB
     - 2
     - -0.08
     - 0.00034
     - 0.00055
     - 0.004%
     - 0.006%
   * - 64-QAM, 24 dB
     - 3
     - 0.01
     - 0.00081
     - 0.00144
     - 1.27%
     - 6.47%

The error rate follows the step error. Across the 64-QAM draws at one lane
it correlates with the settled RMS step error at 0.95 to 0.97, and it moves
by at most 0.6 points in any draw when each run of 128 symbols takes its
best quadrant instead. With the exact step, 64-QAM at one lane gives 3.9%, and
8.9% and 7.9% at a fixed step error of +0.0005 and -0.0005
(``tests/test_model.py``, three seeds), so the best draws, 3.3% to 3.7%,
sit near the floor that stage 1 sets at one lane.

At the reset coefficients the paired filter has 33 equal taps, exactly as a
filter with one coefficient per tap would, so pairing does not move these
figures.

The package keeps one lane, and the rows for two and three lanes set the
lane count in the model only. The lane count does not reach the frequency
loop, so the runs at one offset share the channel, the seed and the step
error, and only stage 1 and the ML stage differ.

64-QAM misses its bound of 1e-2 on average at every offset and lane count,
and every draw at one lane misses it. 16-QAM meets its bound of 1e-3 on
average at one lane, but 5 of the 32 draws miss it. The misses are listed
as open, and the tests that show them are kept.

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
BIST), and is checked in full unless it is itself split. A word leaves 77 + W
cycles after it enters, later than the 17 lines that its stage-1 phase reads
ahead, so no word seen before the split depends on a line that the split cut
off.

``cpr_registers`` and ``cpr_registers_new`` share one stimulus. The bench
changes the format from 64-QAM to 16-QAM with its writes between lines 600
and 700, by writing ``CONTROL`` 0xE00, which keeps a at 14. It also writes
W, which must have no effect. Output word k is compared with
``cpr_registers.expect`` for k below 530 and with ``cpr_registers_new.expect``
from k = 770 on. Between them only the count is checked.

The format reaches only the slicer, which keeps no state beyond one block, so
the output settles exactly on the new run from the first block that is
sliced wholly after the change. The 33-cycle span of the FIR does not enter.
A word reaches the slicer 43 to 63 cycles after it enters (``STAGE1_DELAY``
and ``STAGE1_DELAY + ML_LATENCY``) and shares its stage-2 phase with up to
W - 1 = 7 later cycles, so a format that lands at line 600 or later can reach
words from line 530 on. Words from line 700 on are sliced after the last
write has landed. ``tests/gen_cases.py`` checks both limits against the model
with the change placed at lines 537, 600 and 700.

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
     - ``reg_rst_n`` alone at lines 500 and 800, each with a write and a
       read response pending, data unaffected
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

Scan chains
-----------

The chains are stitched after detailed placement by
``flow/scripts/scan_stitch.tcl``. It cuts the scan flops into eight vertical
slices of equal count and gives them to the chains in the order of their pins
along the south edge. Each chain climbs one half of its slice and comes down
the other, so both of its ends lie near the south edge, and its longest hops
are then shortened by reversing stretches of the chain. The script stops the
flow on a hop over 40 um, a spread of lengths over 2% or a chain end on the
first stage of a synchronizer. It writes ``scan_chains.rpt`` into the flow's
reports, with the length, longest hop, port hops, inversion parity and end
flops of every chain.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - seen to fail on
   * - ``scripts/check_scan.py``
     - eight chains, each traced through buffers and inverters from
       ``scan_in[i]`` to ``scan_out[i]``; every scan flop on exactly one
       chain; the longest chain at most 2% longer than the shortest; no hop
       over 40 um, measured from ``QN`` to the next ``SI`` pin to pin
       (Manhattan), except a hop at a lockup latch; no chain end on a
       synchronizer's first stage (``metastable``)
     - ``tests/test_check_scan.py``, on databases written by
       ``tests/make_scan_case.py``: a trial stitch of the global placement
       passes, and it fails with one ``SI`` of chain 3 cut, with 5% of one
       chain moved to the end of another, and with a chain end named as a
       synchronizer stage
   * - ``scripts/scan_flush.py``
     - the netlist written from the database, simulated with Icarus on the
       kit's cell models and the macro model (``tb/cpr_tributary_scan_tb.sv``);
       every chain shifts its own sequence (0011, then a 16-bit LFSR) for
       L + 257 cycles, and every bit seen on ``scan_out`` after the first L
       cycles must have the delay and inversion given in the specification,
       with L and the parity from the chain report; it prints
       ``SCAN FLUSH PASS`` or ``SCAN FLUSH FAIL``
     - ``--break-chain N``, which moves ``SI`` of the second flop of chain N
       onto ``scan_in[N]``, so the chain is one flop short

The kit's cell models are RVT only, so the simulation netlist names every LVT
and SLVT cell by its RVT twin, which has the same function. Capture is not
simulated.

Top scan chains
~~~~~~~~~~~~~~~

The top's chains are stitched after detailed placement by
``flow/scripts/cpr_scan_stitch.tcl``. It first turns the scan flops of the
TAP and of the test-mode synchronizer back into plain flops, then cuts the
remaining scan flops into four vertical slices of equal count. Within a slice
each clock domain (``clk``, and ``reg_clk`` behind the register clock gate)
is walked as one stretch, and a lockup latch on the clock of the first
stretch joins the two. It then puts a lockup latch between every partition
scan output and its top port, aims it at the channel below the partition
(the strip for partition 0), legalizes the new latches and checks that each
stayed in its channel within 40 um of its pin. The script stops the flow on
a hop over 40 um, a spread of lengths over 2%, a chain end on the first stage
of a synchronizer or a latch out of place, and writes ``scan_chains.rpt``
with a table of the four chains in the partition's format and tables of both
kinds of latch.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - seen to fail on
   * - ``scripts/check_scan.py --level top``
     - 36 scan ports and four partitions; no plain flop outside the TAP and
       the test-mode synchronizer; chains 0 to 3 traced from ``scan_in[i]``
       to ``scan_out[i]``, every top scan flop on exactly one of them, within
       2% of each other, no hop over 40 um; every change of clock domain
       through exactly one transparent-low latch on the clock of the flop
       before it, and no other latch; no chain end on a synchronizer's first
       stage; chain 4 + 8p + i from ``scan_in`` to chain i of partition p,
       out through one transparent-low latch on the partition's clock,
       placed in the channel below the partition within 40 um of its pin,
       to ``scan_out``
     - ``tests/test_check_scan.py`` (tests named ``top``), on the placed top
       and on cases written from it by ``tests/make_scan_case.py``: it fails
       with the latch of a clock crossing removed, with the latch of
       partition 2's chain 3 removed, with the latch of partition 1's chain
       5 moved to the channel above, and with 5% of one chain moved to the
       end of another
   * - ``scripts/scan_flush.py --level top``
     - the top netlist written from the database with the partition's final
       netlist and both macro models, in ``tb/cpr_scan_tb.sv``; the bench
       loads TEST_MODE through the TAP, checks that ``reg_clk_out`` then runs
       at the ``clk`` rate, and flushes all 36 chains as in the partition,
       with the lengths of chains 0 to 3 from the top's chain report and
       those of chain 4 + 8p + i from chain i of the partition's
     - ``--break-chain 2``, which must give mismatches on chain 2

The bench compares ``scan_out`` a quarter period after the falling edge,
when the latches at the partition outputs are open, and drives ``scan_in``
at the same time. Neither kind of latch adds a shift cycle, so the expected
delay is the chain's flop count.

Own physical and timing checks
------------------------------

The sign-off command judges each level on its own. The scripts below cover
the targets that it does not measure, on the files that the flow leaves in
``build/<level>/`` (``6_final.odb``, ``6_final.v``, ``6_final.spef``) and
on the sign-off reports in ``build/signoff/<level>/``. Each prints one line
per item, ``PASS`` or ``FAIL`` with the measured figure and the limit, and
exits with 1 on a miss. A missing file, an unread report, a crash or a
time-out is a ``FAIL`` too.

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - limit
     - seen to fail on
   * - ``scripts/check_physical.py partition``
     - utilization (cells, taps and macros over the core); core aspect;
       share of SLVT cells; area of the hold repair's ``hold<N>`` buffers
     - 56% within 3 points; 1.4 to 1.6; at most 32% of cells; under 8% of
       cell area
     - the placed partition with every second RVT cell made SLVT, a quarter
       of the RVT cells renamed as hold buffers and the core halved in height
   * - ``scripts/check_physical.py top``
     - channel between each pair of neighbouring partitions, which must stand
       in one column; SLVT share and hold buffers of the top's own cells
     - at most 10 um; as above
     - a small database with a 10.8 um channel
   * - ``scripts/check_clock_arrival.py flat``
     - at SS and FF, with both levels' final netlists and parasitics: the mean
       clock arrival at each partition's flip-flops, and the arrival at every
       flip-flop behind its symbol and top-link pins, against the mean
       arrival at the top's own flip-flops
     - 20 ps on the means and the symbol pins, 190 ps on the top link, the
       allowances of the partition port budgets (Timing constraints)
     - a small two-partition hierarchy whose partition clock passes four
       buffers
   * - ``scripts/check_clock_arrival.py partition``
     - the same on one partition database, against the partition's own mean
       arrival (parasitics from the SPEF, or estimated from placement)
     - as above
     - the placed partition, which has no clock tree
   * - ``scripts/check_ir_sum.py``
     - sum of the two levels' static drop on their worst rail, from the
       ``ir_drop_pct`` of each sign-off report
     - 2.4% of the supply at the measured power (3% at 1.25 times)
     - a top report at 2.12% with a partition at 0.35%, and a report
       without an ``ir`` check
   * - ``scripts/check_view_arcs.py``
     - the top's Liberty views at SS, TT and FF: setup and hold arcs from
       ``clk`` on every ``scan_in`` port, a ``clk`` arc to every
       ``scan_out`` port and to ``reg_clk_out``, and a rising-edge ``tck``
       arc to ``tdo``
     - every arc present
     - a view without the scan arcs and with a falling-edge ``tdo``, a
       truncated view and a missing one
   * - ``scripts/check_reset_sim.py``
     - four-state reset simulation (Icarus) of the final netlists, described
       below
     - no control output unknown, no handshake output active
     - the partition netlist with ``rst_n`` cut from its loads, and the top
       netlist with ``trst_n`` cut
   * - ``scripts/check_flat_timing.py``
     - one OpenSTA run for every mode at SS and at FF, reading the top's
       and the partition's final netlists, linking the top, and reading each
       partition's SPEF under its instance; worst setup and hold slack,
       every driver annotated and every SPEF line read
     - slack at least 0 ps; no driver that has a load without parasitics;
       no SPEF line unread but the nodes of partition pins that the top
       leaves open
     - a small hierarchy with a 30 ps clock, with the partition SPEF
       replaced by the top's, and with one routed net taken out of the
       partition SPEF

Every failing case above is a test in ``tests/test_check_<name>.py``. The
small hierarchy, its SPEF and SDC, the sign-off report stand-ins and an idle
stand-in of the partition for a fast top simulation are in
``tests/cases/checks/``, with ``make_physical_case.py``, which writes the
databases of the physical tests.

The SLVT share and the hold buffer area are judged at each level. The block's
own figure is an average of the two levels weighted by cell count or area,
so it meets the limit when both levels do. The IR sum takes each level's
worst rail, because a report gives only that figure, so it can overstate the
drop of one rail but never understate it.

Reset simulation
~~~~~~~~~~~~~~~~

The netlist is simulated with the kit's four-state cell models (RVT, as for
the scan flush) and the macro models, with every flop and memory word
unknown at time 0. Every input is known and idle, so an unknown output comes
from logic that its reset does not reach. Outputs are sampled once a cycle
from cycle 16 on, after the reset synchronizers have filled.

.. list-table::
   :header-rows: 1

   * - level
     - sequence
     - outputs judged
   * - partition (``tb/cpr_tributary_reset_tb.sv``)
     - ``rst_n`` low for 64 cycles, then 400 idle cycles, past both delay
       lines and the ML stage at any W
     - ``out_valid``, ``freq_valid``, ``bist_done``, ``bist_fail`` known
       and 0
   * - top (``tb/cpr_reset_tb.sv``)
     - ``trst_n``, ``rst_n`` and ``reg_rst_n`` low from time 0 with TCK
       parked low; ``trst_n`` released at cycle 32 and both block resets at
       64, TCK still parked; 400 idle cycles; then 12 TCK cycles with TMS
       high
     - ``out_valid``, the AXI4-Lite ready and valid outputs and ``tdo``
       known and 0; ``axil_bresp``, ``axil_rresp`` and ``reg_clk_out`` known;
       ``reg_clk_out`` low under both resets and rising on every other
       ``clk`` edge from 16 cycles after their release

``test_mode`` is no port of the top. Unknown or left at 1 during
``trst_n``, it would make ``reg_clk_out`` unknown or let every ``clk`` pulse
through, so the rate item covers it.

Running the checks
~~~~~~~~~~~~~~~~~~

From the project root, once both levels are finished and their sign-off
commands have run (``check_ir_sum.py`` reads both sign-off reports)::

    openroad -no_init -no_splash -exit -python scripts/check_physical.py partition --odb build/cpr_tributary/6_final.odb
    openroad -no_init -no_splash -exit -python scripts/check_physical.py top --odb build/cpr/6_final.odb
    python3 scripts/check_clock_arrival.py flat --work build/checks/clock_arrival
    python3 scripts/check_ir_sum.py
    python3 scripts/check_reset_sim.py partition --work build/checks/reset_cpr_tributary
    python3 scripts/check_reset_sim.py top --work build/checks/reset_cpr
    python3 scripts/check_flat_timing.py --work build/checks/flat_timing
    make check-view-arcs-cpr

``check_clock_arrival.py partition --odb build/cpr_tributary/4_cts.odb``
judges the partition's tree before routing, and ``check_reset_sim.py`` takes
``--odb`` to simulate a netlist written from any database. The flat timing
takes eight runs of one thread, two at a time by default (``--jobs``).
The tests run with ``python3 -m pytest -q tests/test_check_*.py``. The top's
reset test reads the synthesized top netlist (``build/cpr/1_synth.v``), or
the netlist that ``CPR_TOP_NETLIST`` names.
