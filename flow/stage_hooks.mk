# Each hook script is a prerequisite of the stage that runs it, so that a changed script
# restarts the flow from that stage.
stage_results = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base

$(stage_results)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(PROJECT)/flow/pin_rows.tcl
$(stage_results)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(stage_results)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(stage_results)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PROJECT)/flow/scan_enable_tree.tcl $(PROJECT)/flow/scan_stitch.tcl
$(stage_results)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(stage_results)/4_1_cts.odb: $(POST_CTS_TCL) $(LAYER_PARASITICS_FILE)
$(stage_results)/4_1_cts.odb: $(PROJECT)/flow/scan_restitch.tcl $(PROJECT)/flow/hold_mend.tcl
$(stage_results)/4_1_cts.odb: $(PRE_CTS_TCL) $(PROJECT)/flow/sram_clock_detach.tcl $(PROJECT)/flow/sram_clock_attach.tcl $(CTS_BALANCE_TCL) $(PROJECT)/flow/gated_tree_flatten.tcl $(PROJECT)/flow/clock_gate_split.tcl
$(stage_results)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL) $(PROJECT)/flow/global_route_layers.tcl
$(stage_results)/5_2_route.odb: $(PROJECT)/flow/route_eco.tcl $(PROJECT)/flow/hold_mend.tcl
$(stage_results)/5_1_grt.odb: $(PROJECT)/flow/global_route_repair.tcl
