# Placed timing by corner, the failing endpoints by unit, the threshold voltage mix and the
# utilization, for the run records.

# buffers that placement and repair added join the supply nets before the database is written
global_connect

set report [open [file join $::env(REPORTS_DIR) 3_placed_summary.rpt] w]

proc say {channel text} {
    puts $text
    puts $channel $text
}

# timing, slow corner setup and fast corner hold
foreach {scene side} {slow max fast min} {
    set paths [find_timing_paths -scenes [get_scenes $scene] -path_delay $side -group_path_count 20000 -slack_max 0]
    set worst 0.0
    set total 0.0
    set units {}
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        set unit [regsub -all {\[[0-9]+\]} [lindex [split [get_full_name [get_property $path endpoint]] /] 0] {}]
        dict incr units $unit
    }
    say $report [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
    dict for {unit count} $units {
        say $report [format "    %-40s %d" $unit $count]
    }
}
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 20 -format end > [file join $::env(REPORTS_DIR) 3_placed_paths.rpt]
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 5 >> [file join $::env(REPORTS_DIR) 3_placed_paths.rpt]

# threshold voltage mix and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
say $report [format "cells %d, SLVT %.1f%%, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
