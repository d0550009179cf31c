Run 32: copy balance, the reset register's own leaf, the centre straps
======================================================================

Run 31's sign-off left three checks open at the top (hold, electrical and
clocks), and its own checks two more (flat timing and clock arrival). Run
32 starts again from run 31's global-routed top (commit 6109d91, 8
threads), with the ECO and the Vt swap ECO changed for each of them. The
probes below ran on run 31's databases before the run.

Probes on run 31
----------------

Clock arrival. The flat check read the copies' flops behind the top's
registers (mean over the registers on ``clk``), in ps. A session of the top
alone reads a gap as the copy's ``clk`` pin arrival plus the midpoint of
its view's clock tree path, minus the same mean. Three readings of run 31:

.. list-table::
   :header-rows: 1

   * - copy
     - flat check, SS / FF
     - routed top, extracted wires, SS / FF
     - ECO's repaired database, placement parasitics, SS / FF
   * - tributary 0
     - +59.9 / +9.2
     - +51.3 / +5.4
     - +87.4 / +25.6
   * - tributary 1
     - +72.4 / +14.1
     - +66.5 / +11.2
     - +97.3 / +26.4
   * - tributary 2
     - +69.3 / +12.3
     - +63.3 / +9.4
     - +96.3 / +25.7
   * - tributary 3
     - +52.5 / +7.0
     - +46.5 / +4.1
     - +92.4 / +29.5

On the extracted wires the top alone reads every copy 0.6 to 8.6 ps
earlier than the flat check, so a balance there can be trusted; before
routing it reads them 24.9 to 39.9 ps (SS) and 12.3 to 22.5 ps (FF) later.
The SS and FF gaps differ by about 50 ps, so a chain of like buffers
cannot bring both within 20 ps. The means of the differences are the
offsets of ``copy_balance.tcl`` (``ECO_COPY_GAP_OFFSET`` and
``VT_ECO_COPY_GAP_OFFSET``).

The reset register's clock. On run 31's routed top the register's clock
pin sat on ``clknet_3_1_0_clk_regs`` (18 loads), 24 ps of wire after its
driver at SS. Above it the tree runs ``clkbuf_0_clk_regs`` (out at 500.2 ps
at SS), ``clkbuf_regs_0_clk`` (475.2 ps) and the 20 delay buffers
``partition_latency0`` to ``19``, all SLVT. The register's path to
``u_tributary3/rst_n`` takes 88.0 ps from clock to output and 280 ps of
SLVT repeaters.

The slew pins. The 7 pins over the limit are inputs of channel repeaters
(``wire1119``, ``wire1099``, ``wire1103`` and others) on ``cfg_taps``
links over tributary 1. On run 31's repaired database, CUGR's guides of
33 nets ran more than 20 um up a side column on M3 or M5 beside the
partitions, 17 of them 120 to 127 um. Ten of those 17 have their
repeaters in the west side column itself (``ramp_*`` links and symbol
input buffers); the other 7 are ``cfg_taps`` links whose repeaters stand
in the channels at x = 94.8 to 98.5 um. Three probes of CUGR on that
database (the ECO's own global route, 4 threads):

.. list-table::
   :header-rows: 1

   * - probe
     - ``net1119`` guides
     - total overflow
   * - as run 31
     - M3 127 um, M4 186 um, x from 95.76 to 188.10 um
     - 2
   * - region adjustment 1.0 on M3 and M5 over both side columns
     - unchanged (same guides, byte for byte)
     - 2
   * - 12 repeaters of these nets moved 3.24 um west
     - M7 120 um, x from 92.34 to 96.90 um
     - not read

The repeaters stood under three M7 power straps within 2.2 um (VSS at
94.768 to 95.312 um, VDD at 95.448 to 95.992 and 96.388 to 96.932 um), the
partitions' centre-line pair beside a regular strap, so no M7 track lay
above them; CUGR does not read region adjustments.

Changes (commit 6109d91)
------------------------

* The reset register takes a ``BUFx4`` leaf buffer of its own off
  ``clk_regs``, the register tree's root net (``ECO_EARLY_LEVELS = 3``).
* After the leaf sizing, the ECO sets the chain's first buffers to RVT
  until the copies' gaps, read with the offsets, are nearest zero; the
  Vt swap ECO does the same on the extracted wires before its swaps.
* Setup and hold are repaired again after the balance, and the leaves
  sized again.
* Each channel gets a placement blockage under every group of M7 power
  straps wider than 1.5 um, and its cells are legalized out.

Results
-------

Run 32 took the ECO from run 31's global route to the views at 8 threads
in 1 h 16 min; the detailed route converged to 0 violations.

The ECO's balance, before routing, read the copies +56.1 to +65.9 ps late
at SS and chose 9 of 19 chain buffers at RVT (worst gap 5.4 ps in its
reading). The repaired database held none of them: the repairs that
followed swapped the chain back to SLVT, and one of them put a buffer
(``rebuffer3202``, ``BUFx6f``) into the register tree. The Vt swap ECO
therefore started from an all-SLVT chain, read +46.4 to +66.8 ps at SS and
+4.7 to +12.1 ps at FF, and set 5 of 19 buffers to RVT:

::

    [INFO FLW-1005] Vt ECO: copy gaps with 0 of 19 chain buffers at RVT, u_tributary0 +50.8/+5.9,
      u_tributary1 +66.8/+12.1, u_tributary2 +63.9/+10.3, u_tributary3 +46.4/+4.7 ps (worst 66.8).
    [INFO FLW-1006] Vt ECO: 4 at RVT, u_tributary0 +9.0/-6.9, u_tributary1 +24.9/-0.7,
      u_tributary2 +22.0/-2.4, u_tributary3 +4.5/-8.0 ps; -10.5 ps at SS for each RVT buffer.
    [INFO FLW-1007] Vt ECO: 5 of 19 chain buffers at RVT (readings at 0, 4, 5, 6), copy gaps
      u_tributary0 -1.0/-9.7, u_tributary1 +14.9/-3.5, u_tributary2 +12.0/-5.3,
      u_tributary3 -5.5/-10.9 ps (worst 14.9).
    [INFO FLW-0988] Pins over the slew limit after the swaps: 0.

The flat check (``make check-clock-arrival``) on run 32 with run 27's
partition passed: the copies' flops stand +0.3, +14.0, +11.3 and -6.4 ps
from the top's registers at SS and -9.1, -3.7, -5.3 and -11.0 ps at FF
(run 31: +52.5 to +72.4 ps at SS), within 1.3 ps of the Vt swap ECO's
reading.

Sign-off of every check but ``drc`` and ``mutants`` (``--only``, ``-j 5``,
commit 6109d91, 23 min) read SIGNOFF FAIL with 24 passed:

* clocks and electrical pass (no clock slew miss, no slew pin) and fail
  only on their pending rows, which the run made stale.
* slack open: setup -30.7 ps at SS in func and bist on
  ``u_reset_control.core_reset_n`` to ``u_tributary3/rst_n``, and hold
  -6.9 ps at FF in every mode on three endpoints, worst
  ``u_tributary0/freq_i[1]`` to ``u_frequency_combiner.product_i[0][1]``,
  a wire with no cell between the partition pin and the register.
* record fails on the recorded setup figure.

The reset link missed because the hold repair had put five buffers
(88 ps at SS) on the reset register's output, ahead of the links: the
register clocks 141 ps ahead of the register that the routed session took
as its reference, and its paths to the top's own registers needed hold
delay. The link to ``u_tributary0/rst_n`` kept 104.9 ps of hold at FF with
those buffers, and would keep 59 ps without them.

Run 33 (commit fa48cbe) keeps the clock nets and their drivers from every
repair, and the reset links from the hold repairs, with the top's other
loads on them behind buffers of their own.

Run 33
------

Run 33 (commit fa48cbe) took the ECO from the same global route to the
views at 8 threads. The ECO's balance chose 8 of 19 chain buffers at RVT,
which stayed in the database, and the second hold repair found 12
endpoints. The detailed route converged to 0 violations. The Vt swap ECO
read the copies -25.0 to -49.0 ps at SS with 8 at RVT and set 4 (worst gap
15.7 ps in its reading). A session on its routed database (extracted
wires, the flow's SDC) reads:

* setup on ``u_tributary3/rst_n`` +54.3 ps and on ``u_tributary3/in_valid``
  +14.7 ps at SS (run 32: -30.7 and -34.2);
* 20 pins over the slew limit at SS, worst 267.1 ps at ``_27456_/A1``, on
  nets driven by window memory 1's ``read_data`` registers (``SDFHx1``,
  five loads over 25 um), which run 32 routed within the limit; the Vt
  swap ECO keeps the top's registers' Vt, so it did not touch them;
* hold at FF -4.7 ps on ``u_frequency_combiner.product_q[0][15]`` and
  -73.5 ps on ``u_window_memory0.macro_read_address[6]/SI``, the latter
  not yet compared with sign-off's one-corner reading.

.. image:: images/cpr_routed_run33.png
   :width: 120

The picture is M2 to M7 of run 33's merged final GDS
(``scripts/draw_layout.py``).

Its full sign-off (``make signoff-run-cpr``, ``-j 8``, 65 minutes with
drc) reads SIGNOFF FAIL with 26 checks passed:

* clocks passes on its items and fails only on its now stale pending row;
  drc, lvs, ir (1.86% drop), mutants and the rest pass;
* slack is open on hold alone: -88.4 ps at SS, -78.6 at TT and -73.5 at
  FF, from the reset register's ``QN`` straight into
  ``u_window_memory0.macro_read_address[6]``'s scan input, and -4.7 and
  -0.6 ps at FF on wires from ``u_tributary0/freq_q[15]`` and ``[14]`` to
  the combiner's ``product_q`` registers. Setup is met by 30.4 ps at SS;
* electrical is open on the same 20 slew pins as the flow's reading;
* record fails on the hold figure.

The own checks on run 33: the scan check, the physical check, the reset
simulation and the clock arrival check pass (copies -9.8 to +14.2 ps at SS
and -15.9 to -5.3 ps at FF from the top's registers); the flat timing check
fails on the same hold path and reads setup +6.4 ps at SS inside
tributary 3. The scan flushes stopped on a missing chain report, which the
run's folder had not been given (its placement is run 31's), and were not
run again.

The scan input's miss is a flow fault. ``protect_partition_links`` named
the input for its isolating buffer through ``get_pins`` on a one-element
list, and with the escaped brackets in the instance name that matched
nothing: the ECO log shows STA-0363 and RSZ-3015 warnings, no buffer, and
the hold repair then left -113.4 ps on the input behind the dont_touch
net. The same fault had kept 14 of the far-pin step's buffers off
tributary 1's ``product_i`` links, although its message counted them. On
run 33's databases (``5_4_eco_repaired.odb`` with placement parasitics,
``6_final.odb`` with its SPEF) the read-data registers read 102 to 112 ps
of output slew at SS before routing, and 120 to 135 ps after, except four
nets at 203 to 259 ps.

Run 34
------

Run 34 (commit 7f5e799) takes the ECO from the same global route again,
with the terminals handed to the timer by exact name, the partitions'
launched paths repaired to a 30 ps hold margin, and the scan registers
over 80 ps of output slew at SS sized up a drive (doc/flow.rst, section
ECO).

The ECO inserted every isolating and far-pin buffer (no STA-0363 in its
log). Its first hold repair ended at -7.8 ps where run 33's had stopped at
-113.4 ps; the partition-launch repair found 35 endpoints under 30 ps and
put 42 buffers on them (worst after +30.3 ps); 346 scan registers stepped
up by 352 drive steps (worst output slew after 79.4 ps at SS). Detailed
routing converged to 0 violations (the register-hold part with routing
took 47.6 minutes). The Vt swap ECO read the copies at -63.9 to -43.8 ps
at SS with 8 chain buffers at RVT and set 2 (gaps +0.8 to +17.7 ps at SS,
-18.7 to -11.5 ps at FF); no pin read over the slew limit after its swaps.

Its sign-off (``-j 8``) was stopped during drc, once run 36 had been
started, and wrote no report. The checks that had finished read:

* slack passes on every item and fails only on its stale pending row:
  setup +18.6 ps at SS (``in_valid`` to tributary 3; the reset link
  +65.0 ps), hold +24.1 ps at SS and +0.9 ps at FF, on a path inside the
  combiner (``shift_select``);
* electrical passes on every item and fails only on its stale pending row;
* clocks is open: 63.8 ps of clock slew at TT against 60 ps at seven pins
  of the CORDIC leaf ``clkbuf_leaf_35_clk_regs`` (a BUFx8 of 21 registers,
  85.0 ps at SS on the extracted wires);
* lock, size, design, structure, placement, grid, equiv, crossings,
  macros, parasitics, bench, corners, routing, coverage, gatesim, power,
  rtl, exceptions, constrained, sdc, ir, mutants and lvs pass.

Own checks on run 34: scan and physical pass; the clock arrival check
fails, with tributary 3's symbol port registers 20.4 and 20.7 ps ahead of
the reference at FF against 20 ps (copies' means -19.0 to -11.8 ps at FF,
-3.4 to +16.9 ps at SS).

.. image:: images/cpr_routed_run34.png
   :width: 120

The picture is M2 to M7 of run 34's merged final GDS
(``scripts/draw_layout.py``).

Run 35
------

Run 35 (commit 4fae83b) takes run 34's routed ECO database through the Vt
swap ECO again, which now trims each copy's own clock buffers by Vt after
the chain balance (``copy_trim.tcl``). The trim took the copies' worst
gaps from 18.1, 17.7, 14.6 and 18.7 ps to 15.1, 13.0, 14.0 and 13.7 ps in
the Vt swap ECO's reading. It was built to its views and not signed off,
since run 34's clock slew miss called for the next change.

Run 36
------

Run 36 (commit 4c9b617) takes the same routed ECO database through the
Vt swap ECO with the copy trim and a clock leaf step: every leaf buffer
whose registers' clock pins read over 72 ps at SS on the extracted wires
steps to a faster Vt.

The Vt swap ECO read the same gaps as in run 35 and stepped two leaves to
SLVT: ``clkbuf_leaf_35_clk_regs`` from 85.0 to 76.0 ps at SS and
``clkbuf_leaf_29_clk_regs`` from 75.1 to 68.2 ps. No pin read over the
slew limit after its swaps.

Its first full sign-off (``-j 8``, 96 minutes with drc beside other runs)
reads SIGNOFF FAIL with 27 checks passed, where slack, electrical and
clocks pass on every item and fail only on their stale pending rows:

* setup +33.9 ps at SS, hold +0.9 ps at FF (``shift_select`` inside the
  combiner), in every mode;
* no slew, capacitance or clock slew miss; drc, lvs, ir, mutants, record
  and the rest pass.

The rows were taken out and the figures recorded
(``scripts/record_figures.py``), and the sign-off was run again on the
same build at commit 41cfdfc (``-j 8``, 76 minutes, drc 68 of them):
SIGNOFF PASS with 30 checks passed (frozen, antenna, rebuilt and faults
not applicable).

Own checks on run 36: the scan check, the physical check, the reset
simulation, the flush of all 36 chains (11,943 bits; with chain 2 cut, 441
bits differ) and the clock arrival check pass (copies +10.9 to +13.8 ps at
SS and -14.6 to -13.1 ps at FF from the top's registers). The flat timing
check fails on hold at FF: -4.4 ps on tributary 0's ``freq_q[17]`` to
``product_q[0][17]`` (a wire from the partition pin, which sign-off's
views read at +0.9 ps or more) and -5.5 ps in shift mode on ``in_valid``
to ``u_ramp.accepted``. Its setup is met (+4.2 ps at SS inside
tributary 3; run 34: -7.4 ps).

Run 37
------

Run 37 (commit 9a14c9e) takes the ECO from run 31's global route again,
with the scan registers sized ahead of the leaf sizing, the copy balance
and the second repair, and the partitions' launched paths repaired to
45 ps of hold (90 buffers, against 42 in run 34). Detailed routing
converged to 0 violations (the register-hold part with routing took 68.6
minutes beside run 36's sign-off). The Vt swap ECO's trim left worst copy
gaps of 14.1, 11.4, 14.5 and 13.8 ps, and its leaf step took two leaves
to SLVT. It is built to its views; its sign-off has not run.

Its flat timing check (run beside run 36's final sign-off, with run 37's
netlist and SPEF named on the command line) fails on one endpoint only:
hold at FF on ``in_valid`` to ``u_ramp.accepted``, -2.5 ps in func,
capture and bist and -4.6 ps in shift. The partitions' launched paths now
meet hold in flat timing, and setup is +3.9 ps at SS inside tributary 3.
Its clock arrival check passes.

.. image:: images/cpr_routed_run37.png
   :width: 120

The picture is M2 to M7 of run 37's merged final GDS
(``scripts/draw_layout.py``).
