Run 26: the top from synthesis with the one-micro-rotation CORDIC
==================================================================

Run 26 took the top from synthesis to its views (``make place-cpr``, then
``make views-cpr``, 8 threads, commit b0bd14b) on run 24's partition
views. It is the first routed run with the combiner's CORDIC at one
micro-rotation a stage (c4c65e8) and the tree step's per-copy partition
clock balancing (run 23). The whole chain took 2 hours: synthesis to
placement 6 minutes, the tree 9, global route 2, the ECO's repair 16, its
register hold part with the detailed route 78, the Vt swap ECO 2 and
finish and views 6. No sign-off and no own check was run on it.

.. image:: images/cpr_routed_run26.png
   :width: 180

The picture is run 26's final GDS drawn with every layer, so the M8 and M9
power mesh covers most of the partitions.

Results
-------

From the flow's logs (``5_4_eco.log``, ``5_4_eco_register_hold.log``,
``5_5_vt_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
   * - ECO, before repair (placement parasitics)
     - -97.0 ps
     - -400.4 ps
   * - ECO, after repair, before routing
     - -59.9 ps
     - -397.5 ps
   * - register hold part, after repair (fast corner)
     - 
     - +10.6 ps
   * - detailed route
     - 0 violations
     -
   * - Vt swap ECO, extracted wires
     - -1414.6 ps (TNS -173,797 ps)
     - -915.2 ps

Run 22's ECO began at -67.4 ps of setup, so the CORDIC change did not show
at this stage. The Vt swap ECO's reading is unexplained. Its worst
endpoints:

::

  u_tributary0_scan_lockup_1/D (DLLx1_ASAP7_75t_R) 1651.6  736.4 -915.2 (VIOLATED)
  u_register_file.write_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1178.5  752.1 -426.3 (VIOLATED)
  axil_rdata[14] (output)              1172.8  858.8 -313.9 (VIOLATED)
  u_frequency_combiner.u_cordic.stage_i[5][13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1672.4 3087.0 -1414.6 (VIOLATED)

Hold requirements of 1.2 to 1.65 ns and a data arrival of 3.1 ns point at
clock or wire parasitics far off the routed design's. Neither the
extraction (``5_5_vt_extract.log``) nor the SPEF has been compared with
run 25's yet. Until that is done, run 26 decides nothing about the CORDIC
change.

Probes beside the run
---------------------

- The partition's two slew pins (run 24, 217.1 and 210.5 ps at SS): a
  session on the final database with its SPEF swapped the net's BUFx5
  driver to SLVT and read 210.9 and 204.2 ps. The driver's own output slew
  went from 77.1 to 62.1 ps, so the wire is the cause. The loads' Vt gave
  nothing (212.4 ps). Only a buffer, which needs routing, fixes it.
- The top's slew misses (run 25: 141 pins, scan outputs up to 749 ps): on
  run 22's global-routed database, with placement parasitics, repair_design
  buffered none of the nets whose slow load is an output port or a
  partition pin (scan_out[33] at 1,136 ps: its port buffer stood beside
  tributary 3's lockup latch, 400 um from the port). The ECO step
  ``cpr_eco_far_pins.tcl`` moves such a port buffer to its port and puts a
  buffer beside such a partition pin. It moved 24 port buffers and added
  39 pin buffers, after which repair_design left 4 nets over the limit,
  all tie-driven ``ramp_phase`` pins of tributaries 2 and 3 (837 and
  377 ps). The step has been in the ECO since b8a0d51. No flow run has
  taken it yet.
