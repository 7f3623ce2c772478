# usage: openroad -exit -no_init scripts/check_layout.tcl
# env: LEVEL (atu_partition or atu_top), ODB (routed database), optional PENDING (default signoff/pending),
#   optional LEF (the partition's abstract, default build/atu_partition/results/asap7/atu_partition/base/atu_partition.lef)
# exit status 1 on any miss, 2 when the check cannot run

proc fail_to_run {message} {
  puts "CHECK ERROR: $message"
  exit 2
}

foreach name {LEVEL ODB} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {atu_partition atu_top}} {
  fail_to_run "unknown level $level"
}
if {![file readable $::env(ODB)]} {
  fail_to_run "cannot read $::env(ODB)"
}

set misses 0
set checks 0
set opened {}

# Rows under floorplan/LEVEL/ITEM in the pending list keep a miss open. The floorplan check reads
# the same rows, so only this script's own items are taken here.
set items {m6_tracks m6_abstract clock_layers slvt_share}
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set pending {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^floorplan/$level/(\\S+)\\s+\\S" $line -> item] && $item in $items} {
      lappend pending $item
    }
  }
  close $handle
}

proc judge {ok name detail} {
  incr ::checks
  if {$ok} {
    puts [format "pass  %-16s %s" $name $detail]
  } elseif {$name in $::pending} {
    lappend ::opened $name
    puts [format "OPEN  %-16s %s" $name $detail]
  } else {
    incr ::misses
    puts [format "MISS  %-16s %s" $name $detail]
  }
}

proc info_line {name detail} {
  puts [format "info  %-16s %s" $name $detail]
}

# targets of the specification
if {$level eq "atu_partition"} {
  set clock_layers {M5 M6}
} else {
  set clock_layers {M6 M7}
}
set clock_layer_share 0.90
set m6_use_limit [expr {2.0 / 3.0}]
set slvt_share_limit 0.25

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_to_run "no block in $::env(ODB)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail_to_run "$::env(ODB) has no routed signal wires"
}

# shapes of a routed wire: segment or via, its layers and its box
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set kind via
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set kind segment
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes [list $kind $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::delete_dbWirePathShape $shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# A segment's box runs half its width past each end point, so its length is the long side less
# the short one.
proc segment_length {x_low y_low x_high y_high} {
  set dx [expr {$x_high - $x_low}]
  set dy [expr {$y_high - $y_low}]
  return [expr {max($dx, $dy) - min($dx, $dy)}]
}

# SLVT share
# Fill, tap and decap cells are left out, because they carry no logic; macros are not counted.
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_name [$master getName]
  if {[string match "FILLER*" $cell_name] || [string match "TAPCELL*" $cell_name] || [string match "DECAP*" $cell_name]} {
    continue
  }
  incr cell_count
  if {[string match "*_ASAP7_75t_SL" $cell_name]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 0.0}]
judge [expr {$cell_count > 0 && $slvt_share <= $slvt_share_limit}] slvt_share \
  [format "%.1f%% (%d SLVT of %d standard cells without fill, tap and decap; limit %.0f%%)" \
     [expr {100 * $slvt_share}] $slvt_count $cell_count [expr {100 * $slvt_share_limit}]]

# clock tree above the leaves
# The tree is followed from each clock port through buffers, inverters and clock gates. A net is
# above the leaf level when it drives one of those cells or a hardened partition's clock pin. The
# tree builder's dummy loads drive nothing, so they leave a leaf net a leaf.
proc is_tree_cell {master} {
  foreach pattern {BUF* INV* CKINV* HB* ICG*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {clk apb_clk}} {
    lappend clock_ports $bterm
  }
}
if {[llength $clock_ports] == 0} {
  fail_to_run "no clock port (clk, apb_clk) in the block"
}

set upper_nets {}
set leaf_nets {}
set frontier {}
foreach bterm $clock_ports {
  if {[$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set upper 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] eq "atu_partition"} {
        set upper 1
      } elseif {[is_tree_cell $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set upper 1
            lappend next [$output getNet]
          }
        }
      }
    }
    if {$upper} {
      lappend upper_nets $net
    } else {
      lappend leaf_nets $net
    }
  }
  set frontier $next
}

set total 0
set on_layers 0
set by_layer {}
set unrouted {}
foreach net $upper_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layers x_low y_low x_high y_high
    if {$kind eq "via"} {
      continue
    }
    set length [segment_length $x_low $y_low $x_high $y_high]
    dict incr by_layer $layers $length
    incr total $length
    if {$layers in $clock_layers} {
      incr on_layers $length
    }
  }
}
set layer_text {}
foreach {layer length} [lsort -stride 2 -index 0 $by_layer] {
  if {$length >= $dbu} {
    lappend layer_text [format "%s %.0f" $layer [expr {double($length) / $dbu}]]
  }
}
set layer_text [join $layer_text ", "]
info_line clock_nets "[llength $upper_nets] above the leaf level, [llength $leaf_nets] leaf nets; um by layer: $layer_text"
set clock_share [expr {$total ? double($on_layers) / $total : 0.0}]
set detail [format "%.1f%% of %.0f um on %s (limit %.0f%%)" [expr {100 * $clock_share}] \
  [expr {double($total) / $dbu}] [join $clock_layers " and "] [expr {100 * $clock_layer_share}]]
if {[llength $unrouted]} {
  append detail ", [llength $unrouted] nets unrouted [lrange $unrouted 0 2]"
}
judge [expr {$total > 0 && $clock_share >= $clock_layer_share && [llength $unrouted] == 0}] clock_layers $detail

# M6 tracks of the partition
if {$level eq "atu_partition"} {
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  if {$grid eq "NULL"} {
    fail_to_run "no M6 track grid"
  }
  set track_count 0
  foreach y [$grid getGridY] {
    if {$y > [$core yMin] && $y < [$core yMax]} {
      incr track_count
    }
  }
  set track_ys [lsort -integer [$grid getGridY]]
  set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
  set available [expr {double($track_count) * [$core dx]}]

  # reserved bands, the full-width M6 blockages
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }

  # A wire takes as many tracks as its width and spacing span pitches, so a clock wire under a
  # double width and spacing rule counts twice.
  set used 0.0
  set intrusions 0
  set intruders {}
  set default_spacing [$m6 getSpacing]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set spacing $default_spacing
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getLayerRule $m6] ne "NULL"} {
      set spacing [[$rule getLayerRule $m6] getSpacing]
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layers x_low y_low x_high y_high
      if {"M6" ni $layers} {
        continue
      }
      foreach band $bands {
        lassign $band band_low band_high
        if {$y_high > $band_low && $y_low < $band_high} {
          incr intrusions
          if {[llength $intruders] < 3 && [$net getName] ni $intruders} {
            lappend intruders [$net getName]
          }
        }
      }
      if {$kind eq "segment"} {
        set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
        set tracks [expr {max(1, round(double($width + $spacing) / $pitch))}]
        set x_low [expr {max($x_low, [$core xMin])}]
        set x_high [expr {min($x_high, [$core xMax])}]
        set y_low [expr {max($y_low, [$core yMin])}]
        set y_high [expr {min($y_high, [$core yMax])}]
        if {$x_high > $x_low && $y_high > $y_low} {
          set used [expr {$used + [segment_length $x_low $y_low $x_high $y_high] * $tracks}]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          lassign $band band_low band_high
          if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
            incr intrusions
            if {[llength $intruders] < 3 && [$net getName] ni $intruders} {
              lappend intruders [$net getName]
            }
          }
        }
      }
    }
  }

  set reserved 0
  foreach band $bands {
    lassign $band band_low band_high
    incr reserved [expr {($band_high - $band_low) / $pitch}]
  }
  set share [expr {$available > 0 ? $used / $available : 1.0}]
  set detail [format "%.1f%% of %d tracks x %.1f um used by signal and clock wires (limit 66.7%%), %d reserved bands of %d tracks with %d shapes in them" \
    [expr {100 * $share}] $track_count [expr {double([$core dx]) / $dbu}] [llength $bands] $reserved $intrusions]
  if {$intrusions} {
    append detail " from [join $intruders {, }]"
  }
  judge [expr {$share <= $m6_use_limit && [llength $bands] > 0 && $intrusions == 0}] m6_tracks $detail

  # M6 obstructions of the abstract
  set lef_file build/atu_partition/results/asap7/atu_partition/base/atu_partition.lef
  if {[info exists ::env(LEF)]} {
    set lef_file $::env(LEF)
  }
  if {![file readable $lef_file]} {
    fail_to_run "cannot read $lef_file"
  }
  set handle [open $lef_file]
  set lef_lines [split [read $handle] "\n"]
  close $handle
  set number 0
  set in_obs 0
  set obs_count 0
  set obs_layer ""
  set m6_rects {}
  foreach line $lef_lines {
    incr number
    set line [string trim $line]
    if {!$in_obs} {
      if {$line eq "OBS"} {
        set in_obs 1
        incr obs_count
      }
      continue
    }
    if {$line eq "" || [regexp {^LAYER\s+(\S+)\s*;$} $line -> obs_layer]} {
      continue
    }
    if {$line eq "END"} {
      set in_obs 0
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set coordinates [lrange $words 1 4]
    if {$obs_layer eq "" || [llength $words] != 6 || [lindex $words 0] ne "RECT" || [lindex $words 5] ne ";"
        || [llength [lsearch -all -not -regexp $coordinates {^-?[0-9]+(\.[0-9]+)?$}]]} {
      fail_to_run "cannot parse line $number of the OBS section in $lef_file: $line"
    }
    if {$obs_layer eq "M6"} {
      lappend m6_rects [lmap value $coordinates {expr {round($value * $dbu)}}]
    }
  }
  if {$obs_count != 1 || $in_obs} {
    fail_to_run "$lef_file has $obs_count OBS sections, not one closed section"
  }

  set covered {}
  foreach rect $m6_rects {
    lassign $rect x_low y_low x_high y_high
    foreach band $bands {
      lassign $band band_low band_high
      if {$x_high > [$core xMin] && $x_low < [$core xMax] && $y_high > $band_low && $y_low < $band_high} {
        lappend covered [format "%.3f %.3f %.3f %.3f over the band at y %.3f" \
          [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] [expr {double($x_high) / $dbu}] \
          [expr {double($y_high) / $dbu}] [expr {double($band_low) / $dbu}]]
      }
    }
  }

  # A band track is open to the top when a minimum-width wire on it, across the whole block, keeps
  # the spacing table's distance (by the wider of the two widths and their parallel run) to every
  # M6 obstruction of the abstract.
  set wire_width [$m6 getWidth]
  set open_tracks 0
  set band_tracks 0
  set closed {}
  foreach y $track_ys {
    set in_band 0
    foreach band $bands {
      if {$y - $wire_width / 2 >= [lindex $band 0] && $y + $wire_width / 2 <= [lindex $band 1]} {
        set in_band 1
      }
    }
    if {!$in_band} {
      continue
    }
    incr band_tracks
    set wire_low [expr {$y - $wire_width / 2}]
    set wire_high [expr {$y + $wire_width / 2}]
    set usable 1
    foreach rect $m6_rects {
      lassign $rect x_low y_low x_high y_high
      set run [expr {min($x_high, [$core xMax]) - max($x_low, [$core xMin])}]
      if {$run <= 0} {
        continue
      }
      set width [expr {max($wire_width, min($x_high - $x_low, $y_high - $y_low))}]
      set needed [$m6 findV55Spacing $width $run]
      set gap [expr {$y_low >= $wire_high ? $y_low - $wire_high : ($y_high <= $wire_low ? $wire_low - $y_high : -1)}]
      if {$gap < $needed} {
        set usable 0
        if {[llength $closed] < 2} {
          lappend closed [format "track y %.3f at %.3f um from an obstruction %.3f um wide (needs %.3f)" \
            [expr {double($y) / $dbu}] [expr {double($gap) / $dbu}] [expr {double($width) / $dbu}] [expr {double($needed) / $dbu}]]
        }
        break
      }
    }
    incr open_tracks $usable
  }
  set open_share [expr {$track_count > 0 ? double($open_tracks) / $track_count : 0.0}]
  set detail [format "%d M6 rectangles in the OBS section of %s, %d overlaps with the %d reserved bands, %d of %d band tracks open to the top (%.1f%% of %d tracks, limit 33.3%%)" \
    [llength $m6_rects] [file tail $lef_file] [llength $covered] [llength $bands] $open_tracks $band_tracks \
    [expr {100 * $open_share}] $track_count]
  if {[llength $covered]} {
    append detail ", first [lindex $covered 0]"
  }
  if {[llength $closed]} {
    append detail ", first closed: [join $closed {; }]"
  }
  judge [expr {[llength $m6_rects] > 0 && [llength $bands] > 0 && [llength $covered] == 0 && 3 * $open_tracks >= $track_count}] m6_abstract $detail
}

foreach item $pending {
  if {$item ni $opened} {
    incr misses
    puts "MISS  pending row floorplan/$level/$item has nothing open under it"
  }
}
puts "$checks checks, $misses missed, [llength $opened] open"
exit [expr {$misses ? 1 : 0}]
