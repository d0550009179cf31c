Run 28: the top's south strip at the new partition outline
===========================================================

Runs 28a and 28b took the top from synthesis to global route
(``make route-cpr PARTITION_ABSTRACT=early_abstract``, 3 threads) on the
early abstract of run 27's partition, the first at the 56% outline (181.44
by 116.64 um of die). Each used a build folder of its own. 28a ran the
configuration of commit b7812e1, a strip of 36.72 um and a die of 190.08
by 527.04 um; 28b the same with ``SOUTH_STRIP=45.36``, ``DIE_AREA=0 0
190.08 535.68`` and ``CORE_AREA=2.16 2.16 187.92 533.52`` on the command
line, which commit 676e9f3 made the configuration. Both are early runs:
the partition views come from its clock tree's database with placement
parasitics, and the top's ECO, which repairs before the detailed route,
did not run.

What the tool said
------------------

From ``5_1_grt.log`` and the global route report hook:

.. list-table::
   :header-rows: 1

   * - figure
     - 28a, strip 36.72 um
     - 28b, strip 45.36 um
   * - nets with overflow, CUGR's three stages
     - 3,181, 1,812, 2,169
     - 1,794, 1,009, 1,245
   * - total wire overflow
     - 3,756
     - 1,058
   * - worst setup slack, SS
     - -2,591.6 ps
     - -369.6 ps
   * - worst hold slack, SS
     - -1,159.3 ps
     - -432.1 ps
   * - slew and capacitance violations
     - 897 and 47
     - 267 and 0
   * - nets whose guides run over twice their half perimeter plus 50 um
       (``detour_dump.tcl``)
     - 99, 5 of them clock nets
     - 24, none a clock net

Diagnosis
---------

Run 28a's worst setup path (``report_checks -format
full_clock_expanded`` on its global route, ``estimate_parasitics
-global_routing``) runs from ``cfg_taps[35]`` to tributary 3, and of its
-2,591.6 ps most is wire on three nets of the strip:

::

     1  103.0  165.0   46.1   87.2 ^ wire2063/Y (BUFx4f_ASAP7_75t_SL)
              1287.8  430.8  517.9 ^ partition_latency0/A (BUFx8_ASAP7_75t_L)
     9  116.2   54.1   43.2 1238.8 ^ clkbuf_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
              1441.0  482.4 1721.2 ^ clkbuf_3_3_0_clk_regs/A (BUFx12_ASAP7_75t_L)
     2  106.9 1384.2  311.0 2270.2 ^ cfg_taps[35]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
              2575.1  794.0 3064.2 ^ _21491_/A (INVx4_ASAP7_75t_R)

The first is the register clock's net from its wire buffer at (46.1,
19.4) um to the first delay buffer at (97.7, 18.9) um, 51 um apart in the
strip. Its guides run west on M4 to the die margin at x = 0.6 um, north on
M7 in the margin to the first channel at y = 160 um, east along the
channel on M4 to the east margin, south on M7 and back west on M6: about
650 um of wire, 103 fF. CUGR, allowed congestion, took such detours
through the margins and the first channel wherever the strip overflowed,
and a guide track of the strip then costs less than a long path through
free space. The clock tree's two level-0 nets were among them. This is
the mechanism that the detailed route follows, and it matches what run
26's Vt swap ECO read on its extracted wires (-1,414.6 ps, clock arrivals
over 1.6 ns at the lockup latches); run 26's own global route figures
were not recorded and its database is gone, so that match is inferred,
not measured.

The strip was congested on its horizontal layers. Summing the guides
over 10 um bins (track use without the grid's blockages), M4 reached 60
to 74% and M6 74 to 84% between and over the window memories, which
block M4 under their 33.6 um height, so the horizontal traffic over them
had M6 alone. Run 26's CORDIC at one micro-rotation a stage made the
strip's logic larger than the runs that sized it (15,258 cells, 2,064
flops before the tree, runs 28a and 28b alike).

Fix
---

Four more grid steps of strip (45.36 um instead of 36.72 um), which gives
its horizontal layers 24% more tracks and 9.6 um of free M4 above the
memories. The die grows by 8.64 um to 190.08 by 535.68 um. The strip's
power-heavy M8 periods follow its height (``cpr_pdn.tcl``), and the bumps
are unchanged: every one of the 370 feed points lies on an M9 strap of its
own rail on run 28a's database.

.. image:: images/cpr_detours_run28a.png
   :width: 180

.. image:: images/cpr_detours_run28b.png
   :width: 180

The pictures (``scripts/plot_detours.py`` on ``detour_dump.tcl``'s dump)
draw the detoured nets' guides of runs 28a (left) and 28b (right), signal
nets in red and clock nets in blue, over the partitions and memories in
grey. In 28a they loop through both margins and every channel; in 28b the
few left are partition outputs to the strip and window nets beside the
memories.

28b's worst setup path is the frequency combiner's averaging logic
(``average_i[27]`` to ``average_i[24]``, -369.6 ps) with no long wire on
it, which the ECO's repair takes before the detailed route. Hold is
repaired by the ECO too. Neither was run here: the top's next run takes
the routed partition views of run 27 and the whole chain.

What was not done
-----------------

No strip between 36.72 and 45.36 um or above 45.36 um was tried, and the
drop analysis was not run on the new grid. The far-pin step
(``cpr_eco_far_pins.tcl``) was tried on run 28a's database in a probe
session: 24 port buffers moved, 47 pin buffers and 4 tie cells placed,
after which ``repair_design`` left no slew violation at placement
parasitics.
