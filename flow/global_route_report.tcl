source $::env(PROJECT)/flow/global_route_repair.tcl

# timing with global route parasitics, slow corner setup and fast corner hold, for the run records
set report [open [file join $::env(REPORTS_DIR) 5_global_route_summary.rpt] w]
foreach {scene side} {slow max fast min} {
    set paths [find_timing_paths -scenes [get_scenes $scene] -path_delay $side -group_path_count 20000 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set line [format "%s %s after global route: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
    puts $line
    puts $report $line
}
close $report
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 10 -format end > [file join $::env(REPORTS_DIR) 5_global_route_paths.rpt]
report_checks -scenes [get_scenes fast] -path_delay min -group_path_count 10 -format end >> [file join $::env(REPORTS_DIR) 5_global_route_paths.rpt]
report_checks -scenes [get_scenes slow] -path_delay max -group_path_count 3 >> [file join $::env(REPORTS_DIR) 5_global_route_paths.rpt]
