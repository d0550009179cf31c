Clock tree and routing
======================

The partition is taken from its placed database to GDS by the flow, with the
settings in ``flow/cpr_tributary/config.mk`` and hooks of our own in
``flow/scripts/``. Each stage leaves its result in ``build/cpr_tributary/``
under the flow's name and runs again only when the database it starts from
is newer. Dates follow content: before any target runs, the Makefile gives
every tracked file whose content it has seen before the date it had then
(``scripts/restore_dates.py``, with its record in the build folder), so a
fresh checkout of the same sources reruns nothing.

.. list-table::
   :header-rows: 1

   * - target
     - starts from
     - leaves
   * - ``make cts-cpr_tributary``
     - ``3_place.odb``
     - ``4_cts.odb``
   * - ``make route-cpr_tributary``
     - ``4_cts.odb``
     - ``5_route.odb``, global and detailed routing, no fill
   * - ``make eco-cpr_tributary``
     - ``5_route.odb``
     - ``5_route_eco.odb``
   * - ``make finish-cpr_tributary``
     - ``5_route_eco.odb`` if it exists, else ``5_route.odb``
     - ``6_final.odb``, ``.gds``, ``.v``, ``.spef`` and ``.sdc``
   * - ``make views-cpr_tributary``
     - ``6_final.odb`` and ``6_final.spef``
     - ``cpr_tributary.lef``, ``cpr_tributary_{slow,typical,fast}.lib``,
       ``cpr_tributary_{func,shift,capture,bist}.sdc``
   * - ``make abstract-cpr_tributary``
     - the views
     - ``abstract/``, which the top's floorplan reads
   * - ``make report-final-cpr_tributary``
     - ``6_final.odb``
     - timing at both corners, cells, markers and a picture

Corners
-------

Synthesis maps at SS alone. Every later stage times SS and FF in one
session (``CORNERS``), so that hold is repaired at FF, where it is shortest,
while setup is repaired at SS. The delay lines have a typical view only,
which serves both corners with its 10% derate from the SDC.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``), the
Vt of the flops, so it adds no SLVT cells. Leaf clusters hold at most 20
sinks within 25 um, and buffers stand at most 60 um apart. Before the tree
is built the clock wire estimate is set to M5, because the platform's
estimate (51 ohm/um) is close to three times M5's and would size the tree
for wires it does not have.

The tree has 66 roots: ``clk`` and the 64 row clocks of the phase buffer,
each behind its own clock gate. The tree builder puts the row clock gates
and the delay lines on a branch of their own and balances it against the
register branch.

The tree builder takes no skew target. The sign-off limit binds the
registers on port paths, which must arrive close to the mean of all
registers, so skew and latency are read from the stage's report at both
corners. Note that the skew of ``report_clock_latency`` sets the early
arrival of one register against the late arrival of another, so at SS it
carries about 40 ps of the 5% derates on 400 ps of latency.

Port budgets and hold
---------------------

The partition's port delays count from the mean clock arrival at its
registers (Timing constraints, section Partition port budgets). Before the
tree that mean is zero, so the flow skips its own repair after the tree,
and the hook ``tributary_cts_repair.tcl`` reads the SDC again with the tree
built. Repair then works on the budgets that sign-off will use.

Hold is repaired to 10 ps at both corners in every stage, because hold
inside a block timed flat with the top reads a few picoseconds worse than in
the block alone. The hold buffers must stay under 8% of the cell area.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. M7 and above belong to the
top. Global routing holds back part of each layer's capacity for the
detailed router:

.. list-table::
   :header-rows: 1

   * - layer
     - adjustment
   * - M2
     - 0.45
   * - M3
     - 0.35
   * - M4
     - 0.20
   * - M5
     - 0.20
   * - M6
     - 0.15

M2 and M3 carry the cell pins' escapes, so they keep the most room. With
these figures global routing leaves M5 and M6 with about 3% of the wire,
and the detailed router's first pass leaves over 13,000 violations, most on
M2. It still converged in run 9, to none after four passes and a few
repair rounds, in 2 h 43 min at 8 threads. The placer reads the stock
figure (0.25 on every layer) from the floorplan, and these figures are set
only before global routing.

The technology LEF has no antenna rules, so antenna repair is left out.
Fill uses filler cells only, without decap, because static drop gains
nothing from decap and decap placed after routing can break spacing to the
wires.

ECO
---

``tributary_eco.tcl`` mends what sign-off finds on the routed database. It
extracts the routed wires and makes three kinds of change:

* Each delay line gets a clock buffer of its own beside its clock pins. The
  tree builder had put both macros, at opposite edges, on one leaf buffer in
  the middle of the block, and their clock pins reached 243 ps of slew
  against the 200 ps limit (run 9).
* Each scan port gets a buffer beside its pin. The chains are stitched after
  the flow's port buffering, so the ports met the first and last scan cells
  directly.
* Hold is repaired to the flow's 10 ps margin. The scan inputs are timed for
  this step with the shift mode's minimum input delay, because the
  functional SDC cuts them, and their hold in shift and capture mode (up to
  -55 ps at SS in run 9) was never repaired.

Only new and resized cells are legalized, the rest being locked for the
step. The wires of every net on a changed cell are stripped, and the nets
are routed again incrementally.

Timing the shift mode as a second mode in the same session, with
``read_sdc -mode`` and ``define_scene``, was tried first. The resizer then
stopped on an assertion in ``setLayerRC``, because its layer resistances
exist only for the scenes defined when the platform's RC file was read.

The edits and the repair work: on run 9's routed database they gave 237
hold buffers and left +3.3 ps of setup and +10.0 ps of hold before routing.
The routing does not. The incremental global route hands guides for every
net to the detailed router, which then routes the whole block again over
its existing wires. Its first pass had 544,888 violations at 40% and was
stopped. Until the router leaves unchanged nets alone, finish takes the
routed database without the ECO, and the stage is run by hand only
(``make eco-cpr_tributary``).

Hand-off views
--------------

The netlist, SPEF and GDS come from the finish stage. Timing views are
written at SS, TT and FF, each in a session of its own, because with several
corners loaded every view would take the slow corner's clock-to-output. They
are read from ``shift.sdc`` with ``timing_view`` set, which leaves the driver
off ``clk`` and ``test_mode`` and ``scan_en`` free (Timing constraints,
section Drivers, loads and slew). The SDC of each mode is written out on the
final layout, with the reference register that it found for the port
budgets.
