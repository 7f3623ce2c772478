Top placement
=============

First placement of ``atu_top`` with the four partitions as hardened blocks, read through the
abstract and timing models written from the partition's floorplan database (no placement, no
clock tree), so every figure at a partition pin is an estimate. The outline is 1051.3 by 301.3
um: the partition row with 11.97 um channels, a 19.6 um south band and a 102.7 um spine.

Synthesis
---------

The partition is a black box in the top's synthesis. Two things had to change for that. The slang
frontend elaborates every module in ``rtl/``, so the partition's SRAM libraries are loaded at
the top as well, or its SRAM wrappers fail with ``unknown module 'fakeram_256x128'``. And the
frontend leaves every parameter of the partition's RTL on the four black-box instances, which
OpenROAD's netlist reader refuses::

   [ERROR STA-0171] .../1_2_yosys.v line 342891, syntax error

A hook after elaboration removes those parameters; the top overrides none of them.

Placement
---------

Timing-driven global placement took 50 minutes. Its first repair inserted buffers on 16,706
nets and doubled the cell area (``repair_design delta area: 9005.979 um^2 (+98.81%)``), the cost
of the 60 ps transition limit on spine and L2 nets of several hundred micrometres. The routing
estimate reported more than half of its tiles overflowed (``Number of overflowed tiles: 542900
(55.76%)``), which is the partitions' share of the die (177,000 of 316,800 um2). No top cell can
be placed there, so the 16 routability passes that followed could not change it. Global routing
will say whether M7 over the partitions carries the L2 wires.

=================  ==========================
figure             placed
=================  ==========================
setup WNS, slow    -682.0 ps
setup TNS, slow    -374,509 ps
failing endpoints  2,103
hold WNS, fast     -2.0 ps (ideal clocks)
cells              126,766
SLVT share         3.4%
cell area          19,699 um2
utilization        63.5% (macros 180,635 um2)
=================  ==========================

The failing endpoints by start and end (worst slack, logic depth of the worst path):

==================================================================  =======  =======  =====
start to end                                                        failing  worst    depth
==================================================================  =======  =======  =====
``l2_req_ready`` (port) to ``u_l2_interface`` request registers     66       -682 ps  23
``u_mask_cache/state_q`` to ``u_mask_cache`` line data              512      -550 ps  28
core reset synchronizer to ready and valid outputs                  6        -518 ps  22
``u_l2_interface/epoch_q`` to the partitions' fill inputs           945      -318 ps  30
``u_mask_cache/beat_q`` to the mask cache SRAMs                     55       -284 ps  26
``rsp0_ready``, ``rsp1_ready`` (ports) to the reorder buffer files  55       -263 ps  24
``u_l2_interface/cache_update_data`` to ``l2_wb_data``              175      -260 ps  13
core reset synchronizer to reorder buffer and router state          150      -256 ps  30
==================================================================  =======  =======  =====

As in the partition, these are RTL paths. The L2 and shader ready inputs go into logic before any
register. The synchronized core reset fans out to thousands of flops and also gates the ready
and valid outputs, so the outputs wait for the whole reset tree; a registered copy for the port
gating would remove that. Fill data to the partitions is steered by the epoch compare in the same
cycle as it crosses the spine. ``l2_wb_data`` leaves its last register in the spine and crosses
the partition row to the south pins in the same cycle, where the plan has a register at each end.

Revised top RTL
---------------

The top RTL was revised after that list: ready inputs now load only skid and valid flops, each
unit registers its reset, two port-gating reset synchronizers gate the outputs, the mask cache's
SRAM controls come from flops, fills pass a steering register and writebacks a south-band
register. It synthesized to 47,354 cells and 17,426 flops. A second run on the old RTL was
stopped in global placement, and the third ran on the revised RTL against the partition's views
from its placed database before the setup repair (the partition's run 4).

The routability passes are off for the top: its estimate cannot see that the overflowed tiles
lie over the partitions. Global placement still took 46 minutes, nearly all of it in the first
timing-driven repair, which again buffered the long spine and L2 nets (``repair_design delta
area: 8958.602 um^2 (+90.42%)``).

=================  ===========  ==================
figure             run 1        run 3, revised RTL
=================  ===========  ==================
setup WNS, slow    -682.0 ps    -533.0 ps
setup TNS, slow    -374,509 ps  -68,004 ps
failing endpoints  2,103        1,110
hold WNS, fast     -2.0 ps      -9.7 ps
cells              126,766      156,747
SLVT share         3.4%         7.9%
cell area          19,699 um2   21,939 um2
utilization        63.5%        64.2%
=================  ===========  ==================

==================================================================  =======  =======  =====
start to end                                                        failing  worst    depth
==================================================================  =======  =======  =====
``u_l2_port_reset_sync`` to the L2 valid and ready outputs          3        -533 ps  26
``l2_wb_ready`` (port) to the writeback valid flops and clock gate  3        -356 ps  17
``u_l2_interface/landing_id_q`` to ``cache_fill_data``              444      -271 ps  29
``u_router`` spine registers to the inputs of partitions 0 and 3    232      -138 ps  37
``u_l2_interface/l2_wb_data`` to ``l2_wb_data`` (port)              14       -126 ps  17
response slice ``read_select_q`` to the reorder buffer              369      -72 ps   37
==================================================================  =======  =======  =====

Most of the depth here is wire. The L2 port registers, the L2 port reset synchronizer and the
writeback valid logic were placed in the spine, so each path to or from a south pin crosses the
partition row in the same cycle through a chain of 15 to 25 buffers. They belong in the south
band: an inclusive placement region over the band for ``u_l2_port_reset_sync`` and the
``l2_*``, ``landing_*``, ``skid_*`` and ``out_wb_*`` registers of ``u_l2_interface`` is the next
change to the top floorplan, not yet made. The router's spine registers drive all four
partitions from the middle of the spine, 500 um from partitions 0 and 3; the plan's capture slice
above each partition would take that in two steps. The landing to mask cache path is logic in
``u_l2_interface``.

.. image:: top_placed.png

The picture shows the cell density: the spine's logic gathers at its middle, around the reorder
buffer's register files and the mask cache, and the south band is nearly empty.
