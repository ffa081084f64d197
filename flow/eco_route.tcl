# ECO route: one detailed route attempt in a session of its own
# Reads the database that the round's repair session wrote after its global
# route. Pins that stopped an earlier attempt (DRT-1231) are listed in
# $to.blocked; the signal nets of every cell within 2 um of each lose their
# wires first. Should this attempt stop on a pin too, the pin is added to
# the list and the session ends with code 3, and make starts a new one.

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set to [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $round]

source [file dirname [info script]]/corners.tcl
read_corners $platform {slow fast}
read_db $results/$to.unrouted.odb
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M6 -clock M4-M6
source [file dirname [info script]]/eco_report.tcl

set blocked {}
if {[file exists $results/$to.blocked]} {
  set blocked_file [open $results/$to.blocked]
  set blocked [split [string trim [read $blocked_file]] \n]
  close $blocked_file
}
set reach [expr {round(2.0 * $dbu)}]
set cleared 0
foreach pin_name $blocked {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco route: no pin $pin_name"
  }
  set box [[$iterm getInst] getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
        || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}
puts "eco round $round: [llength $blocked] pins without access before, $cleared nets near them routed again"

# Iterations as in the route stage. The experiment of full run 10 ended its
# first round's route so, on one violation, after 47 minutes at 6 threads.
set last_iteration 12
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $results/$to.drc.rpt -droute_end_iter $last_iteration -verbose 1} message]
set messages [utl::teeStringEnd]
if {$failed} {
  # The messages escape the brackets as the database's names do.
  set pins [regexp -all -inline {DRT-1231\]? Pin (\S+) does not have access point} $messages]
  set pin_name [lindex $pins end]
  if {$message ne "DRT-1231" || $pin_name eq "" || [lsearch -exact $blocked $pin_name] >= 0} {
    error $message
  }
  set blocked_file [open $results/$to.blocked a]
  puts $blocked_file $pin_name
  close $blocked_file
  puts "eco round $round: $pin_name without access, the route starts again in a new session"
  exit 3
}
puts [format "eco round $round: %d router violations, detailed route %.1f min" [drt::detailed_route_num_drvs] \
  [expr {([clock seconds] - $start) / 60.0}]]

# Fill, as in the route stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/$to.odb

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$to.spef
}
report_modes "eco round $round routed"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
