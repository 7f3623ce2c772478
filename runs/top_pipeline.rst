Top with pipeline stages across the die
=======================================

Top 6's placement showed that every wire across the die needs a cycle of its own: a repeated
wire costs about 1.5 to 2 ps a micron at SS with the aging derate, and the spine's registers,
the APB block at the west end and the L2 port registers in the south band sit up to 1 mm from
the partitions they serve. Two rounds of RTL changes (commits 8b50ad0 and 148db74) added those
cycles. The partition's RTL did not change.

RTL
---

=========================================  ==================================================  ===========================
stage                                      paths it takes over (slack at top 6's placement)    latency
=========================================  ==================================================  ===========================
request capture above each partition       spine request buses to partitions 0 and 3           one cycle more on a request
                                           (-997 ps, -733 ps)
response slice from flops, second slice    slice select fanout into the reorder buffer          one cycle more on a response
beside the reorder buffer                  (-674 ps)
head response past the register file       reorder buffer head to the response port (-252 ps)  two cycles less
fill channel register                      L2 fill data to the steering register (-805 ps)      one cycle more on a fill
flush, mode and error registers beside     APB block to and from partition 3 (-577, -690 ps)    a cycle each way
each partition
miss and writeback slices beside each      partition valid into the spine's arbiters and the    four cycles more to the L2
partition, writeback landing registers,    mask cache (-789 ps), l2_wb_ready into the spine     pins
skid and output registers in the south     (-543 ps)
band
=========================================  ==================================================  ===========================

On that RTL the bench passed 12 of 12 runs with a hit latency of 16 cycles, a rate of 2.000 and
1.743 on random addresses, top coverage was 99.9% of lines and 99.3% of branches, and the top's
mutants 29 of 30 and 18 of 20. Each partition now passes at most one miss or writeback every five
cycles. Not done: the L2 port gates' reset comes from the core reset synchronizer at the west end
(recovery -110 ps at top 6), and the shader inputs feed the request ports' logic directly
(-316 ps); the bench's reset checks leave no cycle to add there without a constraint change.

Synthesis
---------

The top grew from 47,620 to 77,994 cells and from 17,432 to 27,946 flops, most of them the
writeback lines held in the slices, the spine landing registers and the south band. The size item
stands in signoff/pending with this figure.

Placement, top 7
----------------

The flow got three changes for this RTL: each partition's slices are fenced in a 14 um band over
the partition's pin edge for global placement (flow/atu_top/partition_slices.tcl, removed since, see tops 13 and 14), every register
on an L2 pin is moved to its pin's x in the south band once the fences are lifted
(flow/atu_top/l2_port_pins.tcl, 1,138 registers), and the scan stitch follows the buffers that
synthesis now puts between scan_out and its tie cell. Timing-driven global placement stopped on
the slices, with fences that let other cells in and, in top 8, with fences that keep them out::

   [CRITICAL RSZ-2008] buffering pin gen_capture\[3\].u_partition_slice/select_q\[1\]$_SDFF_PN0_/QN: wire step options empty

The capture select of each slice fans out to the 600 capture flops inside the fence. Top 9 set
the slices' nets of more than 64 pins dont-touch for global placement and stopped at the same
pin, so the timing-driven passes are off in the flow, as in top 7.

With the timing-driven passes off, placement finished with 261,301 cells at 68.2% utilization,
but 45.2% of them SLVT, and setup failed by up to 3.0 ns::

   slow setup: WNS -2978.0 ps, TNS -4519140.4 ps, 6888 failing endpoints
   gen_request[1].u_request_port/granted_q[0]$_SDFF_PN0_/D  -2978.03

The worst paths are the one-cycle grant loop from a request port's pending entries through the
collision unit and back, whose cells the wirelength-driven placement spread over more than a
millimetre of spine (1.9 ns of wire from the port to the collision unit alone). The spine's
logic now spreads along its whole length, pulled by the slices at both ends:

.. image:: atu_top_placed_pipelined.png

Clock tree, top 7
-----------------

The tree was built on top 7's placement without repair. It reached the top's flops at a mean of
1,989 ps at SS, as on top 6, and the pads ahead of the partitions' clock pins brought the middle
of each partition's register arrivals to within 35 ps of that::

   clock pad: top flops' mean arrival 1989.3 ps at SS, partition registers' middle 200.7 ps after the pin
   clock pad: u_partition0 registers' middle 1693.3 ps before, 2000.7 ps after 11 buffers
   clock pad: u_partition3 registers' middle 1630.0 ps before, 1965.4 ps after 12 buffers

An insertion delay of nearly two periods remains the top's clock problem, beside the grant loop's
setup. Global routing, detailed routing and sign-off were not run at the top.

Tops 10 and 11: a fence for the grant loop
------------------------------------------

Top 7 left each request port beside its own reorder buffer (port 0 at a mean x of 340 um,
port 1 at 856 um) and the collision unit between them, so the one-cycle grant loop crossed
500 um of spine. These runs start from top 7's netlist (RTL of commit 148db74) and fence the
loop's units at the spine's middle after macro placement (``flow/atu_top/spine_fences.tcl``);
the fences are lifted after global placement, as the slices' are.

Top 10 fenced the request ports, collision unit, router, spine slices and response ports in a
190 um box at the middle (15,652 cells), and each reorder buffer in a 170 um box beside it. The
repair after global placement inserted 153,631 buffers, and legalization failed on 340 cells
(DPL-0036), mask-cache line registers, fill registers and buffers around the mask cache SRAMs.
The density picture showed the fenced cells piled against the fences' common edges and the
reorder buffers in a thin row along the north edge. A second legalization with a reach of
2,000 x 400 um had not ended after 45 minutes and was stopped.

Top 11 fences the request ports, the collision unit and the router alone (6,870 cells). It
legalized, and the grant loop went from the worst path to -263.9 ps (``older_q`` to the
router's credit counters). The rest grew worse, since the units left free spread further::

   slow setup: WNS -3696.4 ps, TNS -11011509.8 ps, 9671 failing endpoints
   fast hold: WNS -16.2 ps, TNS -80.7 ps, 107 failing endpoints
   cells 295239, SLVT 44.9%, cell area 34931 um2, macro area 210274 um2, utilization 69.0%

The repair inserted 211,578 buffers. The worst paths now start at registers that the plan puts
in the spine's middle but that wirelength pulls towards the partitions, whose wide data they
take: the writeback landing register of partition 0 stands at x = 2 um, and its mask bit goes to
the writeback arbiter at x = 303 um and on through x = 807, 454 and 416 um to the cache update
register (-3,696 ps); the spine slices settle over their partitions (slice 0 at a mean x of
158 um, slice 3 at 1,016 um), and with them a reorder buffer's logic (port 0 from x = 1 to
891 um), so the slices' port select reaches the 2,048 status registers at -2,428 ps and the
request ports' grants reach the reorder buffers' tag registers at -936 ps (3,404 endpoints).

Wirelength-driven placement does not know which hop of a registered path may be long, so every
register stage that the plan puts at the middle needs a fence there, sized so that the fenced
cells do not pile at its edges, or the placer needs its timing-driven passes. Those stop with
RSZ-2008 while buffering a capture slice's select; with the repair kept virtual
(``GPL_KEEP_OVERFLOW = 0``, top 12) it stopped the same way.

Top 13 keeps the grant fence, turns the timing-driven passes back on and leaves out the
partition slices' fences, the trigger of RSZ-2008. Global placement then ran both timing-driven
passes and the run legalized::

   slow setup: WNS -1411.9 ps, TNS -3394193.7 ps, 7946 failing endpoints
   fast hold: WNS -1.5 ps, TNS -20.1 ps, 79 failing endpoints
   cells 286859, SLVT 16.9%, cell area 36725 um2, macro area 210274 um2, utilization 69.5%

The SLVT share is within the 25% limit for the first time on the pipelined RTL. The grant loop
stands at -282 ps. What fails now is the reorder buffers' write: a spine slice's valid goes
through the 4:1 write arbiter of each reorder buffer to the write enables of its 128 entries
(2,048 status registers at -1,412 ps). The slices and the reorder buffers' logic still spread
with their partitions (slice 0 at a mean x of 215 um, slice 3 at 792 um; each reorder buffer's
logic over 750 um), so that the worst such path runs from slice 3 at x = 753 um to the arbiter
of port 0 at x = 365 um and on to the entry at x = 281 um; about two thirds of its delay is
wire. The writeback landing registers reach the cache update at -651 ps, and the reorder buffer
head's tag read at -1,329 ps. The capture slices, unfenced, spread over up to 990 um.

Top 14 runs the timing-driven passes with three fences (``flow/atu_top/spine_fences.tcl``):
the request ports, collision unit, router and the four spine slices in a 240 um box at the
middle, from above the mask cache SRAMs to the north edge (12,698 cells), and each reorder
buffer with its response port in a 170 um box beside it (11,898 and 11,767 cells); the capture
slices stay unfenced. It legalized and came out far ahead of every earlier top::

   slow setup: WNS -438.5 ps, TNS -151908.9 ps, 1636 failing endpoints
   fast hold: WNS -16.0 ps, TNS -217.0 ps, 165 failing endpoints
   cells 196021, SLVT 6.2%, cell area 27121 um2, macro area 210274 um2, utilization 66.8%

The spine slices now stand at mean x of 480, 489, 632 and 659 um, the reorder buffers' logic at
421 and 711 um, and the placement needed 90,838 fewer cells than top 13. What is left:

==================================================================  =========  =========
paths (start -> end)                                                endpoints  worst (ps)
==================================================================  =========  =========
partition 0 -> request port entry registers (the scan chain's       6          -438.5
entry into the top's segment)
L2 port reset synchronizer -> ``l2_wb_valid``                        1          -422.4
spine slices' port select -> reorder buffer register files          157        -250.2
spine slices' port select -> response port data registers           95 + 92    -249.3
miss capture valid -> cache update data (512 bits)                  512        -224.5
partition 0 -> router credit counter                                 1          -207.7
shader port reset synchronizer -> ``req1_ready``                     1          -168.6
==================================================================  =========  =========

The capture slices, unfenced, moved towards the middle (slice 0 at a mean x of 301 um over
partition 0, whose centre is at about 140 um); the partition's port budgets are timed against
its placed timing model here, and only the few paths above from the partitions fail.

.. image:: atu_top_placed_spine_fences.png

This placement is the one that the flow of commit 6c7bd88 makes. Its tree was then built with
the flow's own trunk (a buffer at the spine's centre taking the clock pin's 1,474 loads) and
partition clock pads, against the partition's placed timing views::

   clock pad: top flops' mean arrival 3989.6 ps at SS, partition registers' middle 784.3 ps after the pin
   clock pad: u_partition0 registers' middle 3109.7 ps before, 6880.7 ps after 1 buffers
   [INFO RSZ-0046] Found 34065 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -4314.527 | -25210388.000 | u_partition1/req_operand[239]

The tree reached the top's flops at a mean of 3,990 ps (top 7's: 1,989 ps), and the single pad
buffer in front of each partition's clock pin put its registers another 3.8 ns later, so the
hold repair started from 34,065 failing endpoints at -4,315 ps. It was stopped. The top's tree
needs to be built as the plan has it: a trunk from the west pin to the spine's centre on M6 and
M7, and a balanced tree from there to the top's registers and the four partition pins, with the
pad measured rather than left to a buffer whose load the tree builder does not see.
