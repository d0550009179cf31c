Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and it was fixed afterwards. A second reading of
the plan added R16 to R18. Each row gives the failing case, its severity, the
fix and the test or run that covers it. Runs are named as in the
verification plan (``cpr:`` for the top bench, ``cpr_tributary:`` for the
partition bench).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With lanes at positions 0 and 2, position 1 took lane 0's phase plus one
       step. A step error e per symbol then left positions 1 and 3 off by e,
       up to about 59 mrad at a 1,024-product window, or 0.2 to 0.6 of a
       64-QAM decision half-spacing (twice that with one lane).
     - serious
     - Every position gets its own ramp phase plus a residual interpolated
       between the lanes around it. The ramp phases travel with the word
       through stage 1.
     - ``tests/test_model.py`` (step error, every position, lane counts 1 to
       3); ``cpr:workload`` and ``cpr_tributary:extremes_*`` bit-exact
       against the model at the built lane count
   * - R2
     - At power-up TCK is parked while ``trst_n`` pulses. Synchronous TAP
       resets never act, so ``test_mode`` may come up 1 and run ``reg_clk``
       at 941 ps.
     - serious
     - TAP state, instruction and test-mode registers are cleared
       asynchronously by ``trst_n``. ``test_mode`` is 0 while ``trst_n`` is
       low.
     - ``cpr:tap`` (TCK stopped during ``trst_n``); four-state reset
       simulation of the top's final netlist (not run yet, the top is not
       routed)
   * - R3
     - The divider was ``clk`` logic held by ``rst_n``, so a power-up reset
       gave no ``reg_clk`` edge and the register file never saw its
       synchronous reset. ``rst_n`` alone also stopped ``reg_clk_out``.
     - serious
     - Both resets are synchronized on ``clk``. The divider is held only
       while both are asserted, and the register-domain reset lasts at least
       two ``reg_clk`` edges after it starts. ``rst_n`` alone leaves
       ``reg_clk`` running.
     - ``cpr:reset_joint``, ``cpr:reset_core``, ``cpr:reset_reg``; gate runs
       from all ones (sign-off gatesim)
   * - R4
     - The macros keep old words with the valid bit set, so after a reset in
       mid-traffic ``out_valid`` rose for up to D1 + D2 cycles with no input.
     - serious
     - A fill counter per delay line, cleared by the datapath reset, forces
       the read valid low until the line has been filled.
     - ``cpr:reset_core``, ``cpr_tributary:reset``; gate runs from all ones
   * - R5
     - Broadcast and reset registers in the channels put top scan flops 69 um
       apart, so no chain met both the 40 um hop limit and the 2% balance.
     - serious
     - No flip-flop in a channel. Broadcast and reset registers stay in the
       south strip, and every partition registers its top-link inputs.
     - chain check on the placed top: 4 chains of 388 to 389 flops,
       longest hop 27.2 um (run 13)
   * - R6
     - The AXI4-Lite master launches on ``reg_clk_out`` about 100 ps after
       the clock port, but budgets counted from the mean arrival, which
       hides a hold miss of up to 200 ps.
     - serious
     - ``reg_clk_out`` is a generated clock on its port, and the ``axil_*``
       delays are set against it.
     - sign-off timing of ``axil_*`` in every mode and corner (not run yet);
       ``reg_clk_out`` within 1 ps of the register file's mean arrival
       after the tree (run 14)
   * - R7
     - A weight of 0 to 4 on the fourth power gives at most a total exponent
       of 8, short of the 9 to 12 that the reference finds best.
     - moderate
     - The frequency lane has its own exponent of 0 to 8 and its own table
       rows.
     - ``cpr:extremes_low`` (exponent 0), ``cpr:extremes_high`` (8)
   * - R8
     - With two lanes and a block counted in symbols, W = 1 closed two
       blocks a cycle and W = 3 split a word.
     - moderate
     - W counts cycles, so a block starts on a word.
     - ``cpr:extremes_low`` (W = 1), ``cpr:extremes_high`` (W at its
       maximum)
   * - R9
     - D2 follows W, so a change of W in mid-traffic moved the read point and
       repeated or skipped symbols.
     - moderate
     - W is copied only while ``rst_n`` is low.
     - ``cpr:registers`` (W written in mid-traffic, stream checked)
   * - R10
     - BIST during traffic overwrote the window memories, and valid gaps
       desynchronized fill count and writes.
     - moderate
     - The window advances only on accepted words. BIST holds every datapath
       in reset, and the window refills afterwards.
     - ``cpr:bist``, ``cpr:gaps``
   * - R11
     - About 3 W/mm2 in the partition gives about 2.4% of drop at the top
       with the best feed, against a share of 2.0%.
     - moderate
     - Each bump is fed over its whole footprint with wide M8 and M9 straps.
       The split is checked against the power measured at the first
       placement.
     - sign-off ir at both levels and the project's sum: the partition
       drops 1.53% against its 0.4% share (run 9); the top is not run yet
   * - R12
     - ``cells`` at twice the estimate lets synthesis pass at three times the
       estimate.
     - moderate
     - No change. The lane count and the outline are set from the measured
       count.
     - first synthesis (cell counts in the README)
   * - R13
     - The partition paired the broadcast ramp, some stages late, with its
       own words, so after a gap a few words got a ramp four steps off.
     - moderate
     - Each partition delays its words by the broadcast latency, so a word
       meets the ramp that counts exactly the accepted words before it.
     - ``cpr:gaps``, ``cpr_tributary:gaps``
   * - R14
     - ``test_mode`` comes from ``tck`` and switched the divider bypass while
       ``clk`` ran, which could cut a ``reg_clk`` pulse short.
     - moderate
     - ``reg_clk`` is a clock gate on ``clk`` whose test pin, driven by the
       synchronized ``test_mode``, holds it open. Its latch takes a new
       enable only while ``clk`` is low.
     - ``cpr:tap`` (test mode entered and left while ``clk`` runs)
   * - R15
     - About 250 um of M7 to partition 3 scales less from SS to FF than the
       cells, so a tree balanced at SS can leave partition 3 late at FF.
     - moderate
     - The top's tree is checked at both corners, with hold margin kept on
       partition-to-top paths.
     - flat timing at SS and FF (not run yet, the top is not routed)
   * - R16
     - After a joint reset the register file was reset only after the core
       had copied the old W, so the block ran with a stale W (or, at
       power-up, a random one) while the register read the default.
     - serious
     - The core reset is held until the register-domain reset has ended and
       the default W has reached the partitions. An outside master with a
       synchronous reset on ``reg_clk_out`` must hold its reset for two
       edges after the block's resets end, because the divider is held
       during the joint reset (a divider that ran during the reset would be
       unknown in four-state simulation).
     - ``cpr:reset_joint``
   * - R17
     - Invalid words fed arbitrary data into the FIR, the ML sums and lane
       0's unwrap reference, and the last position used a meaningless next
       word.
     - serious
     - Words that are not accepted add zero to the FIR and ML sums and leave
       the unwrap reference unchanged. When the next word is not accepted,
       positions after the last lane take that lane's residual.
     - ``cpr:gaps``, ``cpr_tributary:gaps`` (bit-exact against the model);
       ``tests/test_model.py``
   * - R18
     - Read as a start pulse, ``bist_start`` let a partition leave its BIST
       reset after its own 640-cycle engines, while the top's 1,280-cycle
       engines still ran, so ``out_valid`` rose during BIST.
     - serious
     - The partition input is the level ``bist_run``, held by the
       controller until all ten engines are done. Its rising edge starts the
       engines and its high level holds the datapath in reset.
     - ``cpr:bist`` (BIST in mid-traffic, ``out_valid`` low throughout)
   * - R19
     - The bit-exact model of the first plan gave a 64-QAM symbol error rate
       above 50% at 26 dB. Rotated corner points at the first input scale
       (radius 79) clipped at the 7-bit range, and a 9-tap FIR over lane
       samples left about 12 degrees RMS of self-noise in stage 1.
     - serious
     - The input scale is set so a rotated corner (radius 49.5) stays inside
       the range. The lane samples of a cycle are added and one 33-tap
       Wiener FIR filters the sums across cycles, with one arctangent and
       one unwrap per cycle. A float study gave a symbol error rate of about
       0.5% at 24 dB with two lanes.
     - ``tests/test_model.py`` (symbol error rate of 64-QAM and 16-QAM);
       ``cpr:workload``, ``cpr:qam16``
