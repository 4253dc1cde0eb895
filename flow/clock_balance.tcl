# Clock balance by threshold voltage on the routed, extracted database, for
# the ECO's repair session (flow/eco.tcl). Needs flow/load.tcl's netlist
# procedures, flow/clock_levels.tcl's clock_midpoint, a loaded design with
# propagated clocks and the extracted parasitics of both corners.
#
# The tree is balanced on placement estimates, and its range grows once its
# wires are routed and extracted (run r8's record: 27.3 ps at the tree's
# estimate, 41.4 ps at global route and 55.5 ps on the final extraction, at
# SS). Here clock cells change flavour one step at a time, towards SLVT
# where a branch is late and towards RVT where it is early. The flavours of
# a cell share footprint and pin shapes (the kit's LEFs differ in the Vt
# layers alone), so no cell moves, no pin changes and every clock wire stays
# as routed. The parasitics must be read from a SPEF. On the tree's database
# with placement estimates made in the session, the rounds took the range
# from 27.3 to 93.9 ps, and the timing did not come back when every change
# was undone; with the same estimates written to a SPEF and read back, a
# 20 ps window took it to 19.2 ps in one round (8 cells).
#
# The target is a window of the given width that holds the most flops. Each
# round takes, for every flop outside the window, the clock cell nearest the
# root on its path whose step moves the flop towards the window without
# taking any flop below that cell out of it, on the estimate below; the
# design is then timed again. A round that leaves the flops further outside
# the window in sum is undone, and its cells are not stepped again. Rounds
# end when every flop is inside, when no cell can step, or after the round
# limit. Where the range ends wider than it began, every change is undone.

# Share of a cell's delay that one step of flavour changes: the kit's SS
# tables for BUFx12 at 20 fF and a 40 ps input edge give 38.2 ps for RVT,
# 30.2 for LVT and 25.3 for SLVT.
set ::clock_balance_step_share [dict create L,SL 0.16 SL,L 0.19 L,R 0.26 R,L 0.21]
set ::clock_balance_faster [dict create R L L SL]
set ::clock_balance_slower [dict create SL L L R]

# Flavour of a master (R, L or SL) and its name in another flavour
proc clock_balance_flavour {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} { return "" }
  return $flavour
}
proc clock_balance_rename {master_name flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour" name
  return $name
}

# Clock cells of a clock (buffers and clock gates on its tree) with the parent
# of each, and each flop's clock pin with the chain of cells above it, leaf
# first
proc clock_balance_tree {block clock} {
  set root [[$block findBTerm $clock] getNet]
  set parent [dict create]
  set cells {}
  set flops {}
  set nets [list $root]
  set driver_of [dict create $root ""]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set up [dict get $driver_of $net]
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" \
            || [is_repeater $inst] && ![$master isSequential]} {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        dict set parent $inst $up
        lappend cells $inst
        dict set driver_of [$output getNet] $inst
        lappend nets [$output getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set chain {}
        for {set cell $up} {$cell ne ""} {set cell [dict get $parent $cell]} { lappend chain $cell }
        lappend flops [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] $chain]
      }
    }
  }
  return [list $cells $parent $flops]
}

# Input and output clock pins of a clock cell
proc clock_balance_pins {cell} {
  set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" \
    : [[[input_iterm $cell] getMTerm] getName]}]
  set output [[[output_iterm $cell] getMTerm] getName]
  return [list [sta::find_pin "[$cell getName]/$input"] [sta::find_pin "[$cell getName]/$output"]]
}

# Midpoint latency of every flop at a corner, brought up to date first
proc clock_balance_latencies {flops clock corner} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach flop $flops {
    set latency [clock_midpoint [lindex $flop 0] $clock $corner]
    if {$latency eq ""} { error "clock_balance: [get_full_name [lindex $flop 0]] has no $clock arrival at $corner" }
    lappend latencies $latency
  }
  return $latencies
}

proc clock_balance_summary {latencies} {
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
  return [list $low $high [expr {$high - $low}] $mean]
}

# Lower edge of the window of the given width that holds the most values
proc clock_balance_window {latencies width} {
  set sorted [lsort -real $latencies]
  set n [llength $sorted]
  set best_count 0
  set best_low [lindex $sorted 0]
  set j 0
  for {set i 0} {$i < $n} {incr i} {
    set low [lindex $sorted $i]
    while {$j < $n && [lindex $sorted $j] <= $low + $width} { incr j }
    if {$j - $i > $best_count} {
      set best_count [expr {$j - $i}]
      set best_low $low
    }
  }
  return $best_low
}

# Sum of the distances of the values outside the window from it
proc clock_balance_excess {latencies lo hi} {
  set sum 0.0
  foreach latency $latencies {
    if {$latency > $hi} {
      set sum [expr {$sum + $latency - $hi}]
    } elseif {$latency < $lo} {
      set sum [expr {$sum + $lo - $latency}]
    }
  }
  return $sum
}

# Balances the clock's flops at the corner into a window of width ps.
# Returns the number of cells whose flavour changed.
proc balance_clock_by_vt {block clock corner width {rounds 12}} {
  lassign [clock_balance_tree $block $clock] cells parent flops
  if {![llength $flops]} { error "clock_balance: no flop on $clock" }
  set original [dict create]
  foreach cell $cells { dict set original $cell [[$cell getMaster] getName] }

  set latencies [clock_balance_latencies $flops $clock $corner]
  lassign [clock_balance_summary $latencies] low0 high0 range0 mean0
  set lo [clock_balance_window $latencies $width]
  set hi [expr {$lo + $width}]
  puts [format "clock_balance: %d flops, %d clock cells; at %s %.1f to %.1f ps, range %.1f, mean %.1f; window %.1f to %.1f ps" \
    [llength $flops] [llength $cells] $corner $low0 $high0 $range0 $mean0 $lo $hi]

  set db [ord::get_db]
  set refused [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Lowest and highest flop below each cell
    set below_min [dict create]
    set below_max [dict create]
    foreach flop $flops latency $latencies {
      foreach cell [lindex $flop 1] {
        if {![dict exists $below_min $cell] || $latency < [dict get $below_min $cell]} { dict set below_min $cell $latency }
        if {![dict exists $below_max $cell] || $latency > [dict get $below_max $cell]} { dict set below_max $cell $latency }
      }
    }

    # One step of a cell: its new master and the estimated change of delay
    set delays [dict create]
    set choice [dict create]
    set outside 0
    foreach flop $flops latency $latencies {
      if {$latency > $hi} {
        set moves $::clock_balance_faster
        set sign -1
      } elseif {$latency < $lo} {
        set moves $::clock_balance_slower
        set sign 1
      } else {
        continue
      }
      incr outside
      set best ""
      foreach cell [lindex $flop 1] {
        if {[dict exists $refused $cell]} continue
        set from [clock_balance_flavour [[$cell getMaster] getName]]
        if {![dict exists $moves $from]} continue
        set to [dict get $moves $from]
        if {![dict exists $delays $cell]} {
          lassign [clock_balance_pins $cell] in out
          dict set delays $cell [expr {[clock_midpoint $out $clock $corner] - [clock_midpoint $in $clock $corner]}]
        }
        set change [expr {$sign * [dict get $::clock_balance_step_share $from,$to] * [dict get $delays $cell]}]
        if {$sign < 0 && [dict get $below_min $cell] + $change < $lo} continue
        if {$sign > 0 && [dict get $below_max $cell] + $change > $hi} continue
        set best [list $cell $to]
      }
      if {$best ne ""} { dict set choice [lindex $best 0] [lindex $best 1] }
    }
    if {$outside == 0} {
      puts "clock_balance: round $round, every flop inside the window"
      break
    }

    # A cell whose ancestor also steps this round waits for the next round,
    # as each step's estimate assumes the other cells stay
    set steps {}
    dict for {cell to} $choice {
      set waiting 0
      for {set up [dict get $parent $cell]} {$up ne ""} {set up [dict get $parent $up]} {
        if {[dict exists $choice $up]} { set waiting 1; break }
      }
      if {!$waiting} { lappend steps $cell $to }
    }
    if {![llength $steps]} {
      puts "clock_balance: round $round, $outside flops outside the window and no cell can step"
      break
    }
    set before [dict create]
    foreach {cell to} $steps {
      set name [clock_balance_rename [[$cell getMaster] getName] $to]
      if {[$db findMaster $name] eq "NULL"} { error "clock_balance: no master $name" }
      dict set before $cell [[$cell getMaster] getName]
      replace_cell [$cell getName] $name
    }
    set trial [clock_balance_latencies $flops $clock $corner]
    lassign [clock_balance_summary $trial] low high range mean
    set excess [clock_balance_excess $trial $lo $hi]
    set excess_before [clock_balance_excess $latencies $lo $hi]
    if {$excess >= $excess_before} {
      # The round made things worse on the whole: its steps are undone, and
      # its cells are not stepped again
      dict for {cell name} $before {
        replace_cell [$cell getName] $name
        dict set refused $cell 1
      }
      set latencies [clock_balance_latencies $flops $clock $corner]
      puts [format "clock_balance: round %d, %d flops outside, %d cells stepped and undone (excess %.0f ps against %.0f)" \
        $round $outside [dict size $before] $excess $excess_before]
      continue
    }
    set latencies $trial
    puts [format "clock_balance: round %d, %d flops outside, %d cells stepped; %.1f to %.1f ps, range %.1f, mean %.1f, excess %.0f ps" \
      $round $outside [dict size $before] $low $high $range $mean $excess]
  }

  lassign [clock_balance_summary $latencies] low high range mean
  set changed 0
  dict for {cell name} $original {
    if {[[$cell getMaster] getName] ne $name} { incr changed }
  }
  if {$range > $range0} {
    puts [format "clock_balance: range %.1f ps is wider than %.1f ps before, every change undone" $range $range0]
    dict for {cell name} $original {
      if {[[$cell getMaster] getName] ne $name} { replace_cell [$cell getName] $name }
    }
    set latencies [clock_balance_latencies $flops $clock $corner]
    return 0
  }
  set counts [dict create]
  dict for {cell name} $original {
    set now [[$cell getMaster] getName]
    if {$now ne $name} { dict incr counts "[clock_balance_flavour $name] to [clock_balance_flavour $now]" }
  }
  puts [format "clock_balance: %d cells changed flavour (%s); at %s %.1f to %.1f ps, range %.1f (%.1f before), mean %.1f (%.1f before)" \
    $changed [join [lmap {k v} $counts {format "%s %d" $k $v}] ", "] $corner $low $high $range $range0 $mean $mean0]
  return $changed
}
