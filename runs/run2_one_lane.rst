Run 2: one lane with the 33-cycle filter
========================================

The RTL at one estimator lane, with the shared 33-cycle Wiener filter and the
averaged frequency loop, was placed on a core resized for it (56% measured).

Report lines::

    worst slack max -349.5
    tns max -80976.1
    worst slack min 10.1
    Placed cells: 94584, cell area 11879.0 um2
    Design area 12419 um^2 56% utilization.

Global routing: 17% usage, no overflow on any layer. The worst path runs from
the filter window (``u_fir.g_component[0].window``) through buffers, a NOR and
a chain of XNOR and AND cells of a partial-product sum into ``u_fir...low``:
the filter's first stage does a four-input add and the Booth-selected partial
products in one cycle. The next worst paths are the arctangents at two
micro-rotations a stage and the 16 by 16 multipliers of the frequency lane.

Not met: the target of -47 ps. The fix is in the RTL, not the flow: one more
stage in the filter's pre-add and partial-product sum, one micro-rotation a
stage in the arctangents, and a third stage in the wide multipliers. Each adds
latency, which moves ``STAGE1_DELAY``, ``FREQ_LATENCY`` and
``LOOP_LATENCY`` of the specification, so the model and the cases change with
it. The area changes committed in 55821c5 came after this run and were not
placed.
