Runs 14 and 16: the top routed, and the detours that cost it 1.1 ns
===================================================================

Run 14 took the top of commit 2ed6b51 from its clock tree through CUGR's
global routing (1,495 overflowed cells) and detailed routing to GDS, with
the fill fix of commit b58a0ca. The detailed router converged in four
passes and 65 minutes at 7 threads::

    [INFO DRT-0199]   Number of violations = 3431.
    [INFO DRT-0199]   Number of violations = 259.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 221288 um (M7 88662 um)

The fill step stopped first on ``[ERROR DPL-0050] No fillers found for
SLVTN``, because the top's filler list held only the LVT fillers. It now
holds the fillers of every Vt.

.. image:: images/cpr_routed_run14.png
   :width: 200

Extracted timing
----------------

On the routed layout, with the extracted parasitics read at each corner,
the top missed setup by 1,127 ps and hold by 493 ps::

    max_delay/setup group clk
    u_frequency_combiner.u_cordic.stage_q[4][29]$_DFF_P_/D  1869.9 2996.5 -1126.6 (VIOLATED)
    min_delay/hold group clk
    u_frequency_combiner.product_i[0][3]$_DFF_P_/D          1143.9  651.1  -492.8 (VIOLATED)

The worst path loses about 440 ps on the register tree's root net,
and a flop output that drives 124 fF (1.6 ns of slew) into a net whose
seven pins lie within 35 um. CUGR had routed both through the die margin:
the root net ran up the west margin to the first channel and back (705 um
of guides), and the CORDIC net went round the die's south-west corner (689
um). 505 nets other than port nets had guides in the die margin. The
picture shows both nets on the routed layout (root net green, CORDIC net
yellow).

.. image:: images/cpr_routed_run14_detours.png
   :width: 480

The routing session had printed -1,145 ps of setup after CUGR. That figure
was taken for a fault of the estimate, because a later session that read
the guides back showed -71 ps. The later figure is a placement estimate
(``GRT-0008``: read_guides allows no estimate from guides), and it led to
starting detailed routing with the detours in place.

Fix
---

The detailed router cleared the strip in three passes, so the strip had
more room than the global router's capacity reserve allowed. CUGR on run
14's clock tree database, without the clock nets' rules, read:

.. list-table::
   :header-rows: 1

   * - reserve M2, M3, M4 to M6, M7
     - overflowed cells
     - nets in the die margin
     - guides of the root net, the CORDIC net
   * - 0.45, 0.35, 0.15 to 0.20, 0.05 (run 14)
     - 1,469
     - 505
     - 705 um, 689 um
   * - 0.30, 0.20, 0.10, 0.05
     - 1,042
     - 454
     - 213 um, 93 um
   * - 0.15, 0.10, 0.05, 0.05
     - 1,000
     - 415
     - 188 um, 91 um

The last row is committed. Run 16 routed run 14's clock tree database
again with it: 1,149 overflowed cells with the clock rules, and in the
routing session -200.7 ps of setup at SS (against -1,145 ps) with -13.4 ns
of total negative slack, and -242.9 ps of hold at SS and -262.0 ps at FF.
The remaining overflow sits at the south edge of partition 0, where its
pins and the vias of every link to the upper partitions meet (bottleneck
at x = 100 um, y = 37 um on M4).

Sign-off
--------

Run 14 went through the whole sign-off command in four modes (recorded in
``runs/signoff.csv``). It passed 23 checks, among them ``rtl``, ``equiv``,
``bench``, ``gatesim`` (24 of 24 runs), ``crossings``, ``routing``,
``power`` (226.5 mW with the four partitions), ``mutants`` and ``drc``
(188 of 936 windows; 87,484 markers in 20 rules that stock blocks also
break, which the command does not judge), and failed::

    FAIL  electrical   slew up to 2.6 ns on 243 pins at SS
    FAIL  slack        setup -1.1266 ns, hold -0.49281 ns at SS
    FAIL  ir           drop/VDD 9.47 %, drop/VSS 9.18 % (at most 2)
    FAIL  lvs          62 n-wells reach no tap (fill every row)
    FAIL  clocks       lockup latch skew 0.56 ns in shift, clock slew 234 ps at TT
    FAIL  levels       the partition's report says FAIL

Run 16, routed again with the smaller reserve and with the memories'
blockages filled (commit 0905b47), went through every check but ``drc``,
``mutants`` and ``levels`` (``--only``, so not a sign-off run):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 14
     - run 16
   * - worst setup slack
     - -1,127 ps
     - -226 ps (152 endpoints)
   * - worst hold slack, func
     - -493 ps
     - -47 ps (18 endpoints)
   * - worst hold slack, shift (scan inputs)
     - 
     - -112 ps
   * - pins over the slew limit
     - 243
     - 153 (test mode net 1.31 ns)
   * - static drop VDD, VSS
     - 9.47%, 9.18%
     - 8.30%, 4.96%
   * - lockup latch clock skew, shift
     - 0.56 ns
     - 0.37 ns
   * - lvs
     - 62 wells without a tap
     - pass
   * - wire length
     - 220,484 um
     - 207,720 um

The ECO stage then ran on run 16's routed database (run 17). With the
extracted parasitics it took out 639 hold buffers from the symbol inputs,
added 139 hold buffers and resized 578 cells, and left -15.8 ps of setup
and -2.0 ps of hold on the functional clock before routing. Its first
global route stopped on ``GRT-0076`` (a net without guides), because pin
access had not been run in that session; the stage now runs it, and it
also lifts the case analysis on the test signals and times the scan
inputs for its repair.

ECO (run 17)
------------

The second attempt, with pin access, the test signals and the scan inputs,
repaired run 16 to -15.8 ps of setup before routing, took every signal
wire out and routed the top again. Global routing left 1,186 cells
overflowed and the detailed router converged (4,180, 517, 2, 2 and 0
violations). Timed one corner a session on the flow's extraction, which
read run 16 exactly as sign-off did:

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup, func, SS
     - -226.4 ps
     - -72.7 ps (CORDIC stage 4)
   * - hold, func, SS
     - -46.7 ps
     - +13.5 ps
   * - hold, func, FF
     - -24.1 ps
     - -2.7 ps (SI pins)
   * - hold, shift, SS
     - -111.9 ps
     - +13.5 ps

The routed layout lost 57 ps of setup against the estimate before routing.
Run 17 has not been through the sign-off command.

.. image:: images/cpr_routed_run17.png
   :width: 200

The picture is run 17's routed top.
