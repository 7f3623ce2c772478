#!/usr/bin/env tclsh
# usage: tclsh scripts/grade_liberty.tcl KIT_LIBERTY_DIR OUTPUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: grade_liberty.tcl KIT_LIBERTY_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv kit_dir out_dir

# end-of-life aging, applied to the slow corner only
set aging 1.08

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_liberty_text {path text} {
    set channel [open $path.part wb]
    if {[string match *.gz $path]} {
        zlib push gzip $channel
    }
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc scale_number {value factor} {
    return [format %.6g [expr {$value * $factor}]]
}

# scale every value of the cell_rise and cell_fall tables; transitions, checks and power stay
proc scale_delays {text factor count_name} {
    upvar $count_name count
    set count 0
    set graded ""
    set done 0
    set table_pattern {\m(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^{}]*\}}
    foreach range [regexp -all -indices -inline $table_pattern $text] {
        lassign $range first last
        set table [string range $text $first $last]
        if {![regexp -indices {values\s*\(([^)]*)\)} $table -> values_range]} {
            continue
        }
        lassign $values_range values_first values_last
        set values [string range $table $values_first $values_last]
        regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values "\[scale_number & $factor\]" command
        set values [subst -novariables -nobackslashes $command]
        append graded [string range $text $done [expr {$first - 1}]]
        append graded [string range $table 0 [expr {$values_first - 1}]]
        append graded $values
        append graded [string range $table [expr {$values_last + 1}] end]
        set done [expr {$last + 1}]
        incr count
    }
    append graded [string range $text $done end]
    return $graded
}

proc first_delay {text} {
    if {![regexp {\mcell_rise\s*\([^)]*\)\s*\{[^{}]*?values\s*\(\s*\\?\s*"\s*([-+0-9.eE]+)} $text -> value]} {
        error "no cell_rise table found"
    }
    return $value
}

file mkdir $out_dir

# the releases that the platform's configuration names
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

set sources {}
foreach {group release} $releases {
    foreach vt {LVT RVT SLVT} {
        foreach corner {SS TT FF} {
            set source [file join $kit_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
            if {![file exists $source]} {
                puts stderr "grade: $source is missing"
                exit 1
            }
            lappend sources $source
        }
    }
}

set summary {}
foreach source [lsort $sources] {
    set target [file join $out_dir [file tail $source]]

    # the kit links some releases to newer files: copy what the link points at
    if {[file type $source] eq "link"} {
        set source [file join [file dirname $source] [file readlink $source]]
    }

    if {![string match *_SS_* [file tail $source]]} {
        file copy -force $source $target
        lappend summary "[file tail $source] 1.0 copied"
        continue
    }

    set text [read_liberty_text $source]
    if {![regexp {^\s*(/\*.*?\*/\s*)?library\s*\(} $text]} {
        puts stderr "grade: $source is not a Liberty library"
        exit 1
    }
    set graded [scale_delays $text $aging tables]
    if {$tables == 0} {
        puts stderr "grade: $source holds no cell_rise or cell_fall table"
        exit 1
    }

    # check one arc of the result before it is used
    set ratio [expr {[first_delay $graded] / [first_delay $text]}]
    if {abs($ratio - $aging) > 1e-4} {
        puts stderr "grade: $source scaled by $ratio, not $aging"
        exit 1
    }

    write_liberty_text $target $graded
    lappend summary "[file tail $source] $aging $tables tables"
}

set channel [open [file join $out_dir graded.txt] w]
puts $channel [join $summary \n]
close $channel
puts "grade: [llength $summary] files in $out_dir"
