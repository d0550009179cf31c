Run 29: the top on run 27's partition, from synthesis
======================================================

Run 29 took the top from synthesis to its views (``make views-cpr``, 8
threads, commit f0266b1) on the routed views of run 27's partition, with
the die of 190.08 by 535.68 um and the 45.36 um strip of run 28, the
far-pin step and the clock leaf sizing fix. The chain took 1 h 27 min
(placement 11 min to the tree, tree 10, global route 3, the ECO's repair
3, its register hold part with the detailed route 53, the Vt swap ECO 1,
finish and views the rest). No sign-off and no own check was run on it.

.. image:: images/cpr_routed_run29.png
   :width: 120

The picture is M2 to M7 of the merged final GDS (``scripts/draw_layout.py``),
the partitions' own wiring included; the olive M7 columns are the links to
the upper partitions.

Results
-------

From the flow's logs:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
   * - global route (route guides)
     - -402.7 ps
     - -423.6 ps
   * - ECO, before repair (placement parasitics)
     - -99.0 ps
     - -403.6 ps
   * - ECO, after repair, before routing
     - -26.0 ps
     - -358.7 ps (register clocks, repaired next)
   * - register hold part, after repair (fast corner)
     -
     - +10.3 ps
   * - detailed route
     - 0 violations
     -
   * - Vt swap ECO, before swaps (extracted wires)
     - -277.8 ps
     - -320.1 ps
   * - Vt swap ECO, after 276 swaps
     - -201.0 ps
     - -316.0 ps

Run 26's -1,414.6 ps is gone: no clock net carries a long wire. The far-pin
step moved 24 port buffers and placed 35 pin buffers and 4 tie cells.

What is left
------------

A timing session on the final database and SPEF (``report_checks``, SS)
shows the worst setup path inside the frequency combiner's averaging loop,
``average_q[20]`` to ``average_q[35]``: the loop subtracts the average from
the scaled sum, shifts the difference by ``average_exponent`` and adds it
back, 44 bits in one cycle. Its cells are nearly all SLVT already and no
wire on it is long: the data path is 1,078 ps of cells (launch clock at
671.6 ps, arrival 1,749.8 ps) against the 941 ps period, and the capture
clock arrives 83.6 ps earlier than the launch clock. So the ECO cannot
close it and the RTL must: the loop's add and shift need a carry-save or
split form. The ECO's reading at placement parasitics (-26.0 ps, worst
path not printed) was 175 ps better than the extracted wires'.

In that session the worst hold path at SS runs from the register clock's
``u_register_file.bist_start`` to ``bist_start_previous`` on ``clk``
(-130.8 ps): the register hold part repairs these paths at FF alone, and
at SS the register clock's gate adds its delay to the launch. The -316.0 ps
that the Vt swap ECO reads with both corners loaded includes the register
clocks' paths, which that session times with the slow corner's delay up to
the gate, as ``cpr_eco.tcl`` notes; sign-off will tell which stand.

The sign-off of run 29 (``make signoff-run-cpr``, ``-j 8``, at commit
4f783aa, read before it ended) times each corner on its own and finds no
hold miss on the register clocks' paths: hold misses by 5.7 ps at SS,
16.6 ps at TT and 23.6 ps at FF on the averaging loop's scan inputs.
Setup reads -201.0 ps as above, 231 pins exceed the slew limit at SS, 33
clock pins exceed 60 ps of clock slew at TT (116.3 ps), and the static
drop reads 2.193% on VDD at window memory 0 against 2%, the strip's M8 ECO
being sized for the 36.72 um strip; ``lvs``, ``equiv``, ``rtl``,
``routing``, ``gatesim`` (24 of 24), ``crossings`` and ``mutants`` pass.
