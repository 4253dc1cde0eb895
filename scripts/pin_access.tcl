# Pin, access points and neighbours of one instance pin in a layout database,
# for a router stop on a pin without an access point (DRT-1231):
#   ODB=... INST=... PIN=... openroad -exit scripts/pin_access.tcl
# Prints the cell, its orientation and box, the pin's shapes and its preferred
# access points in the cell's own coordinates and in the layout's,
# and every instance within 1.5 um to either side and one row above and below.
foreach var {ODB INST PIN} {
  if {![info exists ::env($var)]} { error "pin_access: $var is not set" }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INST)]
if {$inst eq "NULL"} { error "pin_access: no instance $::env(INST)" }
set bb [$inst getBBox]
puts "inst [$inst getName] master [[$inst getMaster] getName] orient [$inst getOrient] box [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax] [$inst getPlacementStatus]"
set iterm [$inst findITerm $::env(PIN)]
if {$iterm eq "NULL"} { error "pin_access: no pin $::env(PIN)" }
puts "net [[$iterm getNet] getName]"
foreach mpin [[$iterm getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    puts "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] (cell)"
  }
}
# Cell coordinates to the layout's, for the row orientations of standard cells
proc to_layout {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $h - $y}]] }
    MY   { return [list [expr {[$box xMin] + $w - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $w - $x}] [expr {[$box yMin] + $h - $y}]] }
    default { error "pin_access: orientation [$inst getOrient] not handled" }
  }
}
set aps [$iterm getPrefAccessPoints]
if {[llength $aps] == 0} { puts "preferred access points: none" }
foreach ap $aps {
  lassign [$ap getPoint] cx cy
  lassign [to_layout $inst $cx $cy] x y
  puts "preferred access point $cx $cy (cell) at $x $y on [[$ap getLayer] getName]"
}
foreach mpin [[$iterm getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    lassign [to_layout $inst [$box xMin] [$box yMin]] xa ya
    lassign [to_layout $inst [$box xMax] [$box yMax]] xb yb
    puts "shape [[$box getTechLayer] getName] at [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]"
  }
}
set x0 [expr {[$bb xMin] - 1500}]; set x1 [expr {[$bb xMax] + 1500}]
set y0 [expr {[$bb yMin] - 300}];  set y1 [expr {[$bb yMax] + 300}]
foreach other [$block getInsts] {
  set b [$other getBBox]
  if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
  puts "near [$other getName] [[$other getMaster] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$other getOrient]"
}
