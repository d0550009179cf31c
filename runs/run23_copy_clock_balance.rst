Run 23: the top's clock tree with each partition copy balanced on its own
==========================================================================

Run 23 is the top's tree step alone (``make cts-cpr NUM_CORES=4``) on run
22's placed database and run 19's partition views, three times. Up to run
22 the step held the register tree back against the mean of the four
copies, and flat timing of the routed run 22 found the copies' flops 61 ps
apart at SS, with hold misses of -52.1 ps (sign-off, SS) from the
partitions' frequency outputs into the product registers. Routing, the
ECO and sign-off were not run on the new tree.

Cause
-----

A session on run 22's ``4_cts.odb`` (placement parasitics, clock wires on
M5, as in the tree step) read each copy's ``clk`` pin against the top
registers' mean (``mean_clock_arrival clk``), with the midpoint of the
view's clock tree path (321.5 ps at SS, 192.6 ps at FF) added:

.. list-table::
   :header-rows: 1

   * - copy
     - fed from
     - SS (ps)
     - FF (ps)
   * - tributary 0
     - ``wire2000``, 120 um below tributary 1's driver
     - +41.8
     - +49.0
   * - tributary 1
     - ``clkbuf_1_0_0_clk``
     - -30.1
     - -8.5
   * - tributary 2
     - ``clkbuf_1_1_0_clk``
     - -14.5
     - +4.3
   * - tributary 3
     - ``clkbuf_1_1_0_clk``, 124 um further up
     - +107.1
     - +124.0

The macro tree hung tributaries 2 and 3 on one net, with all sixteen of
their lockup latches, and the hook measured each copy at its driver's
output, so the 134 ps of wire up to tributary 3's pin never entered its
figure (``Partition flops minus top registers after 16 delay buffers:
slow 5.3 fast 13.4 ps``). The copies also differ between the corners,
because a wire's delay changes little from SS to FF where a buffer's falls
by about 40%, so no single chain of buffers brings a copy behind a long
wire to the registers at both corners.

Fix
---

The hook (section PARTITION LATENCY) now gives each partition's ``clk``
pin a driver of its own beside it, which also drives its lockup latches,
cuts every wire over 60 um on the way from the clock port to a driver with
repeaters, sets the register chain by the latest copy and then delays
each copy on its own, choosing the size and Vt of each of its buffers for
the smaller of the two corners' gaps (Flow, section Top, Clock tree).

* Run 23a stopped at once with ``[ERROR EST-0104] inconsistent parasitics
  state``, because ``insert_buffer`` ran on parasitics that predated the
  removal of the tree builder's delay buffers. The estimate is now made
  again after that removal.
* Run 23b cut only the wire to tributary 3's driver, since the walk up the
  tree stopped at the first net with more than one load. Before repair the
  copies stood at -6.4/+10.2, -1.5/+0.1, -2.9/+3.2 and -1.6/+9.8 ps
  (SS/FF, tributaries 0 to 3) with 19 register delay buffers. It was
  stopped by hand in setup repair to leave time for run 23c.
* Run 23c walks up to the clock port and cut four wires (122 um to
  tributary 0's feed, 122 um of the trunk in the side column, 68 um and
  124 um), and tunes the register chain's last buffer.

::

    [INFO FLW-0958] Latest copy u_tributary3 minus top registers after 21 delay buffers: slow 6.4 fast 11.9 ps
    [INFO FLW-0958] Latest copy u_tributary3 minus top registers with the last delay buffer a BUFx4_ASAP7_75t_R: slow -1.6 fast 9.2 ps
    [INFO FLW-0960] u_tributary0 behind 0 delay buffers (BUFx12_ASAP7_75t_R): flops minus top registers slow -4.0 fast 7.6 ps
    [INFO FLW-0960] u_tributary1 behind 4 delay buffers (BUFx8_ASAP7_75t_R, BUFx2_ASAP7_75t_R, BUFx8_ASAP7_75t_L, BUFx8_ASAP7_75t_L, BUFx8_ASAP7_75t_L): flops minus top registers slow -1.7 fast 0.9 ps
    [INFO FLW-0960] u_tributary2 behind 3 delay buffers (BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R, BUFx8_ASAP7_75t_L, BUFx8_ASAP7_75t_L): flops minus top registers slow -1.8 fast 0.6 ps
    [INFO FLW-0960] u_tributary3 behind 0 delay buffers (BUFx6f_ASAP7_75t_L): flops minus top registers slow -6.0 fast 5.4 ps

Run 23c's hook took 60 minutes at 4 threads, 48 of them in timing repair. At
the end of the step, after repair and legalization, with the registers'
mean read in full::

    [INFO RSZ-0046] Found 255 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 691 hold buffers.
    [INFO FLW-0960] u_tributary0 flops minus top registers: slow -4.7 fast 8.2 ps
    [INFO FLW-0960] u_tributary1 flops minus top registers: slow 4.5 fast 4.9 ps
    [INFO FLW-0960] u_tributary2 flops minus top registers: slow 5.8 fast 5.3 ps
    [INFO FLW-0960] u_tributary3 flops minus top registers: slow -0.7 fast 9.0 ps

Results
-------

Gap of each copy's flops behind the top registers' mean, as the tree step
reads it (pin arrival plus the view's midpoint, placement parasitics), in
ps. The last column is the final ``4_cts.odb`` of run 23c, read again in
a session of its own:

.. list-table::
   :header-rows: 1

   * - copy
     - run 22, ``4_cts.odb``, SS / FF
     - run 23b, before repair, SS / FF
     - run 23c, before repair, SS / FF
     - run 23c, ``4_cts.odb``, SS / FF
   * - tributary 0
     - +41.8 / +49.0
     - -6.4 / +10.2
     - -4.0 / +7.6
     - -4.7 / +8.2
   * - tributary 1
     - -30.1 / -8.5
     - -1.5 / +0.1
     - -1.7 / +0.9
     - +4.5 / +4.9
   * - tributary 2
     - -14.5 / +4.3
     - -2.9 / +3.2
     - -1.8 / +0.6
     - +5.8 / +5.3
   * - tributary 3
     - +107.1 / +124.0
     - -1.6 / +9.8
     - -6.0 / +5.4
     - -0.7 / +9.0

The clock slew at the four ``clk`` pins is 44 to 71 ps at SS. The lockup
latches clock 265 to 327 ps ahead of the registers' mean at SS, as they
did before, and the ECO still puts them behind delay buffers of their own.

Timing as the step reports it, and per corner on the two databases (``clk``
group, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23c
   * - hold endpoints found, hold buffers inserted
     - 339, 1,402
     - 255, 691
   * - step's worst setup slack, TNS
     - -66.6 ps, -714.9 ps
     - -122.9 ps, -559.5 ps
   * - step's worst hold slack, TNS
     - -328.3 ps, -52,432.7 ps
     - -422.2 ps, -70,637.8 ps
   * - setup at SS, ``clk``
     - -66.6 ps (CORDIC ``angle[13]``)
     - -64.9 ps (CORDIC ``angle[13]``)
   * - hold at FF, ``clk``
     - +3.9 ps
     - +6.2 ps
   * - hold at SS, ``clk``
     - -172.1 ps (``bist_start_previous``)
     - -203.8 ps (``bist_start_previous``)

The step's own worst figures come from the register clocks. Its worst
setup endpoint is the scan input of ``u_ramp.ramp_phase[11]`` behind a
lockup latch on ``reg_clk``, which meets setup by 66.1 ps at SS and reads
-122.9 ps at FF, where the register clock takes the slow corner's delay
up to its gate; and
its hold figures and the hold miss into ``bist_start_previous`` are paths
from the register clock, which the repair here leaves to the ECO's session
with the fast corner alone. Both grow with the register chain (21 delay
buffers against 16), which lies ahead of that gate. The setup repair
spent much of its time on the FF endpoint.

The copies that stay furthest from zero at FF are those with the most
wire ahead of their drivers: even cut into 60 um pieces, the wire to the
upper partitions is later at FF, relative to its SS figure, than the
buffers of the register tree. The trunk also still carries the repeaters
of the tree builder's long-wire repair (``RSZ-0048``), five of the six on
run 22's partition paths in SLVT (``BUFx4f``, ``BUFx6f``, ``BUFx16f``),
whose delay falls less from SS to FF than LVT's. Moving those to LVT was
not tried.

Flat check reference
--------------------

``scripts/check_clock_arrival.py flat`` took its reference over every top
flip-flop, 83 of them on ``tck`` at 89 ps (SS), and so read the top's
mean 25 ps early at SS and 17 ps early at FF. Against the 1,429 flip-flops
on ``clk`` alone, run 22 with run 19's partition reads:

.. list-table::
   :header-rows: 1

   * - copy
     - old reference, SS / FF
     - ``clk`` registers, SS / FF
   * - tributary 0
     - +10.1 / +20.3
     - -15.1 / +3.6
   * - tributary 1
     - -48.0 / -26.8
     - -73.2 / -43.5
   * - tributary 2
     - -36.4 / -18.2
     - -61.5 / -34.8
   * - tributary 3
     - +12.9 / +27.9
     - -12.3 / +11.3

On run 22's routed database the partitions' ``clk`` pins arrived 52 to
136 ps earlier than in the tree step's estimate, and the flops' mean in
flat timing stood 18 to 28 ps (SS) and 13 to 19 ps (FF) behind the pin
plus the view's midpoint (321.5 ps at SS, 192.6 ps at FF). Run 19's
partition alone puts its flops' mean 355.2 ps (SS) and 208.3 ps (FF)
behind its ``clk`` port, driven by the SDC's ``BUFx2``.

Not run
-------

* Routing, the ECO, sign-off and the flat checks on the new tree. How the
  copies stand in flat timing, and whether the hold misses into the
  product registers are gone, is therefore not known.
* The shift mode's lockup latches, which hang on each copy's new driver,
  were not measured against the mean. The ECO still puts them behind
  delay buffers of their own.
