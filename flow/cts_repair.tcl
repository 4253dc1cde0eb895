source flow/corners.tcl
read_db $results/4_1_cts.odb

# Port delays follow the tree.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/hold_cells.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_wire.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Setup at the slow corner, then hold at the fast one with a margin, larger
# at the SRAMs' inputs. The setup margin covers part of what global routing
# takes (73.5 ps worst in run r1), so that its own repair starts closer.
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_CTS_PS)
repair_hold_sram_margin [ord::get_db_block] $::env(HOLD_MARGIN_PS) $::env(SRAM_HOLD_MARGIN_PS)

# The setup repair leaves some of its rebuffer cells with no load: seven in
# runs r6 and r7 (rebuffer24085 and others), whose output nets, with only the
# driver on them, then reach the hand-off SPEF unannotated. Repeaters that
# drive nothing are removed, until none is left.
proc remove_unloaded_repeaters {block} {
  set removed 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![is_repeater $inst]} continue
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend found [list $inst $net]
      }
    }
    if {[llength $found] == 0} break
    foreach entry $found {
      lassign $entry inst net
      puts "cts_repair: removing [$inst getName], which drives no load"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts_repair: $removed repeaters without a load removed"
}
remove_unloaded_repeaters [ord::get_db_block]
detailed_placement
check_placement -verbose
global_connect
save_stage 4_cts.odb

estimate_parasitics -placement
source flow/clock_levels.tcl
report_clock_levels $reports/clock_levels_4_cts.txt core_clk {slow fast} "after the tree's repair, placement estimate"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
