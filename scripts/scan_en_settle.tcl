# scan_en settle window at the block's ports, for the tester, at one corner
# Inputs come from the SETTLE_ variables that mk/views.mk sets; the SDC is
# the shift mode's (constraints/shift.sdc).
#
# The shift mode times scan_en against its budget. Here the budget is taken
# out: scan_en is timed from each clock's edge at its port (input delay 0,
# no reference pin), so that the worst setup and hold slack give the window
# around the port's clock edge in which scan_en must not change.
# The window counts every SE pin and clock gate test enable, and the script
# fails if any of them has no path from scan_en at this corner.

foreach name {SETTLE_ODB SETTLE_SPEF SETTLE_SDC SETTLE_CORNER SETTLE_PLATFORM SETTLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "settle: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(SETTLE_CORNER)
set library_folder $::env(SETTLE_PLATFORM)/lib/NLDM
if {$corner ni {SS FF}} {
  puts "settle: FAIL, corner $corner is neither SS nor FF"
  exit 1
}
foreach file [list $::env(SETTLE_ODB) $::env(SETTLE_SPEF) $::env(SETTLE_SDC) $library_folder/fakeram_256x64.lib] {
  if {![file exists $file]} {
    puts "settle: FAIL, no file $file"
    exit 1
  }
}

# Libraries of this corner only
source flow/corners.tcl
read_corners $::env(SETTLE_PLATFORM) [dict get {SS slow FF fast} $corner]
read_db $::env(SETTLE_ODB)
# The SDC is read as before the tree (no ::clock_tree_built), so that its
# input delays carry no reference pin and scan_en's can be replaced below;
# the clocks are propagated after it.
read_sdc $::env(SETTLE_SDC)
read_spef $::env(SETTLE_SPEF)
set_propagated_clock [all_clocks]

set scan_en [get_ports scan_en]

# Every SE pin and test enable
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    lappend enables [string map {\\ ""} [$inst getName]]/SE
  }
}
if {[llength $enables] == 0} {
  puts "settle: FAIL, no SE pin found"
  exit 1
}

set out [open $::env(SETTLE_OUT) w]
puts $out "scan_en settle window at $corner, $::env(SETTLE_SDC), from each clock's edge at its port"
puts $out [format "%-9s %9s %9s %10s %10s %s" clock endpoints period_ps setup_ps hold_ps "stable from (before the edge) / until (after the edge; negative: before it)"]
set reached [dict create]
set failed 0
# scan_en from each clock's edge at its port in turn. The SDC times it
# against core_clk only, and bounds its paths into the ring domain as a
# crossing, without hold; here the ring registers get their window against
# ring_clk's own edge.
foreach clock {core_clk ring_clk} {
  unset_input_delay $scan_en
  set_input_delay 0 -clock $clock $scan_en
  set period [get_property [get_clocks $clock] period]
  # A search frees the paths of the one before, so each is read at once
  set setup_paths [find_timing_paths -from $scan_en -to [get_clocks $clock] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [llength $setup_paths]
  set setup_slack 1e30
  foreach path $setup_paths {
    dict set reached [string map {\\ ""} [get_full_name [get_property $path endpoint]]] 1
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  set hold_paths [find_timing_paths -from $scan_en -to [get_clocks $clock] -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1]
  set hold_count [llength $hold_paths]
  set hold_slack 1e30
  foreach path $hold_paths {
    set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
  }
  if {$endpoints == 0 || $hold_count == 0} {
    puts $out "$clock: FAIL, no timed path from scan_en"
    set failed 1
    continue
  }
  # scan_en must be stable from (period - setup slack) before a capturing
  # edge at the port until (-hold slack) after it
  set before [expr {$period - $setup_slack}]
  set after [expr {-$hold_slack}]
  puts $out [format "%-9s %9d %9.0f %10.1f %10.1f %.1f ps before / %.1f ps after" $clock \
    $endpoints $period $setup_slack $hold_slack $before $after]
  puts [format "settle: %s %s stable from %.1f ps before the edge to %.1f ps after it, %d endpoints" \
    $corner $clock $before $after $endpoints]
}

set missing {}
foreach pin $enables {
  if {![dict exists $reached $pin]} {
    lappend missing $pin
  }
}
puts $out [format "SE and test enable pins: %d, reached from scan_en: %d, not reached: %d" \
  [llength $enables] [expr {[llength $enables] - [llength $missing]}] [llength $missing]]
foreach pin [lrange $missing 0 19] {
  puts $out "  not reached: $pin"
}
close $out
if {[llength $missing] > 0 || $failed} {
  puts "settle: FAIL, [llength $missing] SE or test enable pins without a timed path from scan_en"
  exit 1
}
puts "settle: PASS, [llength $enables] SE and test enable pins timed from scan_en at $corner"
