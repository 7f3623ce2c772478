===========================
Dowitcher-ATU specification
===========================

Dowitcher-ATU applies 32-bit integer atomics to the samples of fragment-compressed MSAA
surfaces with up to 8 samples and 8 fragments a pixel. It takes requests from two shader ports,
is designed to sustain two pixel atomics a cycle from spread addresses, and keeps the tiles it
works on in SRAM backed by the GPU's L2. It is built in ASAP7 for 900 MHz at SS, 0.63 V and
100 C, with an aging grade for a 15-year vehicle life (AEC-Q100 Grade 2). The GPU contains two
copies of the unit.

The ports and registers as seen from outside, and the outcome wherever requests meet, are given
in the *Dowitcher-ATU interface* manual. This manual fixes the formats, the internal organisation,
the floorplan, the clocking and the budgets.


Structure
---------

The unit has a top level (``atu_top``) and four instances of one hardened partition
(``atu_partition``). Instance ``u_partitionN`` serves address interleave N. The top owns the
shader and L2 ports, the APB registers, collision detection, routing, the response reorder buffer
and the fragment-mask cache. A partition owns the tiles of its interleave and applies the atomics
to them.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit
     - Function
   * - top
     - ``atu_request_port`` (2)
     - input registers and a two-entry head window
   * - top
     - ``atu_collision``
     - compares the candidates of both ports and serializes requests that hit one sample
   * - top
     - ``atu_router``
     - interleave decode, ROB allocation, partition credits, at most one request a cycle to
       each partition
   * - top
     - ``atu_reorder_buffer``
     - per port, a 4:1 round-robin write arbiter over the partitions and in-order release
   * - top
     - ``atu_partition_slice`` (4)
     - capture register of each partition's requests above it, with the partition's flush, mode,
       credit and error levels, and hold registers for its ``miss_`` and ``wb_`` transfers
   * - top
     - ``atu_response_slice`` (8)
     - two-entry capture of each partition's responses above it, which drives ``rsp_ready``, and
       a second one beside the reorder buffers
   * - top
     - ``atu_response_port`` (2)
     - output registers
   * - top
     - ``atu_mask_cache``
     - compressed mask lines of 8 tiles, written through to L2
   * - top
     - ``atu_l2_interface``
     - read arbitration, fill steering by id, writeback arbitration, read epoch
   * - top
     - ``atu_apb_registers``
     - mode, flush and error registers in the ``apb_clk`` domain, and the core's drain and flush
       sequence
   * - partition
     - ``atu_ingress``
     - input registers, tile table, pending-op queue with address match, replay
   * - partition
     - ``atu_mask_store``
     - pointer-mask decode and encode
   * - partition
     - ``atu_tile_store``
     - bank scheduling and the write buffer
   * - partition
     - ``atu_fragment_split``
     - split plan and mask rewrite
   * - partition
     - ``atu_alu_lane`` (``ALU_LANES``)
     - fragment select and ALU for one sample, in a lane group with the forward mux and the
       scatter to fragments
   * - partition
     - ``atu_fill_writeback``
     - tile fill and eviction
   * - partition
     - ``atu_egress``
     - response FIFO and two output registers covering the ``rsp_ready`` round trip

Every SRAM is reached through an ``atu_sram_*`` or ``atu_regfile_128x64`` wrapper, every clock
gate through ``atu_clock_gate`` and every synchronizer through ``atu_sync`` or ``atu_reset_sync``.
The round-robin arbiters of both levels are instances of ``atu_round_robin``.


Memories
~~~~~~~~

The fakeram macros have one port, so each does one read or one write a cycle. The register file
has a read port and a write port (1R1W), which the ROB uses for one response write and one
in-order release a cycle.

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 18 7 10 47

   * - Role
     - Macro
     - Count
     - Level
     - Organisation
   * - fragment-mask cache
     - ``fakeram_256x64``
     - 2
     - top
     - 8 tile entries of 8 mask lines, replaced in turn, with the tags and a valid bit for each
       line in flops, one 512-bit line in 4 rows of each macro
   * - reorder buffer
     - ``fakeregfile_128x64``
     - 8
     - top
     - 4 a port side by side, 128 entries of 256 bits (old values)
   * - mask store
     - ``fakeram7_256x34``
     - 2
     - partition
     - bank n holds the decoded mask of the pixel with A[0] = n of each line
   * - tile store
     - ``fakeram_256x128``
     - 4
     - partition
     - one row is one L2 line, in two bank pairs (see Tile store)
   * - pending-op payload
     - ``fakeram7_64x256``
     - 2
     - partition
     - operands in one and compare values in the other, 64 entries

The unit holds 42 macros. The project supplies simulation models for ``fakeram7_64x256`` and
``fakeregfile_128x64``, because the kit has only a blackbox for the first and a single-port model
for the second, which does not match its two-port abstract.


Request and response
--------------------

Request format
~~~~~~~~~~~~~~

A request (``req0_data``, ``req1_data``) is 600 bits. Sample i runs from 0 to 7.

.. list-table:: Request fields
   :header-rows: 1
   :widths: 30 20 50

   * - Bits
     - Field
     - Use
   * - [32i+31:32i]
     - operand
     - operand of sample i
   * - [256+32i+31:256+32i]
     - compare
     - compare value of sample i (CMPXCHG only)
   * - [559:512]
     - address
     - pixel address A[47:0]
   * - [575:560]
     - tag
     - returned with the response
   * - [579:576]
     - opcode
     - see Opcodes
   * - [587:580]
     - sample mask
     - bit i selects sample i
   * - [589:588]
     - surface
     - surface select S[1:0]
   * - [599:590]
     - reserved
     - must be zero

Response format
~~~~~~~~~~~~~~~

A response (``rsp0_data``, ``rsp1_data``) is 280 bits.

.. list-table:: Response fields
   :header-rows: 1
   :widths: 30 20 50

   * - Bits
     - Field
     - Use
   * - [32i+31:32i]
     - old value
     - value of sample i before the op, for every sample whether in the mask or not
   * - [271:256]
     - tag
     - copied from the request
   * - [279:272]
     - status
     - bit i is 1 when sample i was written

Opcodes
~~~~~~~

In the table, old is the sample's value before the op, a its operand and c its compare value.
Arithmetic is 32-bit and wraps.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 16 44 30

   * - Code
     - Op
     - New value
     - Status bit (sample in the mask)
   * - 0
     - ADD
     - old + a
     - 1
   * - 1
     - MIN
     - min(old, a), signed unless MODE.MINMAX_UNSIGNED is 1
     - 1
   * - 2
     - MAX
     - max(old, a), signed unless MODE.MINMAX_UNSIGNED is 1
     - 1
   * - 3
     - AND
     - old & a
     - 1
   * - 4
     - OR
     - old | a
     - 1
   * - 5
     - XOR
     - old ^ a
     - 1
   * - 6
     - XCHG
     - a
     - 1
   * - 7
     - CMPXCHG
     - a when old = c, else old
     - 1 when old = c
   * - 8 to 15
     - undefined
     - no change (error request)
     - 0

A sample outside the mask keeps its value and reports status 0, and its old value is still
returned.

Error requests
~~~~~~~~~~~~~~

A request is an error request when its reserved bits are not zero, its opcode is 8 to 15, or its
sample mask is zero. The top detects it and never sends it to a partition. It changes nothing
and gets a response in its port's order with every old value 0 and status 0. It sets the
matching bits of ERR_STATUS (RESERVED_BITS, BAD_OPCODE, ZERO_MASK), several of them if several
causes apply. Only opcodes 0 to 7 reach a partition, so ``req_opcode`` is 3 bits wide.


Surface mapping
---------------

A pixel is identified by its surface S[1:0] and address A[47:0]. It holds 8 fragments of 32 bits
and one compressed mask word.

.. list-table:: Address fields
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - partition
     - p = A[2:1]
   * - data line
     - the two pixels that differ only in A[0], A[0] = 0 in [255:0] and A[0] = 1 in [511:256],
       fragment f of a pixel in [32f+31:32f] of its half
   * - data line address (50 bits)
     - {1'b0, S, A[47:1]}
   * - tile
     - 128 consecutive pixel addresses of one surface, tile id {S, A[47:7]}
   * - pixels of a tile in one partition
     - 32 pixels in 16 data lines
   * - local pixel index
     - k = {A[6:3], A[0]}
   * - local line index
     - A[6:3]
   * - mask line address (50 bits)
     - {1'b1, S, 3'b000, A[47:7], p, k[4]}

Compressed mask
~~~~~~~~~~~~~~~

The compressed mask word of a pixel is 32 bits. Bits [3s+2:3s] hold the fragment pointer of
sample s, and bits [31:24] are reserved and zero. A word read with nonzero reserved bits is used
with those bits taken as zero, and the partition raises ``err_mask_format``, which sets
ERR_STATUS.MASK_FORMAT.

Each tile has 8 mask lines of 16 words. Mask line m holds the words of partition m >> 1 for
local pixel indices 16(m & 1) to 16(m & 1) + 15, with the word of local index k in bits
[32j+31:32j] where j = k & 15. A partition therefore reads and writes only its own two mask lines
of a tile, and always as whole lines.

Memory that was never written reads as zero. A new surface therefore starts with every sample on
fragment 0 and every value 0.

Decoded mask
~~~~~~~~~~~~

The mask store holds each pixel's mask in decoded form (34 bits).

.. list-table:: Decoded mask
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - fragment pointers, as in the compressed word
   * - [31:24]
     - fragment valid, bit f is 1 when some sample points to fragment f
   * - [33:32]
     - state, used by the partition alone

Tile store
~~~~~~~~~~

A partition holds 16 tiles in a fully associative tile table. Residency is tracked by tile, not
by line. Row {slot, A[6:3]} of the tile store holds one L2 data line. Pair A (banks 0 and 1) holds
the even pixel of even lines and the odd pixel of odd lines, and pair B (banks 2 and 3) the
others, so the pair is A when A[0] xor A[3] is 0. In each pair the first bank holds fragments 0
to 3 and the second fragments 4 to 7. Swapping the pairs on odd lines keeps a stream of even
pixels from landing on one pair.

Results reach the banks through a 10-entry write buffer with one entry for each pixel, so a
second write to a pixel that is still buffered merges into its entry. The data line and the
mask word of an entry drain separately. Each drain is chosen one cycle ahead and registered, so
every bank's enable, write enable and address come from flops. The choice keeps off the bank
pair and the mask bank that the issue candidate of the current cycle would read, and off every
bank that the fill engine will take in the next cycle. The drained words are taken from the
buffer in the drain cycle itself, so a result merged into the entry after the choice is written
as well.

The banks are granted in this order: a replay from the pending-op queue, then the fill engine
(fill writes and writeback reads, which take all four tile banks or both mask banks), then a new
op. Write-buffer drains use only the banks that none of these takes.

A line is marked dirty by every atomic that issues on it, a failed compare-exchange included.
The two state bits of the decoded mask stay zero.


Fragment split
--------------

An atomic with sample mask M on a pixel with pointers ptr[0..7] is applied in this order:

1. For each fragment f, let T be the set of samples with ptr = f. If T contains a sample outside
   M, every sample of T that is in M moves to a new fragment. If T lies inside M, the lowest
   sample of T keeps f and the other samples of T move to new fragments.
2. The new fragments are the fragment numbers that no sample referenced before the op, taken in
   ascending order and given to the moving samples in ascending sample order. There are always
   enough of them. A new fragment starts as a copy of its sample's old fragment.
3. Each sample s in M applies the op to its fragment, which is now private to it, with its own
   operand and compare value. The old value of each sample is the value of its fragment before
   the op.
4. The mask word is rewritten with the new pointers, and fragments that are no longer referenced
   become free. A fragment that no sample references holds an unspecified value in the tile store
   and in a written-back line.

The split is complete before the atomic that caused it applies. The next atomic on the same pixel
sees the new pointers and values, through the one-cycle forward inside the partition.

.. list-table:: Example, two ADD 1 ops on a fresh pixel (all samples on fragment 0, value V)
   :header-rows: 1
   :widths: 18 32 25 25

   * - Op
     - Pointers after, samples 0 to 7
     - Old values returned
     - Values after
   * - mask 0x01
     - 1 0 0 0 0 0 0 0
     - V for every sample
     - sample 0 V+1, others V
   * - mask 0xFF
     - 1 0 2 3 4 5 6 7
     - sample 0 V+1, others V
     - sample 0 V+2, others V+1

In the second op, fragment 0 is shared by samples 1 to 7, all in the mask, so sample 1 keeps it
and samples 2 to 7 take the free fragments 2 to 7. Sample 0 alone uses fragment 1 and keeps it.


Pipeline
--------

A partition takes one request a cycle. At ``ALU_LANES`` = 8 it applies one pixel a cycle, with
one lane for each sample, while no op waits in the pending-op queue. Once an op waits while a
request arrives in every cycle, each replay takes the issue slot and sends the new op to the
queue (section Issue and replay), so the partition applies 0.5 to 0.7 pixel a cycle until the
requests leave idle cycles in which the queue drains: with one tile miss among requests to one
partition in every cycle, simulations gave 0.50 to 0.68 a cycle. At 4 lanes the ALU
stage takes two passes of four samples, so it applies one pixel every other cycle.
``ALU_LANES`` 5 to 7 also take two passes and give the rate of 4 lanes.

Operands and compare values of an op that hits travel in pipeline flops (512 bits in each of
five stages, about 2,600). Only ops that wait in the pending-op queue write the payload SRAMs.

Partition stages
~~~~~~~~~~~~~~~~

.. list-table:: Partition stages
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - input
     - request registered at the port
   * - lookup
     - tile table and pending-op queue match, then the op issues, waits or gives way to a
       replay
   * - issue
     - enable, write enable and address of every tile and mask bank registered, bank access
   * - read
     - bank data registered in the column beside its pair
   * - forward
     - newest data and mask of the pixel, from the write stage, the write buffer or the banks
   * - split
     - split plan and mask rewrite, registered as one-hot fragment selects
   * - ALU
     - fragment select, ALU and scatter to fragments, with the one-cycle data forward
   * - write
     - result into the write buffer, old values and status into the response FIFO
   * - output
     - response FIFO (6 entries) and two ``rsp_`` output registers

A hit takes 9 cycles from the input register to the output register at 8 lanes and 10 cycles at
4 lanes, counted from the cycle in which ``req_valid`` is first 1 to the first cycle in which
``rsp_valid`` is 1. The issue stage keeps the issue decision and the drain choice off the SRAM
pins.

The split stage registers, for every sample, a one-hot select of the fragment that its lane
reads, either from the op's own data or from the result of a same-pixel op one stage ahead. It
also registers a keep flag for every fragment that no sample in the mask writes. The one-cycle
loop therefore runs from the write-stage register through one AND-OR select in each lane, the
ALU and the scatter back to the write-stage register. The scatter sits in the lane group beside
the ``atu_alu_lane`` instances.

A split takes effect in the split stage, a cycle before the ALU applies the atomic. It makes no
separate copy of a fragment. Each lane reads the fragment of its sample by the old pointer and
the scatter writes the fragment of the new pointer.

Same-pixel forwarding
~~~~~~~~~~~~~~~~~~~~~

Every op sees the data and mask that its pixel had after the op ahead of it on the same pixel,
however close that op is. The source depends on how many stages ahead the earlier op is.

.. list-table:: Sources of the newest data and mask
   :header-rows: 1
   :widths: 25 40 35

   * - Earlier op on the pixel
     - Data
     - Mask
   * - 1 stage ahead
     - write stage, into the ALU stage
     - ALU stage, into the split stage
   * - 2 stages ahead
     - write stage, into the split stage
     - write stage, into the split stage
   * - 3 stages ahead
     - write stage, into the forward stage
     - write stage, into the forward stage
   * - 4 or more stages ahead
     - write buffer, into the forward stage
     - write buffer, into the forward stage
   * - none in flight
     - tile bank pair
     - mask store

No stage after the write stage is a source, because the write buffer holds the result from the
next cycle on. The pipeline model showed that such a source is redundant.

A write-buffer entry is not chosen for a drain while an op on its pixel is in the issue stage.
That op reads the banks before the drain would write them, so its bank data is older than the
entry, and the forward mux must still find the entry two cycles later.

Issue and replay
~~~~~~~~~~~~~~~~

Order is kept for each pixel. Every new op is compared with all 64 queue entries in the lookup
stage and waits behind the youngest waiting op to its pixel. An op to another pixel of a tile
that has waiting ops goes straight through when its line and masks are present. Waiting ops
whose line and masks are present replay round-robin, so the replay order between pixels is free.
A replay takes the lookup stage's issue slot ahead of a new op, and the new op then goes into
the queue.

A new op goes into the lowest free entry. That entry is kept as a registered one-hot, worked out
a cycle ahead for the three cases of the cycle (an op enters, an op replays, neither). Each
entry's payload registers sit behind a clock gate that opens whenever the lookup stage holds an
op and the entry is the free one, whether or not the op then enters the queue; an entry's payload
is read only while the entry is valid, and only an entering op makes it valid. The gate's enable
is therefore two registers and one AND gate deep, which matters because the gate's clock arrives
ahead of the registers that launch its enable.

An op issues only when the write buffer and the response FIFO have room for it and for every op
already in flight. Otherwise it goes into the queue, because ``req_`` has no ready and the input
register never stalls. A full write buffer therefore stops the reads, and the drains take the
bank pairs. Both room checks work from registers.

.. list-table:: Room checks at issue
   :header-rows: 1
   :widths: 20 50 30

   * - Resource
     - Count
     - Issue allowed while
   * - response egress
     - ops issued and not yet transferred on ``rsp_``, kept exactly in a register
     - count + 1 ≤ 8 (6 FIFO entries and 2 output registers)
   * - write buffer
     - entries in use, ops between the issue and the write stage and the op issuing, all taken
       a cycle earlier and registered
     - count + 1 ≤ 10

The write-buffer check lags by one cycle and assumes that no entry leaves in that cycle, so it
can refuse an op that would have fit but never admits one that does not. A new op also goes into
the queue when the fill engine takes the banks in the next cycle. A replay issues ahead of the
fill engine, which then waits one cycle.

An op that misses waits in the queue without a tile slot until one is found for its tile. A slot
is taken as a victim only when no op for it waits in the queue or is in the pipeline, and it has
no write-buffer entry and no unfinished fill. Empty slots are taken first.

Latency budget
~~~~~~~~~~~~~~

The budget is for a hit with no contention, against the limit of 18 cycles.

.. list-table:: Latency
   :header-rows: 1
   :widths: 20 65 15

   * - Level
     - Stages
     - Cycles
   * - top
     - input register, collision, route and ROB allocation, spine register, capture slice
     - 5
   * - partition
     - the nine stages of the partition at 8 lanes
     - 9
   * - top
     - response capture above the partition and beside the ROB, arbitration and ROB bypass,
       output register
     - 3
   * - total
     -
     - 17
   * - margin
     -
     - 1

Every wire between the spine's centre and a partition has a cycle of its own. The request
payload is registered in the spine and again in the capture slice above its partition, and a
response passes the slice above its partition and a second slice beside the ROB. Each slice
drives its outputs from a head register, so no select lies between a slice and the wire.

A response for the entry at the ROB's head goes straight from the arbiter to the response port
when the port can take it, and its entry is not marked done. Any other response is written to
the register file and released in order from there, which takes two more cycles. The tag, error
and status bits of the head entry are held in registers that are loaded again whenever the head
moves, so the response port is not fed through a 128-way select. In the bench run
``+test=latency`` on the RTL the latency is 16 cycles (RTL simulation figure), of which the
partition takes 9 and the top 7.

Throughput budget
~~~~~~~~~~~~~~~~~

The goal is 2.0 pixel atomics a cycle over both ports, with addresses rotating over the four
interleaves so that the two ports target different partitions in each cycle. Each partition then
receives 0.5 request a cycle.

.. list-table:: Partition load at the goal
   :header-rows: 1
   :widths: 20 30 25 25

   * - ``ALU_LANES``
     - Partition rate (pixels a cycle)
     - Needed at the goal
     - Load
   * - 8
     - 1.0
     - 0.5
     - 50%
   * - 4
     - 0.5
     - 0.5
     - 100%

The rate of 1.0 at 8 lanes holds while no op waits in the pending-op queue. With a waiting op and
a request in every cycle, a partition applies 0.5 to 0.7 a cycle (section Pipeline); at the goal's
0.5 request a cycle the queue drains in the idle cycles.

At 4 lanes the goal holds only while all four partitions are busy in every cycle, so any miss or
collision brings the rate below 2.0. With uniformly random addresses the two port heads target one
partition in one cycle of four, which would cap the rate at 1.75 without the head window. The
second entry of a port's window may go first when it targets another partition, and the ROB
restores the order. The random-address rate is measured and reported, not budgeted.

.. list-table:: Rates in RTL simulation (bench runs on the RTL, ``ALU_LANES`` = 8, seed 1)
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - Addresses
     - Pixel atomics a cycle
   * - ``+test=workload``
     - rotating over the four partitions (the goal's workload)
     - 2.000
   * - ``+test=random``
     - uniformly random
     - 1.743
   * - ``+test=even_pixels``
     - even pixels only
     - 2.000
   * - ``+test=partition_rate``
     - port 0 alone, one partition, 32 pixels of two resident tiles, pair and mask bank
       alternating
     - 1.000 (requests a cycle)

No bench run has been made at ``ALU_LANES`` = 4. One simulation of the RTL with the parameter set
to 4 gave 2.0 pixel atomics a cycle on the rotating workload, 1.7 on random addresses and a
latency of 17 cycles.

Bank-port budget
~~~~~~~~~~~~~~~~

Each pixel atomic reads its tile-bank pair once and writes it once. Writes go to a write buffer,
which later reads search and which the bank scheduler drains in cycles when no op and no fill
takes that pair. A fill writes one row in all four banks for each of the 16 lines of a tile. An
eviction reads all four banks for each dirty line of the victim.

.. list-table:: Accesses by resource
   :header-rows: 1
   :widths: 22 26 26 26

   * - Resource
     - Per hitting op
     - Per waiting op
     - Per tile miss
   * - tile pair (2 banks)
     - 1 read, 1 write
     - 1 read, 1 write at replay
     - up to 16 reads and 16 writes on all 4 banks
   * - mask bank A[0]
     - 1 read, at most 1 write
     - 1 read, at most 1 write at replay
     - up to 16 reads and 16 writes on both banks
   * - payload SRAM (each)
     - none
     - 1 write at entry, 1 read at replay
     - none

A pair serves at most 0.5 op a cycle, because each op uses it twice. With the ops of a partition
spread evenly over the pairs, a partition serves one op a cycle, which matches 8 lanes with no
cycle to spare. At the goal each pair carries 0.25 op a cycle and is busy half the time. When
drains are placed in the cycles in which the other pair is read, about half of all cycles find
all four banks free. A tile miss with a full eviction takes 32 cycles on all four banks, so a
partition can absorb one such miss every 64 cycles without falling below its share of the goal,
provided the write buffer covers the burst.

An address stream that stays on one pair (even pixels of even lines, for example) or on one mask
bank (even pixels of any line) is held to 0.5 op a cycle in that partition. This is still the
partition's share of the goal, but leaves no bank cycle for fills. The mask store does not swap
banks on odd lines, so it is the tighter of the two for a stream of even pixels.

A waiting op uses the payload SRAMs twice, so the queue takes at most 0.5 waiting op a cycle in
steady state. After a fill, the queue replays at one op a cycle while no new waiting op is
written.

Reorder buffer
~~~~~~~~~~~~~~

Each port's ROB has 128 entries, which is the row count of ``fakeregfile_128x64``, and the 7-bit
ROB index names an entry. The index is assigned when the port accepts the request, and the entry
is freed when its response moves into the response port's output and skid registers. All 128
entries can fill behind the registered ``reqN_ready``, so with ``rspN_ready`` held low a port
holds 130 requests between acceptance and the response transfer. Without misses, a port at one
request a cycle uses about 16 entries. Behind a request that waits on a tile miss, nothing is
released, so the port accepts 127 further requests before its ROB fills and it stalls until the
oldest request completes. How often this happens depends on the L2 round trip.

The two entries of a port's head window are the port's input register, loaded straight from
``reqN_data``. Request payloads are registered there, in the spine register and in the capture
slice above their partition.

Two requests that hit one sample of one pixel always target one partition, and the router sends
at most one request a cycle to a partition. The partition compare in ``atu_collision`` therefore
also serializes a same-sample collision, and a flop that records the last loser lets it go first
at the next conflict.

The register files hold the 256 bits of old values. The tag and status (24 bits) stay in flops,
which costs 2 × 128 × 24 = 6,144 flops, about 2,240 um² as SDFHx1 scan flops (0.3645 um²
each). By count this is 44% of the top's 14,000-cell estimate. Collision and routing work on the
address, mask and opcode alone. The capture slices add a third register for each payload (about
2,300 flops) and the ROB-side response slices about 2,200, which the estimate does not cover.

Tags
~~~~

The tile table has 16 fully associative slots with a 43-bit tile id each, about 700 flops a
partition. The mask cache is organised the same way with 8 entries, about 350 flops.


Misses and the L2 protocol
--------------------------

Read, fill and writeback
~~~~~~~~~~~~~~~~~~~~~~~~

All three L2 channels use valid/ready handshakes on ``clk``, one 512-bit line a transfer.

.. list-table:: L2 channels
   :header-rows: 1
   :widths: 15 85

   * - Channel
     - Rule
   * - read
     - ``l2_req_addr`` is a data or mask line address. ``l2_req_id`` (8 bits) is opaque to L2
       and returned with the fill. At most one read is outstanding for each id.
   * - fill
     - ``l2_fill_data`` with ``l2_fill_id``. Fills may return in any order. ``l2_fill_ready``
       is 1 whenever the core is out of reset, because every outstanding read has a reserved
       landing place, so a fill never waits on another fill.
   * - writeback
     - ``l2_wb_addr`` and ``l2_wb_data``, whole data lines and mask lines.

The top maps each read id to a partition and its landing slot, or to the mask cache.

.. list-table:: Read id
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Partition read
     - Mask-cache read
   * - [7]
     - epoch
     - epoch
   * - [6]
     - 0
     - 1
   * - [5]
     - 0
     - 0
   * - [4:3]
     - partition
     - 0
   * - [2:0]
     - landing slot
     - 0

A partition has four landing buffers, named by ``miss_slot`` values 0 to 3. It works on one tile
miss at a time and issues the 18 reads of a tile in order, mask lines first, with at most four
outstanding. The mask cache has at most one read outstanding, so the unit has at most 17.

A landing buffer that waits for its fill loads ``fill_data`` on every clock edge and keeps the
line of the edge at which ``fill_valid`` arrives with its slot. ``fill_data`` therefore drives
only flop inputs, and ``fill_valid`` and ``fill_slot`` reach only the landing-state flops. A
partition loads its ``miss_`` output register only while it is empty, because ``miss_ready``
reaches only ``miss_valid``, so it sends at most one read every two cycles.

The capture slice above each partition holds one ``miss_`` request and one ``wb_`` line in
registers of its own. ``miss_ready`` and ``wb_ready`` come from flops that are 1 while the
register is empty. The spine has a capture register for each partition's reads and a landing
register for its writebacks. Each registers the slice's valid, loads the slice's payload in the
next cycle and sends back a take pulse, which the slice registers before it frees its register.
Every wire between a slice and the spine therefore starts and ends at a flop, with no logic
between. The spine sees the old valid for three cycles after a take, so it passes over that
partition for those cycles. A request or line is in the spine two cycles after its transfer on
``miss_`` or ``wb_``, and each channel passes at most one transfer every five cycles.

A writeback line reaches its landing register through a relay register of its partition. The
relay loads the slice's line in every cycle in which the slice's valid is 1, so in the next cycle
it holds the line of the valid that the landing has registered, and the landing loads from the
relay. The slice's register changes only at an edge that ends a cycle in which it was empty, and
it was full in the cycle whose valid the landing registered, so at a load the relay holds the
same line as the slice and no line is delayed. The path from the slice to the 4:1 select of the
spine's writeback register therefore has two register stages, which can be placed apart along
that distance. An assertion in the RTL compares the relay with the slice's line at every load of
the landing.

A round-robin arbiter over the four captures and the mask cache loads a read register in the
spine, which holds each read for one cycle. The south band takes it into a skid register, which
passes it to the ``l2_req_`` output register once that is empty. The spine issues a read only
while it holds one of two credits for these two places. A credit comes back when L2 accepts a
read, through one register in the south band and one in the spine. ``l2_req_ready`` therefore
reaches only the output register's valid flop and the south band's credit flop, and the port
sends at most one read every two cycles. A read reaches ``l2_req_valid`` three cycles after the
arbiter issues it.

Every fill is registered at the pins in a landing register that never waits. It then passes a
channel register between partitions 1 and 2, which also takes every fill, and a steering register
in the spine, where the epoch compare and the target are decoded a cycle ahead of the partitions.
From there it goes either to the partition's ``fill_`` port with its slot or to the mask cache. A
fill for a partition takes the fill bus ahead of a line that the mask cache forwards. The channel
and steering registers add two cycles to every fill.

A round-robin arbiter over the four landing registers loads the writeback register in the
spine, which holds each line for one cycle. In that cycle the mask cache takes its update and the
south band's skid register takes the line, which moves on to the ``l2_wb_`` output register once
that is empty. Credits work as for reads, and ``l2_wb_ready`` reaches only the output register's
valid flop and the south band's credit flop. A line reaches ``l2_wb_valid`` five cycles after its
transfer on ``wb_``.

The arbiter works a cycle ahead and its grant is registered, so the 512-bit select of the line
starts at flops and no cycle runs from the mask cache's state through the arbiter into it. Its
requests are the next state of the landing registers and of the cache's readiness for an update,
which the cache gives a cycle ahead. It takes the credit return from the south band's register,
a cycle before the spine's copy, as does the clock gate enable of the read register. Every line
therefore moves in the same cycle as it would under a grant decided in the cycle of the move.

Read epoch
~~~~~~~~~~

``l2_req_id[7]`` is the read epoch. It comes from a flop without reset that toggles on the second
edge of ``clk`` after the core reset synchronizer releases, one cycle after the L2 interface leaves
its own reset. A fill whose ``l2_fill_id[7]`` differs from the current epoch is accepted and
dropped, so a fill for a read issued before a core reset cannot land in a slot reused after it.

One bit tells apart only the current epoch and the one before it. The L2 protocol model showed
the failing case: with a read outstanding, two core resets bring the epoch back to its old value,
and the late fill is taken as the answer to a read of the new epoch. Every read accepted before a
core reset must therefore have its fill transferred before the next core reset is asserted. The
*Dowitcher-ATU interface* manual states this as a requirement on the L2 and on the spacing of
core resets, in its section L2 requirements.

Tile miss
~~~~~~~~~

A tile miss in a partition runs these steps:

1. A tile slot is chosen as the victim under the conditions in section Issue and replay.
2. If any data line of the victim is dirty, the dirty data lines and both of its mask lines are
   written back.
3. Once all of those writebacks have been accepted on ``wb_``, the partition requests the new
   tile's two mask lines, then its 16 data lines.
4. Ops to the missing tile wait in the pending-op queue and replay, in acceptance order for each
   pixel, once the line and the masks that they need are written.

Mask-line reads go through the top's mask cache, which serves a hit without an L2 read. On a
miss it reads the line from L2 with the mask-cache id, keeps a copy and forwards the line to the
partition's landing buffer. Data-line reads go straight to the read arbiter, so at the L2 port a
tile's mask-line reads may come after some of its data-line reads. Mask-line writebacks update the
cache when the line's tile is present and always continue to L2. The cache is written through, so
it never holds dirty state, and a core reset clears it.

The mask cache does one operation at a time, and a waiting read and a waiting update take turns.
Its states are one-hot and the enable, write enable and address of its SRAMs come from flops, so
every access takes place in the cycle after the step that asks for it. This adds two cycles to a
read hit.
A mask line leaves its landing register only when the cache can apply its update at once. The
slice and the landing register take it without asking the cache, so a read of the cache must not
wait for it, or the two would deadlock. The cache's L2 reads therefore wait only for writebacks
that have left the landing registers (section Ordering rule). With one operation at a time, a
mask-line miss never replaces an entry that is still filling, which the L2 protocol model showed
to be necessary.

A tile miss moves up to 18 lines out and 18 lines in. The L2 pair carries one fill a cycle for the
whole unit, so the unit refills at most one tile every 18 cycles.

A flush (section Flush) reuses steps 1 and 2 with no read after them. While ``flush_req`` is 1,
empty slots count as busy, so the victim choice takes the resident slots one at a time, under the
same conditions as for a miss. Each chosen slot is marked empty and goes through the eviction's
writeback. ``flush_done`` rises once no slot is resident and the fill engine is idle, which is two
cycles after ``flush_req`` when no tile is resident, counted from the cycle in which ``flush_req``
is first 1 to the first cycle in which ``flush_done`` is 1. Every slot that holds a dirty data
line therefore has its dirty lines and both mask lines accepted on ``wb_`` before ``flush_done``
rises, and a clean slot is only marked empty.

Ordering rule
~~~~~~~~~~~~~

A line that is written back and then read again must return the written data. The unit keeps
its half of this rule. A partition issues a tile's miss reads only after all of its earlier
writebacks have been accepted on ``wb_``, and the spine issues no partition read while any
writeback is inside the top. A writeback counts as inside from the cycle after it enters its
slice's hold register until its credit is back in the spine, which is two cycles after L2 accepts
it. The partition's next read reaches its capture register at least five cycles after that
writeback's transfer on ``wb_``, so the spine's view one cycle late is enough. In the south band a
read moves to the output register only while no line waits there, so L2 is never shown a new
read while ``l2_wb_valid`` is 1. L2 provides the other half, stated in the *Dowitcher-ATU
interface* manual, section L2 requirements.

A read of the mask cache waits only for writebacks that have left the landing registers. It is a
mask line of the tile that its partition is fetching, while a writeback in a slice or landing
register belongs to a tile that the partition has evicted. That tile can be fetched again only
after the fetch in progress has sent all of its 18 reads, which needs fills for its data reads,
and those reads wait for the writeback. The cache can therefore neither read the line from L2 nor
hit on an older copy of it before the writeback has been applied.

The partition's half alone is not enough. The L2 protocol model found the case: a victim's
writeback waits in the top for ``l2_wb_ready``, a second tile that needs no writeback is fetched
and evicted, and the first tile is then read again ahead of its own writeback.

Credits
~~~~~~~

The router starts with 64 credits for each partition and spends one for each request sent. A
partition returns one credit on ``req_credit`` for each op that leaves it (its response
transfer), and the credit passes a register in the capture slice and one in the router before it
counts again. A partition therefore never holds more than 64 ops, and its 64-entry pending-op queue
cannot overflow while ops wait on fills. In the bench run ``+test=misses`` on the RTL, with every
fill held back, the unit accepted 68 of 180 requests to one partition and then stopped (RTL
simulation figure).


Partition interface
-------------------

Every partition port is on the north edge, facing the spine, and is registered inside the
partition.

.. list-table:: ``atu_partition`` ports
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the top's synchronized core reset through one register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain segments 0 to 15
   * - ``cfg_index``
     - in
     - 2
     - partition number, tied at the top
   * - ``cfg_minmax_unsigned``
     - in
     - 1
     - MODE.MINMAX_UNSIGNED from the core's copy, through two registers
   * - ``req_valid``
     - in
     - 1
     - one request a cycle, no ready (the top holds credits)
   * - ``req_operand``, ``req_compare``
     - in
     - 256
     - operands and compare values
   * - ``req_addr``
     - in
     - 48
     - full pixel address
   * - ``req_surface``
     - in
     - 2
     - surface select
   * - ``req_opcode``
     - in
     - 3
     - opcodes 0 to 7 only
   * - ``req_mask``
     - in
     - 8
     - sample mask, never zero
   * - ``req_rob``, ``req_port``
     - in
     - 7, 1
     - ROB index and request port
   * - ``req_credit``
     - out
     - 1
     - one pulse for each response transfer
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response handshake, ``rsp_ready`` registered at the top in a 2-entry capture slice
   * - ``rsp_old``, ``rsp_status``
     - out
     - 256, 8
     - old values and status
   * - ``rsp_rob``, ``rsp_port``
     - out
     - 7, 1
     - ROB index and request port, copied from the request
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - line read request handshake
   * - ``miss_addr``, ``miss_slot``
     - out
     - 50, 3
     - L2 line address and landing slot (0 to 3)
   * - ``fill_valid``
     - in
     - 1
     - no ready, the slot is reserved
   * - ``fill_slot``, ``fill_data``
     - in
     - 3, 512
     - landing slot and line
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1
     - writeback handshake
   * - ``wb_addr``, ``wb_data``
     - out
     - 50, 512
     - line address and line
   * - ``flush_req``
     - in
     - 1
     - level, raised by the top only while no op is in the partition
   * - ``flush_done``
     - out
     - 1
     - level from a flop, 1 once every tile slot is empty and every writeback of the flush has
       been accepted on ``wb_``, 0 within two cycles after ``flush_req`` falls
   * - ``err_mask_format``
     - out
     - 1
     - one-cycle event for each of the 8 rows of a filled mask line (the two words of one line
       index) that holds a word with nonzero reserved bits

``rsp_ready``, ``miss_ready`` and ``wb_ready`` come from flops at the top, and inside the
partition each reaches only handshake flops. ``miss_ready`` and ``wb_ready`` only clear
``miss_valid`` and ``wb_valid``. The egress holds a 6-entry FIFO and two output registers that
are presented on ``rsp_`` in turn. The next response is loaded into the idle output register, so
no data enable waits for ``rsp_ready``, and ``rsp_valid`` and the response stay stable until the
transfer. ``rsp_ready`` reaches only the two full flags, the read select, ``rsp_valid`` and
``req_credit``. The use of ``fill_`` is given in section Read, fill and writeback, and the use of
``rst_n`` in section Resets.


Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - core, both levels
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB registers at the top

The two clocks are unrelated. Clock gates are ICG cells behind ``atu_clock_gate``, with their
test enable on ``scan_en``.

A gate whose registers spread over hundreds of micrometres gets its clock early by the depth of
the tree below it, while an enable decoded from other registers is launched at the tree's full
depth. The wide gates of the L2 interface therefore take their enable straight from a register of
their own, which has no other load and can be placed beside the gate. Each such register is loaded
with the next cycle's value of the decode in the table, so the gated registers load in the same
cycles as under the decode, and an assertion in the RTL compares the two in every cycle of the
testbench. The landing register's gate takes ``l2_fill_valid`` itself, because a fill arrives
without notice. The gate of each writeback relay (``gen_wb_relay[n].u_relay_gate``) takes
``wb_valid[n]`` from the slice's hold register, because the next state of that valid is known
only in the slice.

.. list-table:: Enable registers of the L2 interface's gates
   :header-rows: 1
   :widths: 34 28 38

   * - Gate
     - Enable register
     - Decode that it equals
   * - ``gen_capture[n].u_capture_gate``
     - ``capture_enable_q[n]``
     - ``capture_load[n]``
   * - ``u_read_gate``
     - ``read_enable_q``
     - ``read_issue``
   * - ``u_channel_gate``
     - ``channel_enable_q``
     - ``landing_valid_q``
   * - ``u_steer_gate``
     - ``steer_enable_q``
     - ``fill_current`` or ``cache_forward_valid``
   * - ``gen_wb_land[n].u_land_gate``
     - ``land_enable_q[n]``
     - ``wb_land_load[n]``
   * - ``u_out_wb_gate``
     - ``out_wb_enable_q``
     - ``wb_load``

Each enable register carries the ``keep`` attribute. Yosys still merges registers with equal
inputs, so ``channel_enable_q``, whose next state is that of ``landing_valid_q``, takes its reset
in its data term.

Resets
~~~~~~

``rst_n`` resets the core and ``apb_rst_n`` the APB domain. Both are active low, asserted
asynchronously and released through ``atu_reset_sync`` (two flops with asynchronous clear). All
other flops reset synchronously from the synchronized reset, or have no reset when they hold
datapath values qualified by a valid bit. The read epoch flop has no reset on purpose.

Every unit of the top registers the synchronized core reset once on entry and resets its flops
from that register, so the synchronizer drives only a few loads and each unit's reset tree
starts at its own flop. A partition's ``rst_n`` is the top's synchronized core reset through one
register. Inside the
partition it goes into one more flop, which drives the synchronous reset of every unit, so the
port reaches a single flop input. The partition's logic therefore leaves reset one cycle after
its ``rst_n`` rises. The top holds its request ports not ready for longer than that (see below),
so no request reaches a partition that is still in reset.

A core reset alone discards every request in flight (no response is sent for any of them), every
dirty tile and every queued writeback. It empties the tile tables and the mask cache and clears
the ERR_STATUS sticky bits, which live in the ``clk`` domain. The APB registers keep their
values, and after the release the core loads a fresh copy of MODE from the APB side before it
accepts requests.

An APB reset alone returns the APB registers to their reset values, and MODE then reloads the
core's copy, so the mode in use does not change. The core keeps running, and error events during
the APB reset are kept in the core's sticky bits.

.. list-table:: Outputs during each reset (until its synchronizer releases)
   :header-rows: 1
   :widths: 40 30 30

   * - Output
     - ``rst_n`` low
     - ``apb_rst_n`` low
   * - ``req0_ready``, ``req1_ready``
     - 0
     - unaffected
   * - ``rsp0_valid``, ``rsp1_valid``
     - 0
     - unaffected
   * - ``l2_req_valid``
     - 0
     - unaffected
   * - ``l2_fill_ready``
     - 0
     - unaffected
   * - ``l2_wb_valid``
     - 0
     - unaffected
   * - ``apb_pready``
     - unaffected
     - 0
   * - ``apb_pslverr``, ``apb_prdata``, ``apb_irq``
     - unaffected
     - 0

The core outputs in the table are gated by port-gating reset synchronizers, one for each of
``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``, ``l2_req_valid``, ``l2_wb_valid``
and ``l2_fill_ready``, so that each stands at its own pin. Each has two flops, a relay flop and a
port flop at the pin, both cleared by ``rst_n`` itself, so the outputs fall as soon as ``rst_n``
falls. The relay flop samples the output of the core reset synchronizer and the port flop samples
the relay, so the release crosses the die in two steps of a cycle each. The outputs release two
``clk`` cycles after the core reset synchronizer, one cycle after the units leave reset, so every
gated output comes from a flop through one gate. The release of ``rst_n`` itself needs no timing
within a cycle at these flops, because the core reset synchronizer holds its output at 0 for two
edges after it, and both flops take 0 on those edges. ``l2_fill_ready`` is its port gate itself. After the release,
``req0_ready`` and ``req1_ready`` stay 0 until the core holds its copy of MODE. In the bench run
``+test=core_reset`` on the RTL they rose 10 cycles after ``rst_n`` was released (RTL simulation
figure). Inputs of a domain in reset are ignored. Inside the unit, the valid outputs of each
partition are 0 from the third rising edge of ``clk`` after ``rst_n`` falls, because of the two
registers on the partition's reset.

The ready inputs ``rsp0_ready`` and ``rsp1_ready`` load only the skid and valid flops of their
ports, and ``l2_req_ready`` and ``l2_wb_ready`` only the valid flop of their output register and a
credit flop in the south band, so none of them reaches deeper logic in the cycle it arrives.

Mode crossing
~~~~~~~~~~~~~

MODE lives in the ``apb_clk`` domain, and the core works from its own copy. A MODE write starts a
four-phase request and acknowledge handshake. The core holds its request ports not ready and
applies the new value once both head windows are empty and every partition has returned all 64
credits. Responses still held in the top do not delay the change, because they no longer depend
on the mode. The acknowledge clears STATUS.MODE_PENDING, which is 1 from the write until then.
It is also 1 while the core reloads MODE after a core reset (below). STATUS.CORE_READY is 1 while
the core holds a copy and no write is pending.

After its own reset, each side takes a fresh copy from the other. Once the APB side has seen a
core reset, it starts the handshake itself, with no MODE write. The core loads MODE before it
raises ``reqN_ready``, and the handshake ends a few ``apb_clk`` cycles after the request ports
have reopened. MODE_PENDING reads 1 and CORE_READY 0 until then. On an APB reset, MODE takes the
core's copy through a synchronizer, so it reads correctly from the first access after the release.

Flush
~~~~~

Without a flush, a dirty tile reaches the L2 only when a later miss evicts it. A write of 1 to
FLUSH.START starts a four-phase request and acknowledge handshake, as a MODE write does, and the
core then runs these steps:

1. It holds ``req0_ready`` and ``req1_ready`` low and waits, as for a MODE change, until both head
   windows are empty and every partition has returned all 64 credits.
2. It raises ``flush_req`` to the four partitions, each of which writes back and empties its tile
   slots (section Tile miss) and then raises ``flush_done``.
3. Once all four ``flush_done`` are 1 and no writeback is inside the top (section Ordering rule),
   the L2 has accepted every writeback. The core then marks every mask-cache entry invalid, which
   loses nothing because the cache is written through.
4. It drops ``flush_req`` and acknowledges. ``reqN_ready`` rises again once every ``flush_done``
   is 0 and the APB side has withdrawn its request.

``flush_req`` reaches each partition through two registers, one of them in the capture slice above
it, and each ``flush_done`` passes three registers before the sequence uses it. The writeback idle
flag passes two, never more than ``flush_done``, because an idle flag older than ``flush_done``
could date from before the partition's last writeback reached the top. The flag counts a writeback
from the cycle after its transfer on ``wb_``, and ``flush_done`` rises two cycles after that
transfer at the earliest, so the order still holds with the slice's hold register in the path. A
MODE change that is pending at the same time applies during the same drain. Responses still held
in the top do not delay the flush.

STATUS.FLUSH_PENDING is the OR of the APB side's request and a synchronized copy of the core's
flush state, which is 1 from step 1 until the request ports reopen. It therefore reads 1 from the
write until the flush has completed in the core, across an APB reset too. STATUS.CORE_READY is 0
while a flush is pending.

The request ports stay closed until the APB side has withdrawn its request. A FLUSH write that
arrives while the request is up therefore joins the flush in progress, because every request
accepted before that write was accepted before the ports closed. A write that arrives after the
APB side has seen the acknowledge is held and starts one more flush once the handshake is
complete, because by then the core may accept requests again.

A core reset abandons a flush. The dirty tiles are discarded as on every core reset, and the core
acknowledges nothing. The APB side watches its synchronized copy of the core's MODE flag, and when
that falls it takes the core as reset and withdraws the request. A core reset too short to be seen
there leaves the request up, and the core runs the flush again after the release, with no tile
resident. In the RTL, FLUSH_PENDING reads 0 at most 12 ``apb_clk`` cycles after the core reset
synchronizer releases, and earlier for a longer reset.

Error crossing
~~~~~~~~~~~~~~

Error events are held as sticky bits in the ``clk`` domain. Their levels cross to ``apb_clk``
through ``atu_sync``, so an event of one ``clk`` cycle is not lost against the slower APB clock.
A write-one-to-clear of ERR_STATUS crosses to ``clk`` by a request and acknowledge handshake. A
clear waits for the handshake of an earlier clear that is still crossing. In the RTL the cleared
bit of a clear alone shows in ERR_STATUS about five ``apb_clk`` cycles after the write.


Test
----

Every flop is a scan flop except the 18 flops of the reset synchronizers: two each in the core's
and the APB's, and the relay and port flops of each of the seven gated core outputs. The chains are split by clock domain.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Path
   * - 0 to 15
     - ``clk``
     - ``scan_in[k]``, partition 3, partition 2, partition 1, partition 0, top segment k,
       ``scan_out[k]``
   * - 16
     - ``apb_clk``
     - ``scan_in[16]``, the ``apb_clk`` domain, ``scan_out[16]``

Each chain ends in the top's segment, so that ``scan_out`` is driven from the top and not from
the far end of the partition row. Chains are stitched by location on the global placement of each
level, and the RTL ties ``scan_out`` low. The flops of each clock are cut into strips of equal
count across the core, one strip a chain, and each chain runs out and back through its strip so
that both of its ends lie on the side of its ports. The top's ``clk`` flops lie in the spine and
the south band only, so each top segment crosses the partition row twice, and its last flop can
lie several hundred micrometres from ``scan_out``. No chain ends on the first stage of a
synchronizer. The flow writes the chain order, with the flops at which the value inverts (SDFH
has only QN), to ``scan_chains.txt`` among each level's results, and the scan shift simulation
reads it. Shift runs at 100 MHz on both clocks. The scan
ports have 50% of the period in ``shift`` and no external budget in ``func``.


Floorplan
---------

Macro areas
~~~~~~~~~~~

.. list-table:: Macro areas (from the kit's abstracts)
   :header-rows: 1
   :widths: 25 20 15 10 15 15

   * - Macro
     - Size (um)
     - Area (um²)
     - Count
     - Level
     - Total (um²)
   * - ``fakeram_256x128``
     - 16.72 × 84
     - 1,404.5
     - 4
     - partition
     - 5,617.9
   * - ``fakeram7_64x256``
     - 33.25 × 46.8
     - 1,556.1
     - 2
     - partition
     - 3,112.2
   * - ``fakeram7_256x34``
     - 8.93 × 42
     - 375.1
     - 2
     - partition
     - 750.1
   * - ``fakeram_256x64``
     - 16.72 × 42
     - 702.2
     - 2
     - top
     - 1,404.5
   * - ``fakeregfile_128x64``
     - 8.36 × 33.6
     - 280.9
     - 8
     - top
     - 2,247.2

A partition carries 9,480 um² of macros and the top 3,652 um². With four partitions the unit
carries 41,573 um² of macros in 42 instances. All macros block M1 to M4 and have their pins on
M4 along one long side.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization is the sign-off figure, counted as standard cells, taps and macros over the core area.
The target is 54% with an aspect near 1:1.4 (width to height), ports on the north edge. The core
area is

   A = (9,480 um² + cell area) / 0.54

with width √(1.4 A) and height √(A / 1.4). Taps at a 25 um pitch add about 0.4% of the row area
and are counted with the cells.

The first estimate is 181.4 × 129.6 um (23,509 um²), which leaves 3,215 um² for cells at 54%.
This estimate is too small, because the flops alone (ports, tags, queue fields and pipeline)
come to about 2,200 um² as scan flops, and the partition would land near 58%. Each further
1,000 um² of cells adds 1,852 um² of core, about 7 um of width and 5 um of height.

The flow's synthesis of the current partition RTL gives 96,674 cells, 20,977 of them flops,
four times the estimate (section Synthesis and placement results). The flops alone take
about 7,400 um² as SDFHx1 scan flops, so the core needs at least 31,300 um² (about 209 × 149 um)
before any other cell is counted. The outline is sized from the flow's first synthesis run, with
the graded cells and the flow's own mapping, and is 248.7 × 177.9 um.

Placement, with its repair, adds about 31,000 cells to the synthesized count, and the placed
partition reaches 63.1%. At the placed count the outline must grow to 268.7 × 192.2 um to give
54%, and the top's outline grows with it. In that outline the placed partition reaches 55.8%
with the 10-entry write buffer.

Two macro margins bound the outline from below. Side by side, the eight partition macros are
151 um wide against a first-estimate width of 181 um. The 84 um tile banks along the south edge
leave 45.6 um to the north edge at the first-estimate height, less than the 46.8 um height of a
payload SRAM, so the payload SRAMs stand beside the bank group and not above it.

Partition placement
~~~~~~~~~~~~~~~~~~~

The tile banks stand along the south edge in two facing pairs, because every fakeram pin lies on
one 84 um side. Each pair's read data is registered in the column between its two banks, and one
pipeline stage carries it up the column to the ALU lanes, which sit north of the banks midway
between the two columns. The one-cycle loop then stays inside the lane group, and no 256-bit bus
crosses a bank. Write data returns through the write buffer the same way. The payload SRAMs and
the mask store sit nearer the ports. Macros are placed by script from the data flow, on the
routing grid, with halos. All four partitions use one layout in R0.

Top
~~~

The four partitions stand in a row, west to east, with 12 um channels between them, under a spine
along the north edge and above a south band of about 20 um. The spine holds the request and
response logic, the router, the reorder buffer, the mask cache and the L2 arbitration, across the
full width. The south band holds the L2 port registers. The L2 pair crosses the partition row
through the channels and over the partitions, on M7 and in the partitions' reserved M6 bands,
with registers at both ends, because it is
narrower than the request and response traffic and is not on the 18-cycle path.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - north
     - shader request and response ports, centred over the spine
   * - south
     - L2 ports, centred under the two middle partitions
   * - west
     - APB, clocks, resets, test

Requests, fills and writebacks travel along the spine on shared buses, with a capture slice above
each partition. The cut at the spine's centre carries the traffic between the central logic and
the two partitions on one side.

.. list-table:: Wires at the spine's centre
   :header-rows: 1
   :widths: 40 15 25 20

   * - Bundle
     - Bits
     - Copies at the cut
     - Wires
   * - request bus
     - 582
     - 2 (both ports may target one side)
     - 1,164
   * - responses with ready
     - 274
     - 2 (one a partition)
     - 548
   * - credit and error returns
     - 2
     - 2
     - 4
   * - fill bus
     - 516
     - 1
     - 516
   * - writeback bus with ready
     - 564
     - 1
     - 564
   * - miss requests with ready
     - 55
     - 2
     - 110
   * - total
     -
     -
     - 2,906

With the partition selects of the shared buses the cut is about 3,000 wires. Separate buses for
each partition would carry about 4,000. East-west wires run on M4 (20.8 tracks per um) and M6
(15.6 tracks per um), 36.5 tracks per um together, with M2 left to the cells. Keeping 30% of the
tracks for power, repeater access and local routing, the spine needs 3,000 / (36.5 × 0.7) ≈
117 um of height, plus the height of any macro standing in the cut, because macros block M4. The
first estimate is 120 um, and the first global route sets the final height. Repeaters on the long
buses are placed at least every 120 um on M4.

The first top outline is 4 × 181.4 + 3 × 12 = 761.6 um wide and 120 + 129.6 + 20 = 269.6 um
high, before the partition outline is resized.

Layers
~~~~~~

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Use
   * - partition
     - M1 to M6, with a third of the M6 tracks kept free for the GPU's L2 crossbar
   * - top
     - M1 to M7
   * - both
     - M8 and M9 carry power only
   * - clock
     - M5 and M6 above the leaf level in a partition, M6 and M7 at the top

A partition's 191.16 um core height holds 2,987 M6 tracks at a 0.064 um pitch, of which 1,015
(64.96 um, 34.0%) are reserved. The reservation is split into 35 thin east-west bands of 29
tracks that lie between the M6 power straps, over the macros too, so that no part of the grid
hangs on M5 alone. The band and strap map is drawn together with its IR figure. The partition's
router keeps its own M6 shapes the spacing rule's 0.072 um from a band, so the track beside each
band edge stays empty. The abstract's M6 obstructions end at the partition's shapes, so a
minimum-width wire on any of the 29 tracks of a band keeps its spacing to them, and all 1,015
reserved tracks are open to the top's router.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A partition carries M1 and M2 rails and M5 and M6 straps, with its power pins on M6. The top adds
M7 straps and an M8 and M9 mesh fed at the chip's bump pitch. The drops of the two levels add, so
the 3% static limit is split into 1% inside a partition and 2% at the top (7 mV and 14 mV at the
nominal 0.7 V).

.. list-table:: SRAM power for IR
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Macros
     - Power
   * - partition
     - 4 × 3 mW, 2 × 3 mW, 2 × 1 mW
     - 20 mW
   * - top
     - 2 × 1.5 mW, 8 × 1 mW
     - 11 mW

Cell power for the IR runs comes from the activity of the sustained workload run.


Clock tree
----------

The top trunk runs on M6 and M7 from the west clock pin to the spine's centre, and from there,
balanced, to the four partition clock pins at the middle of their north edges. The top's tree is
built against each partition's insertion delay from its timing model, so that top and partition
registers are balanced rather than the partition pins. Balancing the pins instead would launch
spine registers about 120 ps before partition registers at FF and need thousands of hold
buffers. ``apb_clk`` drives only the top's APB domain.

SRAM clock pins are kept out of the tree builder's sinks. After the tree is built, each goes onto
the ungated clock net of the flops that drive most of its inputs (their leaf, or the net into
their clock gate), so that the SRAM's 50 ps hold is met against its own launch flops. An SRAM
whose inputs come through logic goes onto the nearest register leaf. At the top, delay buffers
ahead of each partition's clock pin bring the middle of the partition's register arrivals (the
mean of its view's minimum and maximum clock tree paths) to the mean arrival at the top's flops.


Timing
------

Grade
~~~~~

The grade script runs at build time on the installed kit. It copies the kit's Liberty unchanged
and writes the grade's derates for each corner, which the constraints apply. Aging is a late
derate on cells at SS and stays off early paths, so the capture clock and the data of a hold
check keep their unaged delays. The constraints add OCV and the early data derate on top, and
the factors multiply.

.. list-table:: Derates by corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Derate
     - SS
     - TT
     - FF
   * - late, cells
     - 1.134 (1.05 × 1.08)
     - 1.05
     - 1.05
   * - late, nets
     - 1.05
     - 1.05
     - 1.05
   * - early, clock cells and nets
     - 0.95
     - 0.95
     - 0.95
   * - early, data cells and nets
     - 0.95
     - 0.95
     - 0.92 (0.95 × 0.97)
   * - SRAM instances, late and early
     - 1.10, 0.90
     - 1.10, 0.90
     - 1.10, 0.90

The SRAMs have a typical view only, so their instances take a 10% derate in place of the 5% OCV,
and every figure that depends on SRAM timing or power is an estimate. The aging applies to the
kit's cells and not to the SRAM models.

The flow times the slow and fast corners in one session, where a derate cannot differ by corner.
It applies the aging and the fast corner's early data derate at both, which is pessimistic for
setup at FF and for hold at SS only. Sign-off and the partition's timing views apply each
corner's own factors.

.. list-table:: Limits
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Limit
   * - setup uncertainty
     - 35 ps
   * - hold uncertainty
     - 8 ps
   * - maximum transition, data
     - 60 ps
   * - maximum transition, clock
     - 45 ps
   * - maximum fanout
     - 20
   * - SLVT cells
     - at most 25% of cells (flops and clock buffers are LVT)

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF.

Port budgets
~~~~~~~~~~~~

External delays are taken from the mean clock arrival at the port registers, so skew among the
port registers counts against the internal share.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Period
     - External delay
     - Internal share after setup uncertainty
   * - ``req*``, ``rsp*``
     - 1,111 ps
     - 500 ps
     - 576 ps
   * - ``l2_*``
     - 1,111 ps
     - 610 ps
     - 466 ps
   * - ``apb_*``
     - 10 ns
     - 4 ns
     - 5,965 ps
   * - ``scan_*`` in ``shift``
     - 10 ns
     - 5 ns (50%)
     - 4,965 ps

The minimum external delay is 0 on every port, so each input path must cover the hold time, the
8 ps uncertainty and the skew of its port registers.

The partition's own budgets follow from the top. Every partition port is registered on both
sides, and a signal between the spine's capture slice and the partition's port register crosses
at most about 150 um of spine and partition wire with two repeaters: about 70 ps of clock to
output, 200 ps of wire and 30 ps of skew at SS. The spine side is given half the period, so each
partition port has an external delay of 556 ps (50% of 1,111 ps) in ``func`` and, as at the top,
50% of the 10 ns period in ``shift``. The scan ports of a partition have no external budget in
``func``. The minimum external delay of a partition input is 22 ps in both modes, because the
spine register that drives it has at least 25 ps of clock to output at FF (SDFHx1, LVT, least load
and slew, with the early derate). The top must therefore clock those spine registers no earlier
than 3 ps before the partition registers' mean, or repair hold in the spine, and flat timing
checks it. ``scan_in`` is the exception, with a minimum of 0 in both modes: partition 3's comes
from the top's ``scan_in`` pins, and each other partition's from the last chain flop of its
neighbour, on that partition's own tree. Flat timing checks those chain boundaries in ``shift``. These budgets are stated in the partition's sign-off configuration and its SDC.


Protocol models
---------------

The L2 read, fill and writeback protocol and the partition pipeline were model-checked in Murphi
before their RTL was written. The models, their sizes, what they leave out and their results are
described in *Protocol and pipeline models*. The last run of ``make model`` found no error in
either model. Their findings are part of this manual, in sections Same-pixel forwarding, Issue and
replay, Read epoch, Tile miss and Ordering rule.

The RTL keeps the rules that the models fixed but differs from the pipeline model in four places,
which the model does not cover:

* The model takes the op two stages ahead from the ALU output into the tile-read mux. The RTL
  takes it a cycle later from the write stage into the split stage, which keeps the ALU output
  off the forward-stage mux. Both give the same data at the ALU.
* In the model, a new atomic joins the queue whenever the queue is not empty. The RTL keeps order
  for each pixel only, so an op to another pixel goes straight through. The model has one tile and
  two pixels in one bank pair, and it does not check this.
* In the model, a full write buffer takes the bank pair from the read stage and holds it. The RTL
  issues an op only when the buffer has room for every op in flight, judged from a count
  registered a cycle earlier, so a full buffer stops the reads before they start.
* The RTL has an issue stage between the lookup and the read stage, and it chooses each drain a
  cycle ahead. An entry is therefore held while an op on its pixel is in the issue stage, where
  the model holds it for the read stage. The model was not changed for the extra stage.

The bench runs ``+test=same_pixel``, ``+test=even_pixels``, ``+test=misses`` and
``+test=stalls`` exercise these differences in RTL simulation.


Testbench
---------

The self-checking testbench drives ``atu_top`` with a reference model of the atomics and the
split rule and with a model of the L2. It checks every response against the reference. Because
the order between the ports is free, the results of each pixel are checked as one interleaving of
whole requests of the two ports that keeps each port's own order. Every line written back must
hold a state that its pixels passed through, including states left by requests whose responses
have not arrived yet, and every mask word written back must have zero reserved bits. The lines
are checked at every core reset and flush and at the end of the run, so a line transferred on the
last edge before a reset is checked against the requests of its own epoch. The L2 model returns
the fill of a read issued before a core reset with inverted data, so a stale fill that the unit
takes shows as a data error.

After a flush the testbench decodes the L2 model's lines (section Surface mapping), and every
pixel touched since the previous flush must hold the reference's fragment pointers and the value
of every sample. The reference then takes each pixel again from the L2, so the next atomic after
another client's write starts from that client's values.

The L2 model also checks the unit's side of the L2 rules. It fails the run when a read is
presented while ``l2_wb_valid`` is high, when a read of a line is accepted while a writeback of
that line has been refused and not yet accepted, when the epoch bit of a read does not follow the
number of core resets since the last read it saw, and when a core reset is asserted while fills
for reads from before the previous core reset are still owed. It follows the mask cache from the
port as eight tiles replaced in turn, in which a line is held once it has been read or written back
while its tile is held, and it fails the run when a line that the cache holds is read. A core
reset and a flush empty this copy. The L2 model can refuse one chosen line from its first cycle on
the port for a given number of cycles. Through every core reset the testbench checks, at each
rising edge of ``clk``, that the outputs in the table of section Resets are 0. In ``core_reset``
it also checks them 20 ps after ``rst_n`` falls, before the next edge.

.. list-table:: Bench runs (``+test=``)
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and check
   * - ``workload``
     - addresses rotating over the four partitions, working set resident, prints
       ``pixel_atomics_per_cycle``
   * - ``latency``
     - 32 single hits, one at a time, prints the largest ``request_latency_cycles`` and fails
       above 18
   * - ``random``
     - uniformly random addresses, prints the rate, then resident tiles whose ids differ in one
       bit, over all 43 tag bits
   * - ``even_pixels``
     - even pixels only, prints the rate, then two pixels of one bank pair alternating
   * - ``partition_rate``
     - one request a cycle from port 0 to one partition, over 32 pixels of two resident tiles
       whose bank pair and mask bank alternate, prints ``partition_requests_per_cycle`` over
       2,000 cycles and fails below 0.95
   * - ``same_pixel``
     - ops to one pixel at distances 1 to 4 among other pixels, with and without splits
   * - ``two_ports``
     - both ports on one sample, then on other samples of one pixel, both ports must progress
   * - ``misses``
     - more tiles than slots with random L2 delays, more than 64 ops waiting on held fills, a
       replay burst into one port after a cold tile fills in all four partitions, victims chosen
       with atomics in flight, reads held behind a writeback that waits for ``l2_wb_ready``
   * - ``errors``
     - register map, a single error request, a clear while error events continue, every error
       kind on both ports, interrupt enables, a mask word with reserved bits
   * - ``core_reset``
     - core reset in mid-traffic with reads outstanding and a writeback waiting, requests held at
       the ports for the first ready cycle, MODE kept, then a second core reset right after the
       last fill owed from before the first, with reads of the new epoch open, a third
       33 ps before an edge, one period after a writeback transfer, amid evictions, and a fourth
       between edges while a read waits for ``l2_req_ready``, a writeback for ``l2_wb_ready`` and
       a response at each port, with both request ports ready, so that every core output in the
       table of section Resets is 1 when ``rst_n`` falls
   * - ``apb_reset``
     - APB reset in mid-traffic, an access held from inside the reset, MODE kept
   * - ``mode_write``
     - MODE writes during traffic
   * - ``stalls``
     - random valid and ready on every port and random L2 delays
   * - ``flush``
     - one request a cycle into each partition in turn on fresh pixels of one bank pair, which
       fills every write-buffer entry with a split, then a flush that must complete, with no
       partition passed over for more than 16 writebacks of the others in a row (four rounds of the
       round-robin). Then dirty tiles with splits in all four partitions, a flush and the L2
       decoded against the reference, a flush with nothing resident (no read, no writeback), a
       write of 0 and two writes of 1 in a row, a flush of a few dirty lines in every partition
       while the L2 model refuses each writeback for 160 cycles from its first cycle on the port,
       lines rewritten in the L2 as by another client and atomics that must start from them,
       requests held at the ports through a flush (accepted only after its last writeback, and
       each reads its line again), an APB reset during a flush (FLUSH_PENDING still 1 after it)
       and a core reset during a flush (FLUSH_PENDING clears, no writeback after). At the first
       read of FLUSH_PENDING 0 after each completed flush, ``l2_wb_valid`` must be 0, no writeback
       may follow until the next request is accepted, and the L2 model must already hold the
       reference's state of every pixel (not compared for the flush with requests held, whose
       requests may already apply)
   * - ``wb_order``
     - a pixel set to 11 is written back, refilled and raised to 15, then evicted again while the
       L2 model refuses for 400 cycles its data line (first pass) or its second mask line (second
       pass, so the partition finishes its own part). The tile misses again meanwhile, with reads
       wanted in the other partitions, and its ADD of 1 must return the old value 15, not 11
   * - ``buffer_merge``
     - in each partition, eight ops on seven pixels of one bank pair (the first pixel twice), then
       40 ops to one more pixel of that pair, which queue behind each other and keep the pair read
       in every cycle. Because the second write to a buffered pixel merges, seven entries are in
       use and an op to another pixel of the pair on the other port must see a hit's latency (at
       most 18 cycles). The RTL gives 17, so the margin is one cycle, and the check counts on no
       replay taking that op's issue slot
   * - ``line_race``
     - 48 rounds of two cold tiles, one a port, in partitions two apart: a miss on line 0, then
       ops to the other 31 pixels from line 15 down, sliding across the fill window a few cycles a
       round with in-order fills, then with random L2 delays after dirty victims, so that ops
       reach the lookup while other lines of their tile are being filled
   * - ``victim_race``
     - after a core reset, sixteen tiles fill each partition's slots in order, then five rounds of
       a hit on the partition's next victim and a miss to a new tile in the same partition 1 to 7
       cycles later or 1 to 2 cycles earlier, with and without a split. In a sixth round the miss
       comes 3 cycles earlier, and the hit, to a clean line of the old tile, is looked up in the
       cycle that gives its slot to the new tile and must wait as a miss. A flush follows a last
       hit on a different slot in each partition. Partition 0 then fills its slots again, and in
       eight rounds another partition brings its next victim into the mask cache before
       partition 0 evicts and fetches the tile again, which must not read its mask lines from the
       L2. Every raced pixel is read back before and after its tile has been evicted and refilled
   * - ``reset_mode``
     - MODE.MINMAX_UNSIGNED set, then MIN and MAX held at the ports from inside a reset, with
       operands that differ from the stored value in the sign bit and a read-back after each: a
       core reset alone (unsigned compares) and three overlaps with an APB reset (MODE reads 0,
       signed compares)

The sign-off bench step takes at most twelve simulations, so five of them run several tests one
after the other (``+test=workload,latency``, ``same_pixel,two_ports,buffer_merge``,
``errors,mode_write,line_race``, ``core_reset,apb_reset`` and ``even_pixels,partition_rate``). The twelve runs are the same at both levels
and together take 36 to 51 s, depending on the load of the machine.

Mutation testing draws 30 mutants from all of the RTL and 20 from its control logic at each level.
Over all runs the line coverage of the RTL is 99.9% at the top and 100% in the partition, and the
branch coverage 99.3% at the top and 100% in the partition. The partition's figures come from the
RTL of the queue's registered free entry with ``buffer_merge`` in the bench. That run fails on a
copy of the RTL with the write buffer's merge broken (below), and passes on the RTL at both
levels. The top's figures come from the RTL with the writeback arbiter a cycle ahead, the enable
registers of the L2 interface's gates, the relay flops of the port gates and the writeback relay
registers, with ``buffer_merge`` in the bench. On that RTL every bench run prints the same lines
as on the RTL before those changes, cycle counts included.

The table's figures come from the RTL with the 10-entry write buffer and ``partition_rate`` in the
bench. The coverage is unchanged by them. The mutant draws change with the RTL. In the top's
control draw, the lookup taking a fill of another line of its slot in the same cycle as the op's
own line (``line_event_line == lk_key[4:1]`` inverted in partition 0) survived. ``line_race`` was
added and catches it on a copy of the RTL with that change: an op reads a line that has not been
filled and returns 0. The draw has not been run again since.

.. list-table:: Mutants detected
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All RTL
     - Control logic
   * - ``atu_top``
     - 29 of 30
     - 17 of 20 (one proved equivalent, one set aside)
   * - ``atu_partition``
     - 30 of 30
     - 19 of 20

The mutants that survive change no response, writeback or register, or change only timing that this
manual leaves free. Write-buffer entry 0 never merging a second write to its pixel survived until
``buffer_merge`` was added, which catches it: the lost entry refuses an op that the room check must
admit (49 cycles instead of 17). The port flop of the ``l2_req_valid`` gate without its
asynchronous clear survived until the fourth reset of ``core_reset`` was added, which catches it:
``l2_req_valid`` is still 1 20 ps after ``rst_n`` falls. The lookup's reallocation flag
(``realloc``) inverted survived until the sixth round of ``victim_race`` was added, which catches
it: the raced hit issues on the reassigned slot, its result never reaches the L2, and at the flush
the L2 holds the wrong state of the raced pixel in all four partitions.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 40 48

   * - Level
     - Fault
     - Why no run fails
   * - ``atu_top``
     - bit 33 of the split stage's mask word in partition 1 held at 0
     - the state bits are always 0 and never leave the partition
   * - ``atu_partition``
     - the clock gate of queue entry 52's payload opened whenever the entry is free, without an
       op in the lookup stage
     - a free entry's payload is never read, and only an entering op, which opens the gate in the
       RTL too, makes the entry valid

Four branches of the top are not covered, in three places:

* the ``test_mode`` branch of the reset synchronizer, which no functional run selects,
* in the ROB, the head's tag and error taken from the issuing request itself when the head moves
  onto an entry in the very cycle of its issue, which needs a gap of about 14 cycles between two
  requests of one port, and no run has one,
* in the ROB, the head's status taken from a response that arrives for the head while the
  response port's skid register is full, which no run produces either.


Synthesis and placement results
-------------------------------

.. list-table:: Cell counts from the flow's synthesis
   :header-rows: 1
   :widths: 28 18 27 27

   * - Figure
     - Estimate
     - First RTL
     - Current RTL
   * - ``atu_partition`` cells
     - 24,000
     - 92,563
     - 96,674
   * - ``atu_partition`` flops
     -
     - 19,218
     - 20,977
   * - ``atu_top`` cells
     - 14,000
     - 44,322
     - 47,354
   * - ``atu_top`` flops
     -
     -
     - 17,430
   * - unit cells
     - 110,000
     - 414,574
     - 434,050
   * - ``ALU_LANES``
     - 8 (4 to 8 accepted)
     - 8
     - 8

The top is synthesized with the partition as a black box. Its current RTL registers the reset of
each unit, gates the port outputs from their own reset synchronizers, drives the mask cache's
SRAM controls from flops and adds the fill steering and south-band writeback registers (sections
Read, fill and writeback, Tile miss and Resets). This raised its worst setup slack at synthesis,
before wires, from +106 ps to +234 ps, and the hit latency stayed at 16 cycles.

The top's figures in the table were taken before the capture slices above the partitions, the
response slices beside the ROB, the fill channel register and the ROB bypass were added (section
Latency budget). These add about 5,100 flops to the top. The hold registers in the slices, the
writeback landing registers in the spine and the skid registers in the south band (section Read,
fill and writeback) add about 5,400 more, of which 4,500 hold writeback lines, and the writeback
relay registers add 2,248. The table has not been updated for them.

An earlier flat synthesis with Yosys alone, mapped to the RVT cells at TT, gave 70,416 partition
cells at ``ALU_LANES`` = 8 and 69,593 at 4. ``ALU_LANES`` stays 8, because 4 lanes save about 1% of
the cells and halve the rate of a partition.

.. list-table:: Worst setup slack of ``atu_partition`` at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - First RTL
     - Current RTL
   * - synthesis
     - not recorded
     - +164 ps
   * - global placement
     - -720 ps
     - -37 ps
   * - detail placement
     - not recorded
     - -136 ps
   * - placement with setup repair before legalization
     -
     - -9.7 ps

Setup repair on the placed netlist, before legalization, brings the partition to a WNS of
-9.7 ps and a TNS of -36 ps at SS, inside the placed target of -56 ps. Hold at FF with ideal
clocks is -12 ps and is left to the repair after the clock tree. Utilization after placement is
63.1% against the 54% target (section Partition outline). The placed figures use placement
parasitics, ideal clocks and the typical-only SRAM views, so they are estimates.

The first RTL failed mostly on paths from the write buffer through the issue decision and the bank
schedule to the SRAM pins, and on four ports used before any register (``rst_n``, ``rsp_ready``,
``miss_ready`` and ``fill_valid``). The issue stage, the drain choice a cycle ahead and the port
changes described in sections Pipeline and Partition interface were made for those paths. No clock
tree, routing or sign-off run of the partition has been made.
