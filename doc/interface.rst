=======================
Dowitcher-ATU interface
=======================

Dowitcher-ATU is reached through two shader request ports with their response ports, one
512-bit read, fill and writeback connection to the GPU's L2, and a 32-bit APB slave for its mode
and error registers. This manual gives what is seen at those ports, and the outcome wherever two
requests meet on one address or resource. Field layouts, opcodes, the address mapping and the
fragment split rule are given in the *Dowitcher-ATU specification*.


Ports
-----

.. list-table:: ``atu_top`` ports
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, unrelated to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - request ready
   * - ``req0_data``, ``req1_data``
     - in
     - 600
     - ``clk``
     - request (specification, section Request format)
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - ``clk``
     - response valid
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - ``clk``
     - response ready
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 280
     - ``clk``
     - response (specification, section Response format)
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - line read valid
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - line read ready
   * - ``l2_req_addr``
     - out
     - 50
     - ``clk``
     - data or mask line address
   * - ``l2_req_id``
     - out
     - 8
     - ``clk``
     - read id, returned with the fill, bit 7 is the read epoch
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - fill valid
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk``
     - fill ready, 1 outside a core reset and the two cycles after its release
   * - ``l2_fill_data``
     - in
     - 512
     - ``clk``
     - line data
   * - ``l2_fill_id``
     - in
     - 8
     - ``clk``
     - id of the read that this fill answers
   * - ``l2_wb_valid``
     - out
     - 1
     - ``clk``
     - writeback valid
   * - ``l2_wb_ready``
     - in
     - 1
     - ``clk``
     - writeback ready
   * - ``l2_wb_addr``
     - out
     - 50
     - ``clk``
     - data or mask line address
   * - ``l2_wb_data``
     - out
     - 512
     - ``clk``
     - line data
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - register offset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - access error
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - error interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``apb_clk``
     - chain inputs, bits 0 to 15 on ``clk`` and bit 16 on ``apb_clk``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``apb_clk``
     - chain outputs, as ``scan_in``

The resets are asserted asynchronously and released inside the unit through a synchronizer on
their own clock. Each must stay low for at least 4 rising edges of its clock, because the flops
behind it reset synchronously. The core's ready and valid outputs fall as soon as ``rst_n``
falls and are held at 0 until two ``clk`` cycles after the core reset synchronizer releases
(specification, section Resets). Two core resets must be further apart than the longest L2 read
latency, counted from the release of the first to the assertion of the second, to meet the fill
rule in section L2 requirements.


Handshakes
----------

Every transfer on the request, response and L2 ports is a valid/ready handshake. A transfer
happens on a rising edge of ``clk`` where valid and ready are both high. Once raised, valid stays
high with stable data until the transfer, except when a reset of the sender's domain withdraws
it. The unit keeps this rule on its outputs and requires it of the shader and the L2 on its
inputs. A ready may rise or fall in any cycle, with or without a transfer.
The ready inputs (``rsp0_ready``, ``rsp1_ready``, ``l2_req_ready``, ``l2_wb_ready``) reach only
the valid, skid and credit flops of their port inside the unit.


Requests and responses
----------------------

Each accepted request gets one response, on the response port with the same number, unless a
core reset discards it first. Responses of a port return in the order in which that port accepted
the requests, error requests included. At most 130 requests of one port are outstanding between
acceptance and the response transfer. ``reqN_ready`` does not depend on ``reqN_valid`` in the same
cycle.
``reqN_ready`` can also be low because of partition credits, a tile miss, a collision, a flush or a MODE
drain, and a testbench must not rely on it being high in any given cycle.

The testbench measures two figures.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Definition
     - Limit
   * - ``request_latency_cycles``
     - from the cycle in which a request is accepted to the cycle in which its response is first
       valid, with ``rspN_ready`` held high, the tile resident and no other traffic
     - at most 18 (budget 17)
   * - ``pixel_atomics_per_cycle``
     - accepted requests a cycle over both ports, in a steady window after warm-up, with
       addresses rotating over the four partitions so that the two ports target different
       partitions in each cycle, working set resident
     - goal 2.0

The rate for uniformly random addresses is measured and reported as well, with no limit.


L2 connection
-------------

The unit reads a line by sending its address and an 8-bit id, and the L2 answers with one fill
that carries the same id. The unit writes lines back with their address. Data lines and mask
lines share these channels, and the address tells them apart (specification, section Surface
mapping). The read protocol, the read epoch and the tile miss sequence are given in the
specification, section Misses and the L2 protocol.

L2 requirements
~~~~~~~~~~~~~~~

The L2 must:

1. Apply an accepted writeback before any read of that line that it accepts later.
2. Return one fill for each accepted read, with the read's id unchanged. Fills may return in any
   order.
3. Hold ``l2_fill_valid`` and its data until accepted, including while the core is in reset.
4. Treat a valid that was withdrawn by a core reset as no transfer.
5. Return zero for a line that was never written.
6. Transfer the fill of every read accepted before a core reset before the next core reset is
   asserted.

The read id is opaque to the L2. Its bit 7 tells apart only the current epoch and the one before
it, so a fill held across two core resets would be taken as the answer to a new read. A fill
that waits while the core is in reset is transferred only after the release, which is why rule 6
ends at the assertion of the next reset and not at its release.

What the L2 sees
~~~~~~~~~~~~~~~~

At most one read is outstanding for each id, and at most 17 reads are outstanding in all.
``l2_req_valid`` and ``l2_wb_valid`` are 0 for at least one cycle after each transfer. The order
of a tile's mask-line and data-line reads at the L2 port is free. The partition asks for the mask
lines first, but the mask cache may send them later, and a mask line found in the cache is not
read at all. Every mask-line writeback goes to the L2, whether or not the cache holds the line. A
partition's writebacks for a victim tile are all accepted before its reads for the new tile are
issued, and the unit issues no read while one of its writebacks waits to be accepted.

Sharing a surface with other clients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps the results of its atomics in its own tile store until a miss evicts the tile, and
it keeps mask lines in its mask cache. Another client of the L2, the GPU's second atomic unit
included, therefore sees the unit's results, and the unit sees that client's writes, only after a
flush. Software writes FLUSH.START and waits for STATUS.FLUSH_PENDING to read 0 before another
client reads a surface that the unit has updated, and after another client has written or
cleared a surface, before it sends new atomics to that surface.

Once FLUSH_PENDING reads 0, every atomic accepted before the FLUSH write has its result in the
L2, and L2 requirement 1 orders later reads by other clients behind those writebacks. The first
atomic to any tile then reads the tile and its masks again from the L2, because the tile tables
and the mask cache are empty. A MODE change needs no flush, because MODE changes only how MIN and
MAX compare and not what is stored.


APB registers
-------------

The APB slave follows the AMBA APB protocol with ``apb_pready`` and ``apb_pslverr``, on
``apb_clk``. Out of reset it answers every access with no wait state. All 12 bits of
``apb_paddr`` are decoded, and every access is 32 bits wide.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41545501
     - identifier ("ATU" and version 1)
   * - 0x004
     - MODE
     - RW
     - 0x0
     - [0] MINMAX_UNSIGNED, MIN and MAX compare unsigned when 1
   * - 0x008
     - STATUS
     - RO
     - 0x0
     - [0] MODE_PENDING, a MODE write that the core has not yet applied, or the core's reload
       of MODE after a core reset.
       [1] CORE_READY, the core is out of reset, holds a copy of MODE, and neither a MODE write
       nor a flush is pending.
       [2] FLUSH_PENDING, 1 from a FLUSH write until the flush has completed in the core.
   * - 0x00C
     - ERR_STATUS
     - R/W1C
     - 0x0
     - [0] RESERVED_BITS, [1] BAD_OPCODE, [2] ZERO_MASK, [3] MASK_FORMAT
   * - 0x010
     - ERR_ENABLE
     - RW
     - 0xF
     - [3:0] enable of the matching ERR_STATUS bit onto ``apb_irq``
   * - 0x014
     - FLUSH
     - W
     - 0x0
     - [0] START, writing 1 writes every dirty tile back to the L2 and empties the tile tables
       and the mask cache (specification, section Flush), writing 0 does nothing. Reads return
       0 with ``apb_pslverr`` 0.

.. list-table:: ERR_STATUS causes
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Set by
   * - RESERVED_BITS
     - a request with nonzero reserved bits [599:590]
   * - BAD_OPCODE
     - a request with opcode 8 to 15
   * - ZERO_MASK
     - a request with sample mask 0
   * - MASK_FORMAT
     - a compressed mask word read from the L2 with nonzero reserved bits [31:24]

Reserved bits read 0 and writes to them are ignored. A read of an unmapped offset returns 0 with
``apb_pslverr`` 1. A write to an unmapped offset or to ID or STATUS is ignored, with
``apb_pslverr`` 1. ``apb_irq`` is the OR of ERR_STATUS AND ERR_ENABLE, driven from an
``apb_clk`` flop.

ERR_STATUS and STATUS are synchronized copies of state in the ``clk`` domain, so just after a
short core reset CORE_READY can still read 1 before the APB side has seen the reset. An error
event shows in ERR_STATUS and on ``apb_irq`` within 8 ``apb_clk`` cycles, counted from the
acceptance of the error request, and for MASK_FORMAT from the partition's write of the filled mask
line, which comes before any atomic on a pixel of that line applies. A write-one-to-clear shows in
ERR_STATUS within 8 ``apb_clk`` cycles of the write, or within 16 when it waits for the handshake
of an earlier clear that is still crossing.


Where requests meet
-------------------

A pixel is named by its surface and address. Two requests meet when they name the same pixel,
target the same partition in one cycle, or compete for the same L2 line, register or reset.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests of both ports that hit one sample of one pixel are at the heads of both ports'
       windows in the same cycle (accepted in one cycle with both windows empty)
     - Both apply, one after the other. The port that lost the previous conflict for a
       partition, whichever partition it was, goes first. The order at the first collision
       after a core reset is free.
   * - Both ports present requests for one partition in the same cycle (different samples or
       different pixels)
     - One goes first. The order is free, and the loser wins the next conflict for a partition,
       as in the row above. A port's second head-window entry may go ahead of its first when the
       two target different partitions, which the response order hides.
   * - Two requests of one port to one pixel in consecutive cycles
     - They apply in acceptance order, and the second sees the values and pointers left by the
       first, including a split, through the one-cycle forward.
   * - Two requests of one port to one pixel 2 to 4 requests apart, with other pixels between
     - They apply in acceptance order, and the later sees the result of the earlier.
   * - Requests of the two ports to one pixel at any distance
     - The order between the ports is free. Every request applies whole, and the results of
       each pixel equal some interleaving of the two ports' request sequences that keeps each
       port's own order.
   * - An atomic that splits a fragment, followed by another atomic on that pixel
     - The split completes before the atomic that caused it applies. The next atomic sees the
       new pointers and values, and a sample whose fragment was split no longer follows the
       other samples' updates.
   * - Requests to a tile that is missing
     - They wait until their line and masks are present. Requests to one pixel then apply in
       acceptance order, and the order between different pixels is free. Later requests to
       resident tiles, and to other pixels of the same tile whose line is present, may apply
       before them. The responses still return in each port's order. A request to a missing tile
       has no bound on its wait while other misses of its partition keep arriving.
   * - A tile is evicted and later refilled
     - Its dirty data lines and both mask lines are written back before the new tile is read.
       When the evicted tile returns, every sample reads the value and fragment assignment that
       it had at eviction. Which slot is chosen as the victim is free, among slots with no
       waiting or in-flight requests.
   * - Fills return out of order
     - Every fill is accepted when it arrives, in any order and in any mix of data and mask
       lines. A waiting request replays only once both its line and its masks are written, so
       the result is the same in every order.
   * - Responses
     - Each port returns its responses in its own acceptance order. There is no order between
       the two response ports.
   * - APB read during traffic
     - The read completes with no wait state and does not disturb the core.
   * - MODE write during traffic
     - ``req0_ready`` and ``req1_ready`` fall, every accepted request is carried out (its
       response may still wait in the unit), the new value takes effect, and the ready signals
       rise again. Requests accepted before the write
       completes use the old value, and requests accepted after STATUS.MODE_PENDING reads 0 use
       the new one. Between the two either value may apply, but the switch falls at one request
       boundary. A second MODE write while MODE_PENDING is 1 is allowed, and the core ends with
       the last value written.
   * - FLUSH write during traffic
     - ``req0_ready`` and ``req1_ready`` fall, every accepted request is carried out, the dirty
       tiles are written back, and the ready signals rise again. Once STATUS.FLUSH_PENDING reads
       0, every request accepted before the write has its result in the L2. Whether requests
       accepted after the write are written back by this flush is free. A FLUSH write while
       FLUSH_PENDING is 1 is allowed. It joins the flush in progress, or starts one more flush
       when the core has already acknowledged the first, so the rule holds for every write.
   * - Core reset during a flush
     - The flush is abandoned. Dirty tiles not yet written back are discarded, as on every core
       reset, and lines already written back stay in the L2. STATUS.FLUSH_PENDING reads 0 at
       most 12 ``apb_clk`` cycles after the core reset synchronizer releases, and already during
       a reset long enough to be seen on the APB side. A FLUSH write during a core reset has
       nothing to write back and ends within the same 12 cycles.
   * - APB reset during a flush
     - The core goes on with the flush. From the first access after the APB reset,
       STATUS.FLUSH_PENDING reads 1 until the flush has completed in the core, and the rule of
       the FLUSH write holds. A FLUSH write whose request had not reached the core before the
       reset is lost, and FLUSH_PENDING then reads 0 after it, so software that cannot tell the
       two apart writes FLUSH again.
   * - ERR_STATUS clear during traffic
     - An event in the same ``clk`` cycle as the clear wins, and its bit stays set.
   * - An error request among normal ones
     - Its response takes its place in its port's order, and the requests around it are not
       affected.
   * - First cycle after a core reset ends
     - ``l2_fill_ready``, ``l2_req_valid`` and ``l2_wb_valid`` stay 0 for two ``clk`` cycles
       after the core reset synchronizer releases. ``l2_fill_ready`` is then 1, and a fill from
       before the reset is accepted and dropped. ``reqN_ready`` stays 0 until the core has
       loaded MODE from the APB side. A request presented in the first cycle with
       ``reqN_ready`` 1 is accepted and processed normally, and misses because every tile slot
       is empty. No response is sent for a request accepted before the reset. ERR_STATUS reads
       0 once the cleared sticky bits have crossed.
   * - First cycle after an APB reset ends
     - An access presented in the first cycle after the APB reset synchronizer releases
       completes with no wait state. ID, STATUS, ERR_STATUS and ERR_ENABLE read their current
       values (ERR_ENABLE 0xF). MODE reads the core's copy from the first access, and the mode
       in use does not change. A MODE write is lost if ``apb_rst_n`` is asserted before the
       first rising edge of ``apb_clk`` after the write completes; asserted later, the write may
       still take effect. In both cases MODE reads the mode in use from the first access after
       the reset. Error events from the core during the APB reset
       are kept and show in ERR_STATUS after it.
   * - Core and APB resets overlap
     - MODE is 0 on both sides afterwards.

The values of every valid and ready while each reset is asserted are given in the
specification, section Resets. A request transferred on the edge at which ``rst_n`` falls is
discarded like every other request in flight.
