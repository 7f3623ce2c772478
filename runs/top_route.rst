Top on the registered free-entry RTL: placement, trunk and a first route
========================================================================

``atu_top`` was synthesized from the RTL of commit 9b6c5e2 and placed around four partitions whose
views came from the partition's placement (partition 9's flow). The tree was built against views
written from the partition's built tree. Figures rest on those views and on the typical-only SRAM
views, so they are estimates.

Placement, top 6
----------------

Placement gave 227,978 cells (28,192 um2, 17.0% SLVT, 67.1% utilization with the macros). Setup
failed by up to 0.8 ns on wires that cross the die::

   slow setup: WNS -804.7 ps, TNS -1292928.2 ps, 4381 failing endpoints
       gen_response.u_reorder_buffer            3157
       u_l2_interface                           862
   u_l2_interface/cache_fill_data[75]$_DFF_P_/D  1047.17 1851.85 -804.68 (VIOLATED)
   u_partition3/flush_req (atu_partition)        729.74 1517.85 -788.11 (VIOLATED)

The fill data runs from the landing registers in the south band, through the channel between
partitions 1 and 2, to the mask cache's fill register at the spine's middle: 40 repeaters and
1.8 ns. ``flush_req`` crosses from the spine's middle to partition 3 through 20 repeaters. The
picture shows the channel filled with those repeaters. Neither path has a register on its way,
and no placement or repair can close them: each needs a pipeline stage in the RTL (a register
in the channel for the fill data and one near each partition for ``flush_req``), which is the
next top RTL change.

.. image:: atu_top_placed.png

Clock tree, top 6
-----------------

The tree now starts from a trunk buffer at the spine's centre, placed on the clock pin's height,
and the SRAM clock pins hang on the register tree as in the partition. Delay buffers ahead of the
partitions' clock pins then bring the middle of each partition's register arrivals (the mean of
its view's minimum and maximum clock tree paths, 200.7 ps after the pin at SS) to the top flops'
mean::

   clock trunk: clk_trunk535658 at 565.76 263.52 um drives 1337 pins on clk_spine535632
   clock pad: top flops' mean arrival 2000.3 ps at SS, partition registers' middle 200.7 ps after the pin
   clock pad: u_partition0 registers' middle 1538.7 ps before, 1873.6 ps after 12 buffers
   clock pad: u_partition1 registers' middle 1871.0 ps before, 2016.4 ps after 5 buffers
   clock pad: u_partition2 registers' middle 1880.3 ps before, 1996.0 ps after 4 buffers
   clock pad: u_partition3 registers' middle 1558.9 ps before, 1896.5 ps after 12 buffers

The pads balance the partitions among themselves and against the top within 130 ps, but the
tree's insertion delay of about 2 ns at SS is nearly twice the period and far beyond the first
top tree's 1.3 to 1.6 ns. The builder again made a macro tree of the partitions and 561 clock
gates and padded the register tree to it with delay buffers. Against the built tree, without
repair:

=====================================  ==========
setup WNS, SS                          -1,517.6 ps
hold WNS (both corners loaded)         -595.0 ps
=====================================  ==========

Hold repair started at -595 ps with a TNS of -2,106 ns, on the reorder buffer's register file
inputs, and was stopped after a few minutes: at that rate it would have run for hours on misses
that come from the tree, not from the paths. The level went on to routing from the built tree
without repair, to reach GDS and a first sign-off run. An own H-tree from the trunk (buffers
placed by script, sinks moved to its taps, the builder run on the tap nets) is the next change.

Global route, top 6
-------------------

Global routing of the built tree (M2 to M7, clock nets above the leaves on M6 and M7) stopped
after 24 minutes, at the end of pin access and before its first pass had finished::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (834, 467) usage=3411 limit=3300
   write_db .../5_1_grt-failed.odb

The router's grid has 1,985 by 553 cells of 0.57 um, so that edge lies at 475.4, 266.2 um, in the
spine about 90 um west of its centre, between the top of the mask cache SRAMs (258 um) and the
foot of the reorder buffer's register files (280 um), where the level's logic is densest. The
level has two sources of such demand that the floorplan does not serve: the 512-bit fill and writeback buses between the south band and the
spine, which must cross the partition row through a 12 um channel or over the partitions on M7
alone, and the spine's centre, where the reorder buffer's register files, the mask cache and most
of the level's logic gather. No congestion map was written. Detailed routing, GDS and sign-off
were not run at the top.
