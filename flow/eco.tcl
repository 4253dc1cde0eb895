# Post-route ECO: clock balance, slew, setup and hold repair on extracted
# parasitics, keeping the wires of every net that the repair leaves alone.
# Only the nets whose pins change lose their wires, and the detailed router
# connects them again.
#
# make runs this file three times, as ECO_STEP extract, repair and route.
# Extraction reorders every wire of the database it reads and drops the
# router's patches, and the router's first pass builds workers over the whole
# die however small the change is, so neither may share a session with the
# repair and its timing data.
set results $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

# Extraction
if {$::env(ECO_STEP) eq "extract"} {
  read_db $results/5_2_route.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/5_2_route.spef
  exit
}

# Routing of the changed nets. Every net keeps its guides from global
# routing. The router reads each net that still has its wires as routed: its
# first three passes route only the nets without wires, and the later ones may
# rip up a kept net next to a marker and route it again inside its guides.
# Without guides a kept net cannot move, and on run r2's database the markers
# between new cells and kept wires then stood to the last pass.
if {$::env(ECO_STEP) eq "route"} {
  read_db $results/5_3_eco_placed.odb
  set block [ord::get_db_block]
  set f [open $results/5_3_eco_changed.txt]
  set changed [dict create]
  foreach name [split [string trim [read $f]] "\n"] { dict set changed $name 1 }
  close $f

  # The router can stop with DRT-1231, a pin without an access point, on a
  # kept net far from any change: on run r4's database it stopped so at the
  # scan enable of u_core.u_evaluator.slope_delay[3][7], with no new cell
  # within 2 um. flow/eco_route.sh then lists the pin and starts this session
  # again, which removes the wires of that pin's net too, so that the net is
  # routed again along its guides. A second route in the same session kept
  # the first one's markers and never cleared them.
  if {[file exists $results/5_3_eco_release.txt]} {
    set f [open $results/5_3_eco_release.txt]
    foreach pin [split [string trim [read $f]] "\n"] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on pin $pin" }
      set net [$iterm getNet]
      if {[llength [$net getGuides]] == 0} { error "eco: net [$net getName] of pin $pin has no guides" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set changed [$net getName] 1
      puts "eco: pin $pin had no access point in an earlier attempt; its net [$net getName] is routed again"
    }
    close $f
  }
  puts "eco: [dict size $changed] changed nets to route"

  # The router checks the kept wires of the clock nets against their
  # non-default rule again, and in run r2 it flagged 265 spacing markers
  # between kept clock wires and the rails at clock buffer pins, where the full
  # route had left none and the ECO had changed nothing. The rule is taken off
  # the kept nets for the length of the route, and put back after it.
  set ndr_nets {}
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
  puts "eco: non-default rule set aside on [llength $ndr_nets] kept nets"

  # Size of the wire of every kept net (its points and its entries), to count
  # the nets that the router changes
  proc wire_lengths {block changed} {
    set lengths [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
      set wire [$net getWire]
      dict set lengths [$net getName] [expr {$wire eq "NULL" ? "none" : "[$wire count] [$wire length]"}]
    }
    return $lengths
  }
  set kept_before [wire_lengths $block $changed]

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -output_drc $reports/eco_drc.txt \
    -drc_report_iter_step 10 -verbose 1
  set markers [[$block findMarkerCategory DRC] getMarkerCount]
  puts "eco: $markers router violations after detailed routing"
  check_antennas -report_file $reports/eco_antennas.txt

  set kept_after [wire_lengths $block $changed]
  set moved 0
  dict for {name length} $kept_before {
    if {[dict get $kept_after $name] ne $length} { incr moved }
  }
  puts "eco: [dict size $kept_before] kept nets, $moved of them routed again by the router"
  foreach entry $ndr_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  write_db $results/5_3_eco.odb.tmp
  file rename -force $results/5_3_eco.odb.tmp $results/5_3_eco.odb
  exit
}

# Repair
if {$::env(ECO_STEP) ne "repair"} { error "eco: unknown step $::env(ECO_STEP)" }
source flow/corners.tcl
read_db $results/5_2_route.odb

# Extraction in a session annotates one corner only, so the SPEF is read for each.
read_spef -corner slow $results/5_2_route.spef
read_spef -corner fast $results/5_2_route.spef

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/hold_cells.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

# Sign-off limits slew to 320 ps at every corner, below the library's limit.
# repair_design checks the slew at drivers, and on the long nets of this block
# the wire adds up to 240 ps between driver and load, so it gets a 20% margin.
set_max_transition 320 [current_design]

puts "eco: before repair"
report_corners
report_check_types -max_slew -max_capacitance -violators -max_count 5

# Clock balance on the extracted wires (flow/clock_balance.tcl), ahead of
# every repair, so that setup and hold repair see the balanced clock, and
# ahead of the snapshots below, so that the cells whose flavour changes count
# as unchanged: they keep their place, their pins and their nets' wires.
source flow/clock_levels.tcl
source flow/clock_balance.tcl
balance_clock_by_vt [ord::get_db_block] core_clk slow $::env(CLOCK_BALANCE_RANGE_PS)
puts "eco: after clock balance"
report_corners

# Pins of every net, to find the nets that the repair changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)

# A slew split leaves the loads near the driver on a shorter, faster net, and
# in run r5 two scan inputs stayed there (u_core.u_jacobian.entry_value[1754]
# and [744], behind wire36837 and wire36838) and ended at +3.7 ps of hold at
# FF, because the hold repair below reads those nets before they have wires.
# Run r6 moved the scan inputs under the 10 ps hold margin behind the new
# buffer and still ended at +3.7 ps (entry_value[855]/SI, nets _000692_,
# _007276_ and _007945_): those read more than 10 ps here and lost it once
# the split nets were routed. Every scan input that a new buffer leaves on
# its driver's side now moves behind that buffer, whatever its slack, so
# that its path gains the buffer's delay. The scan input is timed for shift
# only, at 5 ns, so the move costs no setup that a report here could miss.
proc move_scan_inputs_behind_splits {block masters} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || ![is_repeater $inst]} continue
    set input [input_iterm $inst]
    set output [output_iterm $inst]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/SI"]
      set slack [get_property $pin slack_min]
      $iterm connect [$output getNet]
      puts [format "eco: %s/SI moved behind %s (%.1f ps of hold before)" [[$iterm getInst] getName] [$inst getName] $slack]
      incr moved
    }
  }
  puts "eco: $moved scan inputs moved behind new buffers"
}
move_scan_inputs_behind_splits $block $masters

repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal

# Every endpoint gets a small margin (ECO_HOLD_MARGIN_PS) against the change
# of parasitics on the new wires, and the SRAMs' inputs the full hold margin,
# as their view is typical only.
repair_hold_sram_margin $block $::env(ECO_HOLD_MARGIN_PS) $::env(HOLD_MARGIN_PS)

# Parasitics of the changed nets are missing until they are routed and
# extracted again, so this report is optimistic on those nets.
puts "eco: after repair, before routing"
report_corners
report_check_types -max_slew -max_capacitance -violators -max_count 5

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of changed nets
set pins_after [net_pins $block]
set changed [dict create]
set cells_added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr cells_resized
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
  dict set changed $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets changed, $cells_added cells added, $cells_resized resized"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -verbose
global_connect

# Global routing also strips the wires of some nets whose pins did not change,
# apparently those of resizer moves that were undone, so every net without a
# wire counts as changed.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set changed [$net getName] 1
  }
}
puts "eco: [dict size $changed] nets to route"

# Neighbours of the new and resized cells, when a halo is given. Every net
# with a guide on M1 or M2 within the halo of a new or resized cell loses its
# wires as well and is routed again along its own guides from the full route.
# On run r2's repair a halo of 0.5 um released 1,860 nets, and the router
# started from 16,937 violations, against 978 without it, so it is off by
# default.
if {[info exists ::env(ECO_NEIGHBOUR_HALO_UM)] && $::env(ECO_NEIGHBOUR_HALO_UM) ne ""} {
  set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO_UM)]
  set bin [ord::microns_to_dbu 5]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
      [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by $box
      }
    }
  }
  proc guide_near_cells {guide bins bin} {
    set g [$guide getBox]
    set gx0 [$g xMin]; set gy0 [$g yMin]; set gx1 [$g xMax]; set gy1 [$g yMax]
    for {set bx [expr {$gx0 / $bin}]} {$bx <= $gx1 / $bin} {incr bx} {
      for {set by [expr {$gy0 / $bin}]} {$by <= $gy1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach box [dict get $bins $bx,$by] {
          lassign $box x0 y0 x1 y1
          if {$gx0 < $x1 && $x0 < $gx1 && $gy0 < $y1 && $y0 < $gy1} { return 1 }
        }
      }
    }
    return 0
  }
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2}} continue
      if {[guide_near_cells $guide $bins $bin]} {
        dict set changed [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr neighbours
        break
      }
    }
  }
  puts "eco: $neighbours neighbouring nets released, [dict size $changed] nets to route"
}

set f [open $results/5_3_eco_changed.txt w]
puts $f [join [lsort [dict keys $changed]] "\n"]
close $f
save_stage 5_3_eco_placed.odb
