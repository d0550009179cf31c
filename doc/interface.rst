Carrier-phase recovery block: interface
=========================================

This is what the block shows at its ports and registers. The algorithm, the
latencies and the number formats are in the specification. Every port is
synchronous to ``clk`` unless its row says otherwise.

Top ports (``cpr``)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, synchronized inside
   * - ``in_data``
     - in
     - 224
     - clk
     - west
     - tributary t in bits 56t+55 to 56t; symbol k of a tributary in its
       bits 14k+13 to 14k, Q above I, symbol 0 earliest
   * - ``in_valid``
     - in
     - 1
     - clk
     - west
     - the word on ``in_data`` is valid
   * - ``out_data``
     - out
     - 256
     - clk
     - east
     - tributary t in bits 64t+63 to 64t; symbol k in its bits 16k+15 to
       16k, Q above I; zero while ``out_valid`` is low
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - the word on ``out_data`` is valid
   * - ``reg_clk_out``
     - out
     - 1
     -
     - south
     - ``reg_clk`` (``clk`` / 2, 25% high) for the AXI4-Lite master
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register-domain reset, active low, synchronized inside
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - reg_clk
     - south
     - write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - reg_clk
     - south
     - write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - reg_clk
     - south
     - write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - reg_clk
     - south
     - read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - reg_clk
     - south
     - read data
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - tck
     - south
     - IEEE 1149.1 TAP; ``trst_n`` asynchronous; ``tdo`` changes on the
       rising edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36 each
     - clk
     - south
     - chains 0 to 3 at the top, chain 4 + 8p + i is chain i of partition p

AXI4-Lite uses no ``awprot`` or ``arprot``. The master must drive ``axil_*``
from ``reg_clk_out``.

``reg_clk_out`` rises with every other rising edge of ``clk`` and falls with
the falling edge that follows, so it is high for one ``clk`` high phase and
low for three. Only its rising edges carry meaning for the master. In test
mode it equals ``clk``.

Partition ports (``cpr_tributary``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset from the top, registered at the boundary
   * - ``in_data``, ``in_valid``
     - in
     - 56, 1
     - west
     - one tributary, packed as at the top
   * - ``out_data``, ``out_valid``
     - out
     - 64, 1
     - east
     - one tributary, packed as at the top
   * - ``freq_i``, ``freq_q``, ``freq_valid``
     - out
     - 18, 18, 1
     - south
     - frequency-lane product, zero when not valid
   * - ``ramp_phase``, ``ramp_step``
     - in
     - 16, 16
     - south
     - ramp value and step for the word of the previous cycle
   * - ``cfg_format``
     - in
     - 1
     - south
     - 0 for 16-QAM, 1 for 64-QAM
   * - ``cfg_freq_exponent``, ``cfg_lane_exponent``
     - in
     - 4, 3
     - south
     - amplitude exponents; above 8 and 4 taken as 8 and 4
   * - ``cfg_taps``
     - in
     - 72
     - south
     - FIR coefficient c_k in bits 8k+7 to 8k
   * - ``cfg_block_cycles``
     - in
     - 6
     - south
     - W, copied while ``rst_n`` is low
   * - ``bist_run``
     - in
     - 1
     - south
     - rising edge starts both engines, high level holds the datapath in
       reset
   * - ``bist_done``, ``bist_fail[1:0]``
     - out
     - 1, 2
     - south
     - engines done, fail bits of ``u_stage1_delay`` (0) and
       ``u_stage2_delay`` (1); held until the next rising edge of
       ``bist_run``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - south
     - scan chains

The partition registers every top-link input at its boundary, so the top
may drive them from registers in the south strip over long wires. In test
mode the partition takes its datapath reset straight from ``rst_n``.

Registers
---------

The registers sit on ``reg_clk`` behind the AXI4-Lite slave. Addresses are
byte addresses, and bits 1 and 0 of an address are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x43505201
     - 0x43505201
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] format (0 = 16-QAM, 1 = 64-QAM), [1] estimator hold, [11:8]
       frequency averaging exponent a
     - 0xE01
   * - 0x008
     - ``EXPONENT``
     - RW
     - [3:0] frequency exponent, [10:8] lane exponent
     - 0x408
   * - 0x00C
     - ``BLOCK``
     - RW
     - [5:0] W in cycles
     - 0x8
   * - 0x010
     - ``TAPS0``
     - RW
     - c0 in [7:0], c1 in [15:8], c2 in [23:16], c3 in [31:24]
     - 0x40404040
   * - 0x014
     - ``TAPS1``
     - RW
     - c4 to c7, packed as in ``TAPS0``
     - 0x40404040
   * - 0x018
     - ``TAPS2``
     - RW
     - c8 in [7:0]
     - 0x40
   * - 0x01C
     - ``PHASE_STEP``
     - RO
     - [15:0] the step in force at most 2 cycles before the read's
       handshake, two's complement, 65536 units for 2 pi
     - 0x0
   * - 0x020
     - ``BIST_CONTROL``
     - WO
     - [0] write 1 to start BIST; reads as 0
     - 0x0
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [17:8] fail bit of each macro
     - 0x0

Fields not listed read as 0 and ignore writes. ``axil_wstrb`` selects the
bytes written. A write to a read-only or unmapped address, or a read of an
unmapped address, completes with SLVERR (``2'b10``), changes nothing and
reads 0. All other accesses complete with OKAY.

Configuration reaches the partitions through one ``clk`` register stage in
the top and one at each partition boundary. Format, exponents, taps and hold
take effect within 4 ``clk`` cycles of the write response. Words in flight
during that time may be processed with either value. W takes effect only at
the next core reset.

Transfers
~~~~~~~~~

The slave takes one write and one read at a time. A write needs both
``axil_awvalid`` and ``axil_wvalid``, and the slave raises ``axil_awready``
and ``axil_wready`` together for one cycle. The response follows in the next
cycle and is held until ``axil_bready``. A read raises ``axil_arready`` for
one cycle, and the data follows in the next cycle and is held until
``axil_rready``. A new request of a kind is taken only after the previous
response of that kind was accepted.

Memory BIST
~~~~~~~~~~~

A start, a 1 written to ``BIST_CONTROL`` or loaded into the TAP's
``BIST_CONTROL`` register, runs March C- on all ten macros at once and holds
the datapath in reset until the run ends.

* Words in flight may still leave, unchanged, for 12 cycles after the
  start's write handshake or the falling edge of ``tck`` in its Update-DR,
  and none later. ``out_valid`` then stays low until the run ends.
* ``BIST_STATUS`` reads busy from the start's write response on, and done
  is set 1,288 cycles after the start's write handshake, when busy falls.
* Words are accepted again within 12 cycles of done.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read and a write to one register accepted in the same cycle: the read
  returns the value before the write. Otherwise a read returns the value of
  every write accepted before it.
* BIST started from the TAP and from AXI4-Lite in the same cycle, or either
  while a run is busy: one run. A start while busy is ignored. A start
  while ``rst_n`` is asserted is ignored too. Its write completes with OKAY
  and no run follows.
* Configuration written during traffic: see above. No word is lost or
  repeated, and the latency does not change.
* Configuration written while ``rst_n`` is asserted: the register takes the
  value, and the partitions copy W before the core reset ends.
* A request while ``reg_rst_n`` is asserted: in the first 6 ``clk`` cycles
  of the reset the slave may still accept it, and it is then answered as
  before the reset or has its response cancelled. After that no request is
  accepted until the fourth rising edge of ``reg_clk_out`` after the
  release.
* A response pending when ``reg_rst_n`` is asserted is cancelled:
  ``axil_bvalid`` or ``axil_rvalid`` falls after a rising edge of
  ``reg_clk_out``, without the ready.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0101``. After Test-Logic-Reset the instruction is IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1C9B0001 (version 1, part 0xC9B0, manufacturer field to
       be assigned at integration)
   * - ``BIST_CONTROL``
     - 0010
     - 1 bit, captures 0. A 1 at Update-DR starts BIST.
   * - ``BIST_STATUS``
     - 0011
     - 12 bits, captured at Capture-DR: [0] busy, [1] done, [11:2] fail
       bits. The capture is up to three ``tck`` periods old, and busy and
       done cross separately, so a host waits three ``tck`` periods after a
       start and then polls done.
   * - ``TEST_MODE``
     - 0100
     - 1 bit, captures the test-mode register. Update-DR loads it.
   * - ``BYPASS``
     - 1111
     - 1 bit; every other code selects it too

Data registers shift in from ``tdi`` at the most significant bit and out to
``tdo`` from the least significant bit. ``tdo`` changes on the rising edge of
``tck``. At an edge that enters or stays in Shift-IR or Shift-DR it takes bit
0 of the selected register as that edge leaves it, and the host samples it
at the next rising edge, so the first bit sampled is the low bit of the
captured value. At the edge that leaves the Shift state it returns to 0, and
it is 0 in every other state.

The instruction register, the test-mode register and the BIST request take
their values on the falling edge of ``tck`` in Update-IR and Update-DR, so an
update takes effect with ``tck`` stopped low after that edge. Test-Logic-Reset,
entered through ``trst_n`` or ``tms``, clears the test-mode register.
``trst_n`` clears it at once, and ``tms`` at the first falling edge of ``tck``
in that state. The test-mode register drives ``test_mode``, which is 0
whenever ``trst_n`` is low.

Resets
------

Each clock domain has its own reset, and each can be asserted alone. No port
accepts a transfer while the logic behind it is in reset. ``rst_n`` is
honoured from one cycle, but ``reg_rst_n`` must stay asserted for at least 5
``clk`` cycles.

A level changes in cycle k when the rising edge of ``clk`` of cycle k is the
first to sample it, and the word of cycle k is the one sampled at that edge.
Every cycle count in this document follows this rule.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps running
   * - ``rst_n`` alone
     - The datapath of the top and of every partition, the BIST controller
       and engines. Words in flight may still leave, unchanged, for 8
       cycles after ``rst_n`` is asserted, and none later. ``out_valid`` is
       then low until the first new word leaves. W is copied.
     - ``reg_clk``, ``reg_clk_out``, the register file and AXI4-Lite
       slave, the TAP
   * - ``reg_rst_n`` alone
     - The register file and the AXI4-Lite slave. The configuration returns
       to its defaults, which reach the partitions within 10 ``clk`` cycles
       of ``reg_rst_n`` being asserted. Words in flight then may be
       processed with either value.
     - the datapath (with its copied W), the TAP
   * - both together
     - All of the above. The divider is held while both are asserted. The
       core reset ends only after the register file has been reset and its
       default W copied, also when the two overlap at a single ``clk``
       edge.
     - the TAP
   * - ``trst_n``
     - the TAP state, instruction and test-mode registers, asynchronously;
       TCK may be stopped
     - everything on ``clk`` and ``reg_clk``

After ``rst_n`` rises alone, the first word that can be accepted is the word
4 cycles later. After a reset in which both were asserted it is the word 4
cycles after ``rst_n`` rises or 6 to 8 cycles after ``reg_rst_n`` rises (by
the phase of ``reg_clk_out``), whichever is later, and the word 8 cycles
after a joint release. In test mode it is the word of the cycle after
``rst_n`` rises. After ``reg_rst_n`` rises, the slave accepts a request from
the fourth rising edge of ``reg_clk_out`` on. A request that waits through
the reset is accepted at the fourth or fifth edge.

An AXI4-Lite master with a synchronous reset on ``reg_clk_out`` gets no clock
edge while both block resets are asserted, because the held divider keeps
``reg_clk_out`` low then. It must keep its own reset for at least two
``reg_clk_out`` edges after they end.

Abutting blocks
---------------

The equalizer drives ``in_*`` and the demapper takes ``out_*``; both abut the
block and run on ``clk``. For timing, every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, in every mode. The input
budget is 380 ps and the output budget 425 ps, counted from the mean clock
arrival at the registers. ``axil_*`` are timed against ``reg_clk_out`` at its
pin, with 50% of the ``reg_clk`` period on each side, and ``tms``, ``tdi``
and ``tdo`` with 50% of the ``tck`` period.
