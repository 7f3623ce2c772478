Partition placement
===================

First placement of ``atu_partition`` on the real RTL, with the outline derived in the synthesis
record (248.67 by 177.93 um), the macro, pin and grid scripts, scan replacement after the
floorplan and timing-driven global placement at a density of 0.62.

Scan enable in timing-driven placement
--------------------------------------

The first run never left the first timing-driven iteration of global placement. Its log stopped
here for 25 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     89572

A stack sample showed the timer deep in ``ReduceToPi::reducePiDfs``, reducing the estimated
wire of one very large net. Scan replacement had connected every scan enable pin to the port
directly, so ``scan_en`` had 19,329 loads (19,218 flops and 111 clock gates), and a timing
probe after initial placement read it as 20 pF and 41 ns::

   19329 20348.5 84965.9 40518.1 41073.6 ^ scan_en (in)

A stand-alone ``repair_design`` on that placement went through 93,000 nets in two minutes and
then stopped on the same net. The fix has two parts. A hook before global placement marks the
net dont-touch, so that the resizer inside the placer leaves it alone, and a hook after it builds
the net's own buffer tree on the placed loads (recursive halving into groups of at most 20, a
BUFx4 at each group's centre; 1,092 buffers in three levels, built in 7 seconds). The flow now
also holds ``scan_en`` and ``test_mode`` at their functional values, as sign-off does, because a
free enable made the shift paths the most critical paths of the placer.

Result
------

Global placement took 20 minutes and two timing-driven iterations, which inserted 45,600
buffers. The routing estimate stayed congested and the placer gave up on its target::

   [INFO GPL-0042] Number of overflowed tiles: 19826 (14.57%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

=================  =======================
figure             placed
=================  =======================
setup WNS, slow    -833.4 ps
setup TNS, slow    -312,948 ps
failing endpoints  1,775
hold WNS, fast     -18.4 ps (ideal clocks)
cells              122,439
SLVT share         13.5%
cell area          17,718 um2
utilization        62.1%
=================  =======================

The failing endpoints by start and end (worst slack, logic depth of the worst path):

=======================================================  =======  =======  =====
start to end                                             failing  worst    depth
=======================================================  =======  =======  =====
``u_tile_store/buffer_valid`` to the mask store SRAMs    88       -833 ps  57
``u_tile_store/buffer_valid`` to the tile bank SRAMs     552      -476 ps  47
``al_forward`` to ``wr_data``                            256      -264 ps  38
``rsp_ready`` (port) to ``u_egress/output_word``         270      -254 ps  22
``u_tile_store/buffer_valid`` to tile store state        9        -242 ps  38
``fill_valid`` (port) to a landing buffer clock gate     4        -133 ps  17
``sp_pixel`` to ``al_word`` and ``al_owner``             56       -100 ps  35
``rst_n`` (port) to ingress state                        58       -49 ps   16
``miss_ready`` (port) to ``u_fill_writeback/miss_addr``  37       -31 ps   14
=======================================================  =======  =======  =====

None of these is a placement fault. The write buffer's valid bits feed a count that reaches the
issue decision in the ingress and then the SRAM controls of the mask store and the tile banks,
some 50 cells in one cycle. The lane forward path to the write data and the split to ALU path
are each about 35 cells. Four ports (``rsp_ready``, ``fill_valid``, ``miss_ready``, ``rst_n``)
are used before any register, against the rule that every partition port is registered; with
half the period spent outside the partition, their logic has 521 ps. These go to the partition
RTL. The flops of this run were partly SLVT, swapped by the floorplan's repair before scan
replacement; the replacement now maps every flop to its LVT scan twin.

Revised RTL and setup repair at placement
-----------------------------------------

The partition RTL was revised after that list: 93,371 cells and 20,301 flops at synthesis. Placed
the same way, it failed on 287 endpoints by at most 135.7 ps:

=======================================================  =======  =======  =====
start to end                                             failing  worst    depth
=======================================================  =======  =======  =====
``sp_from_write`` to ``al_keep``, ``al_keep_forward``    16       -136 ps  36
``sp_from_write`` to ``al_word``, ``al_owner``           44       -92 ps   36
``g_lane.select`` to ``wr_data``                         195      -80 ps   29
``u_fill_writeback/landing_state`` to tile store drains  18       -31 ps   33
=======================================================  =======  =======  =====

These are 30 to 36 cells deep with the SLVT share at 9.5%, so sizing and threshold swaps on them
should recover the difference. A trial ``repair_timing -setup`` on the placed database, at the
slow corner alone, reached a WNS of +0.04 ps in 137 seconds with 143 threshold swaps and SLVT at
9.2%. It is now part of placement, before legalization (``flow/placed_repair.tcl``); hold repair
waits for the clock tree. In the flow, with both corners loaded, it took 20 minutes::

   [INFO RSZ-0051] Resized 346 instances: 35 up, 0 up match, 0 down, 311 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

=================  =============  ============
figure             before repair  after repair
=================  =============  ============
setup WNS, slow    -135.7 ps      -9.7 ps
setup TNS, slow    -9,924 ps      -36 ps
failing endpoints  287            12
hold WNS, fast     -11.7 ps       -12.0 ps
cells              124,020        123,997
SLVT share         9.5%           9.7%
cell area          18,151 um2     18,149 um2
utilization        63.1%          63.1%
=================  =============  ============

The 12 endpoints left are ``sp_from_write`` to ``al_keep`` and ``al_keep_forward`` (31 cells) and
one ``wr_data`` bit. All 20,301 flops are SDFHx1 LVT, and the 112 clock gates ICGx1 LVT. Hold at the fast corner fails by up to 12 ps in the ingress
with ideal clocks, which the clock tree's repair will see with real latencies. The routing
estimate still reported 18.3% of its tiles overflowed, so congestion is the next thing to check,
at global routing.

Utilization is 63.1% against the specification's 54%. Placement added 29% to the cell area of
synthesis and scan replacement (14,065 to 18,149 um2), most of it buffers for the 60 ps
transition limit and the 20 fanout limit. With 27,630 um2 of cells and macros, 54% needs a core
of 51,200 um2, 267.6 by 191.2 um at 1.4 to 1. The outline has not been changed yet, because the
top's floorplan follows from it.

.. image:: partition_placed.png

The picture shows the cell density over the macros: highest at the middle above the tile banks,
where the ALU lanes are, and lowest in the south corners beside the outer banks.
