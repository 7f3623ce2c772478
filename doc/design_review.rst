===========================
Dowitcher-ATU design review
===========================

The architecture was reviewed against the requirements before design work started, by working
concrete cases through it and recomputing its budgets. Each row below is one fault that was shown
with a failing case, together with its severity, the change made to the architecture, and the
run that covers it. The *Dowitcher-ATU specification* and the *Dowitcher-ATU interface* manual
already include every fix.

Bench runs are named by their plusargs, the protocol models by ``make model``, and flow runs by
their stage. The bench runs were made on the RTL with ``ALU_LANES`` = 8 and seed 1, and their
figures are RTL simulation figures. ``make model`` ran both models with no error, as recorded in
*Protocol and pipeline models*. The bench detects 26 of 30 and 15 of 20 mutants at the top and
27 of 30 and 19 of 20 in the partition. Both levels have been placed in the flow and given a
first clock tree, and global routing of both has been started. Layout timing rests on the
typical-only SRAM views and placement parasitics, so it is an estimate. No detailed routing or
sign-off run has been made.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 28 7 27 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With every macro single-ported, operands stored in the payload SRAM on entry and every
       atomic reading and writing its tile-bank pair, the write of op 0 meets the read of op 4
       in one cycle. A partition then manages half a pixel a cycle and 8 lanes gain nothing. A
       stream of even pixels keeps banks 0 and 1 busy in every cycle.
     - high
     - Ops that hit carry their operands in pipeline flops, and only waiting ops use the payload
       SRAMs. Tile and mask writes pass through a write buffer drained while the pair is idle.
       The bank pairs swap on odd lines. The specification derives the bank-port budget with
       fills.
     - ``+test=workload`` at ``ALU_LANES`` 8 and 4, ``+test=even_pixels`` (even pixels, then
       two pixels of one bank pair alternating), pipeline model (``make model``)
     - Workload passes at 8 lanes (2.000 a cycle) and even pixels passes (2.000, and 1.033 on
       one bank pair). The model ran with no error. No bench run at 4 lanes, where one
       simulation with the parameter set to 4 gave 2.0 a cycle.
   * - 2
     - Op A adds 1 to pixel P in cycle 0, op B targets pixel Q in cycle 1, and op C adds 1 to P
       in cycle 2. C reads the tile in cycle 5, before A writes it in cycle 6, so one increment
       is lost. Distance 3 fails the same way, and so does the mask rewrite.
     - high
     - The tile-read stage compares its pixel with every later stage and the write buffer, and
       takes the newest data and mask through a registered mux.
     - ``+test=same_pixel`` (distances 1 to 4 between other pixels, with and without splits),
       pipeline model (``make model``)
     - Passes. The model ran with no error.
   * - 3
     - The router sends one request a cycle to a partition from the two port heads. With
       random interleaves the heads meet on one partition in one cycle of four, which caps the
       rate at 1.75 a cycle.
     - high
     - The goal's workload is defined with addresses rotating over the interleaves. Each port
       has a two-entry head window whose second entry may go first to another partition. The
       random-address rate is reported separately.
     - ``+test=workload`` (goal 2.0), ``+test=random`` (rate reported)
     - Both pass, at 2.000 and 1.743 a cycle.
   * - 4
     - When a tile fills in all four partitions, four replays a cycle target one port's ROB,
       which takes one write a cycle. ``rsp_`` had no ready, so responses were lost. ``req_``
       had no flow control, so a 65th op overflowed a queue that was waiting on fills.
     - high
     - ``rsp_ready`` with an egress FIFO in each partition and a 4:1 round-robin write arbiter
       per port. Credits on ``req_``. The latency budget is 16 of 18 cycles with these stages.
     - ``+test=misses`` (replay burst after fills in all four partitions, more than 64 ops
       waiting on fills), ``+test=latency``, ``+test=stalls`` (random valid and ready on every port)
     - All pass, with a latency of 16 cycles. The partition's issue stage, added for placed
       timing, raised the budget to 17 cycles.
   * - 5
     - Both ports add to sample 0 of one pixel in every cycle. If port 0 always wins, port 1
       never proceeds.
     - medium
     - The loser of a collision or of a partition conflict wins the next one. The interface
       manual gives the order.
     - ``+test=two_ports`` (both ports progress and the results follow the stated order)
     - Passes.
   * - 6
     - A cold tile misses and the L2 returns data line 5 before mask line 1. Either the op
       replays with the victim's masks, or holding ``l2_fill_ready`` blocks the mask fill
       behind it and the unit deadlocks. Separately, a read issued just after a writeback was
       accepted can overtake it inside the L2.
     - high
     - Masks are read before the tile's data lines. Every outstanding read has a reserved
       landing place, so ``l2_fill_ready`` never waits on another fill. A replay waits for both
       line and masks. The L2 must apply an accepted writeback before any later read of that
       line, as the interface manual states.
     - ``+test=misses`` (fills in random order, evict and refill of one tile, victims chosen
       with atomics in flight, reads held behind a writeback that waits), the bench's L2 model
       (no read presented while ``l2_wb_valid`` is high), L2 protocol model (``make model``)
     - Passes. The model ran with no error.
   * - 7
     - ``rst_n`` asserts while read id 3 is outstanding and a writeback waits on
       ``l2_wb_ready``. The writeback is withdrawn, and after the release a new read with id 3
       takes the stale fill.
     - high
     - The specification gives every valid and ready during each reset. A core reset discards
       dirty tiles. The read id carries an epoch bit that survives a core reset.
       ``apb_pready`` stays low until the APB reset synchronizer releases.
     - ``+test=core_reset`` (reads outstanding, writeback pending, access in the first cycle
       after, a second core reset at the stated limit), ``+test=apb_reset`` (access in the first
       cycle after), the bench's L2 model (epoch across any number of core resets, no core reset
       while fills from before the previous one are owed), L2 protocol model (``make model``,
       two core resets with a read outstanding)
     - Core reset and APB reset pass. The model ran with no error.
   * - 8
     - A bad opcode gives an error pulse of one ``clk`` cycle (1.1 ns). A synchronizer sampling
       every 10 ns catches about one in nine, so ``apb_irq`` mostly stays low, and the crossing
       check does not judge pulse width.
     - medium
     - Sticky error bits in the ``clk`` domain, level synchronizers, and a clear by handshake.
     - ``+test=errors`` (an APB read sees the event and ``apb_irq`` rises)
     - Passes.
   * - 9
     - A core reset alone returns the core's copy of the mode to its default while the APB
       register keeps its value. An APB write during traffic changes the mode under up to 64
       queued ops.
     - medium
     - Request and acknowledge crossing. Each side asks for a fresh copy after its own reset. A
       new copy takes effect only after the core drains with its request ports not ready.
     - ``+test=apb_reset``, ``+test=core_reset``, ``+test=mode_write``, each in mid-traffic
     - All three pass.
   * - 10
     - The scan port limits had no modes, so in ``func`` ``scan_out`` needed 555 ps from a chain
       end in partition 3, 582 um from the west pins.
     - low
     - The top's limits give the scan ports 50% of the period in ``shift`` and no external
       budget in ``func``. Each chain ends in the top's segment near the test pins.
     - ``signoff run --early`` on ``atu_top`` in ``func`` and ``shift``
     - Not yet run.
   * - 11
     - 9,480 um² of macros in a 181.4 × 129.6 um outline leave 3,215 um² for cells at 54%. The
       flops of the plan alone (ports, tags, queue fields, pipeline) take about 2,200 um² as scan
       flops, so the partition lands near 58%.
     - high
     - Utilization is defined as the sign-off figure (cells, taps and macros over the core). The
       partition outline is sized from the first synthesis count, and the top's outline follows.
     - first synthesis run (cell area), placement of the partition with the utilization check
     - The flow's synthesis gives 93,371 cells and 20,301 flops, nearly four times the
       estimate. The outline was sized from the first flow synthesis (92,563 cells) at
       248.7 × 177.9 um. Placed in it, the partition reaches 63.1% against 54%. Open, because
       the outline must grow to 268.7 × 192.2 um.
   * - 12
     - With separate buses for each partition, the cut at the spine's centre carries about
       4,000 wires against about 4,500 tracks on M2, M4 and M6 at 100 um height, and overflows
       (128%) where a mask-cache macro blocks M1 to M4.
     - high
     - Requests, fills and writebacks run along the spine on shared buses with a capture slice
       above each partition (about 3,000 wires at the cut). The spine's height is set from the
       cut count and the first global route.
     - top global route with its congestion map
     - Not yet run.
   * - 13
     - A top tree balanced to the partitions' clock pins launches spine registers about 120 ps
       before partition registers at FF. Some 4,600 partition inputs then miss hold by about
       80 ps, which needs thousands of hold buffers in the spine.
     - high
     - The top's tree is built against each partition's insertion delay from its timing model.
     - top clock tree with the partitions' models, flat timing (hold at FF across the hierarchy)
     - The first top tree, without repair, reaches the top's registers at up to 1.6 ns and the
       partitions' clock pins at about 1 ns (hold skew -827 ps, estimate). Flat timing not yet
       run on routed levels.
   * - 14
     - Under a reserved M6 band the grid hangs on M5 straps, and a 43 um band over a 3 mW macro
       drops up to 54 mV against a 7 mV partition budget. Because every fakeram pin lies on one
       side, one lane column faces only two banks, and the other pair's 512 bits would cross a
       bank on M6.
     - high
     - Thin bands between the M6 straps, over the macros too, drawn as a map with its IR figure.
       Each pair's read data is registered in its own column and carried by one stage up the
       column to the lanes north of the banks. Splitting the lanes into two groups of four was
       not taken, because it halves the same-pixel rate that the one-cycle forward requires.
     - IR run of the partition with the band map, the M6 track check, placement of the
       partition (timing of the transfer and gather paths)
     - With setup repair before legalization, the placed partition has a WNS of -9.7 ps and a
       TNS of -36 ps at SS (target -56 ps), and hold at FF with ideal clocks is -12 ps
       (estimates). The IR run and the M6 track check are not yet run.

Second reading
--------------

A second reading of the plan against the requirements worked six more cases through it. Nothing
was run for it. Each case was then given a directed bench run or a timing check on the design as
built, and the table gives the outcome.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 4 28 7 27 18 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 15
     - Atomics finish on a resident tile and every response returns, but the results stay in
       the tile stores until a later miss evicts the tile. Another L2 client reads the old
       values, a core reset loses the new ones, and a surface cleared through the L2 keeps
       hitting the stale tile.
     - high
     - A FLUSH register. The core drains its requests, writes back every dirty line and both
       mask lines of its tile, empties every tile slot and the mask cache, and then clears
       STATUS.FLUSH_PENDING. The interface manual says when software must flush.
     - ``+test=flush``
     - Fixed.
   * - 16
     - The core reset synchronizer falls asynchronously and every flop samples reset at its
       data input. With a spread across the reset tree, an edge inside the spread clears the
       writeback address and data flops but loads the valid flop, and the L2 takes a corrupted
       line.
     - high
     - None needed in the design as built. The synchronizer drives one register in each unit,
       so every synchronous reset inside a unit is a timed path from a single flop, and the
       port gates clear the valid outputs asynchronously at least a cycle before any unit
       register can change. The constraints bound the path from ``rst_n`` to every endpoint to
       one period.
     - ``+test=core_reset`` (outputs at every edge in reset, reset asserted off the edge),
       sign-off timing of the ``rst_n`` paths
     - Already handled.
   * - 17
     - Tile T is evicted and its writeback waits in the top for ``l2_wb_ready``. A new op to T
       misses into a slot with a clean victim, its reads go out on ``l2_req`` and return the old
       line, and the add is applied to stale data.
     - high
     - None needed. The top issues no read while a writeback is granted or inside the top
       (specification, section Ordering rule, found earlier by the L2 protocol model).
     - ``+test=wb_order`` (``l2_wb_ready`` held low for hundreds of cycles)
     - Already handled.
   * - 18
     - The only slot without waiting ops holds clean tile T. An op hits T in one cycle and an op
       to U misses in the next, takes T's slot, and the first op's result drains into U's row.
     - high
     - None needed. The victim check counts the op at the tile-table stage in the same cycle,
       every later stage and every buffered data or mask write of the slot, and a hit on a slot
       chosen in the same cycle turns into a miss.
     - ``+test=victim_race`` (gaps of 0 to 6 cycles, with and without a split, and a round in
       which the hit is compared in the cycle that reassigns its slot)
     - Already handled.
   * - 19
     - Scaling every SS delay by 1.08 also ages the capture clock of a setup check and both sides
       of a hold check at SS, so 200 ps of unshared capture clock gains 15 ps of false slack.
     - medium
     - The SS Liberty stays unscaled. The grade script writes the derates for each corner, and
       the constraints apply 1.05 × 1.08 late on cells at SS and keep the early factors unaged.
     - every timing run from the grade change on
     - Fixed.
   * - 20
     - After ``rst_n`` alone, the core accepts requests before its copy of MODE has come back
       from the APB side, so MIN and MAX use the reset value of MINMAX_UNSIGNED.
     - medium
     - None needed. The core holds ``req0_ready`` and ``req1_ready`` low until it has loaded
       MODE after the release.
     - ``+test=reset_mode`` (unsigned MIN and MAX from the first ready cycle, with and without an
       overlapping APB reset)
     - Already handled.
