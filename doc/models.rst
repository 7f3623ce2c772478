Protocol and pipeline models
============================

Two Murphi models check the L2 message protocol and the partition pipeline before their RTL is written. Each is an explicit-state model at the smallest size at which requests collide, checked exhaustively by Rumur. The models check ownership, data, order and deadlock freedom. A message that arrives in a state that does not expect it is an error.

``make model`` runs ``model/run.sh``, which generates C with Rumur, compiles it with ``cc -O2 -mcx16`` and runs every check with four threads and a limit of five minutes each. The script fails on any error, on a model that Rumur rejects and on a time-out. It is not part of CI. The build files and logs are written to ``build/model``.

L2 protocol model
-----------------

``model/l2_protocol.m`` contains one partition, the L2 side of the top and the L2 itself. The partition holds its tile slot, landing slots, pending-op queue and its ``miss_`` and ``wb_`` output registers. The top holds the read-id table, one ``l2_req`` register, one writeback buffer, the mask cache and the epoch bit. L2 holds its memory and the reads it has accepted, indexed by epoch and id.

Atomics arrive at any time while the queue has room. An atomic that hits applies at once, and any other atomic waits in the queue. The effect of an atomic is chosen when it applies: it leaves both lines clean (a failed compare), writes its data line, or splits and so writes both its data line and its mask line. A miss writes back the victim's dirty lines and its mask line, reads the new tile's mask line and then its data lines, and replays the waiting atomics once their line and the mask line have landed. Mask-line reads are served by the mask cache on a hit. Mask-line writebacks update the cache when the line is present and always go on to L2. Fills return in any order and are never held off. A fill whose epoch differs from the current one is dropped.

A core reset is one step that clears the partition and the top, keeps the L2 memory and the reads inside L2, and toggles the epoch. Dirty lines and waiting writebacks are lost at that point, so the reference data of every line returns to the L2 copy.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - partitions
     - 1
     - 4
   * - tiles that share the slot
     - 2
     - any
   * - tile slots
     - 1
     - 16
   * - lines a tile
     - 2 (mask line and one data line)
     - 2 mask lines and 16 data lines a partition
   * - landing slots
     - 2
     - 4 a partition
   * - read ids an epoch
     - 2
     - up to 128
   * - pending-op queue
     - 2
     - 64
   * - mask cache entries
     - 1
     - 8 tiles of 8 mask lines
   * - data values
     - 2
     - 32 bits

The properties are these:

* Ownership and data: a line has at most one copy among the resident copy, the ``wb_`` register and the top's writeback buffer, and that copy, or the L2 copy when there is none, holds the value of the last write.
* Every atomic sees the last written value of its data line and its mask line, and every fill delivers it.
* The mask cache holds either the last written mask line or an older one whose newer copy is still inside the partition.
* L2 never accepts a read of a line whose writeback is waiting in the partition or the top, never a writeback of a line with a read of the current epoch outstanding, and never a second read with an outstanding id.
* Every queued atomic completes (liveness, from every reachable state once core resets stop).

The model leaves out the second partition, so the sharing of the mask cache, the id pool and the L2 arbitration between partitions is not checked. It leaves out transfers during reset, which the ports forbid, and the timing of the ports (every transfer is one step). A safety run with two data lines a tile, in which three reads share the two landing slots, found no error in 33,103,104 states but took 707 s, so it is not part of ``make model``.

Partition pipeline model
------------------------

``model/partition_pipeline.m`` steps the partition pipeline one clock cycle a rule. It has the eight partition stages of the architecture, Pipeline section (input register, tile table and queue match, mask and tile read, tile-read stage with the registered mux, split, ALU with forward, scatter into the write buffer, output register), the tile table, the pending-op queue, the write buffer, the tile and mask store and the L2 copy of the tile. In each cycle a request may arrive, the tile fill may land and, when allowed, the tile may be evicted.

Every atomic is an exchange whose operand for sample ``s`` is its own per-pixel sequence number plus ``s``, so a stale or misrouted value never matches the reference. The reference applies the atomics of each pixel in acceptance order with the fragment split rule. In the ALU stage the model checks that the atomic is the next one of its pixel, that its pointers and fragment values equal the reference and that its result equals the reference after the atomic. Free fragments hold no value. Once every accepted atomic of a pixel has applied, the sequence numbers and values of that pixel are renumbered from zero, which changes no comparison and keeps the state space small.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - pixels
     - 2, in one tile and one bank pair
     - 512
   * - samples and fragments a pixel
     - 2 and 2
     - 8 and 8
   * - credits and queue entries
     - 3 (2 for liveness)
     - 64
   * - write-buffer entries
     - 1
     - 8
   * - tile slots
     - 1
     - 16

Both pixels sit in one bank pair, so every write-buffer drain conflicts with every read. This is the case that loads the bank ports most.

The liveness proof does not finish within five minutes at three credits, so it runs at two credits, and the safety properties run at three. The model leaves out the payload SRAMs, the response FIFO and ``rsp_ready`` (the egress FIFO is assumed to hold every response), more than one tile, the fill's use of the bank ports (in the model the fill lands while no atomic of the tile is past the match stage) and the ALU lane count (one pixel a cycle, as with 8 lanes).

Results
-------

Last run of ``make model`` with Rumur 2025.02.02 and four threads, 2 minutes 34 seconds in all:

.. list-table::
   :header-rows: 1

   * - check
     - states
     - rules fired
     - time
     - result
   * - ``l2_protocol``
     - 252,992
     - 1,354,752
     - 10 s
     - no error, liveness holds
   * - ``partition_pipeline_safety`` (3 credits)
     - 11,826,961
     - 22,709,517
     - 86 s
     - no error
   * - ``partition_pipeline_liveness`` (2 credits)
     - 546,421
     - 875,241
     - 17 s
     - no error, liveness holds

Each property was seen to fail on a modified copy of its model:

.. list-table::
   :header-rows: 1

   * - change
     - failure
   * - tile-read stage does not search the write buffer
     - stale data in the ALU stage after 14 cycles
   * - ALU stage without the one-cycle data forward
     - stale data after 10 cycles
   * - split stage without the one-cycle mask forward
     - stale mask after 10 cycles
   * - eviction needs only an empty queue
     - an atomic in flight reads the evicted tile after 9 cycles
   * - a full write buffer does not take the bank pair
     - write-buffer overflow after 11 cycles (3 credits)
   * - top sends a read while a writeback waits in the top
     - L2 accepts a read of a line whose writeback waits
   * - partition reads before its last writeback leaves on ``wb_``
     - ownership fails
   * - replay does not wait for the mask line
     - the atomic reads a mask line that has not landed
   * - mask-line writeback does not update the mask cache
     - the mask cache holds an old line
   * - fills are not checked against the epoch
     - fill for an id with no read
   * - core reset allowed while reads of the previous epoch are outstanding
     - fill for an id with no read after two resets

Rules fixed by the models
-------------------------

The models depend on these rules, which the RTL must follow:

#. When the write buffer is full and the atomic in the scatter stage needs a new entry, the drain takes the bank pair in that cycle and the read stage holds. The input register never stalls, because ``req_`` has no ready. An atomic in the match stage that cannot enter the read stage goes into the pending-op queue instead. Without this rule a stream to one bank pair overflows the write buffer.
#. A replay from the queue takes the read stage ahead of a new atomic. While the queue holds any atomic, new atomics join its tail. The queue has one entry for every credit, so it never overflows.
#. The tile-read mux chooses, newest first: the result of the ALU stage in the same cycle, the scatter stage, the output stage, the write buffer and the bank data. The atomic one stage ahead is not a source there, because the split-stage mask forward and the ALU-stage data forward cover it. The output-stage source is redundant, because the write buffer holds the same data from the cycle after scatter. With it removed the safety check still passes at three credits, so it may be dropped to save a 256-bit mux input.
#. A split does not copy fragments in a separate step. Each lane reads the fragment of its sample by the old pointer from the forwarded data and writes the fragment given by the new pointer.
#. A tile slot is taken as a victim only when no atomic for it waits in the queue, none is in the pipeline and it has no write-buffer entry. The architecture names only the queue.
#. A split writes its data line as well as its mask word, so a tile with a rewritten mask always has a dirty data line and its mask lines are written back with it.
#. A mask-line miss waits while the mask-cache entry it would replace is being filled, and a core reset clears the mask cache.
#. Every read waits while any writeback is in the top's writeback buffer, not only one of the same line. A tile whose atomics left it clean can be evicted without a writeback and fetched again while the first victim's writeback still waits for ``l2_wb_ready``.
#. The epoch bit tells a fill from the previous epoch apart, but not one from two core resets earlier. Every read issued before a core reset must therefore return before the next core reset is asserted, so the time between two core resets must exceed the longest L2 read latency. With two resets in quick succession and a read outstanding, its fill carries the current epoch again and is taken as a fill for a read of the new epoch.

Bench runs from the counterexamples
-----------------------------------

Each failing case of the models is part of a bench run on the RTL, named in the last column.
The bench's L2 model also checks rule 8, by failing on any read presented while ``l2_wb_valid``
is high, and rule 9, by failing on a core reset asserted while fills for reads from before the
previous core reset are still owed.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected result
     - bench run
   * - core reset with a read outstanding
     - issue a tile miss and a dirty eviction, assert ``rst_n`` with the read outstanding and the writeback waiting for ``l2_wb_ready``, return the stale fill after release, then assert ``rst_n`` again and fetch the tile
     - the stale fill is dropped, the withdrawn writeback never reaches L2, and the new read returns the L2 data
     - ``+test=core_reset``
   * - two core resets with reads outstanding
     - assert ``rst_n`` with reads outstanding, return their fills after release, and assert ``rst_n`` again only after the last of them
     - every stale fill is dropped in both epochs (closer resets are outside the stated limit)
     - ``+test=core_reset``
   * - one bank pair
     - alternate atomics to an even pixel of an even line and an odd pixel of an odd line of one resident tile, with three or more in flight
     - no lost or stale result, and the throughput loss is reported
     - ``+test=even_pixels``
   * - victim with atomics in flight
     - keep atomics to tile A in the pipeline while a miss on tile B chooses A's slot
     - the eviction waits, and A's results reach L2
     - ``+test=misses``
   * - clean refetch behind a waiting writeback
     - evict a dirty tile with ``l2_wb_ready`` held low, fetch and evict a second tile with failing compare-exchanges only, then access the first tile again
     - no ``l2_req`` for the first tile until its writeback is accepted, and the reread data is the written data
     - ``+test=misses``
   * - same pixel at distances 1 to 4
     - atomics to one pixel, interleaved with another pixel of the same bank pair, with and without splits
     - results equal in-order application
     - ``+test=same_pixel``
