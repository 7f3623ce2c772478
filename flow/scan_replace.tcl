# Yosys maps to DFFHQN, which has no scan input. Each one is replaced by the LVT SDFH of the same
# drive by editing the database, because scan_replace crashes on ASAP7. Flops stay LVT even where
# the floorplan's repair swapped them to SLVT, and the resizer can't swap them back, because SDF*
# is barred from its cells. The asynchronous-reset flops of the reset synchronizers have no scan
# twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 101 "scan_en drives nothing, so the scan flops would have no enable"
}

set replaced 0
foreach flop [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$flop getMaster] getName] -> drive]} {
        continue
    }
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # scan input from the flop's own output until the chains are stitched, so that the pin is
    # driven and its hold path is a real one
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr replaced
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFH* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan replacement: $replaced flops replaced, $left plain flops left"
if {$replaced == 0 || $left > 0} {
    utl::error FLW 102 "scan replacement left $left plain flops after replacing $replaced"
}
