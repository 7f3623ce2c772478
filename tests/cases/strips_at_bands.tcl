# writes an abstract whose M6 strips end exactly at the reserved bands' edges: no strip overlaps a
# band, but a wire on a band's outer track stands 0.016 um from a strip, closer than the spacing
# table's 0.072 um, so the top could use 27 of each band's 29 tracks
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set handle [open $::env(OUT)]
set text [read $handle]
close $handle
set obs [string first "\n  OBS\n" $text]
set pattern {\n(\s*)LAYER M6 ;\n(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
if {$obs < 0 || ![regexp -start $obs -indices $pattern $text range]} {
  puts "no M6 obstruction in the bloated abstract"
  exit 1
}
lassign $range start end
regexp $pattern [string range $text $start $end] -> indent rect_indent x_low y_low x_high y_high
set bottom [expr {round($y_low * $dbu)}]
set rects "\n${indent}LAYER M6 ;\n"
foreach band [concat $bands [list [list [expr {round($y_high * $dbu)}] 0]]] {
  append rects [format "%sRECT  %s %.11g %s %.11g ;\n" $rect_indent $x_low [expr {double($bottom) / $dbu}] \
    $x_high [expr {double([lindex $band 0]) / $dbu}]]
  set bottom [lindex $band 1]
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [string replace $text $start $end $rects]
close $handle
