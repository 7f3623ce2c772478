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
nets and doubled the cell area (``repair_design delta area: 9005.979 um^2 (+98.81%)``), which
is the 60 ps transition limit on spine and L2 nets of several hundred micrometres. The routing
estimate reported more than half of its tiles overflowed (``Number of overflowed tiles: 542900
(55.76%)``), which is the partitions' share of the die (177,000 of 316,800 um2). No top cell can
be placed there, so the 16 routability passes that followed could not change it. Global routing
will say whether M7 over the partitions carries the L2 wires.

=========================  ==================
figure                     placed
=========================  ==================
setup WNS, slow            -682.0 ps
setup TNS, slow            -374,509 ps
failing endpoints          2,103
hold WNS, fast             -2.0 ps (ideal clocks)
cells                      126,766
SLVT share                 3.4%
cell area                  19,699 um2
utilization                63.5% (macros 180,635 um2)
=========================  ==================

The failing endpoints by start and end (worst slack, logic depth of the worst path):

==================================================================  ========  =======  =====
start to end                                                        failing   worst    depth
==================================================================  ========  =======  =====
``l2_req_ready`` (port) to ``u_l2_interface`` request registers     66        -682 ps  23
``u_mask_cache/state_q`` to ``u_mask_cache`` line data              512       -550 ps  28
core reset synchronizer to ready and valid outputs                  6         -518 ps  22
``u_l2_interface/epoch_q`` to the partitions' fill inputs           945       -318 ps  30
``u_mask_cache/beat_q`` to the mask cache SRAMs                     55        -284 ps  26
``rsp0_ready``, ``rsp1_ready`` (ports) to the reorder buffer files  55        -263 ps  24
``u_l2_interface/cache_update_data`` to ``l2_wb_data``              175       -260 ps  13
core reset synchronizer to reorder buffer and router state          150       -256 ps  30
==================================================================  ========  =======  =====

As in the partition, these are RTL paths. The L2 and shader ready inputs go into logic before any
register. The synchronized core reset fans out to thousands of flops and also gates the ready
and valid outputs, so the outputs wait for the whole reset tree; a registered copy for the port
gating would remove that. Fill data to the partitions is steered by the epoch compare in the same
cycle as it crosses the spine. ``l2_wb_data`` leaves its last register in the spine and crosses
the partition row to the south pins in the same cycle, where the plan has a register at each end.
