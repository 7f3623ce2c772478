# usage: ODB=... SPINE_Y=um [DX=um] openroad -exit -no_init scripts/cut_count.tcl
# Counts the signal nets of a placed top that cross the vertical line at the core's centre plus DX
# (default 0): those whose pins all lie at or above SPINE_Y (the spine) and those that reach below
# it. The spine's nets are also sorted by the module of the cell that drives them, traced back
# through buffers and inverters to a register, a gate or a port. A net counts once however many
# times its route would cross the line.
foreach name {ODB SPINE_Y} {
  if {![info exists ::env($name)]} {
    puts "CUT ERROR: $name is not set"
    exit 2
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CUT ERROR: no block in $::env(ODB)"
  exit 2
}
set core [$block getCoreArea]
set dx [expr {[info exists ::env(DX)] ? $::env(DX) : 0}]
set cut [expr {([$core xMin] + [$core xMax]) / 2 + [ord::microns_to_dbu $dx]}]
set spine_y [ord::microns_to_dbu $::env(SPINE_Y)]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# the first driver behind buffers and inverters: a cell's name, a port's, or ? for an undriven net
proc source_of {net} {
  for {set hop 0} {$hop < 500} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
      }
      return "?"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "?"
    }
    set net $input
  }
  return "?"
}

# a cell's module path with instance indices folded, or the port
proc group_of {name} {
  set name [regsub -all {\\} $name ""]
  if {[string match "port *" $name] || $name eq "?"} {
    return $name
  }
  set path [join [lrange [split $name /] 0 end-1] /]
  if {$path eq ""} {
    return "(top level)"
  }
  return [regsub -all {\[[0-9]+\]} $path {[n]}]
}

set in_spine 0
set below 0
array set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::min {*}$xs] >= $cut || [tcl::mathfunc::max {*}$xs] <= $cut} {
    continue
  }
  if {[tcl::mathfunc::min {*}$ys] < $spine_y} {
    incr below
    continue
  }
  incr in_spine
  set group [group_of [source_of $net]]
  if {![info exists groups($group)]} {
    set groups($group) 0
  }
  incr groups($group)
}
puts [format "cut at x %.1f um: %d nets in the spine (pins at y >= %.1f um), %d reaching below it" \
  [ord::dbu_to_microns $cut] $in_spine $::env(SPINE_Y) $below]
set rows {}
foreach {group count} [array get groups] {
  lappend rows [list $count $group]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "  %6d  %s" {*}$row]
}
