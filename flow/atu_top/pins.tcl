# Shader ports on the north edge, centred over the spine, port 0 west of port 1. L2 ports on the
# south edge under the two middle partitions. APB, clocks, resets and test on the west edge, with
# the core clock at the spine's height, where its trunk starts towards the spine's middle.
source [file join [file dirname [info script]] .. pin_rows.tcl]

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$width / 2.0}]

# north: 1,768 pins over 400 um
set shader_span 400.0
spread_pins [ordered_pins {req0_valid req0_ready req0_data* rsp0_valid rsp0_ready rsp0_data*}] north \
    [expr {$middle - $shader_span / 2}] $middle
spread_pins [ordered_pins {rsp1_valid rsp1_ready rsp1_data* req1_valid req1_ready req1_data*}] north \
    $middle [expr {$middle + $shader_span / 2}]

# south: the two middle partitions span about 510 um
set l2_span 500.0
spread_pins [ordered_pins {l2_wb_valid l2_wb_ready l2_wb_addr* l2_wb_data* l2_req_valid l2_req_ready l2_req_addr* l2_req_id* l2_fill_valid l2_fill_ready l2_fill_id* l2_fill_data*}] south \
    [expr {$middle - $l2_span / 2}] [expr {$middle + $l2_span / 2}]

# west: test and resets low, APB high, the core clock at the spine's middle height
set spine_middle [expr {$height - 52.0}]
place_pin -pin_name clk -layer M4 -location [list 0 [on_track $spine_middle 0.012 0.048]] -pin_size {0.108 0.024} -force_to_die_boundary
spread_pins [ordered_pins {scan_in* scan_out* scan_en test_mode rst_n}] west 20.0 [expr {$spine_middle - 20.0}]
spread_pins [ordered_pins {apb_clk apb_rst_n apb_p* apb_irq}] west [expr {$spine_middle + 5.0}] [expr {$height - 5.0}]

check_all_pins_placed
