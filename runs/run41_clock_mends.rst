Run 41: the top's clock slew and the copies' clock arrival
==========================================================

Run 39's top read SIGNOFF FAIL on ``clocks`` alone (62.4 ps of clock slew
at TT at ``u_bist_controller.settle_count[1]/CLK`` against 60 ps), and its
flat clock arrival check put the copies' flops +20.1 to +23.1 ps behind
the top's registers at SS and 16.3 to 18.3 ps ahead of them at FF (a
reading on run 39's final database at the start of this run), against
20 ps. Run 41 mends both in the top's tree step and balances and lays the
top out again from placement, at commit b3c4cb9, on run 38's partition.

Probes on run 39
----------------

Clock slew. On run 39's final database ``clknet_leaf_29_clk_regs`` holds
20 registers within about 12 um of its buffer, an SLVT ``BUFx16f``, and
both clock pins of ``u_window_memory0.u_macro``, 4.5 um west and 2.9 um
south of the buffer. The run record of run 39 put the memory about 47 um
away; that was wrong. The load is the cause: each of the memory's clock
pins is 25 fF in its Liberty (0.025 in pF), as much as some 50 scan
register clock pins (0.46 fF each), so the leaf drove about three times
the load of its registers. ``clknet_leaf_39_clk_regs`` carries the east
memory's pins the same way.

Clock arrival. Sessions of the top on four of run 39's databases read
each copy's gap (its ``clk`` pin arrival plus the midpoint of its view's
clock tree path, minus the top registers' mean) with the chain ahead of
the register tree as it stood and with all its 18 buffers at one Vt, in
ps, SS/FF:

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - chain as it stood
     - all LVT
     - all SLVT
     - all RVT
   * - tree step, placement (M5 clock wires)
     - LVT: -3.2 to +3.9 / +0.7 to +5.0
     - the same
     - +83.0 to +90.0 / +31.2 to +35.5
     - -92.0 to -84.9 / -18.1 to -13.7
   * - ECO's repaired database, placement
     - 7 RVT, 11 SLVT: -12.3 to -5.2 / -8.5 to -4.1
     - +32.8 to +39.9 / +18.3 to +22.8
     - +89.0 to +96.2 / +30.8 to +35.2
     - -85.9 to -78.8 / -18.5 to -14.0
   * - ECO's routed database, extracted
     - 7 RVT, 11 SLVT: -78.4 to -59.8 / -50.2 to -43.1
     - -64.2 to -45.6 / -41.7 to -34.5
     - -4.6 to +14.0 / -27.6 to -20.5
     - -188.0 to -169.5 / -81.1 to -74.0
   * - Vt swap ECO's database, extracted
     - all SLVT, trimmed: +13.5 to +15.0 / -21.4 to -19.8
     - -46.1 to -44.6 / -35.5 to -33.8
     - the same as it stood
     - -170.0 to -168.4 / -74.9 to -73.3

The flat check on the final database read the copies 6.1 to 8.1 ps (SS)
and 3.1 to 3.5 ps (FF) later than the Vt swap ECO's database read with the
chain as it stood, within a picosecond of ``VT_ECO_COPY_GAP_OFFSET`` (+6.6
and +3.1 ps).

Three findings follow:

* Routing made the copies earlier by 55 to 66 ps at SS and 36 to 47 ps at
  FF against the tree step's reading of the same LVT chain. Stage by
  stage along tributary 0's clock path, every 60 um wire stage read about
  a fifth faster on its extracted wires (the path from 411.1 to 346.1 ps
  at SS), while the register chain as a whole read within 3 ps.
* The chain that the tree step set (19 buffers, the last of them sized on
  its own) was therefore two buffers too long for the routed top. At FF no
  Vt of the chain could take it back: with every buffer SLVT the copies
  still read 20 to 28 ps early, and the balances, which used only RVT and
  SLVT, could bring the corners no closer than a spread of about 40 ps.
* An LVT buffer slows down from FF to SS as the views' clock tree paths do
  (22.6 and 13.4 ps a buffer at the tree step, against 291.7 and 173.0 ps
  for the views' midpoints). On the Vt swap ECO's database, with the whole
  chain LVT the copies' spread between the corners was -9 to -12 ps,
  against +33 to +36 ps with it SLVT.

Also, after a Vt swap of the chain's first buffer, the incremental
parasitics estimate read the net ahead of the chain at 61.9 ps at SS, and
a full estimate of the same database 76.2 ps; the ECO's balance readings
had all been taken after such a swap.

Changes (commit b3c4cb9)
------------------------

* Each window memory's two clock pins take a ``BUFx12`` leaf of their own
  beside them, off the net that drives the nearest register's leaf
  (``cpr_cts_repair.tcl``).
* The tree step adds ``CTS_COPY_GAP_OFFSET`` (-48.4 ps at SS, -37.3 ps at
  FF) to its gap readings: the mean over the copies of run 39's tree-step
  reading against its routed reading with the same LVT chain, taken to
  the flat check's by the Vt swap ECO's offset.
* The copy balance sets one count from all SLVT through LVT to all RVT,
  with LVT in the middle, and in placement sessions estimates the
  parasitics in full after each setting (``copy_balance.tcl``).
* The offsets of the balances are fitted again on run 39: -53.5 and
  -36.6 ps before routing (``ECO_COPY_GAP_OFFSET``, was -29.8 and -16.2),
  +7.1 and +3.2 ps on the extracted wires (``VT_ECO_COPY_GAP_OFFSET``, was
  +6.6 and +3.1).

Results
-------

A first attempt stopped in the tree step with EST-0104 (inconsistent
parasitics state) at the insertion of the memories' leaf buffers, since
their pins had just been connected by odb; the hook now estimates the
parasitics again before the insertion, which is in commit b3c4cb9.

``make views-cpr`` at 8 threads then placed the top again (a database
identical to run 39's placement) and took it from the tree step to its
views in 42 minutes (the tree step 7 min, global route 1 min, the ECO's
first part 2 min, its second part with the detailed route 26 min, 0
violations, 198,804 um of wire). The tree step put the memories' pins on
``u_window_memory0_clock2071`` and ``u_window_memory1_clock2072`` and
ended the chain at 17 buffers, the last of them a ``BUFx12`` RVT, two
fewer than run 39. The ECO's leaf sizing no longer touched
``clkbuf_leaf_29_clk_regs`` (113.4 ps at SS before its sizing in run 39).

The balances::

    [INFO FLW-1007] ECO: count 1, 1 of 16 chain buffers at RVT, the rest LVT (readings at 0, 1, 2, 4),
      copy gaps u_tributary0 -10.5/-9.0, u_tributary1 +4.8/-8.3, u_tributary2 +4.2/-6.5,
      u_tributary3 -1.4/-3.5 ps (worst 10.5).
    [INFO FLW-1005] Vt ECO: copy gaps at count 1 (1 of 16 chain buffers at RVT, the rest LVT),
      u_tributary0 +17.1/+11.8, u_tributary1 +36.8/+16.4, u_tributary2 +31.2/+15.1,
      u_tributary3 +13.7/+9.4 ps (worst 36.8).
    [INFO FLW-1007] Vt ECO: count 5, 5 of 16 chain buffers at RVT, the rest LVT (readings at 1, 4, 5, 6),
      copy gaps u_tributary0 -9.7/+3.4, u_tributary1 +9.9/+8.1, u_tributary2 +4.3/+6.8,
      u_tributary3 -13.2/+1.1 ps (worst 13.2).

The copy trim then took the worst gaps to 6.5, 5.5, 4.7 and 5.4 ps. At
the same count the Vt swap ECO read the copies 15 to 32 ps (SS) and 13 to
25 ps (FF) later than the ECO had before routing, so
``ECO_COPY_GAP_OFFSET``, fitted on run 39's chain of RVT and SLVT buffers,
is that much too large for this tree of LVT buffers; the Vt swap ECO's
count took the difference up. The Vt swap ECO stepped no clock leaf, and left one data pin over the
slew limit, which the last ECO mended by stepping its driving register,
``u_frequency_combiner.delayed_q[0][2]``, to SLVT (worst hold on its
output 52.8 to 44.2 ps); the last ECO found no hold endpoint under zero.

.. image:: images/cpr_routed_run41.png
   :width: 180

The flat clock arrival check (``make check-clock-arrival``) on the final
database passes:

.. list-table::
   :header-rows: 1

   * - copy
     - SS
     - FF
     - spread between the corners
   * - tributary 0
     - -7.9
     - +4.2
     - 12.1
   * - tributary 1
     - -3.3
     - +5.0
     - 8.3
   * - tributary 2
     - -6.5
     - +4.1
     - 10.6
   * - tributary 3
     - -8.9
     - +2.6
     - 11.5

The partitions' symbol port registers stand within -11.9 ps (SS) and
+7.0 ps (FF) of the top's registers, and the link registers within -23.2
and +13.6 ps, against 20 and 190 ps.

Sign-off
--------

A first ``make signoff-run-cpr`` (-j 8) was stopped during ``drc``:
``clocks`` had passed on its 38 items and failed only on the pending row of
run 39's clock slew, which it read before the row was removed. Every other
check that had finished passed. Run again with both stale rows
(``cpr:clocks:slew/*`` and ``clock_arrival``) removed (-j 10, 38 min,
``drc`` 33 min), the sign-off reads SIGNOFF PASS with 30 checks passed.
A run of the checks that give the main figures, started beside the first
one, put them in ``runs/signoff.csv`` before the record check read them.

.. list-table::
   :header-rows: 1

   * - item
     - reading
   * - setup, hold
     - +37.8 ps at SS, +3.1 ps at FF (every mode)
   * - clocks, electrical
     - 38 of 38 and 25 of 25 items
   * - static drop
     - 1.86% (11.7 mV); with the partition's 0.35%, 2.21% (own check,
       against 2.4%)
   * - drc, lvs, routing, equivalence, RTL pairing, levels, record
     - pass (drc: 0 violations on 216 windows)
   * - gatesim, coverage, mutants
     - 24 of 24 runs; 99.5% of lines and 94.7% of branches; 28 of 30 and
       16 of 20 caught
   * - power
     - 229.2 mW

The own checks on the final layout: clock arrival (above), flat timing in
every mode (setup +10.2 ps at SS inside tributary 1, hold +3.1 ps at FF on
``u_frequency_combiner.window_q[18]/SI``), chains (501 to 502 flops,
longest hop 16.6 um), the physical targets (SLVT 21.7%, hold buffers 4.33%
of cell area), the reset simulation, the view arcs (111 arcs in each of
the three views) and the summed drop pass. The flush of all 36 chains passes (1,425 shift cycles, 11,943 bits), and
with chain 2 cut it fails on 441 bits, as it should.
What was not run: ``make signoff`` as one command.
