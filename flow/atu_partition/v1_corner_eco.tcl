# The platform's tech LEF gives V1 an 18 nm spacing only, and the router can drop a via onto a
# pin diagonally beside one of the cell's own V1 cuts, 18 nm corner to corner, which breaks the
# kit's corner rule (23 nm, V1.S.2). Each such net is routed again with the cell's cut grown into
# an obstruction, so that the router keeps the corner rule, and the obstructions are removed.

proc v1_cell_cuts {block v1} {
  # master's own V1, pins and obstructions
  set local [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $local $name] || [$master isBlock]} {
      continue
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $v1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $v1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set local $name $boxes
  }

  # placed cuts in 1 um bins
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set boxes [dict get $local [$master getName]]
    if {$boxes eq {}} {
      continue
    }
    set bbox [$inst getBBox]
    set ox [$bbox xMin]
    set oy [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      } elseif {$orient ni {R0 MY}} {
        error "v1_corner_eco: [$inst getName] has orientation $orient"
      }
      set cut [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}] [$inst getName]]
      dict lappend bins "[expr {($ox + $x0) / 1000}],[expr {($oy + $y0) / 1000}]" $cut
    }
  }
  return $bins
}

proc v1_corner_offenders {block limit} {
  set tech [[$block getDataBase] getTech]
  set v1 [$tech findLayer V1]
  set bins [v1_cell_cuts $block $v1]
  set via_cuts [dict create]
  set found {}
  set decoder [odb::dbWireDecoder]

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set point {0 0}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        continue
      }
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        continue
      }
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        continue
      }

      # the via's V1 cut at this point
      set via_name [$via getName]
      if {![dict exists $via_cuts $via_name]} {
        set cuts {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $v1} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_cuts $via_name $cuts
      }
      lassign $point px py
      foreach cut [dict get $via_cuts $via_name] {
        lassign $cut x0 y0 x1 y1
        set ax0 [expr {$px + $x0}]
        set ay0 [expr {$py + $y0}]
        set ax1 [expr {$px + $x1}]
        set ay1 [expr {$py + $y1}]
        set bx [expr {$ax0 / 1000}]
        set by [expr {$ay0 / 1000}]
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $bins $key]} {
              continue
            }
            foreach cell_cut [dict get $bins $key] {
              lassign $cell_cut cx0 cy0 cx1 cy1 inst_name
              # gaps along x and y; both at least zero means the cuts meet only at a corner
              set gap_x [expr {max($cx0 - $ax1, $ax0 - $cx1)}]
              set gap_y [expr {max($cy0 - $ay1, $ay0 - $cy1)}]
              if {$gap_x < 0 || $gap_y < 0} {
                continue
              }
              set gap [expr {hypot($gap_x, $gap_y)}]
              if {$gap < $limit} {
                lappend found [list [$net getName] $inst_name $gap [list $ax0 $ay0 $ax1 $ay1] \
                  [list $cx0 $cy0 $cx1 $cy1]]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

# limit and cut spacing in database units
proc v1_corner_eco {limit spacing route_args} {
  set block [ord::get_db_block]
  set v1 [[[$block getDataBase] getTech] findLayer V1]
  set found [v1_corner_offenders $block $limit]
  utl::report "v1_corner_eco: [llength $found] router vias under $limit corner to corner from a cell's V1"
  if {$found eq {}} {
    return
  }
  set nets {}
  foreach item $found {
    lassign $item net_name inst_name gap via_cut cell_cut
    utl::report [format "  %s at %s (%s), %.1f nm" $net_name $via_cut $inst_name $gap]
    if {$net_name ni $nets} {
      lappend nets $net_name
    }
  }

  # The V1 cuts are grown in every cell on those nets whose master was met, so that the router's
  # own spacing keeps the corner rule at all their pins. Other cells keep their cuts, since a
  # grown cut can leave a neighbouring pin without an access point (DRT-1231). The router reads
  # obstructions only on its first call in a session, so there is one round.
  set masters {}
  foreach item $found {
    dict set masters [[[$block findInst [lindex $item 1]] getMaster] getName] 1
  }
  set insts {}
  foreach net_name $nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $masters [[$inst getMaster] getName]]} {
        dict set insts [$inst getName] 1
      }
    }
  }
  set grow [expr {$limit - $spacing}]
  set obstructions {}
  dict for {key cuts} [v1_cell_cuts $block $v1] {
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1 inst_name
      if {[dict exists $insts $inst_name]} {
        lappend obstructions [odb::dbObstruction_create $block $v1 [expr {$x0 - $grow}] \
          [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      }
    }
  }
  utl::report "v1_corner_eco: [llength $nets] nets routed again, [llength $obstructions] cuts grown"
  foreach net_name $nets {
    odb::dbWire_destroy [[$block findNet $net_name] getWire]
  }

  # A fresh session's router can find pins without an access point (DRT-1231) on nets that were
  # not touched. Those nets lose their wires too, and the route starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq {} || $attempt == 5} {
      error "v1_corner_eco: detailed routing stopped: $message"
    }
    foreach {match pin} $pins {
      set net [[$block findITerm $pin] getNet]
      utl::report "v1_corner_eco: no access point at $pin, [$net getName] routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed]} {
    error "v1_corner_eco: unrouted nets after the reroute"
  }
  set left [v1_corner_offenders $block $limit]
  if {$left ne {}} {
    foreach item $left {
      lassign $item net_name inst_name gap via_cut
      utl::report [format "  left: %s at %s (%s), %.1f nm" $net_name $via_cut $inst_name $gap]
    }
    error "v1_corner_eco: [llength $left] router vias still under $limit after the reroute"
  }
}
