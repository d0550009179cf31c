Run 4: first floorplan of the top
=================================

The top was synthesized with ``cpr_tributary`` as a black box (18,048 cells,
2,174 um2, 1,497 flops, of which the arctangent of the window is the
largest part) and floorplanned with the placed partition's abstract. The four
partitions stand in one column in R0, tributary 0 at the bottom, with channels
of 6.48 um. The south strip holds the two window memories and the top's
logic. Every partition corner lies on the 2.16 um grid shared by rows, sites
and the M4 and M5 tracks.

The grid reached every partition's M6 pins from M7, and both supply nets
passed the grid check. pdngen printed 44 warnings where an M5 strap grazes the
edge of ``u_window_memory0``; every supply bar of both memories still has a
via. The top's placement was not run, and the floorplan check covers only the
partition, so the top's pin sides and channels were checked by hand only.

.. image:: images/cpr_floorplan_run4.png
