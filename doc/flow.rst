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
   * - ``make vt-eco-cpr_tributary``
     - ``5_route.odb`` (the ECO is not chained yet, see ECO)
     - ``5_route_vt.odb``
   * - ``make routed-eco-cpr_tributary``
     - ``5_route_vt.odb``
     - ``5_6_routed_eco.odb``, out of the chain (see Routed ECO)
   * - ``make grid-eco-cpr_tributary``
     - ``5_route_vt.odb``
     - ``5_7_grid_eco.odb``
   * - ``make finish-cpr_tributary``
     - ``5_7_grid_eco.odb``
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

Synthesis
---------

Both levels run the flow's Yosys script with a coarse step of our own
(``synth_coarse.tcl``). Yosys reads the pipeline arrays (CORDIC stages,
ramp words, FIR history) as memories. Its stock memory pass joins
neighbouring words into wide words and folds a register after a read into
the read port, and the flip-flops are then named after the wide words
(``ramp[0][100]`` holds ``ramp[4][22]``). The sign-off comparison of the
final netlist with the RTL paired such flip-flops with the wrong registers
and failed on run 9's partition. The coarse step is the stock one with
``memory -nomap -nowiden -nordff``, so that every flip-flop keeps the name of
its RTL register. A partition synthesized and floorplanned with it passed
the comparison (``rtl``, 7 of 7 items, and ``equiv``) for 17 um2 more cell
area (9,694 against 9,677 um2). Registers that Yosys merges because they
always hold the same value stay merged, because the comparison pairs them.
Run 9's database predates the change.

ABC maps in one round (``abc_single_round.tcl``), for the reason given in
the record of run 8.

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

Hold is repaired to 15 ps at both corners in every stage, because hold
inside a block timed flat with the top reads a few picoseconds worse than in
the block alone, and sign-off's one-corner FF session read 4.4 ps below
zero where the flow's two-corner session had repaired to 10 ps (run 9).
The hold buffers must stay under 8% of the cell area.

Three fixes that run 9's sign-off called for are made before routing, in
the hooks. Each delay line gets a clock buffer beside its clock pins before
repair after the tree. The scan ports get their buffers once the chains are
stitched (``tributary_detail_place.tcl``). The scan inputs, which the
functional SDC cuts, are timed with the shift mode's minimum input delay in
the repair after the tree, so their hold in shift and capture mode is
repaired. Every signal pin stays where run 9 placed it, from the list that
``make pin-list-cpr_tributary`` writes, because the top is built on run 9's
abstract.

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
stopped. The stage is run by hand only (``make eco-cpr_tributary``); the routed
ECO below routes only the changed nets. Since run 15 the delay line
buffers, the scan port buffers and the scan input timing are built into
the placement and tree steps instead, and finish takes the routed
database through the Vt swap ECO below.

Vt swap ECO
-----------

``vt_swap_eco.tcl`` closes the last picoseconds on the routed database of
either level without new cells. A cell of another Vt has the same layout
but for its implant, so a swap needs no legalization and no routing, and
the GDS is written again by the finish stage.

* Every cell on a path under the setup margin (10 ps), from the capturing
  register back to the launching register, macro or port, goes to SLVT.
  This is repeated until no failing path has a cell left to swap.
* A swap is taken back if its cell lies on a path that then misses hold.
* A path that misses hold by up to 20 ps takes a slower Vt (SLVT to LVT,
  LVT to RVT) on the cell nearest its endpoint that has 50 ps of setup
  slack to spare. Larger misses need buffers. In a session with both
  corners loaded, the top's register clock reads up to 250 ps of hold miss
  that sign-off does not see, and the window keeps the stage off those.
* Every pin over the slew limit on the extracted wires gives its net's
  driver the next faster Vt (RVT to LVT, LVT to SLVT under the cap), for up
  to three passes after the setup swaps and again after the hold swaps,
  which leaves alone the cells that the hold swaps slowed. On run 29's
  routed top it took the 231 slew pins that sign-off had read to 123.
* The top keeps its registers' Vt (``VT_ECO_SKIP_REGISTERS``). Its ECO
  timing reads the functional SDC, where shift paths go untimed, and in
  run 29 the swapped registers of the averaging loop left the scan inputs
  that they drive 5.7 to 23.6 ps short of hold in every test mode.
* At the top it first sets the Vt of the delay chain ahead of the
  register tree (``VT_ECO_COPY_BALANCE``, ``copy_balance.tcl``; see the
  top's ECO below), so that the copies' flops and the top's registers see
  one edge on the extracted wires. Only the chain buffers' Vt changes.
* Cells that drive clock nets keep their Vt in the setup, hold and slew
  passes.

The stage stops with an error if any cell was added, removed or moved, or
changed to anything but its own Vt twin. The resizer has a ``vt_swap``
move of its own, but on a routed database it crashes in the global
router's callback, so the loop is written with the timer's
``replace_cell``. The path ends are read out before any swap, because a
later query can leave them stale.

On run 17's routed top it took setup at SS from -72.7 to -22.2 ps and hold
at FF from -2.7 to +2.8 ps with 479 swaps, in 2.5 minutes.

Scan flops stand on the don't-use list only to keep them out of
synthesis, so the stage lets a scan flop take its own Vt twin. Before run
23 it did not, and the launching flop of the partition's worst path
(``u_square_q.product[2]``, 81 ps from clock to output at SS) stayed LVT
while every cell after it was SLVT.

Routed ECO
----------

``routed_eco.tcl`` repairs what is left after the Vt swap ECO on the
routed database of either level and routes only the nets that it
changed. It reads the wires extracted in a session of its own, so that a
new or changed net is estimated from its placement and every other net
keeps its extracted parasitics.

* ``repair_design`` mends slew, capacitance and fanout.
* ``repair_timing`` repairs setup to ``ROUTED_ECO_SETUP_MARGIN`` and hold
  to ``ROUTED_ECO_HOLD_MARGIN``. Registers keep their masters, so that the clock
  trees stay as built, and pins are not swapped, because a swap changes a
  net's pins without a sign on the cell. The top cuts its register clocks
  from the hold repair, as its first ECO does.
* New and resized cells are legalized with every other cell locked.
* Every net whose pins changed, by a new, resized or moved cell or by
  buffering, is stripped of its wire. A full global route finds guides,
  and only the stripped nets keep theirs.
* The detailed router runs one pass at a time (``-single_step_dr`` and
  ``drt::step_dr``): one in its incremental mode, which routes the
  stripped nets and rips up only what they run into, then passes in its
  rule-repair mode until no violation is left. A net that was ripped up
  and left without a wire gets its guides back, and the router runs
  again, for three rounds at most.

Run whole, the router's first pass rips up every net of each tile and
routes the block again (544,888 violations at 40% of that pass on run 9's
partition). With guides on every net, track assignment takes every net
and the incremental pass costs about as much: on run 22's top it took
54 minutes and left 3,087 violations, and on the partition it reached 25
GB at 40% of the pass, where the machine ran out of memory. The
incremental global route fails on a routed database (FastRoute finds no
segment at a resized cell's pin, GRT-0703, and CUGR stops on a
segmentation fault in its congestion update), so the stage runs a full
global route.

On the partition the stage does not pay. Run 19's database, after the Vt
swap ECO, needed one buffer for its two slew pins, so two nets were
routed again. The incremental pass still worked through every tile of
the block in 43 minutes at 8 threads and 27 GB and left 483 violations,
most of them M1 and M2 spacing, and the rule-repair passes that followed
took 20 minutes each and cleared six. It was stopped. On run 22's top,
where the repair changed 581 cells and 1,279 nets, the incremental pass
took 43 minutes at 6 threads and left 3,452 violations, and the first
rule-repair pass reached 10% in 8 minutes. The Makefile leaves the stage
out of both chains unless ``TRIBUTARY_ROUTED_ECO`` or ``TOP_ROUTED_ECO``
is set.

Grid via ECO
------------

``grid_via_eco.tcl`` gives a routed database of either level the grid vias
that ``pdn_vias.tcl`` draws after pdngen (Floorplan, section Power grid):
one-track M4 enclosures on the macros' supply bars and via names of the
design's own. Each M4 enclosure shrinks to a track inside its bar, and the
cuts and M5 shape above it move 12 nm along their strap. No signal routes on
M4 over the macros, and the straps stand about 1 um from the nearest
signal pin, so no signal wire or timing changes. The Makefile runs it on
the partition after the Vt swap ECO (``make grid-eco-cpr_tributary``,
``5_7_grid_eco.odb``), and finish takes its result. The straps keep their
routed places, so the arrays on the strap that overhangs a bar end keep
their narrower width. With ``VIA_ECO_CHECK_ONLY`` set it only checks, and
on run 19's routed partition the check fails.

``cpr_strip_m8_eco.tcl`` gives a routed top the strip's power-heavy M8
periods in the same way, after the top's Vt swap ECO (``make
grid-eco-cpr``). M8 and M9 carry no signal,
and each new power strap is a copy of the power strap two places away with
its vias, whose M7 shapes lie inside the M7 power straps. On a copy of run
22's routed top it removed four ground straps with their vias (152 shapes)
and copied two power straps (72 shapes), and the flow's drop analysis of
the result read 18% less power drop at both window memories, the same as on
a new floorplan.

On a copy of the routed partition it rebuilt 80,350 vias in about a minute.
Streamed and merged into run 22's top, that partition left 24 nm enclosures
over the west delay line and a plain M5 rectangle where run 22's strip strap
had its 2 nm step.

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

``make early-abstract-cpr_tributary`` writes the same abstract and views
from the clock tree's database (``4_cts.odb``) with placement parasitics
into ``build/cpr_tributary/early_abstract/``, and a top run with
``PARTITION_ABSTRACT=early_abstract`` reads them. Such a run can judge the
top's grid, congestion and setup while the partition is being routed; its
tree and hold need the routed views, whose clock latency differs.

Top
---

The top (``cpr``) follows the same stages with its own hooks, under the
``-cpr`` targets. It reads the routed partition through the abstract and
the three timing views in ``build/cpr_tributary/abstract/``, and its GDS
takes the partition's routed GDS in.

.. list-table::
   :header-rows: 1

   * - target
     - starts from
     - leaves
   * - ``make place-cpr``
     - the RTL and the partition's abstract
     - ``3_place.odb``, chains stitched
   * - ``make cts-cpr``
     - ``3_place.odb``
     - ``4_cts.odb``
   * - ``make route-cpr``
     - ``4_cts.odb``
     - ``5_1_grt.odb``, global routing alone
   * - ``make eco-cpr``
     - ``5_1_grt.odb``
     - ``5_route_eco.odb``, repaired and routed in detail
   * - ``make vt-eco-cpr``
     - ``5_route_eco.odb``
     - ``5_route_vt.odb``
   * - ``make routed-eco-cpr``
     - ``5_route_vt.odb``
     - ``5_6_routed_eco.odb``, out of the chain (see Routed ECO)
   * - ``make grid-eco-cpr``
     - ``5_route_vt.odb``
     - ``5_7_grid_eco.odb``, the strip's M8
   * - ``make finish-cpr``
     - ``5_7_grid_eco.odb``
     - ``6_final.odb``, ``.gds``, ``.v``, ``.spef`` and ``.sdc``
   * - ``make views-cpr``
     - ``6_final.odb`` and ``6_final.spef``
     - ``cpr.lef``, ``cpr_{slow,typical,fast}.lib``,
       ``cpr_{func,shift,capture,bist}.sdc``
   * - ``make signoff-cpr``
     - the finish stage and the views
     - the sign-off run of ``signoff/cpr.toml``, then the top's own checks

Synthesis treats the partition as a black box and maps at SS alone. Every
later stage loads SS and FF with the partition's slow and fast views. The
top's own timing views are written as the partition's are, one corner a
session, from ``shift.sdc`` with ``timing_view`` set (Timing constraints,
section Drivers, loads and slew).

Placement
~~~~~~~~~

The synthesized logic, flops included, joins a group on an inclusive
region over the rows of the south strip (``cpr_strip_region.tcl``), so
global placement keeps it there. Port buffers, repeaters, clock and hold
buffers and lockup latches join no group and may stand in a channel or in
a side column. Global placement runs without its timing-driven and
routability passes. The first buffered the long links inside the placer,
where their buffers have no rows, and the placer diverged. The second read
87% of the core as congested, because the partitions block M1 to M6 in its
estimate.

The resizer puts the repeaters of a link to an upper partition on the
straight path of the net, over the partitions below, up to 57 um from the
nearest row, while the legalizer searches about 27 um. Before every
legalization ``cpr_legalize.tcl`` moves such a cell to the first row
outside the partition's keep-out, above or below, and the legalizer may
then search 30 um sideways and 60 um up or down. The strip's own cells
always go down. After every legalization the hook checks that no flop
stands above the strip. A flop cannot reach a channel within the
legalizer's reach, because the nearest channel row is 118 um above the
strip. The group is dissolved before the first legalization, because the
legalizer left about 1,500 of its cells off the site grid without an
error.

The resizer estimates signal wires at M5 (``cpr_resize.tcl``) rather than
at the platform's 32 ohm/um, because the links run on M7 over the
partitions. The scan enable tree and the stitch hook
(``cpr_scan_stitch.tcl``) follow as in the partition.

The scan swap rebuilds every flop, and an exception that names one (the
register reset's multicycle paths to the AXI4-Lite outputs) would lose its
start point in the SDC that the floorplan step writes. That step therefore
hands on a copy of the committed SDC (``cpr_floorplan.tcl``).

Clock tree
~~~~~~~~~~

The partitions' flops sit behind their ``clk`` pins by the clock tree path
of their timing views, which is 256 to 387 ps at SS and 155 to 230 ps at
FF (run 19's views). The top's registers must see the same edge, or every
link between the strip and a partition loses that much on one side. The
hook takes the midpoint of the view's range as the flops' delay behind
the pin.

The tree builder puts the four partitions and the divider's clock gate on
a macro tree and the registers on another, and balances the two with the
views' insertion delay. It did so in the wrong direction: it inserted 21
delay buffers ahead of the macro tree, which clocked the partition pins
about 300 ps after the registers instead of before them. ``cpr_cts_repair.tcl``
therefore takes those buffers out and holds the register tree back
instead. Up to run 22 it balanced the mean of the four copies, but the
macro tree reaches their pins over very different wires. Tributaries 2
and 3 shared one net, and tributary 3's pin, 120 um further up with eight
lockup latches on the way, arrived 122 ps after tributary 2's at SS in the
tree step's estimate. Flat timing of run 22 then found the copies' flops
61 ps apart at SS.

Since run 23 the hook balances each copy on its own, in four steps:

* Each partition's ``clk`` pin gets a ``BUFx8`` driver of its own in the
  row below its keep-out, which also drives its lockup latches.
* Every wire longer than 60 um between the clock port and a copy's driver
  is cut into pieces of at most 60 um by ``BUFx12`` repeaters in the west
  side column. A wire's delay changes little from SS to FF, where a
  buffer's falls by about 40%, so a copy behind more wire than the
  registers can only be balanced at one corner.
* LVT ``BUFx8`` delay buffers go ahead of the register tree's root for as
  long as the latest copy's worse-corner gap shrinks, and the last of them
  takes the size and Vt that leave that copy nearest the registers. An
  LVT buffer slows down from FF to SS as the views' clock tree paths do
  (22.6 and 13.4 ps a buffer on run 39's tree, against 291.7 and 173.0 ps
  for the view's midpoint), so a gap met at one corner stays met at the
  other.
* ``BUFx8`` delay buffers go ahead of each copy's driver for as long as
  its worse-corner gap shrinks. Each of the copy's buffers, driver
  included, then takes the size and Vt (LVT or RVT) that leave the
  smallest worse-corner gap. An RVT buffer slows down more at SS than at
  FF, which evens out the two corners. A driver that would leave more than
  75 ps of slew at SS on the partition's pin is refused.

In run 23 this left the copies within -4.7 to +9.0 ps of the registers
at both corners at the end of the step, where run 22's tree had left them
between -30.1 and +124.0 ps (both in placement parasitics). The register
chain grew from 16 to 21 delay buffers, which the two-corner session
also reads into the register clock ahead of its gate, so the step's worst
setup slack (-122.9 ps, at FF on a scan input behind a ``reg_clk`` lockup
latch) and its hold figures on the register clocks grow with it. The hook then
moves the clock gate's clock pin onto the register tree, at the net whose
SS arrival brings the register file to the core registers' mean.

The gaps are read in placement parasitics, with clock wires estimated on
M5. The copies' clock paths are a dozen stages of 60 um wires, which are
routed higher and come out about a fifth faster a stage, while the
registers' short leaves change little, so the routed top clocks the
copies earlier than the tree step reads. On run 39, with the same chain of
LVT buffers, a reading of the routed top on its extracted wires (taken to
the flat check's by ``VT_ECO_COPY_GAP_OFFSET``) put the copies 42 to 59 ps
(SS) and 33 to 44 ps (FF) earlier than the tree step had, with the ECO's
changes to the tree in between. ``CTS_COPY_GAP_OFFSET`` adds the means of
those differences (-48.4 and -37.3 ps) to the step's readings, so that
the chain's length is set for the routed top.

Note that the midpoint of a view's clock tree path is not the mean of the
partition's flops. On run 22 the flops' mean in flat timing stood 18 to
28 ps (SS) and 13 to 19 ps (FF) behind the pin arrival plus that midpoint,
so a copy balanced by the views stands that much later in flat timing
than the tree step reads, against the 20 ps that the symbol ports allow.

The window memories are taken off ``clk`` before the tree is built
(``cpr_cts.tcl``). On the macro tree they would be clocked well ahead of
the registers that write and read them. Afterwards each memory's two clock
pins take a ``BUFx12`` leaf of their own beside them, off the net that
drives the leaf of the nearest register, so the memory is clocked with
those registers. Each of the memory's clock pins loads 25 fF, as much as
some 50 scan register clock pins; on the register's own leaf (run 39) the
two took the clock slew at that leaf's registers to 62.4 ps at TT, against
60 ps. The lockup latches under the
partitions' scan outputs are taken off too and put on their partition's
clock net. As sinks of the register tree they stretched its leaves from
the strip to partition 3 and cost about 100 ps of skew in the strip.

``reg_clk_out`` is driven by its port buffer, which the hook moves to the
input net of the register file's leaf buffer nearest to the port, so the
edge at the pin follows the register file's registers (within 3 ps at both
corners in run 11). Note that the timer takes the latency of this
combinational generated clock at the clock gate's output, where it is
defined, and not at the port, so in timing the AXI4-Lite inputs are
launched one subtree earlier than the master really launches them.

With both corners in one session, the register clock gets the slow
corner's latency up to the clock gate at FF too. The flow therefore sees
the register file about 150 ps late at FF and repaired hold into it that
sign-off, one corner at a time, does not see: 3,079 hold buffers in run
20, in the strip that the long links cross. Since run 22 the hook cuts
the register clocks' paths from its hold repair, and the ECO repairs them
in a session with the fast corner alone (see ECO).

After the tree, the hook reads the SDC again with the tree built, so the
port budgets count from the mean arrival at the registers, and repairs
timing with the flow's margins (0 ps setup, and 15 ps hold, the
partition's margin, for the reason given there).

Routing
~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry only power. Over the
partitions only M7 is open to the top, and every link between the strip
and an upper partition crosses there, so global routing holds back only
5% of M7.

The stock global router takes no route over a partition on any layer. On
the database after the tree it sent every link up the side columns and
the die margins on M3 and M5, and left 102,156 global-route cells
overflowed with 0.9% of M7 used (run 11). It did the same with the power
grid deleted, with M8 and M9 allowed, and with the partition's
obstructions cut down to M1 to M5. Only with none above M3 did it cross a
partition. CUGR (``global_route -use_cugr``) takes the same links straight
over on M7 and left 1,877 overflowed cells, so the top routes globally
with it. The flow's repair at global route is left out, because its
incremental routing goes back to the stock router.

CUGR detours a net through the die margin or a channel where the strip
lacks room. With the partition's capacity reserve (0.45 on M2, 0.35 on
M3, 0.15 to 0.20 above) 1,495 cells overflowed, and in run 14 the register
tree's root net ran up the west margin to the first channel and back (705
um of guides), and a 35 um net of the CORDIC went round the die's
south-west corner (689 um). The routed top then missed setup by 1.1 ns.
The detailed router cleared that layout in three passes, so the top now
keeps 0.15 on M2, 0.10 on M3 and 0.05 above, which left 1,149 cells
overflowed and no such detour on those nets (run 16).

Timing at global route is read in the routing session, from CUGR's own
routes. Guides read back in another session give only placement
estimates (GRT-0008): they showed -71 ps of setup for run 14, where the
routing session had shown -1,145 ps and the routed layout -1,127 ps.

ECO
~~~

The top's ECO starts from the global-routed database and routes the top
in detail once. Up to run 18 it started from a routed top, took every
wire out and routed again, which cost a second detailed route of about
two hours; since run 22 the route stage is global routing alone, where
congestion and setup are judged, and the ECO follows on that database.

``cpr_eco.tcl``, the first part, repairs with placement parasitics and
both corners loaded. It takes out the hold buffers that the tree step
chained between the symbol inputs and the partitions (639 in run 14),
which the inputs do not need once they are timed from the registers'
mean arrival, and repairs hold and then setup with the flow's margins.
The scan enable and the test mode are freed from case analysis for the
repair, so that the resizer buffers the test mode net, and the scan
inputs are timed with the shift mode's minimum input delay
(``cpr_eco_constraints.tcl``).

Paths launched or captured on the register clocks are cut from hold
repair in that session, as at the tree step. With both corners loaded,
the register clock's fast-corner latency takes the slow corner's delay up
to its gate, so paths captured on it read up to 340 ps worse than
sign-off reads them, and paths launched on it read better: the tree step
inserted 3,079 hold buffers for them in run 20, and in run 18 the scan
inputs into the register file's first scan cells, cut then, missed hold
by 96 ps at SS in shift. ``cpr_eco_register_hold.tcl``, the second part,
loads the fast corner alone (``CORNERS=fast`` on the flow's command line),
cuts hold between the other clocks and repairs hold on the register
clocks' paths. Setup at SS is not seen in that session; the register
clock runs at half the rate, and the Vt swap ECO and sign-off read setup
again on the routed top. The second part then legalizes the new cells and
routes the top, globally with CUGR and in detail from its guides. An
incremental route would use the stock global router for the changed
nets, which takes no route over a partition.

On run 16's routed top (run 17) the stage left -15.8 ps of setup before
routing, and the detailed router converged in five passes. The routed
result read -72.7 ps of setup at SS and -2.7 ps of hold at FF in func, and
+13.5 ps of hold at SS in shift, one corner a session on the flow's
extraction (which matched sign-off to 0.1 ps on run 16). Setup is therefore
repaired to a 40 ps margin (``ECO_SETUP_MARGIN``), since the new routes
took 57 ps from the CORDIC paths.

The partitions' lockup latches hang on each partition's clock net, whose
edge comes the partition's own insertion delay ahead of its flops. Sign-off
read them 0.37 ns ahead of the registers' mean arrival at SS in shift and
capture (run 16), against 0.2 ns allowed. The ECO puts BUFx4 delay buffers
ahead of each partition's latch buffer until the latches reach the mean at
SS: 12 to 14 buffers a partition brought them within 7.4 ps of the
582.9 ps mean on run 16's database (run 18). The latches then closed after
the partitions' earliest scan outputs arrived, and sign-off read -93.4 ps
of hold on their D pins at SS. The buffers now stop ``ECO_LOCKUP_LEAD``
(120 ps) short of the mean, which keeps the skew within the 0.2 ns allowed
and gives the hop into the latch its hold; no run has used it yet.

The registers in ``ECO_EARLY_REGISTERS`` launch early. The partitions'
reset register (``u_reset_control.core_reset_n``) is the only one. Its path
to tributary 3's ``rst_n``, 400 um north, missed setup by 29.4 ps in run
30. Run 31 moved its clock pin onto the net ahead of its leaf buffer, which
met setup by 16.0 ps, but that trunk net has 18 loads and read 83.8 ps of
clock slew at TT against 60 ps at the register. Since commit 6109d91 the
register takes a ``BUFx4`` leaf buffer of its own, whose input is the net
``ECO_EARLY_LEVELS`` (3) tree buffers above its old leaf net: on run 31's
tree that is the register tree's root net, 76 ps ahead of the trunk net at
SS. The copy balance below delays every top register, the reset register
with them, by about 55 ps at SS, which the earlier tap more than makes up.
The hold repair covers the register's other paths.

The setup repair sizes registers up, and their larger clock pins load the
leaf clock nets: 55 CORDIC registers reached 95.8 ps of clock slew at TT
against 60 ps in run 18. After the repair the stage sizes up the leaf
buffer of every register, through BUFx4, x8, x12, x16f and x24 of the
buffer's own Vt, until the leaf's pins stay under ``ECO_CLOCK_SLEW`` (75 ps
at SS, where slews run about 1.45 times those at TT in the cells' tables).
Up to run 29 it took only the leaves of registers whose cell changed, and
run 29 missed clock slew at a strip leaf of 22 registers (116.3 ps at TT)
that the placement parasitics had already read at 129 ps at SS. The repair
itself works to 20% below the slew and capacitance limits
(``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), since run 29 read 231 slew pins
at SS on its routed wires where the placement parasitics had read none.

The tree step balances the copies against the top's registers with the
length of the chain of delay buffers ahead of the register tree (see Clock
tree). The leaf sizing then speeds up the top's leaves, and routing
changes the wires, so the ECO balances them again after the leaf sizing,
and the Vt swap ECO once more on the extracted wires
(``copy_balance.tcl``). Both change only the Vt of the chain's buffers, by
one count: a count of n sets the chain's first n buffers to RVT, a count
of -n its first n to SLVT, and the rest stay LVT. From LVT, an RVT buffer
adds 6.9 ps at SS and 2.2 ps at FF, and an SLVT buffer takes off 3.3 and
0.8 ps (run 39's routed top), so the count moves the SS gaps about three
times as far as the FF gaps, and the FF gaps rest on the chain's length.
The count is found by reading the gaps: a first reading and one trial
give the slope of the SS gaps' centre against the count, the count at its
zero is read, and single steps follow the worst gap down. A gap is the
copy's ``clk`` pin arrival plus the midpoint of its view's clock tree
path, minus the top registers' mean, plus an offset per corner that takes
the session's reading to the flat check's: -53.5 ps (SS) and -36.6 ps
(FF) before routing, with the clock wires estimated on M5 and the
parasitics estimated in full at each count (``ECO_COPY_GAP_OFFSET``), and
+7.1 and +3.2 ps on the extracted wires (``VT_ECO_COPY_GAP_OFFSET``). Both
are means over the four copies of run 39, so they are fitted, not tested:
on run 41's tree of LVT buffers the Vt swap ECO read the copies 15 to 32
ps (SS) and 13 to 25 ps (FF) later than the ECO's balance had, and its own
count took the difference up.
The estimate in full matters: after a swap the incremental estimate read
the net ahead of the chain 14 ps faster at SS than a full estimate of the
same database. The lockup latches' delay buffers are topped up after the
balance, since the mean moves.

The chain moves every copy alike, so the spread between the copies stays.
On run 34's routed top the Vt swap ECO's balance read +0.8 to +17.7 ps at
SS and -18.7 to -11.5 ps at FF, and the flat clock arrival check then read
tributary 3's symbol port registers 20.7 ps ahead of the reference at FF,
against the 20 ps that the port budgets leave. Since commit 4fae83b the
Vt swap ECO also trims each copy (``copy_trim.tcl``): the buffers that
clock one copy alone, from its ``clk`` driver up to the last net with a
single load, take in turn each usable Vt of their master and keep the one
that gives the copy the smallest worst gap over both corners. On run 34's
routed top that took the worst gaps from 18.1, 17.7, 14.6 and 18.7 ps to
15.1, 13.0, 14.0 and 13.7 ps (run 35).

The leaf sizing before routing reads placement parasitics, and run 34's
sign-off read 63.8 ps of clock slew at TT, against 60 ps, at seven pins
of one CORDIC leaf (a BUFx8 of 21 registers that read 85.0 ps at SS on the
extracted wires). Since commit 4c9b617 the Vt swap ECO steps every leaf
buffer whose registers read over ``VT_ECO_CLOCK_SLEW`` (72 ps at SS) to a
faster Vt, RVT to LVT to SLVT, before its swaps, which then see the
leaf's earlier clock.

During every repair of the ECO the clock nets and the cells that drive
them are ``dont_touch`` (``eco_protect.tcl``). Run 32's repairs after the
balance put a buffer into the register tree (20 registers behind a leaf of
77.5 ps slew, among them the register that the port budgets had taken as
their reference, 100 ps past the mean) and swapped the chain's RVT buffers
back to SLVT. For the hold repairs, the nets from the early registers
through buffers and inverters to the partitions' pins are ``dont_touch``
too, and any other load on them first gets a ``BUFx2`` of its own: in run
32 the hold repair had put 88 ps (SS) of buffers on the reset register's
output, ahead of the links, which took the early launch back, while the
partitions' ``rst_n`` pins kept 59 ps and more of hold without them.

After the balance the ECO repairs setup and then hold again, and sizes
any leaf again that the repair loaded. The balance takes setup from the
links into the partitions, and in run 31 two of the arctangent's scan
inputs missed hold by 5.9 ps at FF behind leaves that the sizing had
changed after the only hold repair.

In run 33 that isolation inserted nothing for the scan input on the reset
register's output (``u_window_memory0.macro_read_address[6]``), and the
far-pin step inserted nothing for 14 of tributary 1's ``product_i`` links:
``get_pins`` reads a list of names as patterns, and a name whose instance
carries escaped brackets matches nothing there, with a warning only. The
scan input then missed hold by 88 ps at SS at sign-off. Since commit
7f5e799 the ECO hands odb terminals to the timer by exact name
(``sta_pins.tcl``), and a name without a timing pin stops the stage.

The Vt swap ECO balances the copies again on the extracted wires, and in
run 33 it left them up to 20 ps earlier at FF than the ECO had read them
before routing (tributary 3: +4.3 ps there, -15.7 ps after). Two wire-only
paths from tributary 0's outputs to the combiner's registers then missed
hold by 4.7 and 0.6 ps at FF at sign-off. After the second hold repair the
paths that the partitions launch are repaired once more, to
``ECO_PARTITION_HOLD_MARGIN``, with every other startpoint cut for hold.
Run 34 used 30 ps (the 10 ps margin and those 20 ps); sign-off then met
hold, but the flat check read -7.1 ps at FF on tributary 0's
``freq_q[17]`` link to the combiner, which the repair had left at +30.3 ps
in its own reading, and which no view reading put under +0.9 ps. The
margin is 45 ps since commit 9a14c9e.

The paths that input ports launch are then repaired to
``ECO_INPUT_HOLD_MARGIN`` (30 ps), with every register and partition cut
for hold. The flat check times them from another reference register than
the flow's SDC does, and read ``in_valid`` to ``u_ramp.accepted`` 14.6 ps
worse in shift mode at FF than the flow had repaired it in the functional
mode (run 37).

The resizer keeps scan registers at their first drive (``SDF*`` is in
``DONT_USE_CELLS``), and nothing after routing sizes a register. Run 33's
routed wires took four of the window memories' ``read_data`` nets to 203 to
259 ps of slew at SS, 2.0 to 2.5 times their placement reading of 103 to
108 ps, where most such nets rose by 15 to 25%. The ECO steps every scan
register whose output reads over ``ECO_REGISTER_SLEW`` (80 ps at SS) up a
drive, ``SDFHx1`` to ``SDFHx4`` with the same pins, until it reads under.
Run 34 sized them after the second repair, which therefore never saw
their new hold times and clock pins: the flat check read -7.4 ps of hold
at FF in shift mode at ``u_ramp.accepted``, one of them, behind a late
leaf. Since commit 9a14c9e they are sized ahead of the leaf sizing, the
copy balance and the second repair.

Run 31's seven slew misses were ``cfg_taps`` links over tributary 1. Each
joins a repeater in the channel below the partition to one in the channel
above, 124 um apart, with the partition's pin beside it, and was routed
over 310 um round the partition through a side column on M3. Their
repeaters stood under the group of three M7 power straps on the
partitions' centre line (x = 94.768 to 96.932 um), so no M7 track lay above
them. A global route of run 31's repaired top with those 12 repeaters moved
3.24 um west took each link straight over on M7 (120 um of M7 each); a
region adjustment of 1.0 on M3 and M5 over the side columns left CUGR's
guides unchanged. The ECO therefore puts a placement blockage in every
channel under each group of M7 power straps wider than ``ECO_STRAP_GROUP``
(1.5 um) whose gaps are under ``ECO_STRAP_GAP`` (0.5 um), and legalizes
the cells under it out: on run 31's repaired top, the one group on the
centre line and 54 cells.

In run 22 the first part reached -64.4 ps of setup at SS in placement
parasitics, and the routed top read -142.0 ps on the flow's extraction
(-129.9 ps after the Vt swap ECO), where run 18's repair on the routed
wires reached -31.0 ps routed. A repair before detailed routing does not
see the routed wires, and CUGR's detours in the strip (run 20) are the
likely cost; run 22's routed paths were not read for detours. The second part found the register clocks'
hold at FF at -63.1 ps and mended it with 15 buffers.

The Vt swap ECO then runs on the result, and the last ECO after it
(``cpr_last_eco.tcl``). The Vt swap ECO keeps the top's registers and
clock buffers at their Vt, and the last ECO changes only those. A register
whose output net is over the slew limit steps to a faster Vt, and so does
the leaf buffer of a register that misses hold on a path from ``clk`` to
``clk`` whose data path is already at the slowest Vt. A step stays only if
every hold path it touches keeps ``LAST_ECO_HOLD_MARGIN`` (5 ps, set in
the Makefile) or its earlier reading, and no setup path at the leaf's
registers goes under zero. Paths from the register clock are left out,
because this two-corner session reads them 100 to 350 ps worse at FF than
sign-off does. On run 39 it took one register (``hold3343/A`` at 200.4
ps) and one leaf (hold -4.0 to +1.1 ps at FF). Finish takes its database.

The technology LEF has no antenna rules. Fill uses filler cells only, as
in the partition.

The final report reads M8 and M9 at the extraction rules' 8.4 and 8.9
mohm per square (``cpr_layer_rc.tcl``), because the platform gives them no
resistance and the flow's drop analysis would stop (PSM-0021).

Power sources
~~~~~~~~~~~~~

Bumps stand on a 50 um pitch for each rail, each on an M9 strap of its
own rail, so each rail has one bump every 50 um in both directions and the
two rails are offset by 25 um. A bump's pad covers 16 um of the M9 strap
under it. ``signoff/cpr.toml`` therefore feeds each bump at five
points 4 um apart along that strap, which models the pad's whole footprint
rather than one point. The straps' centres are the grid's own (VDD at
x = 45.06, 95.06 and 145.06 um and y = 39.66 + 50k um, VSS at
x = 20.06 + 50k um and y = 14.66 + 50k um), giving 30 VDD and 44 VSS bumps.
A VDD column stands on the partitions' centre line (x = 95.04 um). Up to
the partition outline of run 27 the die was 179.28 um wide, the columns
stood 5.4 um further west (VDD at x = 39.66 + 50k um, VSS at 14.66 + 50k
um), and the last ground row lost the two points beyond the strap's end
at the north edge; since then every pad lies inside the core. A probe on
the early top at that outline found all 370 points on an M9 strap of
their own rail.
