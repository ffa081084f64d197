# Holds the placed or routed block and the flow's settings to the floorplan
# and scan targets. Reads $ODB (else build/pnr/3_place.odb), the floorplan
# from the placement folder, and the chain list from $CHAIN_FILE (else the
# placement folder's).

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set placed [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb"}]
set floorplanned $results/1_floorplan.odb
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$results/scan_chains.txt"}]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc setting {file name} {
  set in [open $file r]
  set text [read $in]
  close $in
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "check_floorplan: no setting $name in $file"
  }
  return $value
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization at the floorplan, from the synthesized cells and the SRAMs
set target [setting flow/floorplan.tcl utilization]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplanned
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFHx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$floorplan_db findMaster DFFHQNx${drive}_$suffix]
  }
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check utilization [expr {$target == 0.50 && abs($utilization - $target) <= 0.02}] \
  [format "%.1f%% at the floorplan before the scan swap, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$core dx]) / [$core dy]}]
check outline [expr {abs($ratio - 2.0) <= 0.02 && [$die dx] > [$die dy]}] \
  [format "core %.2f x %.2f um (%.3f:1), long edge south" [microns [$core dx]] [microns [$core dy]] $ratio]
set frozen_width [setting flow/floorplan.tcl frozen_core_width]
set frozen_height [setting flow/floorplan.tcl frozen_core_height]
check frozen [expr {abs([microns [$core dx]] - $frozen_width) < 0.001 && abs([microns [$core dy]] - $frozen_height) < 0.001}] \
  [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] $frozen_width $frozen_height]

# SRAM placement and keep-outs
set halo_side [expr {round([setting flow/floorplan.tcl halo_side] * [$block getDbUnitsPerMicron])}]
set halo_south [expr {round([setting flow/floorplan.tcl halo_south] * [$block getDbUnitsPerMicron])}]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
check macros [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"

set slice_x [dict create]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {bank\D{0,3}(\d+)} $name -> bank
  regexp {slice\D{0,3}(\d+)} $name -> slice
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  check orientation [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "$name [$inst getOrient], wants $orient"
  check north_edge [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $m4_pitch}] \
    "$name top [microns [$box yMax]] um, core top [microns [$core yMax]] um"
  dict lappend slice_x $slice [$box xMin]

  # No row and no cell inside the halo
  set x0 [expr {[$box xMin] - $halo_side}]
  set x1 [expr {[$box xMax] + $halo_side}]
  set y0 [expr {[$box yMin] - $halo_south}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < [$box yMax] && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
  check keep_out [expr {$intruders == 0}] "$name: $intruders rows or cells inside the halo"
}
set order {}
foreach slice [lsort -integer [dict keys $slice_x]] {
  lappend order [tcl::mathfunc::min {*}[dict get $slice_x $slice]]
}
check slice_order [expr {$order eq [lsort -integer $order]}] "slices west to east"

# Pin sides and order
set pins [dict create south {} north {} west {}]
set in [open flow/harbinger_oau.pins r]
foreach line [split [read $in] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    dict lappend pins {*}$line
  }
}
close $in
foreach edge {south north west} {
  set wrong {}
  set positions {}
  foreach pin [dict get $pins $edge] {
    set bterm [$block findBTerm $pin]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      south { set ok [expr {[$box yMin] == [$die yMin]}]; lappend positions [$box xMin] }
      north { set ok [expr {[$box yMax] == [$die yMax]}]; lappend positions [$box xMin] }
      west { set ok [expr {[$box xMin] == [$die xMin]}]; lappend positions [$box yMin] }
    }
    if {!$ok} {
      lappend wrong $pin
    }
  }
  check pin_side [expr {[llength $wrong] == 0}] "$edge: [llength [dict get $pins $edge]] pins, [llength $wrong] off the edge [lrange $wrong 0 3]"
  set ordered [expr {$positions eq [lsort -integer $positions] && [llength [lsort -unique $positions]] == [llength $positions]}]
  check pin_order $ordered "$edge order as in the pin-order file"
}

# Scan chains
# Repair buffers the shift path, so each link is followed through buffers.
source flow/scan.tcl
proc through_buffers {net {cells {BUF* HB*}}} {
  set reached [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set passes 0
      foreach pattern $cells {
        if {[string match $pattern $master]} {
          set passes 1
        }
      }
      if {![$iterm isInputSignal] || !$passes} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $reached [$output getNet]]} {
          dict set reached [$output getNet] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $reached
}

set chains [dict create]
set in [open $chain_file r]
foreach line [split [read $in] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
    dict set chains $chain [dict create clock $clock length $length flops {}]
  } elseif {[regexp {^(\d+) (\d+) (\S+) } $line -> chain position name]} {
    dict with chains $chain {
      lappend flops $name
    }
  }
}
close $in
check chain_count [expr {[dict size $chains] == 8}] "[dict size $chains] chains"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set stitched 0
set core_lengths {}
dict for {chain info} $chains {
  set flops [dict get $info flops]
  incr stitched [llength $flops]
  set wanted [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
  if {$chain < 7} {
    lappend core_lengths [llength $flops]
  }

  # Walk the netlist from scan_in to scan_out
  set reached [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set broken {}
  set clocks [dict create]
  foreach name $flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![dict exists $reached [[$flop findITerm SI] getNet]] \
        || ![dict exists $enable_nets [[$flop findITerm SE] getNet]]} {
      lappend broken $name
      break
    }
    dict set clocks [scan_clock_port [[$flop findITerm CLK] getNet]] 1
    set reached [through_buffers [[$flop findITerm QN] getNet]]
  }
  # Hold repair can put a delay cell between the last flop and the port.
  set reached [through_buffers [lindex [dict keys $reached] 0] {BUF* INV* HB*}]
  set tail_ok [dict exists $reached [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  check chain_$chain [expr {[llength $broken] == 0 && $tail_ok && [dict keys $clocks] eq $wanted && ![string match *first_stage* [lindex $flops end]]}] \
    "[llength $flops] flops on [dict keys $clocks], wants $wanted, broken at [lrange $broken 0 0]"
}
check chain_cover [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops stitched"
check chain_balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "core chains $core_lengths"

# Routing layers
# Placement and routing must give signals the same layers, inside the
# specification's M2 to M7.
set ranges {}
foreach script {flow/place.tcl flow/route.tcl} {
  set in [open $script r]
  set text [read $in]
  close $in
  if {[regexp -line {^set_routing_layers -signal M([0-9])-M([0-9]) } $text -> bottom top]} {
    lappend ranges [list $bottom $top]
  } else {
    lappend ranges none
  }
}
set tech [[ord::get_db] getTech]
set above {}
foreach name {V7 M8 V8 M9 V9} {
  if {[$tech findLayer $name] ne "NULL"} {
    lappend above $name
  }
}
lassign [lindex $ranges 0] bottom top
check routing [expr {[lindex $ranges 0] ne "none" && [lindex $ranges 0] eq [lindex $ranges 1] && $bottom >= 2 && $top <= 7 \
                     && [llength $above] == 0}] \
  "signals on [join [lmap range $ranges {expr {$range eq "none" ? "none" : "M[lindex $range 0] to M[lindex $range 1]"}}] { and }] (placement and routing), layers above M7 in the technology: [expr {[llength $above] ? $above : "none"}]"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
