Run 10: the top's floorplan on the new partition outline
========================================================

The partition's outline shrank to 170.64 by 114.48 um in run 9, so the top
was floorplanned again. Its core is one partition wide and stacks the
36.72 um south strip, four partitions and three channels of 6.48 um, 514.08
um in all, with 2.16 um around it (die 174.96 by 518.40 um). The top was
synthesized with the same single-round ABC as the partition, which gave
15,730 cells (2,540 um2) instead of 18,048. The partition's abstract was
written from run 9's database after the clock tree, because no routed one
exists yet.

Report lines::

    u_tributary0 R0 at (2.160 38.880) to (172.800 153.360)
    u_tributary1 R0 at (2.160 159.840) to (172.800 274.320)
    u_tributary2 R0 at (2.160 280.800) to (172.800 395.280)
    u_tributary3 R0 at (2.160 401.760) to (172.800 516.240)
    u_window_memory0.u_macro MY at (68.310 2.160) to (76.670 35.760)
    u_window_memory1.u_macro R0 at (98.270 2.160) to (106.630 35.760)
    Scan swap: 1472 flops swapped, 23 flops left without scan.

Every partition corner lies on the 2.16 um grid and the channels are 6.48 um,
within the 10 um limit. The 23 flops without scan are the TAP's, with
asynchronous reset. The abstract came from a scratch folder and the
partition's views targets were not used, so this floorplan is a check of the
outline only; placement of the top was not run.

.. image:: images/cpr_floorplan_run10.png
   :width: 240
