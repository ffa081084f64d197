# Scan hops by where their two leaves part in the clock tree, at the fast corner

set platform $::env(HOPS_PLATFORM)
source flow/corners.tcl
read_corners $platform {fast}
read_db $::env(HOPS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(HOPS_SPEF)]} {
  read_spef $::env(HOPS_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock nets from a leaf up to the port
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return NULL
}

proc branch {net} {
  global branches
  set name [$net getName]
  if {![info exists branches($name)]} {
    set parent [parent_net $net]
    set branches($name) [concat [list $name] [expr {$parent eq "NULL" ? {} : [branch $parent]}]]
  }
  return $branches($name)
}

# Hold slack at every scan input
# A search frees the paths of the one before, so the figures are read first.
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [get_pins [$inst getName]/SI]
  }
}
set rows {}
foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend rows [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
if {[llength $rows] != [llength $scan_inputs]} {
  error "scan_hops: [llength $rows] paths for [llength $scan_inputs] scan inputs"
}

# Levels up from each leaf to the last net that both share
set hops [dict create]
set length 0.0
set from_ports 0
foreach row $rows {
  lassign $row start end slack
  set launch [sta::sta_to_db_pin $start]
  if {$launch eq "NULL" || $launch eq ""} {
    incr from_ports
    continue
  }
  set launch [$launch getInst]
  set capture [[sta::sta_to_db_pin $end] getInst]
  set launch_branch [branch [[$launch findITerm CLK] getNet]]
  set capture_branch [branch [[$capture findITerm CLK] getNet]]
  set levels 0
  foreach net $launch_branch {
    if {[lsearch -exact $capture_branch $net] >= 0} {
      break
    }
    incr levels
  }
  if {$levels == [llength $launch_branch]} {
    error "scan_hops: [$launch getName] and [$capture getName] share no clock net"
  }
  dict lappend hops $levels $slack
  lassign [[$launch findITerm QN] getAvgXY] found x0 y0
  lassign [[$capture findITerm SI] getAvgXY] found x1 y1
  set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

puts "scan_hops: levels up to the shared net, hops, worst and median hold at FF (ps), hops under 10 ps"
set under 0
foreach levels [lsort -integer [dict keys $hops]] {
  set slacks [lsort -real [dict get $hops $levels]]
  set count [llength $slacks]
  set short [llength [lmap slack $slacks {expr {$slack < 10 ? 1 : [continue]}}]]
  incr under $short
  puts [format "scan_hops: %2d %6d %7.1f %7.1f %6d" $levels $count [lindex $slacks 0] \
    [lindex $slacks [expr {$count / 2}]] $short]
}
puts [format "scan_hops: %d hops from flops, %d from scan_in ports, %d under 10 ps, %.0f um from output to scan input" \
  [expr {[llength $rows] - $from_ports}] $from_ports $under $length]
