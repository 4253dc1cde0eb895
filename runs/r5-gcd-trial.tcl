# ECO routing trial on ORFS's gcd example for ASAP7 (run r5's record, "Why
# the ECO stage did not converge before"). It inserts 20 BUFx2 buffers on
# nets with four or more pins, legalizes them with every other cell locked,
# removes the wires of the changed nets and routes them, with the guides of
# every net kept (CLEAR=0) or only those of the changed nets (CLEAR=1).
#
# The database comes from the stock example, built in a folder of its own:
#   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
#     WORK_HOME=$PWD route
# and the trial runs there:
#   CLEAR=0 openroad -no_init -no_splash -exit -threads 2 r5-gcd-trial.tcl
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_FF_nldm_*.lib.gz] { read_liberty $lib }
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_db results/asap7/gcd/base/5_2_route.odb
set block [ord::get_db_block]

set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }
foreach inst [$block getInsts] { if {![$inst isFixed]} { $inst setPlacementStatus LOCKED } }

global_route -start_incremental
set k 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] < 4} continue
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getName] } }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [lrange $loads 0 1] \
    -buffer_name ecobuf_$k -net_name econet_$k
  incr k
  if {$k >= 20} break
}
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] == [llength [$net getITerms]]} continue
  dict set changed $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "trial: [dict size $changed] nets changed"
if {$::env(CLEAR)} {
  foreach net [$block getNets] { if {![dict exists $changed [$net getName]]} { $net clearGuides } }
}
detailed_route -droute_end_iter 20 -verbose 1
puts "trial: CLEAR=$::env(CLEAR), [[$block findMarkerCategory DRC] getMarkerCount] router violations at the end"
