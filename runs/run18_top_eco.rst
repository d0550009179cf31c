Run 18: the top's ECO with lockup latch delays, and the Vt swap ECO
===================================================================

Run 18 took run 16's routed top (the database of commit b58a0ca, routed
again with the smaller global-route reserve) through the ECO stage of
commit 389f5ab, the Vt swap ECO of commit 9262f1d and finish, and then
through every sign-off check but ``drc``, ``bench``, ``coverage``,
``mutants`` and ``faults`` (``--only``, so not a sign-off run). The
partition views were run 9's.

Vt swap trial on run 17
-----------------------

Run 17 had routed clean and read -72.7 ps of setup at SS on the CORDIC's
fourth stage. The worst path was 27 gates deep, with a NOR3x1 in RVT
driving 15.8 fF at 255 ps of slew. The new Vt swap ECO
(``vt_swap_eco.tcl``) moves every cell of a failing path to SLVT on the
routed database, where a swap needs no new routing::

    [INFO FLW-0981] Vt swap pass 1: 50 endpoints under the margin, 169 cells swapped.
    worst slack max -46.7
    [INFO FLW-0981] Vt swap pass 2: 21 endpoints under the margin, 34 cells swapped.
    worst slack max -24.0

The resizer's own ``vt_swap`` move stopped with a crash in the global
router's callback (``grt::GlobalRouter::addDirtyNet``), and path objects
read after a swap crashed the timer, so the stage reads every path's pins
first and swaps with ``replace_cell``. With the capturing registers added
the trial reached -18.1 ps of setup at SS and +2.8 ps of hold at FF (from
-2.7 ps), with 31.3% of the cells SLVT.

ECO
---

The ECO took out the 639 hold buffers on the symbol inputs and gave each
partition's lockup latches 12 to 14 delay buffers, which brought them to
the registers' mean arrival at SS::

    [INFO FLW-0971] u_tributary1_lockup_clock drives 8 lockup latches behind 14 delay buffers, at 575.5 ps against a mean of 582.9 ps (SS).

Setup was repaired to a 40 ps margin. The resizer reached -15.2 ps before
routing and resized 2,050 cells, 1,501 of them to another Vt, and the
detailed router converged in five passes (4,314, 544, 298, 7 and 0
violations) in 2 hours 3 minutes at 6 threads. The routed top read -31.0 ps
at SS with 7,375 of 21,726 cells SLVT (33.9%, limit 32%), so the Vt swap
ECO could swap nothing under its cap. It now first takes SLVT cells with
50 ps of setup slack back to LVT, down to 29%: 1,075 went back, the swaps
then took setup to -27.0 ps, and 29.5% of the cells are SLVT.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check at SS
     - run 16
     - run 18
   * - worst setup slack, func
     - -226 ps
     - -27.0 ps (11 endpoints, CORDIC)
   * - worst hold slack, func
     - -47 ps
     - -93.4 ps (lockup latch D pins of tributary 3)
   * - worst hold slack, shift
     - -112 ps (scan inputs)
     - -96.0 ps (scan input to the register file)
   * - pins over the slew limit
     - 153
     - 118 (worst 810 ps)
   * - lockup latch clock skew, shift
     - 0.37 ns
     - within 0.2 ns
   * - clock slew at TT
     - 406 ps (lockup latches)
     - 95.8 ps at 55 CORDIC flops
   * - static drop VDD, VSS
     - 8.30%, 4.96% (partitions at no power)
     - 9.51%, 9.19%
   * - routing
     - pass
     - 11,087 rule findings
   * - SLVT share, hold buffers
     - 
     - 29.5%, 6.76% (own check)

The sign-off lines::

    fail setup/func/SS: -0.02696 ns (at least 0), u_frequency_combiner.u_cordic.stage_i[6][18]$_DFF_P_/QN to u_frequency_combiner.u_cordic.angle[13]$_DFF_P_/D; 11 of 4086 endpoints miss
    fail hold/func/SS: -0.093446 ns (at least 0), u_tributary3/scan_out[6] to u_tributary3_scan_lockup_6/D; 15 of 4068 endpoints miss
    fail slew/func/SS: 118 pins over; worst scan_out[35] 0.8102 ns (at most 0.2), u_frequency_combiner.product_q[1][14]$_DFF_P_/D 0.7852 ns (at most 0.2)
    fail drop/VDD: 9.5056 % (at most 2), 59.9 mV at u_window_memory1.u_macro (104.61, 19.104)

What each miss comes from:

* Neither ECO script read the project's don't-use list, so the top's ECO
  repaired hold and long wires with HB1xp67 and HB4xp67 delay cells in
  RVT, which drove routed wires at up to 775 ps of slew. Both ECOs read the
  list from commit aa425bd on.
* The latches' delay buffers put their closing edge after the partitions'
  earliest scan outputs, and the repair that followed did not mend the
  hold on the latches' D pins. The delay target needs the hold of the hop
  into the latch as well as the mean arrival.
* The CORDIC's flops that the repair sized up load their leaf clock nets
  more, and 55 clock pins reach 96 ps of slew at TT against 60 ps.
* The drop is the old grid's. Run 16's sign-off counted the partitions at
  no power, because its working folder had no partition report; run 18's
  had one. The grid of commit 58cc0f7 is for the next top run.
* The routing findings (7,058 of them ``Min Area`` on M2, the rest
  ``Corner Spacing`` on M2 to M6) came from the Vt swap ECO's database,
  not from the swaps. The ECO's database without the swaps, finished the
  same way, passed the routing check. ``extract_parasitics`` rewrites the
  routed wires in the database, and the stage wrote its database from the
  session that had extracted (74.3 MB before extraction, 67.4 MB after),
  which lost the router's patches. Since commit 509852e the stage extracts
  in a session of its own and swaps in another that reads the SPEF, and
  its database is again 74.3 MB. The figures above are from the first
  version; the corrected one reached -31.1 ps at SS before finish.

The corrected database was finished and put through the same checks, but
the build was lost before that run ended. By then ``routing``, ``equiv``,
``gatesim`` (24 of 24), ``crossings``, ``power``, ``macros``, ``grid`` and
``placement`` had passed; no other figure of it was kept. The own checks
of the first version gave ``check_scan`` and ``check_physical`` a pass
(29.5% SLVT, hold buffers 6.76% of cell area, channels 6.48 um).

.. image:: images/cpr_routed_run18.png
   :width: 200

The picture is run 18's routed top.
