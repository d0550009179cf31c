Run 1: first placement of the partition
=======================================

The first RTL (two lanes, nine-tap filters per lane, the first frequency lane)
was synthesized with LVT, RVT and SLVT, an empty adder map and no ABC inside
synthesis, had its flops swapped to ``SDFHx1`` after the floorplan, and was
placed on a 190 by 125 um die with both delay lines flush with their edges.
The SDC was the functional one: 941 ps, 28 ps setup uncertainty, 5% derates
and 10% on the macros, ideal clock.

Report lines (``report_placed.tcl``)::

    worst slack max -333.9
    tns max -86077.5
    worst slack min 11.0
    Placed cells: 99779, cell area 12576.0 um2

Global routing found no overflow at 15% usage. The worst paths started at the
filter's window registers and ran through the unpipelined partial-product sums
of the coefficient multipliers, and through two micro-rotations of the
arctangents in one stage.

Before the timing could be worked, the model showed that this stage 1 did not
recover 64-QAM at all (review finding R19), so the filter was replaced by one
33-cycle filter over cycle sums. Nothing from this run carried over except the
floorplan scripts.
