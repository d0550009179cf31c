Runs 5 to 8: adders in synthesis
================================

Run 3 failed by 197.6 ps. The RTL of commit e087233 took the Booth
recoding of the filter's coefficients out of the filter's sums, formed the
multiplier operands one stage earlier and gave the two arctangents of the
partition one micro-rotation a stage. Runs 5 to 7 stopped at the floorplan
stage, where the flow repairs timing with ideal clocks and no wires, because
the figures there already showed what was wrong.

In run 5 one micro-rotation of the ML stage's arctangent, a single 22-bit
addition, took 820 ps::

    u_ml_stage.u_vector.stage_q[4][21]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    ...  XNOR2x2, then 16 MAJx2 in a row, then AO21, AO22, AO221, AO32 ...
    u_ml_stage.u_vector.stage_q[5][21]$_DFF_P_/D      875.4 arrival

That is a ripple-carry adder, although the adders are mapped to Kogge-Stone
prefix trees before ABC. A small trial of the same arctangent alone gave
about 650 ps for the stage. With a slow 24-bit multiplier added to the trial
the stage grew to 920 ps: the flow's ABC script repeats five rounds of
restructuring and mapping, and every round relaxes each path up to the
longest one in the design. The ABC clock period does not help, since the
script file has no delay target in it (run 6 gave the same netlist at 450
and 550 ps).

Run 8 maps in one round of choices and delay mapping
(``flow/scripts/abc_single_round.tcl``), with Booth multipliers and
carry-save trees from Yosys. The floorplan stage found no setup violation,
and synthesis gave 66,670 cells instead of 75,294.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup slack
     - total negative slack
     - cells
   * - 3
     - detailed placement
     - -197.6 ps
     - -26.4 ns
     - 85,283 placed
   * - 7
     - floorplan, ideal clocks
     - -92.9 ps
     - -20.5 ns
     - 75,294 synthesized
   * - 8
     - floorplan, ideal clocks
     - met
     -
     - 66,670 synthesized
   * - 8
     - detailed placement
     - -38.2 ps
     - -1.9 ns
     - 70,460 placed

Report lines of run 8 after placement::

    worst slack max -38.2
    tns max -1874.6
    worst slack min -12.3
    Placed cells: 70460, cell area 10304.0 um2
    Scan stitch: 8 chains of 1167 to 1168 flops, 8 tie cells removed

The placed slack is within the -47 ps target. The worst paths run from the
filter's registered Booth digits into its partial sums, where each digit
drives about 40 row inputs, and through the 16-bit multipliers of the
frequency lane. Hold is repaired with the clock tree. The chains were
stitched by ``flow/scripts/scan_stitch.tcl`` with 1,167 or 1,168 flops each
and no hop over 13.5 um. The run was made on the old core, so the
utilization is 52%. The next run resizes the core for 56%.

.. image:: images/cpr_tributary_placed_run8.png
