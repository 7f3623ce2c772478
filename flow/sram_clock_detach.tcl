# SRAM clock pins are taken off their nets before the tree is built and hung on the register
# tree afterwards (flow/sram_clock_attach.tcl). Left on, the tree builder puts them on its macro
# tree with the clock gates and hardened blocks and balances that tree only coarsely against the
# registers, so an SRAM's clock arrived well ahead of the flops that it exchanges data with.
# Hardened partitions stay on: the builder reads their insertion delay from their timing views.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master] && ![string match fakeregfile* $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "sram clocks: [llength $::sram_clock_pins] SRAM clock pins taken off before the tree"
