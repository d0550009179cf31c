Runs 20 and 21: the top's new grid at global route, on an early partition abstract
==================================================================================

Run 20 took the top from synthesis to global route with the grid of commit
58cc0f7, while run 19 was routing the partition. It read the partition
through an early abstract (``make early-abstract-cpr_tributary``, commit
476cc16): the LEF and the three timing views written from run 19's clock
tree database with placement parasitics. Run 20 answers one question: can
the strip route with the denser grid? Its clock tree and hold figures are
not the routed partition's.

Global route
------------

CUGR left 2,876 wire overflows on 2,073 nets, against 997 and 1,149 with
the old grid in runs 18 and 16, and the routing session read -977.3 ps of
setup at SS (run 16: -200.7 ps)::

    Nets with overflow: 2073.
    Total wire overflow:   2876
    Global route worst slack max slow: -977.3 ps
    Global route worst slack min slow: -237.1 ps

A session of its own (global route again, then the nets on the 300 worst
setup paths, with their guide length against the box of their pins) put
the cause on detours, as in run 14. Nine nets of the CORDIC, all in the
strip between x = 62 and 98 um, took 559 to 694 um of guides for pin boxes
of 33 to 56 um, and the register clock's root and one of its leaves took
681 and 744 um for boxes of 109 and 50 um::

    _00291_       guides 655.0 um  pins' box 39.1 um  slack -1941.9
    _05653_       guides 684.6 um  pins' box 37.2 um  slack -1088.7
    clknet_leaf_34_clk_regs  guides 744.4 um  pins' box 49.6 um  pins 21

In that session the worst path ran from a CORDIC register whose output
wire alone took 672 ps, launched by a clock that the detoured register
tree had made 1,415 ps late.

The new grid takes strip tracks that the old one left free: its second
M5 set takes about 8% of the strip's M5 tracks and its second M6 set about
15% of its M6 tracks. Commit 5b67f16 makes the second sets a setting
(``PDN_SECOND_SETS``) so that runs 21a (no second set) and 21b (the second
M5 set only) could be routed from the same synthesis and abstract.

Drop at placement
-----------------

The flow's own drop analysis (``analyze_power_grid`` on the placed top,
fed at the sign-off bump points, each partition at 50.74 mW and the top's
cells at the flow's default activity, 278 mW in all against the 227 mW that
sign-off measured on run 14) ranks the three grids. The figures are higher
than sign-off's would be, and only their order counts:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - both second sets (run 20)
     - 4.79%
     - 2.82%
   * - second M5 set only (run 21b)
     - 5.61%
     - 3.40%
   * - no second set (run 21a)
     - 7.13%
     - 5.67%

The worst drop lies at the strip's west end (x = 6 um), 33 um from the
nearest VDD bump column.

Hold buffers at the tree
------------------------

The tree step found 621 endpoints under the hold margin and inserted 3,079
hold buffers (run 14: 249). The repair's worst endpoints, from -341.5 ps at
its start to -282.0 ps at its end, were the register file's registers and
the AXI4-Lite outputs, in the flow's two-corner session. How the buffers
split between those paths and the rest was not counted. Timed
one corner a session, the same database reads +16.8 ps of hold at SS and
-14.7 ps at FF (partition ``cfg_taps`` inputs), and the AXI4-Lite outputs
+85.3 ps at FF. The two-corner session gives the register clock the slow
corner's latency up to its gate at FF too (Clock tree and routing, section
ECO), so these buffers mend misses that sign-off does not see, and they
stand in the strip that the detours cross.

Runs 21a and 21b
----------------

Runs 21a and 21b took the same synthesis and abstract through placement
and the tree, which came out the same as run 20's (3,079 hold buffers,
-109.0 ps of setup in the flow's report), and routed them globally:

.. list-table::
   :header-rows: 1

   * - grid
     - wire overflow (nets)
     - setup at SS in the routing session
   * - both second sets (run 20)
     - 2,876 (2,073)
     - -977.3 ps
   * - second M5 set only (run 21b)
     - 1,436 (1,343)
     - -225.5 ps
   * - no second set (run 21a)
     - 1,496 (1,081)
     - -215.9 ps

Without the second M6 set the overflow and the setup figure are back where
the old grid had them (run 16: 1,149 and -200.7 ps), and the second M5 set
costs no routing. A second M6 set only at the strip's two ends
(5 or 8 straps at each end, drawn by a trial change to ``cpr_pdn.tcl`` that
was not kept, and rebuilt on run 21b's tree database in a session of its
own) brought the detours back (2,729 and
3,088 overflows, -1,028.5 and -1,028.9 ps), because the links to the upper
partitions climb at the strip's ends. The drop estimate on the same
database read 5.74% and 3.94% without those straps, and 5.03% and 3.79%
with five at each end.

The top's grid therefore keeps the second M5 set and no second M6 set
(commit that adds this record). By the ranking above its drop lies about
17 to 21% above the grid of commit 58cc0f7, which the flow's analysis had put
at 1.74% and 1.85%, so sign-off may read it just over the 2% limit; the
next full top run will tell.

Settings: ``NUM_CORES`` 4 for run 20 and 2 for runs 21a and 21b;
``PARTITION_ABSTRACT=early_abstract``; the global route alone was run
(the flow's ``do-5_1_grt``), with the command line of ``make route-cpr``.

.. image:: images/cpr_strip_placed_run21b.png
   :width: 700

The picture is run 21b's strip after the tree, supply wires hidden: the
two window memories stand in the middle, the partitions' south edge runs
along the top, and the detoured nets of run 20 lay between x = 62 and
98 um, around the west memory.
