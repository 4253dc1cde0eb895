set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set results $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

# Checkpoints are written under a temporary name first, so that make never
# sees a half-written one.
proc save_stage {odb} {
  write_db $::env(BUILD_DIR)/$odb.tmp
  file rename -force $::env(BUILD_DIR)/$odb.tmp $::env(BUILD_DIR)/$odb
}

# SRAMs by role, from their names: table0 to table3, event, result
proc find_rams {block} {
  set tables {}
  set events {}
  set results {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_table([0-3])[./]u_ram$} $name -> index]} {
      lappend tables [list $index $inst]
    } elseif {[regexp {(^|[./])u_event[^./]*[./]u_mem[./]u_ram$} $name]} {
      lappend events $inst
    } elseif {[regexp {(^|[./])u_result[^./]*[./]u_mem[./]u_ram$} $name]} {
      lappend results $inst
    } else {
      error "$name has no place in the floorplan"
    }
  }
  if {[llength $tables] != 4 || [llength $events] != 1 || [llength $results] != 1} {
    error "expected four table SRAMs, one event and one result SRAM"
  }
  return [concat [lmap entry [lsort -integer -index 0 $tables] {lindex $entry 1}] $events $results]
}

# Hold repair with a larger margin at the SRAMs' inputs. The SRAMs have a
# typical view only (derated 10% in the SDC), and the result SRAM's inputs lost
# 15 ps of hold at the fast corner between the repaired global route (+10 ps)
# and the extracted route (-5.1 ps) in run r2, where every other endpoint kept
# its margin. A hold uncertainty at an SRAM's clock pin raises the margin of
# the checks at its inputs only, for the length of the repair.
proc repair_hold_sram_margin {block margin sram_margin} {
  # the flow SDC's hold uncertainty, which a pin's own uncertainty replaces
  set sdc_hold_uncertainty 10
  set pins [lmap ram [find_rams $block] {get_pins [$ram getName]/clk}]
  foreach pin $pins {
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_margin - $margin}] $pin
  }
  repair_timing -hold -hold_margin $margin
  foreach pin $pins {
    unset_clock_uncertainty -hold $pin
  }
}

proc core_box {block} {
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# netlist walking
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}
