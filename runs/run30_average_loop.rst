Runs 30 and 31: the top with the new averaging loop
===================================================

Run 29's sign-off missed setup by 201.0 ps at SS on the frequency
combiner's averaging loop, with its cells nearly all SLVT, so the loop was
changed in the RTL (commit 52bb77a). The update ``average + ((scaled -
average) >>> a)`` is now formed as ``average + ~(average >>> a) + (scaled
>>> a)`` plus one where the shift drops no set bit of the average. That is
the same value modulo 2**44, with both shifts side by side, a carry-save
stage and one 44-bit carry chain instead of a subtraction, a shift and an
addition in series. The exponent's register stage moved into the combiner
and holds the one-hot shift select, with the window update and the first
average folded in, so the loop also lost its decoder and its enable mux.

The identity was proved in the one-hot form of the RTL by a Yosys SAT miter
against the old expression, for every average, window sum and exponent
(24 s), and the same miter fails with the rounding bit inverted. The top's
bench passes 16 of 16 cases on the new RTL and fails 11 of 16 with the
rounding bit inverted. Without wires, at SS, the loop's longest path went
from 626 to 530 ps in synthesis.

Run 30 took the top from synthesis to its views at 8 threads on run 27's
partition views, with the ECO changes of commits cdcc30e to 275fa22 (slew
and capacitance margins of 20% before routing, every clock leaf sized to
75 ps at SS, slew passes in the Vt swap ECO, registers kept at their Vt at
the top). Its ECO's leaf sizing did not yet take leaves of other Vt. The
chain took 1 h 33 min, 55 min of it the register hold part with the
detailed route.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - run 29
     - run 30
   * - global route: setup WNS at SS
     - -402.7 ps
     - -98.3 ps
   * - global route: nets with overflow, wire overflow
     - 1,365, 912
     - 387, 4
   * - ECO after repair, before routing (placement parasitics)
     - -26.0 ps
     - -52.0 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - Vt swap ECO, after swaps (extracted wires)
     - -201.0 ps
     - -29.4 ps
   * - slew pins over the limit after the Vt swap ECO
     - 231
     - 11

The averaging loop is no longer among the worst paths. The strip is far
less congested at global route, since the old loop's subtraction and the
shift of its 45-bit difference are gone.

Run 30 was signed off from a copy of the checkout whose build folder held
run 30's top (``signoff run``, ``-j 6``), as a trial: there the lock check
had nothing to compare, and the partition's power counted only from its
Liberty view, so its drop figure is not comparable. It read:

* slack open, only setup at SS in func and bist: -29.4 ps on
  ``u_reset_control.core_reset_n`` to ``u_tributary3/rst_n``, 1 endpoint.
  Hold passes in every mode and corner, so the scan-input hold misses of
  run 29 are gone.
* electrical open: 11 pins over the slew limit at SS, 6 at TT and FF.
* clocks pass, which makes the pending row ``cpr:clocks`` fail as stale.
* ir open: VDD 2.155% at the west window memory (see run 31).
* lvs, equiv, rtl, routing, gatesim (24 of 24), crossings, bench and the
  rest pass.

The reset path
--------------

The reset register launches at the top registers' arrival (671.0 ps at SS)
and its path to tributary 3, 400 um north, takes 349 ps of SLVT repeaters
and wire, against a partition pin whose setup arc is 255.5 ps. The ECO now
moves the clock pin of the registers in ``ECO_EARLY_REGISTERS`` from their
leaf net to the net ahead of the leaf buffer (commit 3b54913). On run 31's
global-routed database with placement parasitics this took the path from
-119.2 to -74.1 ps before repair.

The drop at the west window memory
----------------------------------

In run 29's drop map the west window memory's power read 13.8 mV against
9.1 mV for the cells around it, while the east memory read 10.6 mV. A
trial of ``power`` and ``ir`` alone on run 29's routed top with every bump
4 um lower read 2.2005% against 2.193%, so bump distance was not the
cause. The M7 straps show it: the strap 0.4 um from the west memory's line
is a ground strap, and its power straps stand 5 um away, where the east
memory has a power strap 0.68 um from its line. Run 31 has a power strap
0.68 um west of the west memory's line (commit e9e8bc4), and its drop is
1.75% on VDD.

The last slew pins
------------------

The pins left over the slew limit in run 30 are mostly the inputs of the
channel repeaters on ``cfg_taps`` links over tributary 1 (``wire1103/A``
291 ps at SS, 295 ps at FF). Each of those nets joins a repeater in
channel 1 to one in channel 2, 124 um apart in a straight column, but was
routed over 310 um: along channel 1 on M4 to the die's east or west side
column, up that column on M3 and back along channel 2, with no wire on M7.
The side columns hold the symbol ports' buffers and are open from M1 to M6,
so the router found its way round the partition there. Keeping long
vertical links out of the side columns, so that they cross on M7, is the
next step; no run has tried it.

Run 31
------

Run 31 took the top from synthesis again at 8 threads, with the M7 power
strap beside the west window memory's line (commit e9e8bc4), the leaf
sizing of every Vt and the kept register Vt. Its ECO was started again from
its global-routed database with the reset register clocked one buffer early
(commit 3b54913); the earlier attempt was stopped in detailed routing. From
the ECO to the views took 1 h 15 min, 59 min of it the register hold part
with the detailed route (0 violations).

.. image:: images/cpr_routed_run31.png
   :width: 120

The picture is M2 to M7 of run 31's merged final GDS.

.. list-table::
   :header-rows: 1

   * - step
     - run 31
   * - global route: setup WNS at SS, nets with overflow
     - -98.3 ps, 387
   * - ECO after repair, before routing (placement parasitics)
     - -44.4 ps
   * - register hold part, after repair (fast corner)
     - +10.3 ps
   * - Vt swap ECO, after 44 swaps (extracted wires)
     - +14.1 ps, 7 slew pins
   * - SLVT cells, hold buffers (own check)
     - 25.1%, 2.23% of cell area

Run 31's sign-off (``make signoff-run-cpr``, ``-j 8``, 65 min, of which
``drc`` 3,907 s) read SIGNOFF FAIL with 24 checks passed:

* slack open: setup met in every mode and corner (+16.0 ps), hold -5.9 ps
  at FF in every mode on two scan inputs of the arctangent
  (``u_cordic.stage_i[1][18]`` to ``stage_q[1][18]/SI``). The only cell on
  that path is its launching register, which the Vt swap ECO keeps and
  whose setup slack leaves no room for a slower Vt.
* electrical open: 7 pins over the slew limit at every corner, worst
  392.7 ps at ``wire1119/A``, the side-column detours above.
* clocks failed: 83.8 ps of clock slew at TT at the reset register that the
  ECO moved onto the trunk net, the one clock pin over 60 ps.
* ir passed its limits, VDD 1.75% (11.0 mV) and VSS 1.86% (11.7 mV), and
  failed only on the row ``cpr:ir``, which the strap had made stale. Levels
  failed only on the stale row ``cpr:levels``, and record on the figures of
  run 25 (die, slack, endpoints, wire length). The rows were removed and
  ``runs/signoff.csv`` regenerated with ``scripts/record_figures.py``.
  A second run of every check but drc and mutants (``--only``, ``-j 8``,
  17 min, commit 904633a) then read SIGNOFF PARTIAL with 25 passed: ir,
  levels and record pass, and slack, clocks and electrical stay open
  under their rows.
* drc (0 findings in 216 windows), lvs, equiv, rtl, routing, gatesim (24 of
  24), crossings, bench, mutants (28 of 30, 16 of 20) and the rest passed.

The own checks on run 31: the chain check and the flush of all 36 chains
pass (11,943 bits), and the flush with chain 2 cut fails with 441 bits
differing; physical (SLVT 25.1%, hold buffers 2.23% of cell area, channels
6.48 um) and the reset simulation pass; the drop of both levels sums to
2.21% against 2.4%. Flat timing reads setup -11.0 ps at SS on the reset
path into tributary 3's ``u_front_end.boundary_accepted``, which the top
alone reads as met through the partition's timing view, and the same hold
miss as the top alone. The partitions' flops arrive +52.5 to +72.4 ps after
the top's registers at SS against 20 ps (run 29: +30.9 to +43.2 ps): the
ECO's leaf sizing speeds the top's leaves after the tree has balanced the
copies.

Next
----

* Balance the partitions' clock against the top's leaves after the ECO's
  leaf sizing, not before it, and check that the reset register's early
  clock then still holds its setup; give that register a leaf buffer of
  its own instead of the trunk net.
* Keep vertical links out of the side columns, so that the ``cfg_taps``
  links cross on M7.
* Add a hold buffer ahead of the arctangent's two scan inputs in the ECO.
