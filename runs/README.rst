Runs
====

Every run that decided something has its own record beside this table. Setup is timed at the
slow corner and hold at the fast corner, with 5% OCV, 35 ps setup and 8 ps hold uncertainty and
placement parasitics, with ideal clocks up to placement and the built tree after it. Runs up to
partition 5 and top 3 scaled the SS Liberty by 1.08 for aging; later runs apply it as a late
cell derate. Paths through an SRAM rest on its
typical-only view, and the top's paths into and out of a partition rest on the partition's timing
model, so all of these figures are estimates. Overflow is the global placer's routing estimate
(the share of overflowed tiles) for the placement runs and the global router's for the route
runs, and the DRC count is the detailed router's violation count. Area is the
standard cell area; the partition's macros add 9,480 um2 and the top's macros 180,635 um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - partition 1 (Partition synthesis)
     - synthesis, crashed in Yosys, then passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,664
   * - partition 2 (Partition placement)
     - global placement, stopped after 25 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - partition 3 (Partition placement)
     - detailed placement
     - -833.4
     - -312,948
     - -18.4
     - 14.6%
     - not run
     - 17,718
   * - partition 4 (Partition placement), revised RTL
     - detailed placement
     - -135.7
     - -9,924
     - -11.7
     - 18.3%
     - not run
     - 18,151
   * - partition 5 (Partition placement), setup repair at placement
     - detailed placement
     - -9.7
     - -36
     - -12.0
     - 18.3%
     - not run
     - 18,149
   * - partition 6 (Partition clock tree), new outline, netlist of partition 5
     - placed setup repair, stopped after 45 minutes without a progress line
     - -222.9 before repair
     - -52,889 before repair
     - n/a
     - n/a
     - not run
     - n/a
   * - partition 7 (Partition clock tree), flush RTL, stitched chains
     - clock tree with setup and hold repair; global route not converged when recorded
     - 0.0 placed; -43.4 after the tree
     - 0 placed; -1,632 after the tree
     - -13.6 placed (ideal); -107.3 after the tree
     - 13.7%
     - not run
     - 18,598 placed
   * - partition 8 (Partition route), registered free entry
     - clock tree with repair; legalization after hold repair failed, no database
     - 0.0 placed; -4.1 after setup repair
     - 0 placed
     - -11.3 placed (ideal); -108.6 after hold repair
     - 13.1% at placement
     - not run
     - 18,380 placed
   * - partition 9 (Partition route), SRAM clocks on their launch flops' clock
     - clock tree with repair; global route overflowed after its first pass, stopped
     - -137.1 after the tree, repair and a wide legalization
     - -1,603 after the tree
     - -98.8 after 15,612 hold buffers
     - global route: 390,457 in the report of iteration 5
     - not run
     - n/a
   * - partition 10 (Partition route), density 0.58
     - placement routed globally without its tree, stopped after 20 extra iterations; clock tree
       with setup repair, hold repair stopped
     - 0.0 placed; +1.2 after the tree and repair
     - 0 placed
     - -13.6 placed (ideal); -81.9 when hold repair was stopped
     - global route of the placed database: 3,087 after 20 iterations
     - not run
     - 18,465 placed
   * - partition 11 (Partition route), density 0.48, placement only
     - detailed placement; global route of the placed database
     - -8.6
     - -21
     - -17.5 (ideal)
     - global route of the placed database: 12,943 after 5 iterations
     - not run
     - 18,782
   * - partition 12 (Partition route), 36 um bank columns
     - detailed placement; global route of the placed database
     - -1.4
     - -2
     - -11.1 (ideal)
     - global route of the placed database: 9,315 after 5 iterations, over the banks
     - not run
     - 18,596
   * - partition 13 (Partition route), outer banks at the core's edges
     - detailed placement; global route of the placed database
     - -11.7
     - -49
     - -11.4 (ideal)
     - global route of the placed database: 9,298 after 5 iterations, over the inner banks
     - not run
     - 18,893
   * - partition 14 (Partition route), inner banks on a routing corridor
     - detailed placement; global route of the placed database
     - -29.1
     - -245
     - -11.6 (ideal)
     - global route of the placed database: 601 after 5 iterations, 3 after 30 (GRT-0116)
     - not run
     - 18,855
   * - partition 14, global route with 20% of each layer held back (Partition route)
     - global route of the placed database
     - n/a
     - n/a
     - n/a
     - global route of the placed database: none after 19 iterations
     - not run
     - 18,855
   * - partition 14, tree and repair with plain hold buffers (Partition clock tree)
     - clock tree; hold repair stopped after 75 minutes
     - -21.5 after setup repair
     - -831 after setup repair
     - -81.9 (hold TNS -45.5 ns against a 10 ps margin when stopped)
     - n/a
     - not run
     - n/a
   * - partition 14, tree and repair with the kit's hold buffers (Partition clock tree)
     - clock tree with setup and hold repair
     - -34.1
     - -1,414
     - -81.9 (hold TNS -6.0 ns against a 10 ps margin)
     - n/a
     - not run
     - +3.1% over placed
   * - partition 14 with its tree, clock above the leaves on M5 and M6 (Partition route)
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 10,740 edges (summed 685,741) after 5 iterations
     - not run
     - n/a
   * - partition 14 with its tree, clock above the leaves on M4 to M6 (Partition route)
     - global route, stopped after 25 extra iterations
     - n/a
     - n/a
     - n/a
     - 3,339 edges after 5 iterations, 1,799 after 10, 1,953 after 15, 1,945 after 20, 1,969 after 25; stopped
     - not run
     - n/a
   * - partition 15 (Partition clock tree), small gates' trees flattened
     - clock tree with setup and hold repair
     - -50.1
     - -719
     - -42.5 (hold TNS -0.94 ns against a 10 ps margin)
     - n/a
     - not run
     - +3.5% over placed
   * - partition 15, clock above the leaves on M5 and M6 (Partition route)
     - global route, stopped after 10 extra iterations
     - n/a
     - n/a
     - n/a
     - 10,983 edges (summed 920,093) after 5, 10,896 (1,314,484) after 10
     - not run
     - n/a
   * - partition 15, clock above the leaves on M4 to M6 (Partition route)
     - global route, 30 extra iterations, stopped in the router's second round
     - n/a
     - n/a
     - n/a
     - 9,612 edges after 5, 650 after 15, 1,106 after 20, 2,095 after 25
     - not run
     - n/a
   * - partition 16 (Partition clock tree), wide gates split, gates up to 160 flops flattened, no double-spacing rule
     - clock tree with setup and hold repair
     - -212.9 before repair; -27.1 after
     - -68,779 before repair; -2,311 after
     - -150.6 before repair (4,461 endpoints, against 8,033); -73.0 after (hold TNS -5.96 ns against a 10 ps margin)
     - n/a
     - not run
     - +4.0% over placed
   * - partition 16 A, clock above the leaves on M5 and M6, 20% held back (Partition route)
     - global route; the first run ended early, restarted, stopped
     - n/a
     - n/a
     - n/a
     - 1,024 edges (summed 1,552) after 5 extra iterations, 585 (977) after 10, 562 (801) after 20
     - not run
     - n/a
   * - partition 16 C, 15% held back (Partition route)
     - global route, stopped after 45 extra iterations
     - n/a
     - n/a
     - n/a
     - 469 edges after 5, 42 after 15, 68 to 95 from 20 to 45
     - not run
     - n/a
   * - partition 16 F, 15% held back, M5 10%, M6 none (Partition route)
     - global route, 30 extra iterations, GRT-0116
     - n/a
     - n/a
     - n/a
     - 160 edges after 5, 4 after 30; after layer assignment 3,460 (M6 3,333, M5 127)
     - not run
     - n/a
   * - partition 16 J, as F with the congested route kept (Partition route)
     - global route with overflow; detailed routing stopped at its start
     - -324.6 at global route
     - -80,824 at global route
     - -192.5 at global route
     - 4 edges; 3,460 after layer assignment
     - not run
     - n/a
   * - partition 16 K, as J with the upper clock nets on M4 to M6 (Partition route)
     - global route with overflow
     - -300.1 at global route
     - -60,806 at global route
     - -272.8 at global route
     - 8 edges; 61 after layer assignment (M6 none)
     - not run
     - n/a
   * - partition 16 L, 8% held back, M5 5%, M6 none, upper clock nets on M4 to M6 (Partition route)
     - global route
     - -198.6 at global route
     - -51,059 at global route
     - -81.6 at global route
     - none
     - not run
     - n/a
   * - partition 16 M, as L with the clock on M5 and M6 and the signals on M2 to M5 (Partition route)
     - global route with overflow
     - n/a (overflowed)
     - n/a
     - n/a
     - none in two dimensions; 90,504 after layer assignment (M2, M4)
     - not run
     - n/a
   * - partition 16 N, as L with the clock above the leaves on M5 and M6 (Partition route)
     - global route
     - -164.1 at global route
     - -40,864 at global route
     - -91.3 at global route
     - none
     - not run
     - n/a
   * - partition 16 L2 and N2, repair at global route on L and N (Partition route)
     - global route repair, stopped in setup (L2) and in hold (N2)
     - -144.6 (L2), -112.0 (N2)
     - -43,806 (L2), -26,117 (N2)
     - -64.9 (N2, stalled)
     - n/a
     - not run
     - n/a
   * - partition 16 P, detailed routing of run N's global route (Partition route)
     - detailed routing; lost with its machine before it ended
     - n/a
     - n/a
     - n/a
     - none
     - 79,981 after the first iteration, 2,430 after the eleventh
     - n/a
   * - partition 17, 16 um port band, flow of commit 0724aa4 (Partition route)
     - detailed placement
     - 0.0 placed
     - 0 placed
     - -16.9 placed (ideal)
     - not routed
     - not run
     - 18,713 placed
   * - partition 18, partition 17 rebuilt, routed with the flow of commit 34d0646 (Partition route)
     - detailed routing, stopped in the 20th iteration
     - -32.1 after the tree; -111.0 at global route
     - -2,230 after the tree; -43,690 at global route
     - -58.1 after the tree; -54.6 at global route
     - none
     - 82,498 after the first iteration, 1,215 after the seventeenth, 2,846 after the nineteenth
     - 18,713 placed
   * - partition 18b, partition 18's global route, detailed route capped at six iterations (Partition route)
     - GDS
     - -156.3 (sign-off, SS, extracted)
     - n/a
     - -75.8 at SS, -49.4 at FF (sign-off, extracted)
     - none
     - 4,228
     - n/a
   * - partition 19, partition 18's placement, hold cells padded (Partition route)
     - global route, stopped at the 18th extra iteration
     - -32.3 after the tree
     - n/a
     - -58.1 after the tree
     - 762 edges after 15 extra iterations
     - not run
     - n/a
   * - partition 20, partition 18's placement again, inputs' 22 ps minimum delay, slew repair after the tree (Partition route)
     - global route
     - -97.7 after the tree; -158.4 at global route
     - -15,613 after the tree; -74,289 at global route
     - -61.5 after the tree; -72.9 at global route
     - none
     - not run
     - n/a
   * - partition 21, partition 20 with the input stage's gate moved, detailed route capped at nine iterations (Partition route)
     - GDS; whole sign-off run
     - -123.1 after the tree; -165.3 at global route; -228.6 (sign-off, SS, extracted)
     - -15,582 after the tree; -66,621 at global route; -123,200 (sign-off)
     - -61.5 after the tree; -70.2 at global route; -82.1 at SS, -60.4 at FF (sign-off)
     - none
     - 3,109
     - n/a
   * - top 1 (Top placement)
     - detailed placement
     - -682.0
     - -374,509
     - -2.0
     - 55.8%
     - not run
     - 19,699
   * - top 2
     - global placement, stopped when the top RTL was revised
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top 3 (Top placement), revised RTL
     - detailed placement
     - -533.0
     - -68,004
     - -9.7
     - not estimated
     - not run
     - 21,939
   * - top 4 (Top clock tree), fence, committed RTL
     - detailed placement, stopped after 45 minutes in the legalizer
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - top 5 (Top clock tree), flush RTL, fence lifted after global placement
     - clock tree without repair; global route stopped in its overflow iterations
     - -1,202
     - -1,818,196
     - -273.6 (SS)
     - not estimated (routability passes off)
     - not run
     - 24,941 placed
   * - top 6 (Top route), registered free entry, trunk and partition clock pads
     - clock tree without repair; global route stopped with GRT-0228
     - -804.7 placed; -1,517.6 after the tree
     - -1,292,928 placed
     - -3.2 placed (ideal); -595.0 after the tree
     - not estimated (routability passes off)
     - not run
     - 28,192 placed
   * - top 7 (Top pipeline), pipeline stages across the die, timing-driven passes off
     - detailed placement
     - -2,978.0
     - -4,519,140
     - -15.0 (ideal)
     - not estimated (routability passes off)
     - not run
     - 32,048 placed
   * - top 10 (Top pipeline), fences for the grant loop, spine slices and reorder buffers
     - detailed placement failed (DPL-0036 on 340 cells)
     - n/a
     - n/a
     - n/a
     - not estimated (routability passes off)
     - not run
     - n/a
   * - top 11 (Top pipeline), a fence for the grant loop alone
     - detailed placement
     - -3,696.4
     - -11,011,510
     - -16.2 (ideal)
     - not estimated (routability passes off)
     - not run
     - 34,931 placed
   * - top 12 (Top pipeline), top 11 with timing-driven passes, repair kept virtual
     - global placement, stopped with RSZ-2008
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - top 13 (Top pipeline), top 11 with timing-driven passes, no slice fences
     - detailed placement
     - -1,411.9
     - -3,394,194
     - -1.5 (ideal)
     - not estimated (routability passes off)
     - not run
     - 36,725 placed
   * - top 14 (Top pipeline), timing-driven passes, fences for the spine's middle and the reorder buffers
     - detailed placement; clock tree, its hold repair stopped
     - -438.5 placed
     - -151,909 placed
     - -16.0 placed (ideal); -4,314.5 after the tree (insertion 3,990 ps)
     - not estimated (routability passes off)
     - not run
     - 27,121 placed
   * - tops 15 to 20 (Top clock tree), top 14's placement, tree builds without repair
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - top 21 (Top clock tree), top 14's placement, tree of commit 0e144d0
     - clock tree; setup repair stopped after 1,060 iterations
     - -674.6 after the tree; -467.9 when stopped
     - -824,879 after the tree
     - n/a
     - n/a
     - not run
     - n/a
   * - top 22 (Top clock tree), per-output port gates, flow of commit 0e144d0
     - detailed placement; clock tree and setup repair
     - -437.7 placed; -1,631.0 after the tree
     - -257,572 placed
     - -2.0 placed (ideal)
     - not estimated (routability passes off)
     - not run
     - 28,338 placed
   * - top 23 (Top clock tree), gates not split, flow of commit 366f5e6, partition 16's tree views
     - detailed placement; clock tree; setup repair stopped
     - -487.6 placed; -1,251.3 after the tree
     - -232,430 placed
     - -8.3 placed (ideal)
     - not estimated (routability passes off)
     - not run
     - 28,219 placed
   * - top 24a (Top clock tree), top 23's placement, gates moved to their flops' centroid
     - clock tree only
     - -1,078.2 after the tree
     - -1,862,888 after the tree
     - -488.3 after the tree
     - n/a
     - not run
     - n/a
   * - top 24b (Top clock tree), as 24a with gates wider than 200 um split
     - clock tree only
     - -1,676.5 after the tree
     - -2,003,787 after the tree
     - -508.7 after the tree
     - n/a
     - not run
     - n/a
   * - top 25 (Top clock tree), RTL of commit 7fbbf7f, flow of commit 326c4e5
     - global placement diverged (GPL-0307); again with a step coefficient of 1.03, detailed placement
     - -3,955.9 placed (reorder buffers spread)
     - -16,033,928 placed
     - -3.9 placed (ideal)
     - not estimated (routability passes off)
     - not run
     - 51,783 placed
   * - top 26a to 26d (Top clock tree), RTL of commit 7fbbf7f, placer settings varied
     - global placement diverged (26a), stopped at 24.5% overflow (26b), 24.7% (26c, stopped), converged with the timing-driven passes off (26d); detailed placement for 26b and 26d
     - -956.8 (26b), -4,406.6 (26d) placed
     - -740,650 (26b), -2,916,898 (26d) placed
     - -16.4 placed (26b, ideal)
     - not estimated (routability passes off)
     - not run
     - 29,812 (26b), 40,231 (26d) placed
   * - top 27 (Top clock tree), RTL of commit 7a63c96 with the writeback relay, resizer changes not kept
     - global placement converged; detailed placement failed (DPL-0036, 186 cells)
     - -5,219.8 on the failed database (estimate)
     - -5,568,696 on the failed database (estimate)
     - -0.4 (ideal, failed database)
     - not estimated (routability passes off)
     - not run
     - 54,435 on the failed database
   * - top 28 (Top clock tree), top 27's synthesis, fences for every register stage (not committed), timing-driven passes off
     - detailed placement failed (DPL-0036, 951 cells)
     - -1,420.8 on the failed database (estimate)
     - -492,760 on the failed database (estimate)
     - -7.9 (ideal, failed database)
     - not estimated (routability passes off)
     - not run
     - 30,449 on the failed database
   * - top 29 (Top clock tree), top 27's synthesis, fences committed, mask cache above the slice band, strong drivers at long wires, against partition 21's views
     - legal placement; clock tree without setup or hold repair; global route overflowed (5 extra iterations), stopped
     - -719.5 placed (ideal); -1,060.8 after the tree
     - -58,187 placed; -1,405,216 after the tree
     - -18.8 placed (ideal); -414.5 after the tree
     - 2.4% of the spine's tiles and 1.7% of those over the partitions after 5 extra iterations (global router); with 10% held back, listed overflow 95,456 after 5 and 87,590 after 10, stopped
     - not run
     - 29,324 placed
   * - top 30 (Top clock tree), top 29's flow with the die 33.75 um taller (spine 137 um, not committed)
     - placement; a global route of the placed database (5 extra iterations) for comparison
     - -621.0 placed (ideal)
     - -23,131 placed
     - -14.8 placed (ideal)
     - total overflow 698,238 after 5 extra iterations, against 913,175 for top 29's placed database (global router)
     - not run
     - 29,668 placed
   * - partition 22 (Partition route), RTL with the 10-entry write buffer, scan_in without hold credit, detailed route capped at two iterations
     - GDS from a two-iteration detailed route; sign-off groups size, slack and electrical
     - -1.4 placed (ideal); -109.2 after the tree; -198.0 at global route; -256.0 (sign-off, SS, extracted)
     - -1 placed; -21,380 after the tree; -85,737 at global route; -120,900 (sign-off)
     - -10.7 placed (ideal); +4.3 after the tree; -52.7 at global route; -27.3 at SS, -53.6 at FF (sign-off)
     - none
     - 26,086
     - 19,049 placed
   * - partition 22b (Partition route), partition 22's global route routed in detail for 15 iterations
     - GDS; whole sign-off runs with --record (the second SIGNOFF OPEN, every miss on its pending row); two route ECO rounds stopped while routing (the second at 2,895,700 violations in its first iteration)
     - -252.1 (sign-off, SS, extracted); -104.5 after the ECO's repair, not routed
     - -119,400 (sign-off)
     - -31.4 at SS, -56.7 at FF (sign-off); +10.0 after the ECO's repair, not routed
     - none
     - 229
     - 21,787 (sign-off)
   * - partition 23 (Partition route), rows kept 10 um from the payload SRAMs' pin edges (flow of commit cacf91a, detailed route capped at 20 iterations)
     - detailed route, stopped after 16 iterations (no routed database)
     - 0.0 placed (ideal); -162.9 after the tree; -269.4 at global route
     - -87,535 at global route
     - -9.7 placed (ideal); -10.0 after the tree; -45.9 at global route
     - none
     - 372 after the sixteenth iteration (partition 22b: 229 after the fifteenth), all just east of the strip at the west payload SRAM's pin edge
     - 19,297 placed
   * - partition 24 (Partition route), two of every three rows blocked for 14 um in front of the payload SRAMs' pin edges until the fill step (flow of commit 5205add)
     - GDS from a 20-iteration detailed route; sign-off groups drc (twice), routing and lvs
     - -10.9 placed (ideal); -152.4 after the tree; -190.2 at global route
     - -66 placed; -46,063 after the tree; -97,991 at global route
     - -8.2 placed (ideal); +5.7 after the tree; -63.3 at global route
     - none
     - 1 after the twentieth iteration (an M6 spacing violation at the west payload SRAM's north-west corner)
     - 19,136 placed
   * - partition 25 (Partition route), partition 24's flow with the router's full 64-iteration schedule (flow of commit 6a13595)
     - GDS from a detailed route without violations (28 iterations); views; whole sign-off run with ``--record`` (SIGNOFF OPEN, routing, drc and lvs pass) and two more drc draws
     - -10.9 placed (ideal); -152.4 after the tree; -190.2 at global route; -231.4 at sign-off
     - -66 placed; -46,063 after the tree; -97,991 at global route; -128,100 at sign-off
     - -8.2 placed (ideal); +5.7 after the tree; -63.3 at global route; -64.7 at SS and -69.8 at FF at sign-off
     - none
     - 0 after the twenty-eighth iteration
     - 19,136 placed
   * - top 31 (Top clock tree), commit d91127e from synthesis against partition 22's views, M6 bands open in the abstract
     - global route of the tree, 5 extra iterations, with overflow; a global route of the placed database for comparison
     - -619.6 placed (ideal); -791.4 after the tree, no repair; -1,079.6 at global route
     - -23,194 placed; -1,025,823 after the tree; -2,475,598 at global route
     - -16.2 placed (ideal); -351.8 after the tree; -412.1 at global route
     - total overflow 598,962 at a global route of the placed database (5 extra iterations), against top 30's 698,238; 1,092,373 at the global route of the tree
     - not run
     - 29,581 placed
   * - top 32 (Top clock tree), commit b2236e8 on top 31's synthesis: L2 pins in three groups, crossing repeaters in all three channels
     - placement; a global route of the placed database (5 extra iterations)
     - -968.6 placed (ideal)
     - -24,780 placed
     - -16.4 placed (ideal)
     - total overflow 645,933 after 5 extra iterations, against top 31's 598,962, now along the north edge of partitions 1 and 2 and in the spine over them
     - not run
     - 31,192 placed
   * - top 33 (Top clock tree), top 31's flow (commit 209782b) with the spine 149.7 um high (not committed)
     - placement; a global route of the placed database (5 extra iterations)
     - -833.8 placed (ideal)
     - -41,891 placed
     - -16.1 placed (ideal)
     - total overflow 590,646 after 5 extra iterations, against top 31's 598,962
     - not run
     - 29,882 placed
   * - top 34 (Top clock tree), top 31's synthesis and flow (commit 687e5e5) against an abstract with all 1,015 band tracks open
     - placement; a global route of the placed database (5 extra iterations)
     - -615.3 placed (ideal)
     - -21,940 placed
     - -15.9 placed (ideal)
     - total overflow 586,180 after 5 extra iterations, against top 31's 598,962
     - not run
     - 29,652 placed
