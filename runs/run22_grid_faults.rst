Run 22's grid faults: via enclosures, a strap step and the strip's drop
=======================================================================

Run 22's top failed ``drc`` on two rules and missed ``ir``::

    fail rule/M4.W.3: 466 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (5.98, 445.06) in cpr ...
    fail rule/M5.AUX.3: 40 of 'M5 may not bend' at (70.83, 30.60) in cpr ...
    fail drop/VDD: 2.1314 % (at most 2), 13.4 mV at u_window_memory0.u_macro (74.65, 19.104)

All three come from the grid scripts. The fixes were checked on a partition
floorplan built with them (``make floorplan-cpr_tributary``), on the top's grid
rebuilt over run 22's tapcell database, on a top floorplan built with the
partition's routed abstract, and with the flow's drop analysis on run 22's
placed top. No sign-off has run on them.

M4 enclosures over the delay lines
----------------------------------

The ASAP7 design rule manual allows an M4 shape only an odd multiple of the
24 nm minimum width in height (M4.W.3), and no height that makes it span an
even number of tracks (M4.W.4), so 24, 120, 216, 312 or 408 nm, the widths
of the technology LEF's M4 width table. The platform's deck checks only
M4.W.3: it flags every M4 shape shorter than 481 nm whose height is 48, 96,
... 480 nm, and would pass 72 nm. pdngen fills the overlap of an M5 strap
and a macro's M4 supply bar with the via's M4, and the bars of both macros
are 96 nm tall. Inside the partition the delay lines have no layout, so at
the top each 312 by 96 nm enclosure stands alone. The partition's own
sign-off draws the black box's pins, which hide them.

A hook after pdngen (``pdn_vias.tcl``) makes each such enclosure one 24 nm
track inside the bar, the one that starts on the bar's centre line, and
moves the cuts and the M5 shape 12 nm up onto it. A 120 nm enclosure would
stand 12 nm out of the bar on each side and bend the drawn bar where the
macro's pins are drawn. The cuts keep 28 nm of M4 on their outer sides and
none above and below, as in the core's own VIA45 arrays. The straps now end
on the bar ends, so every strap gets a full array. Read from each floorplan
database:

.. list-table::
   :header-rows: 1

   * - partition floorplan
     - arrays on the bars
     - M4 enclosure (nm)
     - M5 enclosure against its strap
   * - before (commit ba8fa5b)
     - 481 of 5 cuts, 19 of 4 cuts, one strap with none
     - 312 x 96 and 260 x 96
     - inside, the 4-cut ones 52 nm short of the strap's west edge
   * - after
     - 518 of 5 cuts
     - 312 x 24
     - exactly the strap, 0 nm either side

On the bar at y = 65.52 um of the partition (104.40 um in tributary 0), for
example, the array on the strap from x = 1.124 to 1.436 um had M4 from
y = 65.520 to 65.616 um. In the new floorplan that strap runs from 1.176 to
1.488 um, its array's M4 from y = 65.568 to 65.592 um and its M5 from 65.557
to 65.603 um.

The step on the strip's strap
-----------------------------

pdngen names a via array by its cuts and pitch alone. The first M5 strap of
``u_window_memory0`` ran 4 nm past its bar ends, so the first array it drew
there was 308 nm wide, and under the name ``VIA45_1_5_58_58`` that array
served all 1,232 arrays of both memories, 2 nm inside each edge of their
312 nm straps (4 and 0 nm on the first strap). The partition's arrays of the
same name are 312 nm wide. The flow's GDS merge
reads the partition's GDS into the top's layout by cell name, and the top's
cell ``VIA_VIA45_1_5_58_58`` took the shapes of both. On the first strap,
centred 2 nm east of the strap's centre, the 312 nm copy then stood 2 nm
past the strap (read from run 22's GDS)::

    M5 polygon with 8 corners: (70.514, 30.5) (70.514, 30.75) (70.826, 30.75)
      (70.826, 30.647) (70.828, 30.647) (70.828, 30.601) (70.826, 30.601) (70.826, 30.5)

In the database every M5 enclosure of the grid lay inside its strap (15,709
in the top, 28,787 in the partition), so only the GDS showed the step.
``pdn_vias.tcl`` renames every via of the grid after its design, so no cell
of the partition's GDS shares a name with one of the top's, and the memory
straps now end on the bar ends, so every array is exactly its strap's width.
On the top floorplan of this grid, the first strap runs from x = 70.518 to
70.830 um and so do the M5 enclosures of its 44 arrays. On the bar from
y = 30.576 to 30.672 um the array's M4 runs from 30.624 to 30.648 um. All
1,232 arrays have a 312 by 24 nm M4 enclosure and exactly their strap's
width.

Power drop at the window memories
---------------------------------

The strip has no power bump. Its power current climbs to the bump row at
y = 39.66 um, while a ground bump row runs through the strip at 14.66 um,
and M8 gives power one strap in three. Grids were compared with the flow's
``analyze_power_grid`` on run 22's placed top with the grid rebuilt, fed at
the sign-off bump points, the partitions at 50.74 mW, the memories at 3 mW,
the top's cells at the flow's default activity and the kit's sheet
resistances. The figures are higher than sign-off's, and only their ratios
count (mV):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, memory 0
     - VDD, memory 1
     - VSS, memory 0
     - VSS, tributary 0
   * - run 22
     - 21.9
     - 20.6
     - 12.5
     - 12.3
   * - memory straps over the bars
     - 21.9
     - 20.6
     -
     -
   * - three more VDD M7 straps over the memories
     - 19.4
     - 19.2
     - 12.5
     - 12.3
   * - all five strip M8 periods two power to one ground
     - 15.5
     - 15.3
     - 16.7
     - 12.9
   * - upper two strip M8 periods two power to one ground (kept)
     - 18.0
     - 16.9
     - 13.2
     - 12.6
   * - the kept grid and four more VDD M7 straps over the memories
     - 15.4
     - 15.2
     - 13.2
     - 12.6

The kept grid changes only M8, which carries no signal. Each of the 26,441
instances that both databases hold was given run 22's sign-off drop times
its own ratio in the table's analysis. The worst were then 11.0 mV (1.75%)
on VDD at memory 0, 10.1 mV at memory 1 and 10.0 mV at the CORDIC's
registers beside it (x = 81.7 um), and 11.9 mV (1.89%) on VSS at tributary
0, against 13.4, 12.3, 12.0 and 11.6 mV in run 22. The strip's worst VSS
was memory 0, 10.9 mV. With the partition's 0.387%, the two levels would
sum to about 2.28% against 2.4%. The extra M7 straps would take VDD to about
1.5% but cost M7 tracks over all four partitions, where every link to an
upper partition climbs, and VSS would still bind, so they were left out.
With three stripe sets on M8, pdngen dropped the first strap of each later
set 1.0 um from the last strap of the set before, so one place is left empty
at each join.

Routed databases
----------------

``grid_via_eco.tcl`` applies ``pdn_vias.tcl`` to a routed database. On a
copy of the routed partition it rebuilt 80,350 vias and left 500 arrays on
the bars, all with a 24 nm M4 track, the 19 four-cut ones still 52 nm short
of their strap. On a copy of run 22's routed top it rebuilt 56,430 vias.
The partition's database, streamed with the flow's merge script and merged
into run 22's top DEF, gave::

    VIA_cpr_tributary_VIA45_1_5_58_58  M4 (-156,0;156,24)  M5 (-156,-11;156,35)
    VIA_VIA45_1_5_58_58                M4 (-154,-48;154,48)  M5 (-154,-23;154,23)
    M5 polygon with 4 corners: (70.514, 30.5) (70.514, 30.75) (70.826, 30.75) (70.826, 30.5)
    M4 shapes over the west delay line at y = 104.40 um (height nm, corners): {(24, 4): 12}

where run 22's GDS has one ``VIA_VIA45_1_5_58_58`` with the shapes of both
levels, the 8-corner polygon above and seven 96 nm shapes. The partition's
ECO alone thus clears both rules at the top once both levels are finished
again.

``cpr_strip_m8_eco.tcl`` makes the M8 change on a routed top. On a copy of
run 22's routed top it removed four ground straps with their vias
(152 shapes) and copied the power strap at y = 31.41 um with its 36 vias to
y = 28.91 and 36.41 um. Every new M7 via shape lies inside an M7 power
strap, and no M8 straps of the two nets come closer than 1.0 um. The flow's
drop analysis on that routed top, before and after (mV):

.. list-table::
   :header-rows: 1

   * - routed top
     - VDD, memory 0
     - VDD, memory 1
     - VSS, memory 0
     - VSS, tributary 0
   * - run 22
     - 23.4
     - 22.0
     - 13.0
     - 12.4
   * - with the strip M8 ECO
     - 19.1
     - 18.0
     - 13.8
     - 12.7

Not run
-------

* Sign-off ``drc`` and ``ir`` at either level, on a new floorplan or on
  the ECOs, and a stream of the top after the M8 ECO.
* The top routed with the new grid, so its effect on congestion and setup
  is not measured (M8 carries no signal, and the memory straps moved by
  4 to 36 nm).
* The partition's own sign-off, which draws the delay lines' pins over the
  new enclosures.
* The router's checker (``drt::check_drc``) over the west delay line of the
  routed partition, before and after the via ECO: neither run had finished
  after 25 minutes at two threads, and both were stopped.
