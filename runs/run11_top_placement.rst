Runs 11 and 13: the top placed, through its clock tree, and global routing
=========================================================================

Run 11 took the top from its floorplan through placement and the clock
tree on the RTL before the two top fixes of commits 7d6ad2e and 1e45a99.
Run 13 did the same on the RTL after them (commit 309f323 with the global
route settings of its message), and went on into routing.

Placement
---------

The synthesized logic joins an inclusive region over the strip, so global
placement keeps it there, and buffers that the resizer leaves over a
partition are moved to the nearest rows before every legalization. The
symbol ports needed rows beside the partitions, so the die grew by two
columns of 2.16 um to 179.28 by 518.40 um. Lines of run 13::

    [INFO FLW-0942] Strip region up to y = 36.72 um: 16392 cells, 1640 of them flops.
    [INFO FLW-0930] Scan enable tree: 263 buffers.
    Scan chains of cpr: 1555 flops in 4 chains, 388 to 389 flops (0.26%)

The longest hop between flops is 27.2 um (chain 3), and every partition
scan output has its lockup latch in the channel below the partition.

Clock tree
----------

The tree builder balanced the partitions by the insertion delay of their
views, and put their clock pins 300 ps after the top's registers instead of
before them (21 delay buffers ahead of the partitions). The repair hook
takes those buffers out and holds the register tree back instead: after 15
delay buffers the partitions' flops and the top's registers differ by
-3.4 ps at SS and +7.8 ps at FF (run 13). ``reg_clk_out`` lies within 1 ps
of the register file's mean arrival.

.. list-table::
   :header-rows: 1

   * - after the tree, SS
     - run 11 (old RTL)
     - run 13
   * - worst setup slack
     - -244 ps (one corner a session)
     - -52.8 ps (flow's report)
   * - total negative slack
     - -3.6 ns
     - -2.0 ns
   * - worst paths
     - partition ``freq_*`` into the combiner's first adders
     - the combiner's CORDIC stages (two micro-rotations a stage)

The flow's hold figure at FF (-199 ps in run 11, -254 ps in run 13) comes
from its multi-corner session, which gives ``reg_clk`` the slow corner's
latency up to its gate at FF too. Timed one corner a session, run 11's FF
hold was -15.8 ps.

Global routing
--------------

The stock global router took no route over a partition on any layer. It
sent every link between the strip and the upper partitions up the side
columns and the die margins and left 102,156 cells overflowed with 0.9% of
M7 in use (run 11). It did the same with the grid deleted, with M8 and M9
allowed, and with the partition's obstructions cut to M1 to M5. Run 13 let
the stock router hand its overflow on (``-allow_congestion`` after 10
rounds)::

    Total          2037419        440732           21.63%             1 /  5 / 57039

and the detailed router's first pass had 80,068 violations at 80%, so run
13 was stopped. On run 11's database after the tree, CUGR
(``global_route -use_cugr``) routed the same links straight over on M7 and
left 1,877 cells overflowed. The committed flow now routes the top with
CUGR, without the repair at global routing, whose incremental routing goes
back to the stock router.

Run 14 took the current RTL through the committed flow with CUGR. Its
global routing left 1,495 of overflow in 3.4 minutes, and at that stage the
top timed one corner a session had -71.0 ps of setup at SS, the worst path
an ``in_data`` input into partition 3 behind ten hold buffers that the
partition view's 158 ps hold arc called for. Its detailed routing was in its
first pass (0 violations at 10%) when this record was written.

Not done: detailed routing to the end, fill, GDS, views and sign-off of the
top.

.. image:: images/cpr_placed_run13.png
   :width: 160
