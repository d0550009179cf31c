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

Run 19: Vt swap ECO, finish and sign-off
----------------------------------------

The Vt swap ECO read -12.1 ps of setup at SS on the flow's extraction and
left -11.7 ps after twelve passes, with 151 cells swapped and 14,398 of
79,879 cells SLVT (18.0%); the last 13 endpoints had no cell left to
swap. Hold read +2.3 ps.

The first sign-off run of the finished partition failed ``undriven`` and
``drivers``: the netlist read each scan input as driven by its own port
buffer, and the first buffer of the chain behind it as undriven::

    fail undriven: 8 undriven nets and pins not listed under [[allow]] what = "undriven": hold24476.A, hold24554.A, ...
    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[0], scan_in[1], ...

The database was sound. The scan port buffers of commit c0eeadc moved
each scan port onto a new net (``port_buffer_scan_in_0__net``) and left
the port's name on the buffer's inner net, and the Verilog writer gives a
port's net the port's name, so two nets were written as ``scan_in[0]``.
From commit c5a91ec the buffers keep the port's name on the port's net,
and the finish stage swaps the names on a database built before
(``FLW-0986`` on 16 ports here). The views, written from the database,
came out identical.

The partition was finished again and signed off in the four modes
(``make own-checks-cpr_tributary signoff-run-cpr_tributary``, 6 jobs,
33 minutes):

.. code-block:: text

   OPEN  electrical   13 of 25 items passed, 996 s
           fail slew/func/SS: 2 pins over; worst _114253_/A 0.2171 ns (at most 0.2), place17551/A 0.2105 ns (at most 0.2)
   OPEN  slack        70 of 72 items passed, 1005 s
           fail setup/func/SS: -0.011739 ns (at least 0), u_frequency_lane.u_square_q.product[2]$_DFF_P_/QN to u_frequency_lane.u_fourth_i.partial_low[14]$_DFF_P_/D; 4 of 18884 endpoints miss, by 0.02709 ns in all
   FAIL  ir           2 of 3 items passed, 1357 s
           fail pending/*: nothing fails under the pending row cpr_tributary:ir: remove the row
   FAIL  rtl          7 of 8 items passed, 1637 s
           fail pending/*: nothing fails under the pending row cpr_tributary:rtl: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail hold_slack_ns: 0.002303, recorded as -0.055433 (within 0.0188)
   SIGNOFF FAIL cpr_tributary (not signed off): 24 passed; failed: rtl, ir, record; open: slack, electrical

Against run 9, the fixes held: hold is met in every mode (+2.3 ps at FF,
from -55.4 ps in shift), the static drop fell from 1.53% to 0.39%
(2.44 mV, within the partition's 0.4%), ``rtl`` passes with the naming fix,
and DRC, LVS, routing, equivalence, the bench and BIST on the final
netlist (``gatesim``, 16 of 16) pass. Setup is 11.7 ps short on 4
endpoints in func and bist, and two pins reach 217 and 211 ps of slew.
The three failures are records of run 9: the ``ir`` and ``rtl`` rows
are taken out of ``signoff/pending``, and ``runs/signoff.csv`` takes run
19's figures (``scripts/record_figures.py``).

The own checks passed but utilization (60.5%, 11,627.5 um2 on 19,228.1
um2): chains of 1,167 and 1,168 flops with hops of at most 11.9 um, the
flush of 2,062 bits (and 134 bits differ with chain 5 cut), 18.0% SLVT,
hold buffers 4.22% of cell area, port registers within 12.3 ps of the
reference at SS, and the reset simulation.

With the two rows taken out and the record updated (commit 00c6abb), the
same partition was signed off again (``make SIGNOFF_JOBS=10
signoff-run-cpr_tributary``)::

    SIGNOFF OPEN cpr_tributary (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
