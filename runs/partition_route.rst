Partition on the registered free-entry RTL: clock tree, routing and GDS
=======================================================================

These runs took ``atu_partition`` from the RTL of the queue's registered free entry (commit
9b6c5e2) through synthesis, placement, the clock tree and routing. Figures are at SS for setup and
FF for hold and rest on the typical-only SRAM views, so they are estimates.

Placement
---------

Synthesis and placement ran unchanged from partition 7. Placement gave 125,794 cells at 54.5%
utilization with 10.7% SLVT, and the placed repair closed setup::

   [INFO RSZ-0094] Found 149 endpoints with setup violations.
       final | ... |    0.263 | ...
   slow setup: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   fast hold: WNS -11.3 ps, TNS -1196.9 ps, 251 failing endpoints

Clock tree, partition 8
-----------------------

The SRAM clock pins were taken off before the tree and each was hung on the nearest register leaf
after it. The queue entries' gates no longer led the setup misses after the tree: the worst was
now a tile slot's gate (``u_ingress/g_slot[8].u_gate``), at -140.5 ps, and repair reached -4.1 ps.
Restitching the chains by clock leaf cut the leaf changes along the chains from 14,728 to 3,067.

Hold failed at 10,799 endpoints, led by the operand SRAM's write data (-129.7 ps). That SRAM had
been hung on a register leaf, while the flops that launch its data sit behind the lookup stage's
clock gate, whose branch arrives earlier. Repair added 2,369 hold buffers, most of them at the
SRAMs' pin edges, and the legalizer then failed::

   [INFO RSZ-0032] Inserted 2369 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 94 instances:
   [INFO DPL-0035]  u_ingress/lk_operand\[216\]$_DFF_P_
   Error: cts.tcl, 90 DPL-0036

No database was written, so the run was lost after 45 minutes of repair.

Clock tree, partition 9
-----------------------

Three changes followed. Each SRAM clock pin now goes to the ungated net that clocks most of the
flops driving its inputs, or that feeds their clock gate, and only otherwise to the nearest
register leaf. The built tree is saved before repair (``4_1_cts_tree.odb``), and a legalizer that
fails after repair is tried once more with a reach of 2,000 by 400 um before the run stops with
its database saved. The operand and compare SRAMs went onto the net into the lookup stage's gate::

   sram clocks: u_ingress/u_operand_sram/u_macro/clk on clknet_leaf_23_clk, the ungated clock of 254 of its launching flops

Setup after the tree started at -140.5 ps and repair ended at -12.5 ps on three endpoints
(``u_fill_writeback/job_masks``). Hold then failed at 9,605 endpoints, worst -171.1 ps, now on
``u_ingress/lk_operand`` and ``lk_compare``, whose capture and launch flops sit on two different
gated branches. Repair added 15,612 hold buffers in 40 minutes and left -102.8 ps. The legalizer
failed again within its default reach and passed with the wider one, moving cells by up to
49.4 um, which cost setup::

   [INFO RSZ-0032] Inserted 15612 hold buffers.
   detailed placement after repair failed (DPL-0036), trying again with a wider reach
   max displacement           49.4 u
   worst slack max -137.06
   worst slack min -98.76

==========================  ===========  ==============  ==============
figure                      placed       partition 8     partition 9
==========================  ===========  ==============  ==============
setup WNS, SS               0.0 ps       -4.1 ps before  -137.1 ps
                                         legalization
setup TNS, SS               0            n/a             -1,603 ps
hold WNS, FF                -11.3 ps     -108.6 ps       -98.8 ps
                            (ideal)      before
                                         legalization
hold buffers                n/a          2,369           15,612
cells                       125,794      n/a             153,675
==========================  ===========  ==============  ==============

The cause of most hold buffers is the tree's coarse balance of gated branches: the clock gates of
the lookup and input stages and of the queue entries reach their flops up to about 170 ps apart.
Padding the early branches did not help (below). On the built tree before repair, the hold misses
at FF split as follows (placement parasitics, both corners loaded):

==========================  ========  =====================================================
endpoints                   failing   largest units
==========================  ========  =====================================================
flop data inputs            4,817     u_egress 1,734, u_ingress 1,245, u_fill_writeback 1,134
scan inputs                 2,159     u_ingress 1,067, u_tile_store 400, u_egress 304
SRAM inputs                 585       u_tile_store 551
all                         7,561
==========================  ========  =====================================================

Global route, partition 9
-------------------------

Global routing (M2 to M6, 2,256 clock nets above the leaves on M5 and M6) took 20 minutes for pin
access and then left overflow after its first pass::

   [INFO GRT-0101] Running extra iterations to remove overflow.

The congestion report of the fifth extra iteration listed 13,537 overflowed edges (10,000 of them
horizontal, where the report stops counting) and a total overflow of 390,457, nearly all of it in
a band from 120 to 170 um high and 50 to 160 um from the west edge, just under the pin edge and
between the payload SRAMs. The placement shows why. At a density of 0.62 the placer packed the
cells towards the pins on the north edge, and left the corners beside the tile banks in the south
empty, although the utilization is 54.5%:

.. image:: atu_partition_placed.png

The route was stopped after six of its 30 extra iterations. The 15,612 hold buffers and the
chains restitched by clock leaf (33.0 mm of chain wire before, 78.1 mm after) add to the same
layers. Detailed routing, GDS, the views from the routed database and sign-off were not run.

Placement density, partition 10
-------------------------------

Partition 10 placed the same netlist at a density of 0.58. Placement gave 126,427 cells at 54.6%
utilization with setup met (0.0 ps) and -13.6 ps of ideal-clock hold. The corners beside the tile
banks still stayed empty, although smaller. The utilization counts the macros, while the density
applies to the standard cells alone, which take 44% of the area that the macros leave, so at 0.58
a quarter of that area still stays free:

.. image:: atu_partition_placed_density58.png

To judge the placement without waiting for the tree, the placed database was routed globally as
it stood (ideal clock nets routed as signals, no hold buffers). Its first pass still overflowed,
but the congestion report of the fifth extra iteration held 4,093 overflowed edges and a total
overflow of 5,521, against 390,457 for partition 9 after its tree. What is left lies at the
compare SRAM's pin edge under the north pins and in the column between the tile banks at the
south edge. The extra iterations reduce it slowly:

===================================  ===============  ===============
congestion report                    edges            total overflow
===================================  ===============  ===============
after 5 extra iterations             4,093            5,521
after 10                             2,120            2,388
after 15                             1,558            1,878
after 20                             2,532            3,087
===================================  ===============  ===============

The overflow rose again between the fifteenth and the twentieth iteration, and the route was
stopped there: at 0.58 the placement does not route even before the tree and its hold buffers.

The tree was built on this placement as in partition 9. Setup after the tree started at -128.2 ps
on the operand SRAM's address and repair met it (+1.2 ps). Hold then failed at 10,480 endpoints,
worst -100.9 ps on a scan input of the queue. Hold repair was stopped after 20 minutes, at -81.9
ps with a TNS of -101.5 ns and 3,592 buffers, since the placement under it does not route.

Gated branch padding, tried on partition 9's tree
-------------------------------------------------

On a copy of the built tree, before repair, delay buffers were put ahead of each clock gate whose
flops arrived early on average, up to the mean of the 6,123 ungated flops (422.5 ps at SS). That
padded 51 of the 112 gates with 82 buffers and brought the earliest branch from -76.7 ps to
-6.2 ps, but hold at FF got worse overall::

   before: hold WNS -162.6 ps, TNS -211442.6 ps, 7561 failing
   after: hold WNS -132.3 ps, TNS -252635.5 ps, 9038 failing

Paths into a padded branch lose what paths out of it gain, and the worst misses come from late
branches, which padding cannot move. The padding is not part of the flow.

Placement density 0.48, partition 11
------------------------------------

The same floorplan placed at a density of 0.48 filled the corners beside the tile banks. Placement
gave 129,092 cells at 55.2% utilization with 11.3% SLVT. The spread cost timing: the placed repair
started from 1,546 failing endpoints (-153.1 ps) instead of 133, and ended at -8.6 ps on four
endpoints, with -17.5 ps of ideal-clock hold.

.. image:: atu_partition_placed_density48.png

Routed globally as placed, partition 11 overflowed more than partition 10: the report of the
fifth extra iteration held 9,944 edges and a total overflow of 12,943 (5,521 at 0.58). The
overflow moved south, into the 18 um column between the two pairs of tile banks and the area
above it, where both banks of each pair face their pins, and the cells that now fill the south
half crowd those pin edges. The route was stopped there. Density alone does not route the
partition; the tile banks' shared pin column (and the compare SRAM's pin edge under the north
pins) must be widened or turned, and the placement kept at 0.58 until then.

Wider pin columns, partition 12
-------------------------------

The column between the banks of each pair was widened from 18 to 36 um, and the band between the
north pins and the payload SRAMs and mask stores from 1.08 to 8 um. The pairs stayed centred, so
each outer bank moved 18 um towards the edge. Placement at 0.58 gave 127,792 cells at 54.9%
utilization with 11.0% SLVT. The placed repair started from 444 failing endpoints (-177.6 ps) and
ended at -1.4 ps on two endpoints, with -11.1 ps of ideal-clock hold.

.. image:: atu_partition_placed_column36.png

Routed globally as placed, it overflowed more than partition 10. The report of the fifth extra
iteration held 6,282 edges and a total overflow of 9,315, 8,713 of it horizontal. The columns
were now nearly clear, and the overflow lay over the banks themselves, spread evenly across the
two inner banks (116 to 151 um) and the east outer bank (186 to 204 um). Over a bank only M6
runs east to west, and a third of it is reserved. The nets there were the banks' own pin nets
and the tile store's fill, writeback and drain lines, which reach all four banks. Logic for one
bank had been placed beyond another bank or beside the east pair, and its wires crossed the
banks::

   over the inner banks: bank 0 and bank 1 pin nets 1,752 edge entries, other tile store nets 16,416
   over the east outer bank: bank 1 and bank 3 pin nets 1,819, other tile store nets 9,716

The route and the tree started on this placement were stopped. Partition 13 puts the outer banks
at the core's edges and keeps the inner ones back to back at the middle, so that no logic can
stand behind a bank and each column is 100 um wide.

Clock tree options, tried on partition 10's placement
------------------------------------------------------

Three ways of building the tree were compared on partition 10's placed database, each without
repair, by the hold misses at FF before repair (placement parasitics, both corners loaded):

===============================================  ===========  ==========  ===========
tree                                             failing      hold WNS    hold TNS
===============================================  ===========  ==========  ===========
as in the flow                                   7,454        -100.9 ps   -152.3 ns
``-balance_levels``                              7,454        -100.9 ps   -152.3 ns
``-no_insertion_delay``                          11,198       -240.9 ps   -864.7 ns
as in the flow, late gates moved up the tree     7,295        -100.9 ps   -139.4 ns
===============================================  ===========  ==========  ===========

``-balance_levels`` wrote the same database as the flow's tree. The last row is
flow/clock_gate_advance.tcl, which moves the clock pin of each gate whose flops arrive more than
15 ps after the ungated flops' mean to the buffer output of its own branch whose arrival lies
nearest to what the gate needs. It moved 30 of the 112 gates and brought the latest branch from
43.8 to 40.1 ps after the mean; the 16 input slot gates gained little, since their branch has no
buffer output at the arrival they need. It cut the hold TNS by 8% and is part of the
partition's flow from partition 13. The worst miss (-100.9 ps) lies elsewhere, between flops
whose arrivals differ within the ungated tree.

Outer banks at the edges, partition 13
--------------------------------------

Partition 13 put the outer banks at the core's west and east edges, facing in, and kept the inner
banks back to back at the middle, so that each column is 100 um wide and nothing can stand behind
a bank. Placement gave 130,696 cells at 55.5% utilization with 10.7% SLVT, and the placed repair
ended at -11.7 ps on ten endpoints (-48.5 ps TNS), with -11.4 ps of ideal-clock hold.

.. image:: atu_partition_placed_edge_banks.png

Routed globally as placed, the report of the fifth extra iteration held 6,944 edges and a total
overflow of 9,298, and all of it but 37 was horizontal and lay over the two inner banks, over
their whole height and evenly spread. Everything else, the columns, the pin edges of every SRAM
and the north pins included, was clear. What remains is the traffic between the two columns, the
fill, writeback and drain lines that reach all four banks, and over the inner banks it has only
the two thirds of M6 that the reserve leaves. At five extra iterations that is about a quarter
more demand than capacity.

The tree was started on this placement and stopped. Partition 14 raises the inner banks by
14 um and keeps the strip under them free of cells, so that the lines between the columns can
cross on M2 and M4 there.

Inner banks on a corridor, partition 14
---------------------------------------

Partition 14 raises the two inner banks by 14.04 um and keeps the strip under them, 37 um wide
with the halos, free of cells, so that the lines between the columns can cross on M2 and M4
below the banks as well as on M6 over them. The first attempt made the strip a hard placement
blockage. It covered the well taps that the tap step had put in the strip's rows, and the
legalizer's check stopped the placement::

   [WARNING DPL-0004] Placed in rows check failed (46).
   [ERROR DPL-0033] detailed placement checks failed.

The strip is now a soft blockage, which global placement keeps free and the legalizer ignores,
so the taps stay. The placed repair on the hard-blockage attempt had started from 1,230 failing
endpoints at -210.6 ps, against 444 at -177.6 ps for partition 12: raising the inner banks
lengthens the paths from their pins to the lanes.

With the soft blockage, placement gave 129,785 cells at 55.4% utilization with 11.3% SLVT, and
the placed repair ended at -29.1 ps on 43 endpoints (-244.9 ps TNS), with -11.6 ps of
ideal-clock hold. The floorplan check passed all 31 of its checks. This placement is the one
that `make ci` makes from commit 685ce99 in a clean clone, and the figures are from that run.

.. image:: atu_partition_placed_corridor.png

Routed globally as placed, partition 14 nearly routes. The report of the fifth extra iteration
held 501 edges and a total overflow of 601, against 9,298 for partition 13, and the strip over
and under the inner banks is clear but for a few edges in the corridor. What remains lies mostly
at the pin edge of the compare SRAM (the west payload SRAM) and above it under the north pins,
between 45 and 85 um from the west edge. This placement is the first that the floorplan lets
the tree and its repair be built on.

The route ran all 30 extra iterations, and the overflow fell steadily to three edges::

   congestion reports, total overflow: 601 (5), 131 (10), 48 (15), 32 (20), 10 (25), 3 (30)
   M2  52.77%   M3  56.18%   M4  42.33%   M5  26.52%   M6  27.37%   total 43.25%, overflow 3
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 17%
   [ERROR GRT-0116] Global routing finished with congestion.

The last three overflowed edges are on a queue entry's gated clock, a mask read word and a miss
address bit, with no hot spot left. The router's own hint, a smaller layer adjustment than the
platform's 25%, is the next step, together with the tree and its repair on this placement.

With 20% of each layer held back instead of the platform's 25% (``GRT_LAYER_ADJUSTMENT`` through
``flow/global_route_layers.tcl``, set before the route), the same placed database routed
globally without overflow: 185 overflowed edges in the report of the fifth extra iteration,
30 after ten, 9 after fifteen, and none after nineteen::

   M2  52.11%   M3  53.93%   M4  39.62%   M5  23.49%   M6  22.80%   total 40.80%, overflow 0
   [INFO GRT-0018] Total wirelength: 1527458 um
   [INFO GRT-0303] Global routing runtime = 00:13:25

This run, like the ones before it, routed the placed database without its tree, to judge the
floorplan; its timing report is not meaningful, since the clock net is then routed as a signal.

Partition 14 with its tree: the clock layers
--------------------------------------------

The database with the tree and its repair (runs/partition_clock_tree.rst, flow of commit
59a255a) was routed globally with the flow's settings: 20% of each layer held back, and the
2,336 clock nets above the leaves on M5 and M6 only. The report of the fifth extra iteration
held 10,740 overflowed edges with a summed overflow of 685,741, nearly all of it horizontal,
over the whole operand queue and the tile banks' columns. The nets named most often there are
the upper levels of the queue entries' gated trees (``clknet_0_u_ingress/g_entry[*].gated_clk``
and the levels below it): each of the 64 entries' gates has a small tree of its own, and every
horizontal stretch of those trees has only M6, a third of whose tracks are kept free in bands.
The placed database without the tree (above) had shown none of this. The run was stopped.

The same database was routed again twice from a copy, with the clock nets above the leaves
allowed on M4 to M6 and on M2 to M6 (``GRT_CLOCK_LAYERS``, read by
``flow/global_route_layers.tcl``)::

   clock layers    overflowed edges after 5 extra iterations   summed overflow
   M5-M6           10,740                                        685,741
   M4-M6            3,339                                          6,672
   M2-M6            3,094                                          6,320

With M4 the overflowed edges then stalled: 1,799 after ten iterations, 1,953 after fifteen,
1,945 after twenty and 1,969 after twenty-five, when the run was stopped (with M2 to M6, 1,788
after twenty). What is left with M4 lies in two spots under the north pin edge: the operand and compare input
registers of the queue (``u_ingress/lk_operand``, ``in_operand``, ``lk_compare``) with the queue
entries' clock nets around x = 160 to 210 um, y = 150 to 190 um, and a smaller one at x = 40 to
90 um. The requirement that the clock above the leaves use M5 and M6 alone cannot be met by
this tree on this floorplan: the gated trees need fewer upper levels (an entry's 73 flops can
hang on one or two leaf buffers under its gate), or M6 more room.

Why the gated trees take so much track: each queue entry's 73 flops are spread by placement over
a region of about 105 x 53 um (``u_ingress/g_entry[5]``: x 75 to 181 um, y 81 to 134 um),
because an entry's fields sit beside the logic that reads them. The tree builder gives each
entry's gate an H-tree of its own over that region, three levels deep until no sub-region holds
more than 15 sinks (CTS-0032), and the 64 entries' trees overlap over the queue. The next
partition tree is to keep the gated trees flat (one level of leaf buffers under each gate, so
that the long wires are leaf nets on M2 to M6) or to place each entry's flops together.

Partition 15: global route of the flattened tree
------------------------------------------------

Partition 15's repaired tree (runs/partition_clock_tree.rst; flow of commit 0e144d0) was routed
globally twice from the same database, with the clock above the leaves on M5 and M6 as the
floorplan sets it, and on M4 to M6 (``GRT_CLOCK_LAYERS=M4-M6``), 20% of each layer held back as
before. Pin access took 23 minutes at 6 threads. Overflowed edges and summed overflow from the
router's congestion reports (``congestion-N.rpt``, every five extra iterations)::

   iteration   M5-M6                  M4-M6
   5           10,983 / 920,093       9,612 / 71,308
   10          10,896 / 1,314,484     8,762 / 22,165
   15          stopped                  650 / 2,947
   20                                 1,106 / 38,416
   25                                 2,095 / 11,893

With M5 and M6 alone the overflow grew and the run was stopped. With M4 it fell to 650 edges at
the fifteenth iteration, all at the north pin edge between x = 176 and 216 um, and then spread
south along x = 208 to 232 um. After its thirtieth iteration the router began to drop the
non-default rule of one clock net at a time and to start its iterations again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_ingress/g_entry\[20\].gated_clk

(1,144 edges after five iterations of the second round; stopped there). The database carries
117 such rules from the tree builder (``CTS_NDR_*``: on M6 a 32 nm wire at 64 nm spacing, two
tracks) on 149 of its 1,682 clock nets; the flow had never asked for them. In the M5-M6 run the worst edges
were loaded by the flattened gates' own nets (``u_ingress/g_entry[33].gated_clk`` and its
neighbours: capacity 21, usage 410 after five iterations). The flow now builds the partition's tree without
them (``-apply_ndr none``, commit 2f6bee7). Detailed routing was not started.

The hold buffers' crowd at the north pin edge (``runs/atu_partition_cts_hold_buffers.png``, hold
buffers in red) is the other half of the remaining overflow: 2,448 hold buffers stand within
x = 136 to 216 um and y = 168 to 192 um, on the request operand and compare inputs and on the
input and lookup stages' registers behind them (runs/partition_clock_tree.rst, partition 16).

.. image:: atu_partition_cts_hold_buffers.png

Partition 16: global route without the double-spacing rule
----------------------------------------------------------

Partition 16's repaired tree (flow of commit 2f6bee7, no ``CTS_NDR_*`` rule on any of its 1,955
clock nets) was routed globally from the same database twice, as partition 15's, and both runs
were still iterating when this record was written::

   iteration   M5-M6                  M4-M6
   5           1,024 / 1,552          1,058 / 1,564
   10            585 / 977              610 / 1,035

(overflowed edges / summed overflow). With the clock above the leaves on M5 and M6 alone, as
required, the summed overflow after five iterations is 1,552 (977 after ten), against 920,093
for partition 15 with the rule: the rule, not the layers, had made the clock unroutable there. What is left lies
at the north pin edge between x = 176 and 208 um and y = 168 and 192 um, over the hold buffers,
and in a smaller spot at x = 48 to 88 um.

Partition 16: global routes with less held back
-----------------------------------------------

The two routes above ended before their last iteration, with no result. Partition
16's repaired tree was then routed globally again from the same database, the clock above the
leaves on M5 and M6 alone each time, with less of each layer held back for detailed routing
(``GRT_LAYER_ADJUSTMENT``, and ``GRT_LAYER_ADJUSTMENTS`` for single layers). Overflowed edges of
the two-dimensional grid (gcells of 0.57 um), from the router's congestion reports every five
extra iterations::

   iteration   A: 20%    C: 15%    G: 15%, M6 5%    F: 15%, M5 10%, M6 0%
   5           1,024       469       330              160
   10            585       189       145               81
   15            525        42        27               24
   20            562        70        19               15
   25          stopped      95     stopped              6
   30                       74                          4
   35                       83
   40                       78
   45                       68, stopped

Run A is the first route above, restarted. With 15% (C) the count fell to 42 and then swung
between 68 and 95 to the 45th iteration. The left-over edges all lay at the north pin edge
(x = 80 to 96 um and x = 176 to 208 um, y = 168 to 192 um), mostly one track over. M6 is the
top layer of the partition: no cell pin and no via above it, and the reserved third of its tracks
is a routing obstruction that the router already leaves out of its resources (the router reports
739,780 M6 resources with nothing held back, half of M5's). Holding nothing back there and 10% on
M5 (F) brought the count to 4 after 30 iterations, at x = 190 to 195 um, y = 183 um.

The layer assignment after the last iteration still leaves overflow on the upper layers (F)::

   Layer   Resource    Demand    Usage   Max H / Max V / Total overflow
   M2      1,187,100   588,263   49.6%   0 / 0 / 0
   M3      1,590,355   865,896   54.5%   0 / 0 / 0
   M4      1,246,230   483,173   38.8%   0 / 0 / 0
   M5      1,336,678   338,889   25.4%   1 / 4 / 127
   M6        739,780   210,844   28.5%   5 / 0 / 3,333

M6 is the only horizontal layer open to the tree's nets above the leaves, and the one that the
assignment gives long nets; where it overflows on the grid has not been read yet. Run D (C's
settings with ``-allow_congestion``) showed the same on M6 (4,545) and then stopped in the stage's
incremental route, which the flag does not reach (GRT-0116). Run I (F's settings, the flag passed
to the incremental routes as well) stopped after the antenna repair at the parasitics estimate,
which found no routes (EST-0005), and did so again with the incremental routes skipped. The
platform has no antenna diode (GRT-0246), so the repair can insert nothing; the flow now skips it
at both routing stages, and skips the incremental routes when nothing is repaired between them
(``GRT_ALLOW_CONGESTION``, flow/global_route_layers.tcl). Run J is run I with these settings.

Run E spread the cells of every 8 um bin over 85% density (3,351 cells, given one site of
padding on each side for a legalization) before the route, since the hold buffers at the north
pin edge stood at 90 to 99% there. That pushed them east into x = 176 to 216 um, and the count
after five iterations rose to 2,683 edges (summed 5,687, against 688 for C); stopped, and the
script was not kept.
Run J (flow of commit 82d66f4, ``GRT_ALLOW_CONGESTION=1`` and ``SKIP_ANTENNA_REPAIR=1`` on the
command line, 14 threads, 33 minutes) followed run F's iterations exactly (160, 81, 24, 15, 6 and
4 edges) and wrote its database. Timing with the global route's parasitics, against setup
-27.1 ps and hold -73.0 ps after the tree's repair::

   slow setup after global route: WNS -324.6 ps, TNS -80824.3 ps, 1348 failing endpoints
   fast hold after global route: WNS -192.5 ps, TNS -29176.9 ps, 809 failing endpoints

The worst setup endpoints are the input stage's tag allocation and the lookup stage
(``u_ingress/alloc_new_tag[30]``, ``lk_match[21]``, ``lk_lines[0]``) and the tile store's bank 0
write data; the worst hold endpoints are the lookup stage's registers (``lk_mask[4]``,
``lk_operand[150]``, ``lk_compare[175]``): ``lk_mask[4]`` needs its data at 476.7 ps at FF and
has it at 284.2 ps. These stages sit at the north pin edge, where the two-dimensional
overflow is and where the lookup gate's copies and their leaf nets must cross on M5 and M6.

Counting the route's M6 guides on the router's grid (``route.guide``) gives 6,694 of 159,536
gcells with more than six M6 guides (a gcell holds about nine M6 tracks outside the reserved
bands and none inside them), up to twelve; they cover the upper half of the partition, from
x = 24 to 220 um over y = 104 to 192 um, and the corridor between the inner banks, and 2,207 of
them carry a clock net's guide. The route's guide of ``clknet_0_u_ingress/u_lk_gate/u_icg_split3_gclk``
is among the 15 largest on M6.

A script chained to the route started detailed routing on this database and was stopped after
a minute: with overflow left and setup and hold this far off, it is not to be routed. The next
partition tree has to give the input and lookup stages' registers a clock no later than the
registers' mean (which the port budgets and sign-off's port register check ask in any case), and
to keep the upper clock nets' horizontal runs off the crowded M6 at the pin edge.

Run K is run J with the clock above the leaves allowed on M4 as well (``GRT_CLOCK_LAYERS=M4-M6``;
flow of commit 82d66f4, 14 threads, 32 minutes): 192, 78, 11, 6, 7 and 8 overflowed edges every
five iterations, and after the layer assignment::

   Layer   Resource    Demand    Usage   Max H / Max V / Total overflow
   M4      1,246,230   492,309   39.5%   1 / 0 / 18
   M5      1,336,678   336,733   25.2%   0 / 3 / 43
   M6        739,780   201,896   27.3%   0 / 0 / 0

(M2 and M3 without overflow). The 3,333 units on M6 in runs F and J therefore come from holding
the tree's upper nets to M5 and M6. Timing with K's parasitics is no better::

   slow setup after global route: WNS -300.1 ps, TNS -60805.5 ps, 1301 failing endpoints
   fast hold after global route: WNS -272.8 ps, TNS -53146.9 ps, 837 failing endpoints

on the same endpoints (``alloc_new_tag``, ``lk_lines``; hold on ``lk_mask[4]``, which now needs
its data at 561.5 ps and has it at 288.8 ps). So the loss against the tree's repaired figures is
not the M6 overflow's detours: the routed clock reaches the lookup stage's registers much later
than the tree's estimate from placement made it, and that is what the next tree must be judged
against (the tree is built and repaired with the placement estimate, and the global route's
timing is not repaired, ``SKIP_INCREMENTAL_REPAIR``).

Partition 16: where the routed clock loses time
-----------------------------------------------

A script that reads every register's clock arrival at SS on run K's tree database (placement
estimate) and on its global route database (the route's parasitics) shows that the two agree
almost everywhere: over 20,711 registers the route adds 15 ps at the median and 25 ps at the
90th percentile. Only 188 registers come more than 100 ps later, and all of them lie at
x = 176 to 243 um, y = 137 to 192 um: the lookup stage's registers below one copy of its gate,
``u_ingress/u_lk_gate/u_icg_split3`` (up to 332 ps later, ``lk_mask[2:4]``). That copy's root net
drives its eight second-level buffers, all within x = 178 to 209 um and y = 170 to 192 um, but
its route spans x = 175 to 253 um and y = 134 to 192 um (199 um of M4 guides, 170 of M5 and 63
of M6). It runs around the two-dimensional overflow at x = 190 to 198 um, y = 183 um, where the
input stage's gates (``g_entry[17,21,22,23]``, ``u_in_gate``), their root buffers and 57 repair
buffers stand under the north pin edge. At FF the root net alone then takes 210 ps. The hold and
setup misses of runs J and K are that detour, not a general gap between the estimate and the
route.

Partition 16: global routes with less held back on every layer
--------------------------------------------------------------

Since the detours follow the crowding of the router's grid, the next routes held back less:
8% of M2 to M4, 5% of M5 and none of M6 (flow of commit 326c4e5 with the settings on the
command line, from the same tree database). Overflowed edges every five extra iterations::

   iteration   L: clock M4-M6   M: clock M5-M6, signals M2-M5   N: clock M5-M6
   5           93               144                             87
   10          28                30                             27
   15          0 (13th)          21                             0 (14th)
   20                             1

Runs L and N end without overflow, after the layer assignment as well::

   Layer   Resource    Demand    Usage   (run N)
   M2      1,272,502   638,870   50.2%
   M3      1,713,139   890,876   52.0%
   M4      1,375,001   461,969   33.6%
   M5      1,446,922   287,516   19.9%
   M6        739,780   164,429   22.2%

Run M kept the signals off M6 for the clock: its two-dimensional route converged, but the layer
assignment left 90,504 units of overflow on M2 and M4, so the signals need M6. Run N routes the
clock above the leaves on M5 and M6 alone, as required, with no overflow. Timing with the
routes' parasitics::

   run   setup WNS, TNS, endpoints           hold WNS, TNS, endpoints
   K     -300.1 ps, -60.8 ns, 1,301          -272.8 ps, -53.1 ns, 837
   L     -198.6 ps, -51.1 ns, 1,143          -81.6 ps, -12.4 ns, 595
   N     -164.1 ps, -40.9 ns, 1,126          -91.3 ps, -13.3 ns, 657

Hold is back at the tree's repaired figure (-73.0 ps). Setup is not: the worst endpoints are
the input stage's tag allocation (``alloc_new_tag``), the lookup match (``lk_match[21]``) and the
tile store's bank 0 write data. On bank 0's write data (run L) the same path has +9.8 ps on the
tree's estimate and -198.6 ps on the route, because single nets near the bank's pin edge came
out two to three times the estimated load (a repair buffer's output from 9.1 to 25.2 fF, its
slew from 47 to 128 ps). Those are the router's detours again, now near the SRAMs' pin edges.

Partition 16: repair at global route
------------------------------------

``flow/global_route_repair.tcl`` repairs against the global route's parasitics: the design's
slew and load limits (``repair_design``), then setup (capped as after the tree), then hold with
the kit's hold buffers, then a legalization and an incremental route of the changed nets. It
was run in a session of its own on the databases of runs L and N (L2 and N2, 4 threads), with
the same script that the stage now sources when ``GRT_REPAIR = 1``::

   step                     L2                                  N2
   before repair            setup -198.6 ps, hold -81.6 ps      setup -164.1 ps, hold -91.3 ps
   repair_design            2,665 slew misses, 4,524 buffers    2,676 nets, 4,536 buffers
   after repair_design      setup -474.6 ps (TNS -114.5 ns)     setup -396.0 ps (TNS -115.1 ns)
   setup repair             -144.6 ps after 341 iterations,     -112.0 ps at its end (TNS -26.1
                            no gain after the 100th (stopped)    ns, 1,010 endpoints), 248 buffers removed,
                                                                 2,674 cells resized (2,619 to a
                                                                 faster Vt)
   hold repair                                                  -64.9 ps on bank 3's write data
                                                                 from its 980th iteration on

The slew repair finds about 2,700 nets whose routed load the placement estimate did not show, and
its buffers cost setup first. The setup repair then gains where it can resize, and stalls on the
input stage's tag allocation (``alloc_new_tag``), whose paths run through the queue's entry
select and are as long on the route as in the estimate. Hold stalls on bank 3's write data, which
the SRAM model asks 50 ps of hold at every corner.

Partition 16: detailed routing
------------------------------

Run P routes run N's global route in detail (flow of commit a9508e1: 30 iterations at most,
8 threads), without the repair at global route, which had not ended, and with the route ECO of
``flow/route_eco.tcl`` after it. Its setup at global route (-164.1 ps) is not the nearly met
timing that detailed routing should start from; it was started because run N is the first route
of the partition without overflow, and because the repair that remains (about 50 ps of setup
that resizing can still take, and the hold on bank 3's write data) belongs to the routed
database's ECO, against extracted parasitics. Pin access took 20 minutes. The router's
violation count after each iteration::

   iteration   0        1        2        3       4       5       6       7       8       9       10
   violations  79,981   22,466   19,710   4,915   3,645   3,451   3,297   3,142   2,982   2,904   2,430

(the run went on after this record, with 30 iterations at most).

The route's wire length after the first pass is 1,434,698 um (M2 302,376, M3 526,466, M4
336,071, M5 174,788, M6 94,996).

After the sixth iteration 3,451 violations were left, and 2,849 of them lie in x = 160 to
220 um, y = 180 to 192 um, the north pin edge over the input stage, the lookup gate's copies and
their hold buffers: end-of-line keep-outs (1,427 in the whole report), shorts (1,059), metal
spacing (334), end-of-line spacing (309) and cut spacing (251), on M2 to M4 mostly. That band
is the spot that every global route of this placement crowded. The router will grind there,
one spot at a time, and the cure belongs to the placement: fewer cells and pins at the pin edge
(the input stage's hold buffers, 2,046 of them there, go with a clock for the input registers
that is no later than the registers' mean) or a lower density in that band.

.. image:: atu_partition_route_drc.png

The picture is run N's placement (cell density in grey, the SRAMs in colour) with the detailed
router's violation markers after the sixth iteration in red (``scripts/layout_dump.tcl`` on run
N's database, ``scripts/drc_marks.py`` on the router's report ``5_route_drc.rpt-5.rpt``, then
``scripts/layout_picture.py`` at 500 pixels). The markers crowd the 8 um band between the east
payload SRAM's north edge and the pin edge, at its west end (x = 165 to 185 um), where the
inbound ports' pins (the east half of the edge) meet the input stage's registers, the lookup
gate's copies and their hold buffers. The floorplan's port band (``port_band`` in
``flow/atu_partition/macros.tcl``) was sized for the pins' escape at global route; detailed
routing asks for more room there, so the next floorplan should lower the payload SRAMs.

The machine that ran run P was replaced before the run ended. Its databases and logs went with
it, so the last figures on record are those above (2,430 violations after the eleventh
iteration), and neither the route ECO nor the finishing stage ran on it.

Partition 17: a 16 um port band
-------------------------------

The port band between the north pin edge and the payload SRAMs and mask stores was doubled from
8 to 16 um (``port_band`` in ``flow/atu_partition/macros.tcl``), for run P's violations in that
band. The payload SRAMs then stand 30 um above the inner tile banks, where they stood 38 um
above them. Everything else is as in run N: the partition RTL of commit 9b6c5e2 and the flow of
commit 0724aa4 (that of commit a9508e1 with the new band), from synthesis, on a new machine at 8 threads.

Placement (``flow/placed_report.tcl``, placement parasitics, ideal clocks)::

   slow setup: WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
   fast hold: WNS -16.9 ps, TNS -1057.4 ps, 188 failing endpoints
       u_ingress                                188
   cells 128878, SLVT 11.0%, cell area 18713 um2, macro area 9480 um2, utilization 55.1%

``scripts/check_floorplan.tcl`` on this placement: 31 checks, none missed or open (utilization
55.1% against 54% +- 3, M6 reserve 34.0% of the core height). ``signoff run --early`` on it:
SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc passed and every other
group not run.

.. image:: atu_partition_placed_band16.png

The picture (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` at 500 pixels) shows
the wider band above the two payload SRAMs (green) and the mask stores (orange), with cells
now placed in it, and the corners beside the outer tile banks (blue) empty, as before.

Its clock tree (flow of commit 0724aa4, 8 threads) was in its last steps when this record was
written. The repair after the tree (``flow/cts_repair.tcl``, placement parasitics) ended::

   setup final: WNS -29.570 ps, 83 violating endpoints (u_ingress/q_line_ok[22] D)
   [INFO RSZ-0046] Found 5420 endpoints with hold violations.
   hold  final: WNS -58.078 ps, TNS -2392.202 ps (u_ingress/q_mask[192] SI)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair started at -119.3 ps. The worst hold endpoint is a scan input in the input stage;
the scan restitch before the tree reported 33,868 um of chain wire before it and 82,852 um
after, which has not been looked into. The tree's database, global routing and the stages after
it were not reached.

Partition 18: partition 17 again, from synthesis, and global route without repair
-------------------------------------------------------------------------------

Partition 17's databases were lost with its machine. Partition 18 is the same RTL (commit
9b6c5e2) and flow (commit 0724aa4) from synthesis on a new machine, synthesis and placement at
8 threads. Placement repeated partition 17's exactly (same figures, 128,878 cells, 55.1%
utilization). The tree stage (``flow/cts_repair.tcl``, placement parasitics, 8 threads, 20
minutes) ended as partition 17's::

   scan restitch: 20369 flops in 16 chains, 17316 scan inputs moved
   scan restitch: 14643 leaf changes along the chains before, 2459 after
   scan restitch: 33868 um of chain wire before, 82852 um after
   setup final: WNS -29.570 ps, TNS -2145.6 ps (u_ingress/q_line_ok[22] D)
   [INFO RSZ-0046] Found 5420 endpoints with hold violations.
   hold final: WNS -58.078 ps, TNS -2392.202 ps (u_ingress/q_mask[192] SI), 174 hold buffers
   after legalization: worst slack max -32.11, worst slack min -58.06, tns max -2230.03

The restitch trades chain wire for hold: it puts neighbours on the same clock leaf (leaf
changes 14,643 to 2,459), and a step to another branch only where that branch's clock arrives no
more than 10 ps later, so the tour over the leaf groups is longer; 82.9 mm is about 5% of the
partition's 1.61 m of routed wire. The hold miss that repair left is the entry of chain 15:
``scan_in[15]`` goes straight to ``u_ingress/q_mask[192]``'s scan input, whose clock arrives
38.5 ps after the registers' mean at the fast corner (read on the built tree before repair,
``report_checks -from scan_in*``), against an input minimum delay of zero from that mean. Nine
chain entries missed there before repair, by up to 43.3 ps. Repair named this endpoint as its
worst from its 60th iteration to its last, at -95.5 ps and then -58.1 ps (with its 10 ps margin);
why its figure differs from the report's has not been looked into.

Global route (flow of the commit that records this run, which sets ``GRT_REPAIR = 0``, 10
threads) needed only 5 extra iterations and 110 seconds::

   M2  47.87%   M3  48.72%   M4  33.32%   M5  19.45%   M6  22.03%   total overflow 0
   [INFO GRT-0018] Total wirelength: 1609714 um
   slow setup after global route: WNS -111.0 ps, TNS -43690.4 ps, 1278 failing endpoints
   fast hold after global route: WNS -54.6 ps, TNS -5100.9 ps, 403 failing endpoints

Against run N on the 8 um band (setup -164.1 ps, hold -91.3 ps, 14 extra iterations), setup
gains 53 ps and hold 37 ps. The worst setup paths end at the tile store's pair registers
(``u_tile_store/sp_data``) and the write data registers (``wr_data``); the worst hold endpoints are
bank 3's SRAM write data (``wd_in``, -54.6 ps) and scan inputs. Repair at global route is off
(run N2's hold repair there stalled); the route ECO repairs both against extracted parasitics.
Detailed routing of this global route started at 10 threads.

Detailed routing of partition 18 (flow of commit 34d0646, 10 threads) counted these violations
after each iteration, the first taking 22 minutes and the later ones five to eight::

   iteration   0       1       2      3      4      5      6      7      8      9     10     11     12     13     14
   violations  82,498  24,951  23,189  7,065  4,791  4,228  3,779  3,583  3,444  3,248  2,755  2,127  1,904  1,540  1,327

and then::

   iteration   15     16     17     18
   violations  1,248  1,215  6,968  2,846

which is about run P's pace (2,430 after its eleventh iteration, here 2,755), so the wider band
alone did not help. The iterations from the ninth on took 8 to 13 minutes each, the 18th 31
minutes with its CPU time equal to its elapsed time (one thread at work, on the crowded
window), and the run was stopped in its 20th iteration, since the ten left would have taken
hours without reaching zero; the route ECO and GDS did not run on it. The router's report after the sixth iteration put 3,416 of its 4,228
violations in one window of about 20 x 14 um (x 176 to 195 um, y 176 to 190 um), in the port band
at the north-west corner of the east payload SRAM, whose pins face west; the picture of the
placement with the tenth iteration's markers (red) shows them there and nowhere else in number:

.. image:: atu_partition_route_drc_p18.png

The placed database has no crowding there (cell density about 0.5 to 0.7 along the band). The
tree's database has: in a 22 x 18 um window over that spot, 793 cells named by hold repair (of
4,916 in the partition) stand among the input stage's registers, and the cells cover 84% of the
window. Their inputs are the ports ``req_compare`` (185 directly, and most of the 226 fed from
the ports' input buffers) and ``req_operand``: each input bit into the input stage takes two or
three hold buffers, because its minimum input delay is zero from the registers' mean clock
arrival while the input registers are clocked after that mean, and these bits' pins lie in that
part of the edge. The same corner of the same SRAM held run P's violations.

Partition 19 took partition 18's placement through the tree again with the legalizer after the
tree's repair giving each hold cell two sites of room on each side (commit e5e4466, 4 threads,
beside partition 18's routing). The tree's figures stayed (setup -32.29 ps, hold -58.06 ps), the
legalizer moved cells up to 39.5 um (HPWL +4%), and the cell density fell from 0.84 to 0.76 in
the window and from 0.92 to 0.85 west of it, but rose from 0.59 to 0.67 east of it, in the band
over the east payload SRAM, which the north pins over that SRAM need to escape sideways. Global
routing, which on partition 18 had no overflow after 5 extra iterations, now kept overflow there::

   congestion report, extra iteration   5      10     15
   overflowed edges                     1,455  911    762   (all at x 162 to 216 um, y 168 um and above)

It was stopped at the 18th extra iteration, and the padding was taken out again. The spot needs
fewer hold cells, not more room for them: an input stage clocked no later than the registers'
mean, or input registers placed away from the corner of the SRAM's pin edge.

Partition 18b: a first GDS from a short detailed route
------------------------------------------------------

To have a routed database and GDS to run the project's checks and sign-off's layout and timing
groups on, partition 18's global route was routed again in detail with the iterations capped
(``DETAILED_ROUTE_END_ITERATION=5`` and ``ROUTE_ECO=0`` on the command line, 14 threads, flow of
commit 34d0646 otherwise), then filled and finished to GDS with the ORFS stages. The router
repeated partition 18's counts exactly (82,498, 24,951, 23,189 ...) and ended after six
iterations at 4,228 violations, all still in the database and GDS, most of them in the window
above:

.. image:: atu_partition_routed.png

(the routed database, with the router's last markers in red). The project's scripts on it:

- ``scripts/check_layout.tcl``: SLVT 10.7% of 141,519 cells (pass, limit 25%); M6 12.4% of its
  tracks used, the 35 reserved bands empty (pass); **clock wire above the leaves on M5 and M6
  74.8% of 20,395 um (miss, limit 90%)**.
- ``scripts/check_floorplan.tcl``: 31 checks, **utilization 58.3% missed** (target 54% +- 3; the
  tree's and hold repair's cells added 12,641 cells after placement), the other 30 pass.
- ``scripts/clock_report.tcl``, extracted parasitics: at SS the 20,369 flops are clocked 325.9 to
  518.7 ps after the port (mean 414.9, skew 192.8 ps), the SRAMs 296.5 to 522.0 ps; at FF 197.2
  to 333.4 ps (mean 249.3, skew 136.1 ps).
- ``scripts/scan_shift.sh`` on the final netlist: SCAN PASS, 16 chains, the longest 1,274 flops,
  2,550 shift cycles. Its first try stopped with ``no model for ICGx4_ASAP7_75t_L``: the tree's
  repair had resized 274 gates to x4 and 34 to x8DC, which ``scripts/icg_model.v`` did not model;
  both are modelled now.
