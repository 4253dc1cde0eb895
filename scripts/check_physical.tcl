# Physical checks on a layout database
source flow/corners.tcl

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [setting ODB $results/final.odb]
set final [expr {[file normalize $odb] eq [file normalize $results/final.odb]}]
set spef [setting SPEF [expr {$final ? "$results/final.spef" : ""}]]
set sdc [setting SDC constraints/func.sdc]
set extra_sdc [setting EXTRA_SDC ""]
set report_file [setting PHYSICAL_REPORT $results/reports/physical.txt]
set loop_file [setting LOOP_REPORT $results/reports/loops.txt]
set utilization_limit [setting UTILIZATION_LIMIT_PCT 70]
set slvt_limit [setting SLVT_LIMIT_PCT 32]
set port_skew_limit [setting PORT_SKEW_LIMIT_PS 30]

# Report lines and verdicts
set lines {}
set failures {}

proc say {text} {
  lappend ::lines $text
}

proc verdict {check ok text} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $check: $text"
  if {!$ok} { lappend ::failures $check }
}

proc write_report {} {
  file mkdir [file dirname $::report_file]
  set file [open $::report_file w]
  puts $file [join $::lines \n]
  close $file
}

proc run_check {name body} {
  say ""
  say "== $name"
  set start [clock seconds]
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
  puts "check_physical: $name took [expr {[clock seconds] - $start}] s"
  write_report
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

say "physical checks of $::env(TOP)"
say "database $odb"
say "parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]"
say "constraints $sdc[expr {$extra_sdc eq "" ? "" : " and $extra_sdc"}]"

# Database, parasitics and constraints
set load_failed [catch {
  foreach file [concat $odb $spef $sdc $extra_sdc] {
    if {![file exists $file]} { error "$file does not exist" }
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }

  # Port delays follow the tree once it is built.
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$extra_sdc ne ""} { read_sdc $extra_sdc }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
} message]
if {$load_failed} {
  verdict load 0 "could not load the design: $message"
  say "RESULT FAIL load"
  write_report
  exit 1
}
set block [ord::get_db_block]

# Instance counts and areas by kind
proc instance_kinds {block} {
  set counts {cells 0 taps 0 fill 0 macros 0 slvt 0}
  set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0 slvt 0.0}
  set vts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { set signals 1 }
    }
    if {[$master isBlock]} {
      set kinds macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kinds taps
    } elseif {[$master getType] eq "CORE_SPACER" || !$signals} {
      set kinds fill
    } else {
      set kinds cells
      if {![regexp {_([A-Z]+)$} [$master getName] -> vt]} { set vt unknown }
      dict incr vts $vt
      if {$vt eq "SL"} { lappend kinds slvt }
    }
    foreach kind $kinds {
      dict incr counts $kind
      dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
  }
  return [list $counts $areas $vts]
}

# An instance that bears a net's name, brackets unescaped, turns the net's
# SPEF nodes (res_out_data[27]:10) into pins of that instance for a reader.
run_check "net and instance names" {
  set net_names [dict create]
  foreach net [$block getNets] {
    dict set net_names [string map {\\ {}} [$net getName]] 1
  }
  set clashes {}
  foreach inst [$block getInsts] {
    if {[dict exists $net_names [string map {\\ {}} [$inst getName]]]} {
      lappend clashes [$inst getName]
    }
  }
  verdict "net and instance names" [expr {[llength $clashes] == 0}] \
    "[llength $clashes] instances named like a net[expr {[llength $clashes] ? ", first [lindex $clashes 0]" : ""}]"
}

# A cell output whose net has no load is dead logic, and the hand-off SPEF
# leaves such a net unannotated (seven repair buffers in run r7).
run_check "unloaded outputs" {
  set dead {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead [$inst getName]
      }
    }
  }
  verdict "unloaded outputs" [expr {[llength $dead] == 0}] \
    "[llength $dead] cell outputs drive a net with no load[expr {[llength $dead] ? ", first [lindex $dead 0]" : ""}]"
}

run_check utilization {
  lassign [instance_kinds $block] counts areas

  # Die and core
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach {name box} [list die $die core $core] {
    set width [ord::dbu_to_microns [$box dx]]
    set height [ord::dbu_to_microns [$box dy]]
    set ${name}_area [expr {$width * $height}]
    say [format "%-5s %.2f x %.2f um, %.1f um2" $name $width $height [set ${name}_area]]
  }

  # Areas by kind
  foreach {kind label} {cells "standard cells" taps "tap cells" fill "fill and decap" macros "macros"} {
    say [format "%-15s %7d  %10.1f um2" $label [dict get $counts $kind] [dict get $areas $kind]]
  }
  if {[dict get $counts cells] == 0} { error "the database has no standard cells" }
  set cell_pct [expr {100 * [dict get $areas cells] / $core_area}]
  set utilization [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
  say [format "standard cells over core          %.1f%%" $cell_pct]
  say [format "utilisation_pct (cells, taps and macros over core) %.1f%%" $utilization]
  verdict utilization [expr {$utilization <= $utilization_limit}] [format "%.1f%% against a limit of %s%%" $utilization $utilization_limit]
}

run_check slvt {
  lassign [instance_kinds $block] counts areas vts

  # Vt mix
  set cells [dict get $counts cells]
  if {$cells == 0} { error "the database has no standard cells" }
  dict for {vt count} [lsort -stride 2 -index 0 $vts] {
    say [format "%-3s %7d cells  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  set count_pct [expr {100.0 * [dict get $counts slvt] / $cells}]
  set area_pct [expr {100.0 * [dict get $areas slvt] / [dict get $areas cells]}]
  say [format "SLVT share %.1f%% of cells, %.1f%% of cell area (fill, decap, taps and macros left out)" $count_pct $area_pct]
  verdict slvt [expr {max($count_pct, $area_pct) <= $slvt_limit}] \
    [format "%.1f%% of cells and %.1f%% of area against a limit of %s%%" $count_pct $area_pct $slvt_limit]
}

# Rising edge latency at a clock pin, early and late, by clock and corner
proc clock_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
      set latency [ps [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      set index [expr {$side eq "min" ? 0 : 1}]
      set pair {{} {}}
      if {[dict exists $found $clock $corner]} { set pair [dict get $found $clock $corner] }
      if {[lindex $pair $index] ne ""} { set latency [tcl::mathfunc::$side $latency [lindex $pair $index]] }
      dict set found $clock $corner [lreplace $pair $index $index $latency]
    }
    $paths finish
  }
  return $found
}

run_check "clock latency" {

  # Register clock latencies
  set corners {slow fast}
  set latencies {}
  set srams {}
  set clock_pin_of {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set clock_pin_of [get_full_name [$pin instance]] $name
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend srams $name }
    dict set latencies $name [clock_latency $pin]
  }

  # Port registers take an input port or drive an output port through
  # logic. Scan enable pins are left out, as scan_en is a mode pin.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set port_registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set pin [sta::find_pin $name]
    if {$direction eq "input"} {
      foreach end [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0] {
        set instance [get_full_name [$end instance]]
        if {[dict exists $clock_pin_of $instance] && [get_property $end lib_pin_name] ne "SE"} {
          dict lappend port_registers [dict get $clock_pin_of $instance] $name
        }
      }
    } else {
      foreach start [sta::find_fanin_pins [list $pin] 1 1 0 0 0 0] {
        if {[dict exists $latencies [get_full_name $start]]} {
          dict lappend port_registers [get_full_name $start] $name
        }
      }
    }
  }
  if {![dict size $port_registers]} { error "no register reaches a port" }
  say "[dict size $latencies] register clock pins, [llength $srams] of them SRAM; [dict size $port_registers] port registers"
  say "latency is the rising clock edge's insertion delay, early and late; the mean and the offsets"
  say "use the midpoint of the two, and the mean is over flops only"

  # Clock tools' figures to check the measurement against
  set clock_latency_text {}
  set clock_skew_text {}
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 2
    dict set clock_latency_text $corner [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 2
    dict set clock_skew_text $corner [sta::redirect_string_end]
  }

  # Each clock at each corner
  set far_total 0
  set disagreements 0
  set measured 0
  foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
    foreach corner $corners {
      set flops {}
      set rams {}
      dict for {pin by_clock} $latencies {
        if {![dict exists $by_clock $clock $corner]} continue
        lassign [dict get $by_clock $clock $corner] early late
        if {$early eq "" || $late eq ""} { error "$pin has no early or late $clock arrival at $corner" }
        if {$pin in $srams} {
          lappend rams [list $pin $early $late]
        } else {
          lappend flops [list $early $late [expr {($early + $late) / 2}]]
        }
      }
      if {![llength $flops]} continue
      incr measured
      set early_all [lmap flop $flops {lindex $flop 0}]
      set late_all [lmap flop $flops {lindex $flop 1}]
      set mid_all [lmap flop $flops {lindex $flop 2}]
      set average [expr {[tcl::mathop::+ {*}$mid_all] / double([llength $mid_all])}]
      say ""
      say [format "%s at %s: %d flops" $clock $corner [llength $flops]]
      say [format "  flops  early min %.1f, late max %.1f, mean %.1f, spread %.1f ps (midpoints %.1f to %.1f)" \
        [tcl::mathfunc::min {*}$early_all] [tcl::mathfunc::max {*}$late_all] $average \
        [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$early_all]}] \
        [tcl::mathfunc::min {*}$mid_all] [tcl::mathfunc::max {*}$mid_all]]
      if {[llength $rams]} {
        say [format "  %-48s %8s %8s" "SRAM clock pins" early late]
        foreach ram [lsort -index 0 $rams] { say [format "  %-48s %8.1f %8.1f" {*}$ram] }
      }

      # Port registers against the mean
      set offsets {}
      foreach pin [dict keys $port_registers] {
        if {![dict exists $latencies $pin $clock $corner]} continue
        lassign [dict get $latencies $pin $clock $corner] early late
        lappend offsets [list [expr {($early + $late) / 2 - $average}] $pin]
      }
      set far 0
      foreach offset $offsets {
        if {abs([lindex $offset 0]) > $port_skew_limit} { incr far }
      }
      incr far_total $far
      if {[llength $offsets]} {
        set ranked [lsort -real -decreasing -index 0 [lmap offset $offsets {list [expr {abs([lindex $offset 0])}] {*}$offset}]]
        say [format "  port registers %d, %d beyond %s ps of the mean, worst %+.1f ps at %s (ports %s)" \
          [llength $offsets] $far $port_skew_limit [lindex $ranked 0 1] [lindex $ranked 0 2] \
          [lsort -unique [dict get $port_registers [lindex $ranked 0 2]]]]
        foreach entry [lrange $ranked 1 9] {
          if {[lindex $entry 0] <= $port_skew_limit} break
          say [format "    %+.1f ps at %s" [lindex $entry 1] [lindex $entry 2]]
        }
      } else {
        say "  no port registers on $clock"
      }

      # report_clock_latency covers flops and SRAMs
      set pins_early [concat $early_all [lmap ram $rams {lindex $ram 1}]]
      set pins_late [concat $late_all [lmap ram $rams {lindex $ram 2}]]
      set ours [list [tcl::mathfunc::min {*}$pins_early] [tcl::mathfunc::max {*}$pins_late]]
      set theirs {}
      set current ""
      set edge ""
      foreach line [split [dict get $clock_latency_text $corner] \n] {
        if {[regexp {^Clock (\S+)} $line -> current]} continue
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$current eq $clock && $edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
          set theirs [list $low $high]
        }
      }
      if {![llength $theirs]} { error "no rise latency for $clock at $corner in report_clock_latency" }
      set agree [expr {abs([lindex $ours 0] - [lindex $theirs 0]) < 0.01 && abs([lindex $ours 1] - [lindex $theirs 1]) < 0.01}]
      if {!$agree} { incr disagreements }
      say [format "  report_clock_latency min %.2f max %.2f, measured %.2f %.2f: %s" {*}$theirs {*}$ours \
        [expr {$agree ? "agree" : "DISAGREE"}]]

      # report_clock_skew may name a clock gate's pin, so the same two pins
      # are measured here.
      set current ""
      set skew {}
      foreach line [split [dict get $clock_skew_text $corner] \n] {
        if {[regexp {^Clock (\S+)} $line -> current]} continue
        if {$current ne $clock} continue
        if {[regexp {^\s*(-?[\d.]+) (source|target) latency (\S+) \^} $line -> value role pin]} {
          dict set skew $role [list [expr {abs($value)}] $pin]
        } elseif {[regexp {^\s*(-?[\d.]+) setup skew} $line -> value]} {
          dict set skew total $value
        }
      }
      if {[dict size $skew] != 3} { error "no setup skew for $clock at $corner in report_clock_skew" }
      set checked {}
      foreach {role index} {source 1 target 0} {
        lassign [dict get $skew $role] value pin
        set measure [clock_latency [get_pins $pin]]
        if {![dict exists $measure $clock $corner]} { error "no $clock arrival at $pin" }
        set mine [lindex [dict get $measure $clock $corner] $index]
        lappend checked [expr {abs($mine - $value) < 0.01}]
        say [format "  report_clock_skew %s %s %.2f, measured %.2f" $role $pin $value $mine]
      }
      if {0 in $checked} { incr disagreements }
      say [format "  report_clock_skew setup skew %.2f ps (worst launch and capture pair)" [dict get $skew total]]
    }
  }
  if {!$measured} { error "no register has a propagated clock arrival" }
  if {$disagreements} {
    verdict "clock latency" 0 "the measurement disagrees with report_clock_latency or report_clock_skew $disagreements times"
  } else {
    verdict "clock latency" [expr {$far_total == 0}] \
      "$far_total port register and corner pairs beyond $port_skew_limit ps of their clock's mean latency"
  }
}

# Combinational fanout cone
proc cone {pins} {
  set found {}
  foreach pin [sta::find_fanout_pins $pins 1 0 0 0 0 0] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

# Worst loop path of one kind. Its path end is read at once, since the next
# search frees it.
proc loop_path {from through to kind period} {
  if {$kind eq "setup"} {
    set path_ends [find_timing_paths -from $from -through $through -to $to \
      -path_delay max -scenes slow -group_path_count 1 -unconstrained]
  } else {
    set path_ends [find_timing_paths -from $from -through $through -to $to \
      -path_delay min -scenes fast -group_path_count 1 -unconstrained]
  }
  if {![llength $path_ends]} { return [list - - - "no timed $kind path"] }
  set path_end [lindex $path_ends 0]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[$path_end is_unconstrained]} { return [list $startpoint $endpoint inf "$kind unconstrained"] }
  set slack [ps [$path_end slack]]
  if {[$path_end is_path_delay]} { return [list $startpoint $endpoint $slack "$kind path delay"] }
  if {![$path_end is_check]} { return [list $startpoint $endpoint $slack "$kind not a register check"] }
  set required [ps [$path_end data_required_time]]
  set margin [ps [$path_end margin]]
  set clock_delay [ps [$path_end target_clk_delay]]
  if {$kind eq "setup"} {
    set cycles [expr {round(($required + $margin - $clock_delay) / $period)}]
    set expected 1
  } else {
    set cycles [expr {round(($required - $margin - $clock_delay) / $period)}]
    set expected 0
  }
  if {$cycles != $expected} {
    return [list $startpoint $endpoint $slack "$kind capture edge $cycles periods after launch, not $expected"]
  }
  return [list $startpoint $endpoint $slack ""]
}

run_check "accumulator loops" {
  # Buffer entries by their clock gate
  set entries {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      if {[regexp {u_buffer\.g_entry\[(\d+)\]\.u_gate\.} [string map {\\ {}} [$driver getName]] -> entry]} {
        dict lappend entries $entry [get_full_name [$pin instance]]
        break
      }
      if {![is_repeater $driver]} break
      set net [[input_iterm $driver] getNet]
    }
  }
  if {![dict size $entries]} { error "no accumulation buffer entry registers found" }
  set entries [lsort -integer -stride 2 -index 0 $entries]

  # Adders by the aligned stamp registers that feed them
  set aligned {}
  foreach cell [all_registers -cells] {
    if {[regexp {g_accumulator\[(\d+)\]\.u_accumulator\.aligned\[\d+\]$} [get_full_name $cell] -> index]} {
      dict lappend aligned $index {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {![dict size $aligned]} { error "no accumulator aligned registers found" }
  say "[dict size $entries] buffer entries of [lsort -unique [lmap {entry registers} $entries {llength $registers}]]\
    registers; aligned stamp registers of g_accumulator [lsort -integer [dict keys $aligned]]"

  # A loop runs through an adder's own pins, those that fan out of its
  # aligned stamp and of no other. The write multiplexers that two
  # accumulators share are therefore left out of the through set.
  set cones {}
  dict for {index pins} $aligned { dict set cones $index [cone $pins] }
  set adders {}
  dict for {index pins} $cones {
    set own {}
    dict for {pin unused} $pins {
      set shared 0
      dict for {other others} $cones {
        if {$other != $index && [dict exists $others $pin]} { set shared 1 }
      }
      if {!$shared} { lappend own $pin }
    }
    dict set adders $index $own
  }

  # Entries each adder reads and writes back
  set reaches {}
  set members {}
  dict for {entry registers} $entries {
    set reach [cone [get_pins -of_objects [get_cells $registers] -filter "direction == output"]]
    dict set reaches $entry $reach
    dict for {index own} $adders {
      set reads 0
      foreach pin $own {
        if {[dict exists $reach $pin]} { set reads 1; break }
      }
      set writes 0
      foreach register $registers {
        if {[dict exists $cones $index $register/D]} { set writes 1; break }
      }
      if {$reads && $writes} { dict lappend members $index $entry }
    }
  }
  if {![dict size $members]} { error "no accumulator loop found" }

  # Synthesis may merge the aligned registers of accumulators that align
  # the same stamp. The entries of such a group then fall into sets that
  # reach one another, one set per accumulator.
  set loops {}
  dict for {index group} [lsort -integer -stride 2 -index 0 $members] {
    set sets {}
    set left $group
    while {[llength $left]} {
      set found [list [lindex $left 0]]
      set queue $found
      while {[llength $queue]} {
        set queue [lassign $queue from]
        foreach to $left {
          if {$to in $found} continue
          foreach register [dict get $entries $to] {
            if {[dict exists $reaches $from $register/D]} {
              lappend found $to
              lappend queue $to
              break
            }
          }
        }
      }
      lappend sets [lsort -integer $found]
      set rest {}
      foreach entry $left {
        if {$entry ni $found} { lappend rest $entry }
      }
      set left $rest
    }
    if {[llength $sets] > 1} {
      say "g_accumulator\[$index\] aligned registers feed [llength $sets] adders, named acc${index}a onwards"
    }
    set letter 0
    foreach set_entries $sets {
      set name acc$index[expr {[llength $sets] > 1 ? [format %c [expr {97 + $letter}]] : ""}]
      incr letter
      foreach entry $set_entries { lappend loops [list $name $index $entry] }
    }
  }

  # Exceptions are read from the path ends STA builds. A false path leaves
  # no constrained end, a max or min delay gives a path delay end rather
  # than a check, and a multicycle moves the capture edge, which is
  # recovered from the required time less the target clock delay and the
  # library margin. Uncertainty and reconvergence pessimism stay far below
  # half a period, so rounding gives the capture cycle: 1 for setup, 0 for
  # hold.
  set period [get_property [get_clocks core_clk] period]
  set bad 0
  set worst {}
  set table [list [format "%-14s %-46s %-46s %9s  %s" loop startpoint endpoint slack_ps exception]]
  foreach loop $loops {
    lassign $loop name index entry
    set registers [dict get $entries $entry]
    set clock_pins [get_pins [lmap register $registers {string cat $register /CLK}]]
    set data_pins [get_pins [lmap register $registers {string cat $register /D}]]
    set through [get_pins [dict get $adders $index]]
    lassign [loop_path $clock_pins $through $data_pins setup $period] startpoint endpoint slack setup_exception
    lassign [loop_path $clock_pins $through $data_pins hold $period] - - - hold_exception
    set exceptions {}
    foreach exception [list $setup_exception $hold_exception] {
      if {$exception ne ""} { lappend exceptions $exception }
    }
    set timed [string is double -strict $slack]
    if {$timed} { set slack [format %.1f $slack] }
    lappend table [format "%-14s %-46s %-46s %9s  %s" "$name entry$entry" $startpoint $endpoint $slack \
      [expr {[llength $exceptions] ? [join $exceptions ", "] : "none"}]]
    if {[llength $exceptions] || !$timed || $slack < 0} { incr bad }
    if {$timed && (![llength $worst] || $slack < [lindex $worst 0])} { set worst [list $slack "$name entry$entry"] }
  }

  # Loop table
  foreach line $table { say $line }
  file mkdir [file dirname $loop_file]
  set file [open $loop_file w]
  puts $file [join $table \n]
  close $file
  say "table written to $loop_file"
  if {![llength $worst]} { error "no loop has a timed setup path" }
  verdict "accumulator loops" [expr {$bad == 0}] \
    "[llength $loops] loops, $bad with negative setup slack at slow or an exception; worst slack [lindex $worst 0] ps ([lindex $worst 1])"
}

say ""
say "RESULT [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
write_report
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
