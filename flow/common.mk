PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT

export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111

# graded Liberty
export LIB_DIR = $(PROJECT)/build/grade
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(ADDITIONAL_LIBS)

# synthesis
# The RVT buffers are loaded only as the ports' driving cell, and DONT_USE_CELLS keeps them out.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =

# Hierarchical synthesis runs the coarse passes a second time, and fsm then leaves an $alu with an
# unconnected input that crashes opt_clean. State machines are extracted in the first run only.
export SYNTH_ARGS = -noabc -nofsm

# floorplan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_replace.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_enable_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/global_place_hooks.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/placed_report.tcl

# The flow's own stage reports re-time the whole design several times a stage, minutes each at
# this size. Placed timing comes from placed_report.tcl instead.
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree's timing is repaired only once the constraints have measured the registers' mean clock
# arrival, which the port budgets count from.
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/wire_rc.tcl
export PRE_CTS_TCL ?= $(PROJECT)/flow/sram_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL
export TNS_END_PERCENT = 20

# routing and finishing
# The stock repair at global route is off. A level that needs one sets GRT_REPAIR
# (flow/global_route_repair.tcl), which repairs hold with the kit's hold buffers as the tree's
# repair does.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/global_route_report.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# The SRAM models ship with an abstract only.
export GDS_ALLOW_EMPTY = fake.*
