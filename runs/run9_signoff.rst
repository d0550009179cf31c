Run 9 signed off, and the ECO that did not route (run 12)
=========================================================

The sign-off command ran in all four modes on run 9's finished partition
(database of commit 6959a7c, configuration of commit 7d6ad2e, recorded in
``runs/signoff.csv``). It passed 24 checks, among them drc, lvs, routing,
gatesim (every bench run on the final netlist, BIST included), equiv,
crossings, bench, coverage and mutants, and failed four::

    FAIL  rtl          3 of 6 items passed
          fail registers: 714 of 8456 registers' next states differ from the RTL
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.5294 % (at most 0.4), 9.63 mV at u_stage2_delay.u_memory.u_macro
    FAIL  slack        62 of 72 items passed
          fail hold/shift/SS: -0.055433 ns, scan_in[5] to u_front_end.taps[44]$_DFF_P_/SI
          fail hold/func/FF: -0.00435 ns, u_phase_buffer.read_phase[36]$_DFF_P_/QN to ...row_value[25]$_DFF_P_/SI
    FAIL  electrical   16 of 25 items passed
          fail slew/func/SS: u_stage2_delay.u_memory.u_macro/rclk 0.2433 ns (at most 0.2)
          fail port_buffers: 16 ports meet logic with no buffer or pad between
    figures: setup_slack_ns=0.003334 power_mw=50.742 cell_area_um2=10887

Setup is met at SS in every mode. The own checks on the same database passed
for the chains (8 chains of 1,167 or 1,168 flops, longest hop 17.2 um), the
scan flush (2,062 bits, and 134 differ with chain 5 cut), the clock arrival
at the port registers (within 13 ps of the mean at SS), the SLVT share
(17.5%), the hold buffers (3.3% of cell area) and the four-state reset
simulation. Utilization is 59.4% against 56% within 3 points.

Causes
------

* ``rtl``: Yosys had joined neighbouring words of the pipeline arrays into
  wide words and named their flip-flops after them, so the comparison paired
  them with the wrong RTL registers. Synthesis now keeps the words apart
  (``synth_coarse.tcl``), and a partition synthesized with it passes ``rtl``
  and ``equiv``. Run 9 predates the change.
* ``ir``: the grid is fed from its 21 M6 pin straps. The delay lines' current
  enters their M4 supply bars, which the core's M5 straps cross only once or
  twice, and standard cells see up to 3.7 mV (0.58%) at the densest spot.
  Meeting the partition's 0.4% share needs a denser grid and a stronger macro
  connection, which means a new run from the floorplan.
* ``slack``: the functional SDC, which the flow uses, cuts ``scan_in``, so
  hold from the scan inputs to the first cell of each chain was never
  repaired in shift and capture mode. The FF misses on five SI pins are the
  flow's multi-corner session reading hold a few picoseconds better than
  sign-off does.
* ``electrical``: the tree builder put both delay lines, at the west and east
  edges, on one leaf buffer in the middle of the block. The chains were
  stitched after the flow's port buffering, so the scan ports meet scan
  cells directly.

ECO (run 12)
------------

``tributary_eco.tcl`` on run 9's routed database adds a clock buffer beside
each delay line's clock pins and a buffer at each scan port, times the scan
inputs with the shift mode's minimum delay, and repairs hold to 10 ps::

    ECO before repair   worst slack max 3.3   worst slack min -55.6
    [INFO RSZ-0032] Inserted 237 hold buffers.
    ECO after repair, before routing   worst slack max 3.3   worst slack min 10.0
    ECO: 499 nets to route again

The detailed router then routed the whole block again over its old wires::

    Completing 20% with 0 violations.
    Completing 30% with 544888 violations.

Clearing the guides of the 76,874 unchanged nets left the router's track
assignment with the changed nets alone, but the first pass still reached
544,869 violations at 30%. Both runs were stopped at 40%. A full detailed
route from new guides took 2 h 43 min in run 9, which did not fit this
session, so finish takes the routed database without the ECO, and the four
misses above stand in ``signoff/pending``.

Timing the shift mode as a second mode in the ECO's session (``read_sdc
-mode``, ``define_scene``) was tried first and stopped in the resizer, which
keeps layer resistances only for the scenes defined when the platform's RC
file was read.

Not run: a picture of the ECO's database, and sign-off on it.
