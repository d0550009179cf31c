Timing constraints
==================

Both levels are constrained in four modes: ``func``, ``shift``, ``capture``
and ``bist``. Each level keeps one mode file per mode in
``constraints/<level>/``, which sets the clock period and the test settings
of the mode and then reads the level's ``common.sdc``. Only the scan ports
differ between the mode files. The SDC is in ps and fF, as the ASAP7
libraries are.

The sign-off configurations ``signoff/cpr_tributary.toml`` and
``signoff/cpr.toml`` read these files, with ``func`` as the main mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - func, bist
     - shift, capture
   * - ``clk``
     - port ``clk``
     - 941 ps
     - 4000 ps
   * - ``reg_clk``
     - ``GCLK`` of ``u_clock_divider.u_clock_gate.u_cell``, edges 1, 2 and
       5 of ``clk``
     - 1882 ps
     - not created
   * - ``reg_clk_out``
     - port ``reg_clk_out``, combinational copy of ``reg_clk`` or ``clk``
     - 1882 ps
     - 4000 ps
   * - ``tck``
     - port ``tck``
     - 20000 ps
     - 20000 ps

Every clock carries 28 ps of setup and 8 ps of hold uncertainty. The
partition has only ``clk``.

``reg_clk`` is created on the output of the divider's clock gate, which
passes every other ``clk`` pulse. It is high for one ``clk`` high phase
(470.5 ps) and low for 1411.5 ps, a duty cycle of 25%. We describe it with
``-edges {1 2 5}`` rather than ``-divide_by 2``, which would give it a 50%
duty cycle that the gate does not make. Only rising edges of ``reg_clk`` and
``reg_clk_out`` are used, so every path between ``reg_clk`` and ``clk``
keeps one ``clk`` cycle and the AXI4-Lite budgets keep half the 1882 ps
period. The high phase is as long as that of ``clk``, so the pulse-width
checks of the register file are no tighter than those of the core.

The gate's enable comes from the divider flop on ``clk`` and is checked
against the rising edge of ``clk`` at the gate's ``CLK`` pin, as the
library's setup and hold arcs of ``ENA`` give it.

In test mode the gate's test pin holds it open, so the register file runs on
``clk`` itself and no ``reg_clk`` is created. The specification's limits
allow that, since they mark ``reg_clk`` as optional in ``shift`` and
``capture``.

``reg_clk_out`` is a generated clock on its output port, so the AXI4-Lite
delays count from the edge at that pin, where the master takes its clock. It
is created with ``-combinational``, so its latency is traced along the wire
from the gate to the port only.

Modes
-----

Each mode holds its test settings by case analysis. The TAP holds the test
mode and the tester holds ``scan_en`` for as long as a mode lasts, so each
mode times one setting of them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - register clock gate (top)
   * - ``func``
     - 0
     - 0
     - every other pulse
   * - ``shift``
     - 1
     - 1
     - held open
   * - ``capture``
     - 1
     - 0
     - held open
   * - ``bist``
     - 0
     - 0
     - every other pulse

``bist`` times the same paths as ``func``. BIST runs at core speed on the
functional clocks, and the multiplexers in the memory wrappers are not held,
so both modes time the engine paths and the functional paths into each macro.

At the partition ``test_mode`` is a port and takes the case directly. At the
top it is the output of ``u_test_mode_synchronizer``. Synthesis feeds the
reset bypass from that flop's ``QN`` as well as from the ``test_mode`` net,
so a case on the net alone leaves the bypass live. We set the case on the
``QN`` pin of the last stage, with the inverted value.

The register clock's gate needs no case of its own. Its test pin is driven
by ``test_mode``, so the case on the synchronizer holds it at 0 in ``func``
and ``bist`` and at 1 in ``shift`` and ``capture``.

Top port budgets
----------------

The budgets of the top come from the specification's limits. They count from
the mean clock arrival at the registers (``at_mean_arrival``), except on
AXI4-Lite.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``in_data``, ``in_valid``
     - ``clk``
     - 0, 380 ps
     -
   * - ``out_data``, ``out_valid``
     - ``clk``
     -
     - 0, 425 ps
   * - ``axil_*``
     - ``reg_clk_out`` at its pin
     - 0, half the ``reg_clk_out`` period
     - 0, half the ``reg_clk_out`` period
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 0, 10000 ps
     - 0, 10000 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 0, 1000 ps
     - 0, 1000 ps

Half the ``reg_clk_out`` period is 941 ps in ``func`` and ``bist`` and
2000 ps in ``shift`` and ``capture``. ``tdo`` leaves on the rising edge of
``tck`` and is captured on the next one, so its budget holds as a full-cycle
path.

The scan budgets are our own. We give the tester a quarter of the 4 ns shift
period on each side. The longest scan path in the block runs from the south
edge to partition 3, about 500 um of repeated M7 and a port buffer, near
380 ps at the slow corner with derates. The return path leaves a lockup latch
beside the partition when it opens at the falling edge, 2000 ps into the
cycle, and reaches the port near 2410 ps, against 2972 ps required.

Partition port budgets
----------------------

The partition's budgets are derived from the top's, less what the top spends
between its own registers or ports and the partition pins. Their sum with the
top's part must stay within the cycle. The figures below come from the SS
Liberty of RVT cells and the platform's M7 resistance and capacitance:

* ``DFFHQNx1`` clock to ``QN`` is 68 ps.
* A ``BUFx2`` port buffer is 35 ps.
* Repeated M7 with ``BUFx8`` every 100 um takes about 65 ps per 100 um.

The top places the partitions in one column over a 40.5 um south strip, with
6.48 um channels and a 120.96 um partition outline, so the top-link pins of
partition 3 lie about 420 um above the strip. With the run along the strip
and the partition edge, the longest top-link route is about 500 um.

.. list-table::
   :header-rows: 1

   * - ports
     - max delay
     - derivation
   * - ``in_data``, ``in_valid``
     - 440 ps in
     - 380 ps at the top, 40 ps for the top's port buffer and the short wire
       to the partition edge, 20 ps for the difference in clock arrival
       between the top's registers and the partition's
   * - ``out_data``, ``out_valid``
     - 485 ps out
     - 425 ps at the top, 40 ps for the wire and port buffer, 20 ps for the
       arrival difference
   * - ``rst_n``, ``ramp_*``, ``cfg_*``, ``bist_run``
     - 600 ps in
     - the top's register and 500 um of repeated M7, about 410 ps with the
       5% derate, and 190 ps for the arrival difference of partition 3 and
       for detours
   * - ``freq_*``, ``bist_done``, ``bist_fail``
     - 600 ps out
     - the same route down to a register in the strip, with its setup
   * - ``scan_in``
     - 1450 ps in
     - 1000 ps at the top and about 380 ps to partition 3, rounded up
   * - ``scan_out``
     - 2000 ps out
     - the top's lockup latch beside the partition opens at the falling
       edge, half the 4 ns shift period

Every minimum delay is 0, which is at least as strict as the top's minimum
plus its buffers. The top's hold repair sees the partition through its
Liberty view and mends hold on the top-link nets itself.

A top-link input meets a register at the partition boundary, so the partition
keeps 941 - 600 - 28 = 313 ps for a port buffer, the wire to that register
and its setup, where about 110 ps is needed. The same 313 ps serve a
top-link output, which must leave from a register. The top keeps its 600 ps
for the clock to output and the long route.

Drivers, loads and slew
-----------------------

Every input, clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 4 fF, as the interface specification sets for the abutting
blocks. The partition takes the same values, which are weaker than the
top's repeaters. The SDC sets a maximum transition of 200 ps on the whole
design, about a fifth of the core period, so sign-off holds every net to it.

The timing views of both levels are written from ``shift.sdc`` with the
Tcl variable ``timing_view`` set. It leaves ``test_mode`` (at the top, the
case on its synchronizer) and ``scan_en`` free, so one view holds the arcs
of every mode. The driver is left off ``clk``, at the top by the view script
after it reads the SDC, because ``write_timing_model`` would count that
driver into every arc, and a level that reads the view would see hold that
flat timing does not show. The functional mode files are not used for
views, because their false paths would take the scan arcs out.

Derates
-------

* 5% early and late on cell and net delays, clock and data, at every corner.
* 10% early and late on the cell delays of ``fakeregfile_64x64`` and
  ``fakeregfile_128x64``, because the kit ships only a typical view of them.
  Their timing figures are estimates.

The partition's views must come from one session per corner. If they are
ever given to the top as a single typical view, the top needs the 10% derate
on the partition instances too.

Exceptions
----------

Every exception has its reason written right above it in the SDC. One is a
multicycle path between ``clk`` and ``reg_clk_out``, two clocks of one
source, and rests on a testbench assertion. The others are not false or
multicycle paths inside one clock, so they need no proof or assertion.

.. list-table::
   :header-rows: 1

   * - exception
     - level, modes
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - both, all
     - see Modes
   * - ``set_max_delay -ignore_clock_latency`` 10000 ps from ``trst_n``,
       hold cut
     - top, all
     - ``trst_n`` clears the TAP without ``tck``, so it is bounded instead
       of timed to an edge
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period from
       ``rst_n`` and ``reg_rst_n``, hold cut
     - top, all
     - asynchronous resets that meet a two-stage synchronizer on ``clk``, or
       in test mode every register they clear
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period between
       ``tck`` and ``clk`` both ways, hold cut
     - top, all
     - every crossing ends on a two-stage ``cpr_synchronizer``
   * - false path from ``scan_in``, false path to ``scan_out``
     - both, ``func`` and ``bist``
     - chain data moves only while shifting, and nothing samples
       ``scan_out`` in these modes
   * - multicycle path of two ``clk`` periods (setup, counted at the start)
       from ``u_reset_control.register_reset_n`` to the ``axil_*`` outputs,
       hold at one
     - top, ``func`` and ``bist``
     - the register-domain reset masks the handshake and response outputs.
       It falls only at a ``clk`` edge that starts a ``reg_clk`` pulse, or
       while ``reg_clk`` is stopped, and rises only while every handshake
       register is clear, so an output that it moves has a whole
       ``reg_clk_out`` cycle before the master samples it. The top bench
       fails any change of those outputs in a ``clk`` cycle without a
       ``reg_clk_out`` pulse while the divider runs (``test=reset_reg``
       cancels pending responses at both phases). Without the exception the
       path from a ``clk`` edge between two ``reg_clk_out`` edges has no
       budget left beside the master's half period.

We bound the asynchronous inputs and the ``tck`` crossings rather than cut
them, so a crossing keeps a limit on its routing and skew. One ``clk`` period
keeps the 12 status bits that enter the TAP within one core cycle of each
other. The BIST controller sets done one cycle after the fail bits, so a
capture that sees done also sees the final fail bits.

The scan ports keep their shift budgets in every mode. The false paths of
``func`` and ``bist`` then remove those paths, and no input is left without a
delay. Before the chains are stitched the false paths match nothing, so the
early check of a partition must run on a database from after stitching.

Crossings and structure
-----------------------

.. list-table::
   :header-rows: 1

   * - entry
     - from
     - modes
     - scheme
   * - TAP requests and status
     - ``u_tap.test_mode``, ``u_tap.bist_request``, ``u_bist_controller``
       busy, done and fail
     - all
     - synchronizer, two stages
   * - TAP reset
     - ``trst_n``
     - all
     - other
   * - block resets
     - ``rst_n``, ``reg_rst_n``
     - ``func``, ``bist``
     - reset
   * - block resets in test mode
     - ``rst_n``, ``reg_rst_n``
     - ``shift``, ``capture``
     - other
   * - scan inputs of the partitions
     - ``scan_in``
     - ``func``, ``bist``
     - static

``trst_n`` is released while ``tck`` is stopped or ``tms`` is high, so every
TAP register keeps its reset value at the first edge after it. In test mode
the reset synchronizers are bypassed, and the tester changes the resets only
between capture cycles. ``clk`` and ``reg_clk`` are declared related at the
top, because they share one source with a fixed phase and the SDC times them
together.

The top allows two kinds of structure that the design really has:

* ``axil_bresp[0]`` and ``axil_rresp[0]`` are constant, because a response is
  OKAY or SLVERR.
* ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are unread, because the
  registers are 32-bit words.

The scan ports are listed as inserted after synthesis with ``scan_en`` held
at 0. The TAP's flops with asynchronous clear are flops. The only latches
allowed are the lockup latches of the top's chains (``scan_lockup_*`` at the
clock crossings, ``u_tributary*_scan_lockup_*`` at the partition hops).

Checks so far
-------------

The early check (sdc, constrained and exceptions in all four modes at three
corners) has been run on synthesized netlists of both levels. The partition
passes on a netlist whose chains were stitched for the trial, and fails only
on the unmatched scan false paths when the chains are left open. The top
passes with the partition as a view-less block, and the crossing check
passes in all four modes on its synthesized netlist with a stand-in view of
the partition. Slack, clock latency, port skew and the electrical limits
are judged only on routed layouts, and have not been run.
