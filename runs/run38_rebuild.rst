Runs 38 and 39: both levels from an empty build folder
======================================================

The build folder was empty, so both levels were built again from the
committed sources. Run 38 is the partition, run 39 the top with the reset
control and TAP mends of commit 2efb808, the views written from the shift
SDC, and the new hold margins.

Run 38: the partition
---------------------

``make abstract-cpr_tributary`` at 12 threads took the partition from
synthesis to its abstract in 1 h 55 min. The first attempt would have
stopped in the Vt swap ECO: the clock leaf step, added for the top, read
``VT_ECO_CLOCK_SLEW``, which only the top's settings define. The step now
runs only where the setting is made (commit e764cf9), and the partition's
placement depends on its own RTL files only, so that the top's RTL change
did not start the partition again.

The result is run 27's, figure for figure:

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 38
   * - detailed route
     - 0 violations, 1 h 32 min
     - 0 violations, 62 min, 29.1 GB
   * - wire length
     - 260,536 um
     - 260,536 um
   * - Vt swap ECO
     - 111 cells, setup +10.2 ps, hold +5.0 ps
     - 111 cells, setup +10.2 ps, hold +5.0 ps
   * - SLVT cells
     - 14,493 of 79,332
     - 14,493 of 79,332

``make signoff-run-cpr_tributary`` (-j 6, 22 min beside the top's flow)
reads SIGNOFF PASS with 29 checks passed, and the record check finds every
main figure within 2% of run 27's. The own checks pass (``make
own-checks-cpr_tributary``): 8 chains of 1,167 or 1,168 flops, the flush of
2,062 bits, the flush with chain 5 cut failing on 134 bits, utilization
55.6%, SLVT 18.3%, hold buffers 3.78% of the cell area, the port registers
within 14.3 ps of the reference at SS and 10.9 ps at FF, and the reset
simulation.

Run 39: the top
---------------

``make views-cpr`` at 8 threads took the top from synthesis to its views
on run 38's partition in about an hour: placement 4 min, clock tree 6 min,
global route 2 min, the ECO with its detailed route 35 min (0 violations),
the Vt swap ECO 1 min. It carries the reset control and TAP mends (commit
2efb808), the views written from the shift SDC, the top's hold repaired
to 15 ps, and the paths that input ports launch repaired again to 30 ps.
The ECO inserted 34 hold buffers in its second repair, 170 for the
partitions' launched paths and 86 for the paths from input ports.

.. image:: images/cpr_routed_run39.png
   :width: 180

A first sign-off (killed before its ``drc``, ``mutants`` and ``record``
checks, so that finish could run again) and the own checks found:

.. list-table::
   :header-rows: 1

   * - check
     - reading
   * - ``slack``
     - setup +51.4 ps at SS; hold -4.0 ps at FF in every mode on
       ``u_frequency_combiner.window_full`` to ``delayed_q[1][6]/SI``,
       whose data path was two RVT hold buffers and whose capturing leaf
       (``clkbuf_leaf_81_clk_regs``) arrived 75 ps after its parent at FF
   * - ``electrical``
     - one pin over: ``hold3343/A`` at 200.4 ps at SS, driven by the
       register ``u_frequency_combiner.delayed_memory[0]``, whose Vt the Vt
       swap ECO keeps
   * - ``clocks``
     - 62.4 ps of clock slew at TT at
       ``u_bist_controller.settle_count[1]/CLK`` against 60 ps, behind
       ``clkbuf_leaf_29_clk_regs``, a BUFx16f that the ECO had sized to
       67.3 ps at SS with placement parasitics and that read 79.9 ps after
       routing (73.8 ps after its Vt step to SLVT)
   * - flat timing (own)
     - setup +10.2 ps at SS; hold -4.0 ps at FF on the same path, and
       nothing else under zero; ``in_valid`` to ``u_ramp.accepted`` is no
       longer among the ten worst hold paths of any mode
   * - clock arrival (own)
     - the partitions' flops +20.0 to +23.1 ps after the top's at SS and
       -16.3 to -20.1 ps at FF against 20 ps; each copy's spread between
       the corners is 38.5 to 42.4 ps, which no single offset brings
       within 20 ps at both
   * - scan, flush, physical, reset simulation (own)
     - pass

The last ECO (``cpr_last_eco.tcl``, commit 9b740c3) then stepped
``delayed_memory[0]`` from LVT to SLVT (its output's worst hold 27.1 to
18.3 ps) and ``clkbuf_leaf_81_clk_regs`` from LVT to SLVT (-4.0 to +1.1
ps). With finish and views run again, a sign-off of ``slack``,
``electrical`` and ``clocks`` passed the first two and failed ``clocks``
on the same 62.4 ps at TT.

Run 40: larger clock leaves (trial)
-----------------------------------

Run 40 took run 39's global route again through the ECO with
``ECO_CLOCK_SLEW`` at 65 ps and ``VT_ECO_CLOCK_SLEW`` at 68 ps (commit
3ec95a4). ``clkbuf_leaf_29_clk_regs`` became a BUFx24 (57.6 ps at SS
before routing, 71.3 ps after as SLVT), and the sign-off of ``slack``,
``electrical`` and ``clocks`` read 63.4 ps at TT at the same register and
two data pins at 201.4 ps. The leaf also drives both clock pins of
``u_window_memory0.u_macro``, about 47 um south-west of it, so the drive of
the leaf does not set the slew at its registers. The settings went back in
commit 9421d4a, and run 39 stays the top.

Run 39: final sign-off
----------------------

``make signoff-run-cpr`` (-j 8, about 40 min, drc 34 min) on run 39 after
its last ECO reads SIGNOFF FAIL with 29 checks passed, and only
``clocks`` failed, on the 62.4 ps of clock slew at TT. A run of the checks
that give the main figures, started beside it, put those figures in
``runs/signoff.csv`` before the record check read them (record passes).

.. list-table::
   :header-rows: 1

   * - item
     - reading
   * - setup, hold
     - +51.4 ps at SS, +0.2 ps at FF
   * - static drop
     - 1.75% on VDD, 1.86% on VSS (11.7 mV); with the partition's 0.35%,
       2.21% (own check, against 2.4%)
   * - drc, lvs, routing, equivalence, RTL pairing, levels
     - pass
   * - gatesim, coverage, mutants
     - 24 of 24 runs; 99.5% of lines and 94.7% of branches; 28 of 30 and
       16 of 20 caught
   * - power
     - 229.2 mW

The own checks on the final layout: chains (501 to 502 flops, longest hop
16.6 um), the flush of all 36 chains (11,943 bits; with chain 2 cut it
fails on 441 bits), the physical targets (SLVT 22.0%, hold buffers 3.59%
of cell area), the reset simulation, flat timing (every mode, setup +10.2
ps at SS, hold +0.2 ps at FF) and the view arcs (111 arcs in each of the
three views) pass. The clock arrival check fails as in the table above.
What was not run: ``make signoff`` as one command.
