include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = atu_top
export DESIGN_NICKNAME = atu_top
export SDC_FILE = $(PROJECT)/constraints/atu_top.sdc

# The partition is read as a hardened block, through the abstract and timing models written
# from its own database.
export PARTITION_VIEWS = $(PROJECT)/build/atu_partition/results/asap7/atu_partition/base
export SYNTH_BLACKBOXES = atu_partition
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/atu_top/blackbox_parameters.tcl
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	$(PARTITION_VIEWS)/atu_partition.lef

# The partition's SRAM libraries are loaded too, because the slang frontend elaborates every
# module in rtl/, the partition's SRAM wrappers included, and needs each macro they name.
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/atu_partition_slow.lib
export TYPICAL_LIB_FILES += $(PARTITION_VIEWS)/atu_partition_typical.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/atu_partition_fast.lib

# floorplan
export DIE_AREA = 0 0 1131.462 349.38
export CORE_AREA = 0.54 0.54 1130.922 348.84
export FOOTPRINT_TCL = $(PROJECT)/flow/atu_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/atu_top/macros.tcl
export PDN_TCL = $(PROJECT)/flow/atu_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The placer's routing estimate counts the partitions as overflowed (55.8% of the tiles, the
# partitions' share of the die), where no top cell can go, so its routability passes only cost
# time. Routing is judged by the global router instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# The timing-driven passes are off. Their buffering stops with RSZ-2008 (wire step options empty)
# on a net of several hundred loads held in one fence: a partition slice's capture select in tops
# 8, 9 and 12, and wb_grant_q[1] beside the mask cache in top 28. Every register stage now has a
# fence where the plan puts it (flow/atu_top/spine_fences.tcl), which is what those passes were
# kept for. Note that without them the repair left 46.4% of the cells SLVT in top 28b, as in top 7.
export GPL_TIMING_DRIVEN = 0
export LEVEL_GLOBAL_PLACE_TCL = $(PROJECT)/flow/atu_top/l2_port_pins.tcl $(PROJECT)/flow/atu_top/wire_drivers.tcl

# clock tree
# Clock nets above the leaves run on M6 and M7, from the west clock pin to the spine's middle.
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_WIRE_LAYER = M6
export PRE_CTS_TCL = $(PROJECT)/flow/atu_top/clock_trunk.tcl
# The top's wide clock gates are not split (flow/clock_gate_split.tcl, CLOCK_GATE_SPLIT_SPAN): in
# top 22, splitting a writeback landing gate whose 562 flops spread over 740 um into seven copies
# left its enable to cross the die in one cycle, -1,631 ps at SS after the tree. Those registers'
# placement needs the fix, not the gate.
export CTS_BALANCE_TCL = $(PROJECT)/flow/atu_top/partition_clock_pad.tcl

# Setup repair after the tree is off (flow/cts_repair.tcl, CTS_SETUP_REPAIR). Top 29's tree left
# -1,122 ps at SS on 11,478 endpoints (TNS -704 ns), and 400 of the repair's iterations moved TNS
# by less than 0.1% without changing the worst path (the rsp1_valid output). Those misses need
# the tree's skew and the placement fixed, not repair.
export CTS_SETUP_REPAIR = 0
# Hold repair after the tree is off as well (CTS_HOLD_REPAIR). On top 29's tree 19,984 endpoints
# missed hold (at FF the worst by 277 ps, from the req1_valid input into its request port and on
# the reorder buffer's register file write data). After 5,940 iterations (10 minutes, 12 threads)
# the repair's worst, -397.0 ps with its 10 ps margin, had not moved, and TNS had gone from
# -1,747.0 to -1,431.0 ns. The misses come from the tree: gated
# branches balanced to 1,771 ps at SS, with the ungated flops and the ports far from that.
export CTS_HOLD_REPAIR = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/atu_top/pre_global_route.tcl
# The platform holds back 25% of every layer. With that, top 29's route still had overflow on
# 2.4% of the spine's tiles in its report after 5 extra iterations (4 minutes each), each over by about a third
# of its tracks (mean 7.0 of 20.7 horizontally), and on 1.7% of those over the partitions, where
# the overflowing tiles have no track at all: repeater hops of 200 um over the partitions whose
# column, to all appearance, lies under one of the top's M7 straps (a pair of 0.544 um every 10.8 um),
# and jogs over the partitions, where no horizontal layer is free. The partition routed
# without overflow with 8% held back (5% on M5, none on M6) and its detailed route then found its
# violations at pin edges, not in open wiring; the top holds back 10%. In top 29's third route
# this took the listed overflow from 95,456 to 87,590 between the 5th and 10th extra iterations
# (6 minutes each), so the overflow needs the floorplan changed (runs/top_clock_tree.rst).
export GRT_LAYER_ADJUSTMENT = 0.10
# The first top global route keeps its overflow, so that it can be read on the database
# (flow/global_route_layers.tcl).
export GRT_ALLOW_CONGESTION = 1
# As at the partition: the platform has no antenna diode, so repair can insert nothing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Detailed routing stops after 6 iterations; partition 21 was down to 4,385 violations after its
# sixth, and the top's first route must leave time for its sign-off run.
export DETAILED_ROUTE_END_ITERATION = 6

# finishing
# The top's GDS holds the routed partition's layout, so that it is the whole design.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/atu_top/final_layer_rc.tcl

include $(PROJECT)/flow/stage_hooks.mk
$(stage_results)/2_2_floorplan_macro.odb: $(PROJECT)/flow/atu_top/south_band.tcl $(PROJECT)/flow/atu_top/spine_fences.tcl
$(stage_results)/3_3_place_gp.odb: $(LEVEL_GLOBAL_PLACE_TCL)
