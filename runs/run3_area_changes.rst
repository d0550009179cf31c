Run 3: bounded widths and the Booth-recoded filter
==================================================

The RTL of commit 55821c5 narrows every datapath to its proven bound, carries
the ramp as one 26-bit word and recodes the filter's coefficients into radix-4
Booth digits. The flow's synthesis gave 73,500 cells (from 89,600), and the
core was resized for 56% to 178.20 by 117.72 um (179.28 by 118.80 um die).

Report lines::

    worst slack max -197.6
    tns max -26384.8
    worst slack min 10.4
    Placed cells: 85283, cell area 11063.0 um2
    Design area 11601 um^2 55% utilization.

The floorplan check passed every item (utilization 55.3%, aspect 1.514, both
delay lines flush and facing the logic, 301 pins on their edges, 8,304 scan
flops, no signal above M6). Global routing found no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack
     - total negative slack
     - placed cells
   * - 2
     - -349.5 ps
     - -81.0 ns
     - 94,584
   * - 3
     - -197.6 ps
     - -26.4 ns
     - 85,283

The worst paths now start at the tap registers of the front end
(``u_front_end.taps``) and end in the filter's high partial sum
(``u_fir.g_component.high``): the Booth recoding of the coefficients is
combinational between the configuration register and the sum. The
coefficients change only by a register write, so the recoded digits can be
registered once, which takes the recoding out of the path without changing
the latency of the data. That change and one micro-rotation a stage in the
arctangents are the next run. The target of -47 ps is not met.

.. image:: images/cpr_tributary_placed_run3.png
