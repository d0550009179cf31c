Run 27: the partition at the 56% outline, from synthesis
=========================================================

Run 27 took the partition from synthesis to its views (``make
finish-cpr_tributary views-cpr_tributary``, 12 threads) on the outline
sized for 56% after routing: a core of 180.36 by 115.56 um (die 181.44 by
116.64 um) instead of 169.56 by 113.40 um, where run 19 ended at 60.5%. The
configuration was that of commit 50c7fcb up to the clock tree; from global
route on it also had ``SLEW_MARGIN = 15`` (commit b7812e1), added while the
tree was being built. The signal pins keep run 9's places, those of the
east edge moved to the new east edge (``tributary_pins.tcl``, 301 pins, 65
moved). It is the first partition routed from synthesis since run 19, and
so the first whose scan flops took their Vt twin in the Vt swap ECO from
the start.

.. image:: images/cpr_tributary_routed_run27.png
   :width: 480

The picture is the final GDS, M2 to M5 only (``scripts/draw_layout.py``):
the delay lines against the west and east walls, the grid's M5 straps
every 2.7 um.

Stages
------

From the flow's logs (elapsed time, 12 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 4 min
     - 9,338 flops swapped to scan
   * - placement
     - 13 min
     - 10,759 um2 (51.6% of the core, cells, taps and macros) at global
       placement, 10,955 um2 (53%) legal
   * - clock tree and repair
     - 29 min
     - setup -16.4 ps, TNS -73.6 ps at placement parasitics
   * - global route and repair
     - 17 min
     - no overflow on any layer; the repair to 15% under the slew limit
       found no net to repair; 98 buffers, 2,892 cells resized (2,775 to
       another Vt), 119 hold buffers; setup -29.8 ps, hold +15.0 ps;
       11,594 um2 (55.6%)
   * - detailed route
     - 1 h 32 min
     - 0 violations, 30.1 GB at peak (run 19: 3 h 17 min)
   * - Vt swap ECO
     - 2 min
     - -5.6 ps before, +10.2 ps after, hold +5.0 ps; 111 cells swapped,
       14,493 of 79,332 cells SLVT (18.3%)
   * - grid via ECO, fill, report, GDS, views
     - 17 min
     -

Synthesis to views took 2 h 57 min. The larger core routed in less than
half of run 19's time; the first pass left 14,716 violations, the second
957, and the router reached none.

Own checks
----------

``make own-checks-cpr_tributary`` on the final database all pass: 8 chains
of 1,167 or 1,168 flops (0.09%), longest hop 15.56 um; the flush of 2,062
bits passes and fails with chain 5 cut; utilization 55.6% (11,594.2 um2 on
20,842.4 um2); SLVT 18.3%; hold buffers 3.78% of cell area (5,737); port
registers within 14.3 ps of the reference at SS and 10.9 ps at FF; the
reset simulation passes.

Sign-off
--------

The first sign-off (``make signoff-run-cpr_tributary``, ``-j 6``, at commit
f0266b1 with the pending list of that commit) found ``electrical`` clean:
its only failing item was the pending row for the two slew pins of runs 19
and 24, now stale::

    FAIL  electrical   25 of 26 items passed, 907 s
            fail pending/*: nothing fails under the pending row cpr_tributary:electrical: remove the row

The row and the utilization row were taken out of ``signoff/pending``.
``scripts/record_figures.py`` then gave ``runs/signoff.csv`` run 27's
figures, and the second sign-off (same command, at commit 2ab13ca) read
SIGNOFF PASS, the partition's first::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  macros       7 of 7 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 613 s
    PASS  crossings    6 of 6 items passed, 680 s
    PASS  electrical   25 of 25 items passed, 820 s
    PASS  parasitics   3 of 3 items passed, 824 s
    PASS  slack        72 of 72 items passed, 834 s
    PASS  corners      17 of 17 items passed, 835 s
    PASS  bench        11 of 11 items passed, 948 s
    PASS  power        3 of 3 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1470 s
    PASS  routing      6 of 6 items passed, 1695 s
    PASS  gatesim      16 of 16 items passed, 1813 s
    PASS  rtl          7 of 7 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  exceptions   3 of 3 items passed, 2113 s
    PASS  constrained  33 of 33 items passed, 2114 s
    PASS  clocks       20 of 20 items passed, 2114 s
    PASS  sdc          38 of 38 items passed, 2115 s
    PASS  mutants      2 of 2 items passed, 2142 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpr_tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +10.2 ps at SS and hold +5.0 ps at FF in every mode,
static drop 0.35% (2.19 mV), 51.3 mW on the 64-QAM workload, 79,332
cells, 11,058.8 um2 of cells, 260,536 um of wire, 0 DRC violations,
clock slew 50.9 ps, mutants 93.3% of all and 75% of control.
