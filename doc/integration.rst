Integration notes
=================

The block is delivered as the hardened top ``cpr`` with its four
``cpr_tributary`` partitions inside. The chip instantiates ``cpr`` once per
block (eight times on the chip) with no parameter overrides. Ports and
registers are given in the interface specification.

Placement
---------

* The equalizer abuts the west edge and the demapper the east edge. Symbol
  pins of tributary t sit beside partition t, tributary 0 at the bottom.
* AXI4-Lite, TAP, clock, reset and scan pins are on the south edge.
* M8 and M9 over the block carry only power. The block expects bumps on a
  50 um pitch over its whole area, each feeding the M9 strap under it.

Clocks
------

* ``clk`` is the 1.0625 GHz core clock. It must run through every reset,
  because both resets are synchronized on it.
* ``reg_clk_out`` is ``clk`` divided by 2 inside the block, by a clock gate
  that passes every other ``clk`` pulse. It is high for 470.5 ps and low for
  1411.5 ps (25% duty cycle). The AXI4-Lite master must run on its rising
  edge, since the ``axil_*`` budgets are set against it at its pin. It is
  held low while ``rst_n`` and ``reg_rst_n`` are both asserted.
* ``tck`` is asynchronous to ``clk`` and may be stopped. The TAP is embedded,
  so ``tdo`` changes on the rising edge of ``tck`` and the 50% budgets hold
  only as full-cycle paths.

Resets
------

* ``rst_n`` and ``reg_rst_n`` may be asserted and released at any time, alone
  or together, but ``reg_rst_n`` must stay asserted for at least 5 ``clk``
  cycles. A shorter pulse may be ignored, or may let the slave take a
  request that the reset then undoes (interface specification, Resets).
  At power-up both must be asserted while ``clk`` runs for at least 8
  cycles.
* A master with a synchronous reset on ``reg_clk_out`` sees no clock edge
  while both block resets are asserted. It must hold its own reset for at
  least two ``reg_clk_out`` edges after they end.
* ``trst_n`` must be pulsed low at power-up. It clears the TAP without a
  ``tck`` edge.

Test
----

* Test mode is entered through the TAP instruction ``TEST_MODE``. It holds
  the register clock's gate open, so ``reg_clk_out`` runs at the ``clk``
  rate, and it bypasses the reset synchronizers. ``scan_en`` then opens the
  other clock gates.
* Chains 0 to 3 are the top's. Chain 4 + 8p + i is chain i of partition p.
  Each chain has its own pair of ports.
* Memory BIST is started through the TAP (``BIST_CONTROL``) or the register
  ``BIST_CONTROL``. While it runs, ``out_valid`` stays low and incoming words
  are dropped. The ten fail bits are read through ``BIST_STATUS`` in either
  path.

Hand-off views
--------------

The hand-off views of each level (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode) come from its final routed database.
``make views-cpr_tributary`` and ``make views-cpr`` write them into the
level's build folder. The Liberty views are written from the shift mode's
SDC with the test settings left free, so they hold the arcs of every mode,
the scan ports' among them.
