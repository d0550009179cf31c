Floorplan
=========

Both levels are placed from the data flow. Symbols enter on the west edge
and leave on the east edge, and everything that links a partition to the
top comes in from the south. The flow settings are in ``flow/<level>/config.mk``
and the floorplan, pin and grid scripts in ``flow/scripts/``. They find every
macro and pin by query, so the scripts hold no instance coordinates.

Partition
---------

Outline
~~~~~~~

The core is sized so that the routed partition sits at 56%, counting cells,
taps and macros over the core (up to run 24 it was sized for 56% when
placed). The cell area is taken from synthesis at
``ESTIMATOR_LANES = 1``, with every flop counted as the scan flop it becomes,
and grown by what global placement added to it on the previous outline
(upsizing and buffers for timing, net of the synthesis buffers it removed).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - standard cells
     - 9,677
     - synthesis report, macros taken out
   * - scan flops, scan enable tree and placement growth
     - 606
     - 10,283 um2 placed on the previous outline (run 8), with 9,338 scan
       flops and 1,434 scan enable buffers
   * - delay-line macros
     - 468
     - two ``fakeregfile_64x64``, 8.36 by 28.0 um
   * - taps
     - 67
     - about 2,200 cells in 420 rows
   * - total
     - 10,818
     -

At 56% this needed 19,318 um2 of core, 170.2 by 113.5 um at 3:2, and the
first outline was sized on that placed estimate. Rows are 0.27 um and sites
0.054 um, and the top places each partition on a 2.16 um grid, where rows,
sites and the M1 to M5 tracks all meet. The die is therefore a whole number
of 2.16 um steps, and the core lies 0.54 um inside it.

Routed, that outline held more than the estimate: run 19's final database
holds 11,627.5 um2 of cells and macros, 60.5% of its 19,228 um2 core,
since the clock tree, 6,426 hold buffers and the repair after placement
come on top of the placed figure. The outline was therefore sized again on
the routed area, for 56% after routing:

.. list-table::
   :header-rows: 1

   * - quantity
     - first outline (runs 9 to 24)
     - outline from run 27
   * - die
     - 170.64 by 114.48 um (79 by 53 steps)
     - 181.44 by 116.64 um (84 by 54 steps), 21,163 um2
   * - core
     - 169.56 by 113.40 um (3,140 sites by 420 rows)
     - 180.36 by 115.56 um (3,340 sites by 428 rows), 20,842 um2
   * - aspect
     - 1.50
     - 1.56
   * - utilization
     - 56% placed (run 9), 60.5% routed (run 19)
     - 55.8% at run 19's routed area

The signal pins keep the places of run 9's list; those of its east edge
move to the new east edge at the same height (tributary_pins.tcl). The
outline is derived again whenever synthesis moves the cell area by more
than a few percent.

Delay lines
~~~~~~~~~~~

The two delay lines bound the pipeline. ``u_stage1_delay`` stands against
the west wall of the core and is mirrored (``MY``), so its pins face east
towards the estimator lanes. ``u_stage2_delay`` stands against the east wall
in ``R0``, so its pins face west towards the ML stage, and the output rotator
lies between it and the east pins. Both are centred vertically. Their bottom
edges are rounded to the 2.16 um grid, so every macro pin lies on an M4
track.

Each macro carries a keep-out of 2.16 um (eight rows, 40 sites). Tapcell
cuts the rows inside it, so no cell is placed there. The 208 signal pins of
a macro sit on every second M4 track of its 28 um edge, and the keep-out
gives their escapes and their first turns onto M5 room clear of cell pins.
Because both macros touch the core wall, no row is left shorter than the
tap distance beside them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``in_data``, ``in_valid``
     - west, one group in bit order
     - M4
   * - ``out_data``, ``out_valid``
     - east, one group in bit order
     - M4
   * - ``clk``, ``rst_n``, ``freq_*``, ``ramp_*``, ``cfg_*``, ``bist_*``,
       ``scan_*``, ``test_mode``
     - south
     - M5

The delay lines block M1 to M4 up to the core wall, so the west and east
pins are kept out of the macro span plus its keep-out. The pin placer
chooses the position along each edge from the placed cells.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical straps, two pairs in every 5.4 um
     - 0.12
     - 2.7
   * - M5 over each delay line
     - vertical straps, seven pairs
     - 0.312
     - 1.08
   * - M6
     - horizontal straps, the block's supply pins
     - 0.288
     - 5.4

The M2 copy of the rails halves their resistance, which matters because the
partition's share of the drop is only 0.4%. Run 9's grid, with one pair of
M5 straps every 5.4 um, dropped 1.53% at the delay lines and 0.58% at the
cells, so a second set of M5 straps stands halfway between the first, and
each delay line has a macro grid of its own, whose wide M5 straps cross
every M4 supply bar with five-cut vias. The straps lie wholly over the bars
and end on the bar ends away from the pins, which leaves 0.93 um of the pin
edge free of M5. The M6 straps keep run 9's positions, because the top
joins them from M7.

pdngen fills the whole overlap of strap and bar with the via's M4, which on
the macros' 96 nm bars is an even multiple of the 24 nm M4 width and breaks
M4.W.3. The top does not draw the delay lines' bars inside the partition,
so there these enclosures stand alone (466 markers in run 22's top). An M4
shape may only be 24, 120, 216, 312 or 408 nm tall, because it must also
span an odd number of tracks (M4.W.4, which the deck does not check). A hook
after pdngen (``pdn_vias.tcl``, at both levels) therefore makes each such
enclosure one 24 nm track inside the bar, the one that starts on the bar's
centre line, and moves the cuts and the M5 shape onto it (12 nm along the
strap). It also renames every via of the grid after the design. The top's
GDS takes the partition's cells in by name, and a via of the same name at
both levels then carries the shapes of both.

Layers
~~~~~~

Signals route on M2 to M6 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``),
and the pins use M4 and M5. M7 and above are left to the top.

Scan flops
~~~~~~~~~~

The flow's own scan insertion does not serve ASAP7, so right after the
floorplan every flop that synthesis mapped (``DFFHQNx1`` to ``x3``) is
rebuilt as the ``SDFH`` flop of the same drive and Vt, under its own name
and on its own nets. ``SE`` joins ``scan_en``. Until the chains are stitched
after placement, ``SI`` takes the flop's own ``QN``, which loads the output
as a chain will and adds no failing endpoint. Synthesis may not use
``DFFHQx4``, which has no scan twin. So the partition is timed with its scan
flops from the floorplan on, at 0.0729 um2 more per flop.

A flop that drives a generated clock keeps its cell, because the clock is
defined on its pin. The top's register clock is defined on a clock gate, so
the divider flop is swapped like any other. The TAP's flops
(``DFFASRHQNx1``, with asynchronous reset) have no scan twin and stay as
they are.

Top
---

The four partitions stand in one column, tributary 0 at the bottom, all in
``R0``. The core is exactly one partition wide, so each partition's west and
east edges lie on the core walls. Each symbol pin of the top stands on the
die edge level with the partition pin on its net, and symbols run straight
across on M4. ``in_valid`` feeds every partition and stands beside
partition 0.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - reason
   * - die margin
     - 2.16 um
     - keeps every partition corner on the 2.16 um grid
   * - south strip
     - 45.36 um (36.72 um before run 28)
     - window memories (33.6 um) and their keep-out, rounded up to the grid
   * - channel
     - 6.48 um
     - two 2.16 um keep-outs and eight rows for repeaters and lockup latches
   * - window gap
     - 21.60 um
     - 17 um of rows between the memories' pin edges
   * - side columns
     - 2.16 um
     - eight sites of rows west and east of the partitions for the symbol
       ports' buffers
   * - core
     - 185.76 by 531.36 um (174.96 by 514.08 um before run 27)
     - two side columns and a partition wide; strip, four partitions of
       116.64 um and three channels high
   * - die
     - 190.08 by 535.68 um (179.28 by 518.40 um before run 27)
     -

The strip along the south edge holds the top's logic and the two window
memories. The top synthesizes to 2,540 um2 of cells (about 2,140 um2 after
the floorplan's buffer removal, run 10), so the strip of 6,266 um2
(6,821 um2 from run 27) less the memories and their keep-outs is about 40%
used at the floorplan.
Its height is set by the memories, not by the logic. Both memories stand on
the south wall at the middle of the strip with their pins facing each other
(``u_window_memory0`` in ``MY``, ``u_window_memory1`` in ``R0``), so the
logic that writes one and reads the other sits between them. The AXI4-Lite,
TAP, clock, reset and scan pins share the south edge on M5, clear of the
memories.

Every digital port gets a buffer, and the symbol ports stand on the west
and east die edges beside the partitions, so a column of rows 2.16 um wide
runs up each side of the core for their buffers. Without it the buffers had
no row within reach and global placement diverged.

Signals between the strip and the upper partitions run on M7 over the lower
ones and drop into the channel below their partition. The partition's
abstract blocks M1 to M6 over its whole area. A channel holds only repeaters
and lockup latches.

The top grid repeats the partition's rails and both sets of M5 straps in the
strip and the channels, with one set of M6 straps. M7 straps
(0.544 um, a pair every 10.8 um) run over the whole block and join the
partitions' M6 pins, and one more M7 pair stands on the partitions' centre
line and on the east window memory's. The west memory's line has a ground
strap 0.4 um away, so a single M7 power strap stands 0.68 um west of it,
which took the memory's drop from 2.19% to 1.75% (runs 29 and 31). Each
window memory has seven pairs of
wide M5 straps over its M4 supply bars, as the delay lines do, and they too
lie wholly over the bars. M8 and M9 carry only power: M8 straps of 1.5 um,
two ground to each power strap, every 7.5 um, and M9 straps of 2.0 um every
10 um, which keep the bumps' centres. The strip's lower part has no power
bump, so in its upper two M8 periods (y = 28.9 to 42.9 um, and 36.4 to
50.4 um since the strip is 45.36 um tall), around the power bump row at
y = 39.66 um, two straps of three carry power.
The M9 straps are the block's supply pins. Signals route on M2 to M7.

Run 16's sign-off counted the partitions at no power and read 8.30% of drop
on VDD at window memory 1. The drop analysis with each partition at its
sign-off power (50.7 mW) reads 9.44% and 9.19% on the run 16 grid and 1.74%
and 1.85% on the grid of commit 58cc0f7, against 2.0% (``analyze_power_grid``
on run 17's placed database, fed at the bump points only). That grid also
had a second set of M6 straps in the strip, which took about 15% of the
strip's M6 tracks and sent the CORDIC's nets on detours of up to 700 um at
global route (run 20). Without it the strip routes as with the old grid,
and the same analysis ranks the drop 17 to 21% higher
(``runs/run20_top_early_grid.rst``). Run 22 routed this grid, and its
sign-off read 2.13% on VDD at window memory 0 and 1.85% on VSS at the
partitions. The strip's power-heavy M8 periods take the flow's estimate of
the power drop at both window memories 18% lower and raise the ground drop
at tributary 0 by 2%. Scaled by those ratios, run 22's sign-off would read
about 1.75% on VDD and 1.9% on VSS. No sign-off has read this grid yet.

Checks
------

``make ci-flow`` runs the partition through global placement and then:

* ``flow/scripts/check_placed.tcl`` reads the committed SDC on the placed
  design and fails on any object that matches nothing, on any finding of
  ``check_setup`` (an unconstrained endpoint among them), on a macro that is
  not fixed, leaves the core, overlaps another or stands on a row, and on a
  supply pin that is not joined to the grid.
* ``scripts/check_floorplan.py`` holds the placed design and the flow's
  settings to this plan: utilization, projected from global placement to
  the routed partition by run 27's growth of 7.76%, within 3 points of
  56% (51.6% placed reads 55.6%; run 27 routed read 55.6%), an aspect
  between 1.4 and 1.6, the keep-outs, the macro walls and the side their pins
  face, the pin edges and layers, supply pins on M6, signal layers up to M6
  and no flop left without scan.
* ``tests/test_check_floorplan.py`` shows that the check fails on a wrong
  settings file, on a database with ``u_stage1_delay`` turned back to
  ``R0``, and on one with a quarter of its cells taken out.
