include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME = atu_partition
export DESIGN_NICKNAME = atu_partition
export SDC_FILE = $(PROJECT)/constraints/atu_partition.sdc

export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# floorplan
export DIE_AREA = 0 0 268.704 192.24
export CORE_AREA = 0.54 0.54 268.164 191.70
export FOOTPRINT_TCL = $(PROJECT)/flow/atu_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/atu_partition/macros.tcl
export PDN_TCL = $(PROJECT)/flow/atu_partition/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/atu_partition/post_pdn.tcl
# In front of each payload SRAM's pin edge, for 14 um beyond the halo, two of every three rows
# are blocked to placement (flow/atu_partition/pin_edge_screen.tcl) until the fill step
# (flow/atu_partition/pin_edge_screen_lift.tcl).
export PIN_EDGE_SCREEN_WIDTH ?= 14
export PIN_EDGE_SCREEN_PERIOD ?= 3
export PIN_EDGE_SCREEN_OPEN ?= 1
export PRE_FILLCELL_TCL = $(PROJECT)/flow/atu_partition/pin_edge_screen_lift.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# At 0.62 the placer packed the cells under the pin edge and left the corners beside the tile
# banks empty, and global routing overflowed there. The standard cells take 44% of the area that
# the macros leave.
export PLACE_DENSITY = 0.58
export PRE_DETAIL_PLACE_TCL = $(PROJECT)/flow/placed_repair.tcl

# clock tree
# Clock nets above the leaves run on M5 and M6, so the tree is estimated with M5's resistance.
export MIN_CLK_ROUTING_LAYER = M5
export CLOCK_WIRE_LAYER = M5
export CTS_BALANCE_TCL = $(PROJECT)/flow/clock_gate_advance.tcl
# Gates whose flops span more than 120 um are copied for each 60 um stretch
# (flow/clock_gate_split.tcl), and gates with up to 160 flops (the queue entries' 73, and most
# copies) drive their leaf buffers directly, one for each 20 flops (flow/gated_tree_flatten.tcl).
export PRE_CTS_TCL = $(PROJECT)/flow/atu_partition/pre_cts.tcl
export CLOCK_GATE_SPLIT_SPAN = 120
export CLOCK_GATE_SPLIT_STRETCH = 60
export CTS_FLATTEN_GATED_MAX = 160
export CTS_FLATTEN_GROUP = 20
# The tree builder gives its upper nets a non-default rule of double spacing (CTS_NDR_*, 149 nets
# in partition 15), so each takes two tracks of M5 or M6, where a third of M6 is kept free. Global
# routing of partition 15 with the clock on M4 to M6 still overflowed at its 29th extra iteration
# and then began to drop these rules net by net (GRT-0273). The tree is built without them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# routing
# With 25% of each layer held back, partition 14's placement kept 3 overflowed tiles after 30
# extra iterations, at the compare SRAM's pin edge, with 43% of the derated resources in use;
# the router's own hint was 17%.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_layers.tcl
# Partition 16 with 20% held back kept 525 to 585 overflowed edges from the tenth extra iteration
# on, 68 to 95 with 15%, and 4 with M2 to M4 at 15%, M5 at 10% and M6 at 0%. Its detours around
# those edges made the routed clock reach the lookup stage up to 330 ps late. With 8%, 5% and 0%
# it routed without overflow by the 14th iteration, the clock above the leaves on M5 and M6
# alone (runs/partition_route.rst, run N). M6 is the top layer, with no cell pins and no via
# above it, and its reserved third is an obstruction already outside the router's resources.
export GRT_LAYER_ADJUSTMENT = 0.08
export GRT_LAYER_ADJUSTMENTS = M5 0.05 M6 0.0
# Repair against the global route's parasitics (flow/global_route_repair.tcl, GRT_REPAIR = 1)
# took run N2's setup from -164.1 to -112.0 ps, but its hold repair stalled at -64.9 ps on bank 3's
# write data and ran on without gain. The route ECO (flow/route_eco.tcl) repairs both against
# extracted parasitics instead, so the global route goes straight to detailed routing.
export GRT_REPAIR = 0
# The platform has no antenna diode (GRT-0246), so antenna repair can insert nothing. At global
# route, with overflow kept, the parasitics estimate after it found no routes (EST-0005); after
# detailed routing the stage reruns the detailed router after each repair, up to five times, while
# violations remain. Antenna violations are counted after detailed routing (drt_antennas.log) and
# by sign-off.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The detailed router runs the platform's full schedule of 64 iterations, or stops sooner without
# violations. Its later iterations weigh fixed shapes and markers more, and capped at 20 it left
# one M6 spacing against a VDD strap at the west payload SRAM's north-west corner.
export DETAILED_ROUTE_END_ITERATION = 64

# The route ECO (flow/route_eco.tcl) repairs setup and hold after detailed routing, and routes
# the changed nets again. It is off: on a copy of partition 22b's detailed route its repair took
# setup from -252.1 to -104.5 ps and hold to +10.0 ps, but its detailed route reported 2,895,700
# violations 16 minutes into its first iteration (35.6 GB) and was stopped, without a result.
# ROUTE_ECO=1 turns it on; flow/route_eco_run.tcl runs it alone from the kept detailed route.
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/route_eco.tcl
export ROUTE_ECO = 0

include $(PROJECT)/flow/stage_hooks.mk
$(stage_results)/2_4_floorplan_pdn.odb: $(PROJECT)/flow/atu_partition/m6_reserve.tcl $(PROJECT)/flow/atu_partition/pin_edge_screen.tcl
$(stage_results)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL)
