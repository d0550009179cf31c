Run 15: the partition with run 9's sign-off misses fixed ahead of routing
=========================================================================

Run 15 took the partition from synthesis with the flow of commit 544b60b.
The naming fix for ``rtl`` came with synthesis, and the other fixes that
run 9's sign-off called for were moved ahead of routing:

* a denser grid, with a second set of M5 straps and seven wide M5 pairs
  over each delay line;
* a clock buffer beside each delay line's clock pins;
* scan port buffers once the chains are stitched;
* the scan inputs timed for hold repair after the tree;
* a hold margin of 15 ps.

Every signal pin and M6 supply strap stayed where run 9 had them, so the
partition can replace run 9 under the top.

.. image:: images/cpr_tributary_cts_run15.png
   :width: 480

The picture is the placement after the clock tree.

Figures
-------

``analyze_power_grid``, fed at the M6 straps with the flow's default
activity (about 490 mW, against 50.7 mW in sign-off's workload), gives
these figures. Only their ratio means anything.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 15
   * - VDD drop on run 9's placement, worst and at the delay lines
     - 76.5 mV, 7.18 mV
     - 36.5 mV, 1.61 mV
   * - utilization at placement, tree and global route
     - 56.2, 59.1, 59.4%
     - 56.9, 60.4, 60.5%
   * - hold buffers after the tree
     - 4,815
     - 6,305
   * - clock skew at SS after the tree
     - 77.0 ps
     - 160.7 ps
   * - setup at global route, SS alone
     - 
     - -35.5 ps, hold +35.1 ps
   * - hold from the scan inputs at SS
     - -55.4 ps (sign-off)
     - -50.7 ps before repair, +70.7 ps at global route
   * - global-route overflow
     - 
     - 0

Detailed routing started at 04:32. In its second pass, at 60% with 7,946
violations, the kernel killed it for memory (26 GB). The top's ECO, a CI
trial and the flat timing check were running beside it. The run needs its
detailed route again. Utilization (60.5%) and the higher skew, worst at the
phase buffer's gated row clocks, would probably fail sign-off as they
stand.

Detailed routing, Vt swap and the lost build
--------------------------------------------

A second attempt was killed for memory as well (25 GB, in its second
pass). The third ran alone on the machine and converged in seven passes
(15,400, 1,805, 1,041, 40, 2, 2 and 0 violations) in 3 hours 6 minutes at
8 threads, at a peak of 26.8 GB, with 259,015 um of wire. The Vt swap ECO
(commit 509852e) then swapped 153 cells and left -12.2 ps of setup at SS,
on the frequency lane's fourth-power partial sum, and +3.0 ps of hold in
its two-corner session, with 14,400 of 79,879 cells SLVT. Finish ran, but
the build was lost while the views and the sign-off run were under way, so
no sign-off figure of run 15 exists. Run 19 builds the same partition again
from a clean checkout.

Run 19
------

Run 19 took the same flow from a clean checkout with ``make
views-cpr_tributary`` at 12 threads. Through global route it repeated run
15 to the figure (6,305 hold buffers, -20.9 ps of setup and +13.9 ps of
hold after the tree, 60.5% utilization, no overflow). Global route left M2
at 51% of its resource and M5 and M6 under 3%. Detailed routing converged
in nine passes (15,437, 1,799, 1,082, 35, 10, 4, 3, 3 and 0 violations) in
3 hours 17 minutes at a peak of 29.7 GB, no faster at 12 threads than run
15 at 8. Its Vt swap ECO, finish, views and sign-off had not run when this
record was written.

.. image:: images/cpr_tributary_routed_run19.png
   :width: 480

The picture is run 19's routed partition, supply wires hidden.
