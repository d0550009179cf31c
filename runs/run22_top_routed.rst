Run 22: the top from synthesis to sign-off on run 19's routed partition
======================================================================

Run 22 took the top from synthesis to GDS with the flow of commit c5a91ec
(``make NUM_CORES=8 route-cpr``, then ``eco-cpr`` and ``views-cpr``), on
the routed partition views of run 19 and the grid that keeps only the
strip's second M5 strap set. Two changes of that commit were made for it.

* The tree step's hold repair and the ECO's first part cut hold on the
  register clocks' paths, which a session with both corners loaded reads
  up to 340 ps wrong, and a second ECO session repairs them with the fast
  corner alone (``cpr_eco_register_hold.tcl``).
* The ECO starts from the global-routed database and routes the top in
  detail once, where up to run 18 it started from a routed top, took
  every wire out and routed again.

Run 22e, a trial of these changes on run 21b's placement and the early
abstract, stopped in the ECO's setup repair with::

    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

so the ECO takes the tree's non-default rules off its 16 clock root nets
for the repairs and puts them back before routing (``eco_ndr.tcl``).

Clock tree
----------

The register tree was held back by 16 delay buffers, after which the
partitions' flops stood 5.3 ps (SS) and 13.4 ps (FF) after the top's
registers::

    [INFO FLW-0958] Partition flops minus top registers after 16 delay buffers: slow 5.3 fast 13.4 ps
    [INFO RSZ-0046] Found 339 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1402 hold buffers.

With the register clocks cut, the repair inserted 1,402 hold buffers
against run 20's 3,079, and took 21 minutes where run 21b's took 43. The
rest went to the symbol inputs: the repair's worst endpoints were
partition ``in_data`` pins at -123.6 ps. A session with the fast corner
alone on the tree's database (a probe script, not part of the flow) read
``u_tributary0/in_data[10]`` at -3.8 ps with three of those buffers in
place, so the partitions' input pins need about 40 ps of delay at FF in
a single-corner reading as well: the partition view's hold constraint there
is 138 ps, and the partition's clock pin stood 92 ps ahead of the top's
reference register.

Global route
------------

CUGR left 1,319 wire overflows on 1,139 nets, and the routing session read
-223.3 ps of setup at SS (run 21b: 1,436 and -225.5 ps)::

    Total wire overflow:   1319
    Global route worst slack max slow: -223.3 ps
    Global route worst slack max fast: 7.4 ps

ECO
---

The first part took out 758 hold buffers from the symbol inputs, gave
the lockup latches of tributaries 0 to 3 three, five, four and no delay
buffers, and then put 969 hold buffers back on 291 endpoints, whose
worst at the start was again a partition ``in_data`` pin (-82.3 ps); how
they split between the symbol inputs and other paths was not counted. Setup was repaired
from -67.4 ps to -64.4 ps in placement parasitics (2,108 cells resized,
1,703 of them to another Vt, and 504 buffers). It took 21 minutes.

The second part, with the fast corner alone, found the register clocks'
worst hold at -63.1 ps and mended it with 15 buffers::

    ECO register clocks at FF, before repair
    worst slack min -63.1
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO register clocks at FF, after repair
    worst slack min 12.4

CUGR then left 1,372 overflows, and the detailed router went from 5,110
violations through 711, 473, 21 and 7 to one, which stood for 36 passes
before the last pass cleared it: 1 hour 3 minutes at 8 threads, 14.3 GB,
211,952 um of wire.

Vt swap ECO and finish
----------------------

On the flow's extraction the routed top read -142.0 ps of setup at SS on
the CORDIC's fourth stage (``stage_q[4][27]``). The Vt swap ECO took
1,363 SLVT cells with over 50 ps of slack back to LVT, swapped 531 cells
on failing paths and stopped at the 31.5% cap, at -129.9 ps::

    [INFO FLW-0980] Cells swapped to another Vt: 1885. SLVT cells: 6699 of 21269 (counted before the hold swaps).
    worst slack max -129.9

The routed result is worse than the -64.4 ps that the ECO reached in
placement parasitics, and worse than run 18 (-31.0 ps routed). The
likely cause is that the repair no longer sees the routed wires, and that
CUGR detours in the strip, as run 20's record showed on CORDIC nets, cost
the CORDIC its margin only at routing; run 22's routed paths were not read
for detours, so this stays a reading, not a finding.

.. image:: images/cpr_routed_run22.png
   :width: 300

The picture is run 22's routed top, supply wires hidden.

Sign-off
--------

The partition's sign-off (run 19, SIGNOFF OPEN) ran first, and the top's
after it (``make SIGNOFF_JOBS=10 signoff-run-cpr``, 51 minutes, most of it
``drc``), since the top reads the partition's report for its power and
its ``levels`` check::

    FAIL  drc          3 of 5 items passed, 3085 s
            fail rule/M4.W.3: 466 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (5.98, 445.06) in cpr, (6.30, 445.06) in cpr, (7.06, 445.06) in cpr and 463 more; stock blocks have none
            fail rule/M5.AUX.3: 40 of 'M5 may not bend' at (70.83, 30.60) in cpr, (70.83, 30.65) in cpr, (70.83, 31.37) in cpr and 37 more; stock blocks have none
    OPEN  slack        70 of 84 items passed, 238 s
            fail setup/func/SS: -0.12992 ns (at least 0), u_frequency_combiner.u_cordic.stage_q[3][9]$_DFF_P_/QN to u_frequency_combiner.u_cordic.stage_q[4][27]$_DFF_P_/D; 61 of 4086 endpoints miss, by 2.751 ns in all
            fail hold/func/SS: -0.052123 ns (at least 0), u_tributary1/freq_i[6] to u_frequency_combiner.product_i[1][6]$_DFF_P_/D; 7 of 4068 endpoints miss, by 0.1873 ns in all
            fail hold/func/FF: -0.035659 ns (at least 0), u_tributary1/freq_i[6] to u_frequency_combiner.product_i[1][6]$_DFF_P_/D; 10 of 4068 endpoints miss, by 0.11 ns in all
    OPEN  electrical   13 of 25 items passed, 237 s
            fail slew/func/SS: 154 pins over; worst scan_out[33] 0.749 ns (at most 0.2), scan_out[35] 0.7004 ns (at most 0.2)
    OPEN  clocks       32 of 38 items passed, 793 s
            fail slew/func/TT: 89.804 ps (at most 60), u_frequency_combiner.product_q[0][16]$_DFF_P_/CLK; 50 of 1674 pins over
            fail port_skew/shift/SS/clk: 0.24846 ns (at most 0.2), u_tributary3_scan_lockup_3/CLK at 0.3753, mean 0.6237; 9 of 170 port registers over
    OPEN  ir           1 of 2 items passed, 1028 s
            fail drop/VDD: 2.1314 % (at most 2), 13.4 mV at u_window_memory0.u_macro (74.65, 19.104)
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       16 of 19 items passed, 0 s
    SIGNOFF FAIL cpr (not signed off): 23 passed; failed: drc, record; open: ir, slack, clocks, electrical, levels

``lvs``, ``rtl``, ``equiv``, ``routing``, ``crossings``, ``gatesim`` (24
of 24), the bench, ``power`` (229.0 mW), ``macros`` and ``sdc`` pass.
Against run 18:

* No path to or from the register clocks misses hold, nor the scan
  inputs into the register file (run 18: -96.0 ps in shift), nor the hop
  into the lockup latches (run 18: -93.4 ps). The last hold misses are
  the partitions' frequency outputs into the product registers, whose
  clock pins arrive 86 ps after the mean at SS.
* Setup is worse (-129.9 ps, 61 endpoints, against -27.0 ps), for the
  reason given under Vt swap ECO.
* The static drop fell from 9.51% to 2.13% on VDD with the new grid.
* The lockup latches of tributary 3 stand 248 ps ahead of the mean
  arrival in shift. The ECO hung no delay buffer ahead of them, since the
  two-corner session put their clock 105 ps ahead of the mean (within
  ``ECO_LOCKUP_LEAD``), and sign-off reads them 141 ps earlier than that.
* ``drc`` failed on two rules that run 14's top did not break. The M4
  markers are the 96 nm M4 enclosures of VIA45 arrays
  (``VIA_VIA45_1_5_58_58``) inside the partition's own GDS, over its west
  delay line (168 in one window at y = 104.40 um in tributary 0), where
  the partition's grid joins the delay lines' M4 supply pins to its M5
  straps (read from the top's GDS with klayout). The partition's own
  sign-off counts M4.W.3 among the rules that stock blocks break too and
  does not judge it (two markers a window there); the top's counts it
  among those they do not. The partition's macro grid therefore needs
  another via array. The M5 markers lie on an M5 strap of the strip's
  grid (x = 70.514 to 70.826 um), where the M5 enclosures of its VIA45
  arrays end at 70.828 um, 2 nm past the strap's edge: the strap and its
  vias stand 2 nm apart in x, which the strip's grid script must align.
* ``record`` compared with run 14's figures; ``runs/signoff.csv`` now
  holds run 22's.

Own checks
----------

The own checks ran on run 22's top with run 19's partition (``make -k
own-checks-cpr``, the targets started side by side)::

    SCAN CHECK PASSED
    SCAN FLUSH PASS 36 chains, 1425 shift cycles, 12393 bits compared
    SCAN FLUSH FAIL 498 of 12393 bits differ          (the same flush with chain 2 cut)
    PASS slvt_share: 6699 of 21269 cells are SLVT, 31.5% against at most 32%
    PASS hold_buffers: 1628 hold buffers, 118.8 of 2779.1 um2 of cell area, 4.27% against under 8%
    RESET SIM PASS
    FAIL ir_sum: partition 0.387% + top 2.131% = 2.519% at the measured power (3.148% at 1.25 times) against 2.40% (3% at 1.25 times)
    FAIL insertion.u_tributary1.slow: mean arrival of 9340 flip-flops -48.0 ps from the top's, against 20 ps
    FAIL insertion.u_tributary3.fast: mean arrival of 9340 flip-flops +27.9 ps from the top's, against 20 ps
    FAIL setup/func/slow: worst slack -129.9 ps at u_frequency_combiner.u_cordic.stage_q[4][27]$_DFF_P_/D, against at least 0 ps
    FAIL hold/func/slow: worst slack -68.2 ps at u_frequency_combiner.product_i[1][6]$_DFF_P_/D, against at least 0 ps
    FAIL hold/func/fast: worst slack -41.1 ps at u_frequency_combiner.product_i[1][6]$_DFF_P_/D, against at least 0 ps

The channels (6.48 um) pass. Flat timing reads the last hold miss 16 ps
worse than the top did through the partition's view, and the flat clock
check puts the four copies' flops 61 ps apart at SS: the tree step holds
the register tree back against the copies' mean arrival, not each copy,
and tributaries 1 and 2 run 36 to 48 ps early.
