# The tree builder balances each partition's clock pin by the maximum clock tree path of its
# timing view, so the partition's registers, whose arrivals spread between the view's minimum and
# maximum paths, are clocked ahead of the top's own registers. Delay buffers ahead of each
# partition's clock pin bring the middle of that spread to the mean arrival at the top's flops at
# SS. Sourced after the tree is built and the constraints are read again, before timing repair.

# the middle of the minimum and maximum clock tree paths of the clock pin in a Liberty view, in ps
proc pad_partition_insertion {lib_file} {
    set channel [open $lib_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set unit ""
    set in_clock 0
    set kind ""
    set in_rise 0
    set values [dict create]
    foreach line $lines {
        if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> found]} {
            set unit $found
        }
        if {[regexp {^\s*pin\s*\(\s*"?clk"?\s*\)} $line]} {
            set in_clock 1
            continue
        }
        if {!$in_clock} {
            continue
        }
        if {[regexp {^\s*pin\s*\(} $line]} {
            break
        }
        if {[regexp {timing_type\s*:\s*"?(min_clock_tree_path|max_clock_tree_path)"?} $line -> kind]} {
            continue
        }
        if {[regexp {^\s*cell_rise} $line]} {
            set in_rise 1
            continue
        }
        if {$in_rise && $kind ne "" && [regexp {values\s*\((.*)\)} $line -> numbers]} {
            set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers]
            dict set values $kind [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
            set in_rise 0
            set kind ""
        }
    }
    if {$unit eq ""} {
        utl::error FLW 315 "clock pad: no time unit of 1ps or 1ns in $lib_file"
    }
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![dict exists $values $kind]} {
            utl::error FLW 311 "clock pad: no $kind arc with cell_rise values on clk in $lib_file"
        }
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    return [expr {$scale * ([dict get $values min_clock_tree_path] + [dict get $values max_clock_tree_path]) / 2.0}]
}

proc pad_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each partition's clock pin, taken off before the tree (flow/atu_top/clock_trunk.tcl), gets a
# chain of repeaters from the trunk's output at the spine's centre, along the spine and then down
# to the middle of the partition's north edge, at most 120 um apart.
if {[info exists ::partition_clock_pins]} {
    set block [ord::get_db_block]
    set trunk [$block findInst $::clock_trunk_name]
    set root_net [[$trunk findITerm Y] getNet]
    lassign [$trunk getLocation] root_x root_y
    set chain_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    foreach name $::partition_clock_pins {
        set pin_iterm [[$block findInst $name] findITerm clk]
        set box [$pin_iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [$box yMax]
        set run_x [expr {abs($pin_x - $root_x)}]
        set run_y [expr {abs($root_y - $pin_y)}]
        set stages [expr {max(1, int(ceil(double($run_x + $run_y) / [ord::microns_to_dbu 120.0])))}]
        set net $root_net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            # the point a share stage/stages along the route, horizontal first
            set along [expr {($run_x + $run_y) * $stage / $stages}]
            if {$along <= $run_x} {
                set x [expr {$root_x + ($pin_x > $root_x ? $along : -$along)}]
                set y $root_y
            } else {
                set x $pin_x
                set y [expr {$root_y - ($along - $run_x)}]
            }
            set buffer [odb::dbInst_create $block $chain_master "${name}_clock_chain_$stage"]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "${name}_clock_chain_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x [expr {min($y, $root_y)}]
            $buffer setPlacementStatus PLACED
        }
        $pin_iterm connect $net
        puts "clock pad: $name clock pin fed from the trunk through $stages repeaters"
    }
    detailed_placement
    estimate_parasitics -placement
}

set lib_file $::env(PARTITION_VIEWS)/atu_partition_slow.lib
set inside [pad_partition_insertion $lib_file]

set flops {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "atu_partition" && ![string match fake* $cell]} {
        lappend flops [pad_arrival $pin]
    }
}
if {[llength $flops] == 0} {
    utl::error FLW 313 "clock pad: no top flop on clk"
}
set target [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
puts [format "clock pad: top flops' mean arrival %.1f ps at SS, partition registers' middle %.1f ps after the pin" $target $inside]

set pad_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set partitions [get_cells -filter "ref_name == atu_partition" *]
if {[llength $partitions] == 0} {
    utl::error FLW 314 "clock pad: no atu_partition instance"
}
foreach partition $partitions {
    set name [get_full_name $partition]
    set pin [get_pins $name/clk]
    set before [expr {[pad_arrival $pin] + $inside}]
    # just north of the pin, in the spine; the legalizer moves the buffers to rows
    set box [[[ord::get_db_block] findITerm $name/clk] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]]
    set count 0
    # Top 29's tree (wide gates not split) put the top flops' mean at 2,073 ps at SS, and 24
    # buffers left the partitions' registers 355 ps ahead of it; the limit is 48.
    while {[pad_arrival $pin] + $inside < $target - 5.0 && $count < 48} {
        insert_buffer -buffer_cell $pad_cell -load_pins $pin -location $location \
            -buffer_name ${name}_clock_pad_$count -net_name ${name}_clock_pad_$count
        incr count
    }
    puts [format "clock pad: %s registers' middle %.1f ps before, %.1f ps after %d buffers" \
        $name $before [expr {[pad_arrival $pin] + $inside}] $count]
}

estimate_parasitics -placement
detailed_placement
