Run 9: the partition on its 56% core, through the clock tree
============================================================

Run 8 placed the partition within the target on the old core, at 52%
utilization. The core was resized for its netlist to 169.56 by 113.40 um
(die 170.64 by 114.48 um, on the 2.16 um grid), and run 9 took the same
synthesis through the whole flow, with the scan enable tree and the chain
stitch as hooks of the placement stages and the clock tree and routing
settings of ``doc/flow.rst``.

Report lines::

    worst slack max -32.2                     (placed)
    tns max -1705.3
    Placed cells: 70224, cell area 10283.0 um2
    Design area 10812 um^2 56% utilization.
    Scan enable tree: 1434 buffers.
    Scan stitch: 8 chains of 1167 to 1168 flops, 8 tie cells removed

    Total number of Clock Roots: 66.          (clock tree)
    Total number of Buffers Inserted: 717.
    318.3   394.9 latency
             76.6 skew
    worst slack max -8.1
    worst slack min 8.7

    Total          2241308        450869           20.12%    0 / 0 / 0
    [INFO FLW-0009] Clock clk slack -19.517    (global route, after repair)

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - total negative slack
     - worst hold slack
   * - detailed placement
     - -32.2 ps
     - -1.71 ns
     - -12.3 ps (no tree yet)
   * - clock tree and repair
     - -8.1 ps
     - -0.03 ns
     - +8.7 ps
   * - global route and repair
     - -19.5 ps
     -
     - repaired to 10 ps

The clock tree's 66 roots are ``clk`` and the 64 gated row clocks of the
phase buffer. Its skew of 76.6 ps lies between those rows and the datapath;
the port registers, which the budgets depend on, were not yet read against
the 20 ps of the port-budget derivation. Global routing found no overflow,
but M5 and M6 carry under 3% of the wire, so the detailed router works
mostly on M2 to M4. The repair after global routing spent 27 minutes and
left -19.5 ps, mostly in the filter's partial sums and the frequency lane's
multipliers.

The detailed router's first pass took 33 minutes at 8 threads and left
13,239 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    EOL                  0    542      0     63      0     30
    Metal Spacing       72    289      0    705      0    225
    Recheck             17   3320      0   1870      0    307
    Short                0    962     18    182     10    131
    eolKeepOut           0   3678      0    285      0    212
    Total wire length on LAYER M2 = 87155 um.
    Total wire length on LAYER M5 = 5968 um.
    Total wire length on LAYER M6 = 2405 um.

Global routing left M2 half full and M5 and M6 almost empty, so the
detailed router has to fit most short connections on M2 next to the pin
shapes. The second pass brought the count down to 1,512, of which 450 are
end-of-line keep-outs and 217 rechecks on M2. The router then converged on
its own, and the run went on through fill and GDS::

    [INFO DRT-0199]   Number of violations = 840.      (third pass)
    [INFO DRT-0199]   Number of violations = 68.       (fourth pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:45:51, elapsed time = 02:43:14, peak = 25567.80 (MB)
    Total wire length = 257041 um.
    Total wire length on LAYER M5 = 6061 um.
    Total wire length on LAYER M6 = 2549 um.

The flow's final report, which loads SS and FF in one session, gave +3.3 ps
of setup slack, -2.1 ps of hold slack on five endpoints, 79,079 cells and
59.4% utilization. The layer adjustments stay as run 9 had them (0.45, 0.35
and 0.20 on M2 to M4), because they routed clean; the higher figures tried
in the notes for the next run were not needed.

.. image:: images/cpr_tributary_routed_run9.png
   :width: 360

.. image:: images/cpr_tributary_placed_run9.png
