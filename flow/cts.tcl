# Clock tree stage: core_clk and ring_clk trees, post-tree repair at both corners

set platform $::env(PLATFORM_DIR)
set results $::env(ROUTE_DIR)

# Corners
# The slow corner is the kit's WC set (SS, 0.63 V, 100 C) and the fast one
# its BC set (FF). The SRAM has only its typical view, so it goes in both and
# the SDC derates it.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $results/3_place.odb
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire model
# The platform's clock estimate is 51 ohm/um, a lower-layer figure. The tree
# is routed on M4 to M7, so the builder and the repairs below take M5's
# figures (19 ohm/um) instead.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock network walk
# Every net of a clock, from the port down through buffers, inverters and
# clock gates, for the slew report at the end.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# A clock net is free-running when no clock gate lies between it and the port.
proc clock_net_is_free {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# SRAM clock pins off the tree
# The builder puts macros on a tree of their own, balanced apart from the
# registers that write and read them. We take the eight pins off core_clk now
# and hang each on a register leaf below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Clock gate clones
# A descriptor slot group's gate clocks 272 registers spread over most of the
# block's width. The tree below such a gate put its clock pin 270 ps ahead of
# the registers, and the enable path could not give that up. We split every
# gate with more than 96 registers into clones of at most 48, grouped by
# location, each placed at the centre of its registers and sharing the
# gate's enable and test enable.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gate_count
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 96} {
    continue
  }
  set groups [split_by_location $sinks 48]
  foreach group [lrange $groups 1 end] {
    incr clone_count
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$clone_count]
    set net [odb::dbNet_create $block [$gated_net getName]_clone_$clone_count]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
}
puts "cts: $gate_count clock gates, $clone_count clones added"
detailed_placement

# Trees
# One BUFx12 master for every level of both trees. The builder balances the
# branches behind the clock gates against the free-running ones with delay
# buffers.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAM clocks on the register tree
# Each SRAM takes the free-running leaf of the store registers nearest to its
# clock pin, so that the macro and the registers that write and read it share
# one latency. A gated leaf would stop the SRAM clock, so those are skipped.
set store_leaves {}
foreach inst [$block getInsts] {
  if {![string match u_store.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [lsearch -exact $store_leaves $net] < 0 && [clock_net_is_free $net]} {
    lappend store_leaves $net
  }
}
puts "cts: [llength $store_leaves] free-running store leaves"

foreach pin $sram_clock_pins {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $store_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $pin connect $best
  puts [format "cts: %s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Tree reports before repair
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_db $results/4_1_tree.odb

# Port budgets from the tree
# The SDC places the port delays at the registers' mean clock arrival once
# the tree exists, so we read it again now.
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)

# Repair
# Setup first in the functional mode, then hold in both modes. The hold
# margin covers the gap to extracted timing and the few picoseconds more
# that the block loses inside the top.
# The functional SDC holds scan_en at 0, and repair_design leaves a constant
# net alone, so the SE pins of every flop and gate would stay on one
# unbuffered net. We lift the case analysis while repairing.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(ROUTE_SDC)

# Setup repair is bounded: on the first placement the worst slack stopped
# moving at the allocator's counter loop after about 800 moves, and the
# remaining endpoints took minutes each for a few picoseconds of TNS.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 800 -verbose
detailed_placement

# Hold runs twice: on the functional paths with scan_en held low, then on
# the shift paths through the chains with it held high. Sign-off times
# scan_en only as a constant in both modes, so its own paths to the SE pins
# are left alone. With scan_en free instead, the first trial stopped with
# an SE pin as its worst hold endpoint after 16,000 buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin 20 -max_iterations 2500 -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 20 -max_iterations 2500 -verbose
read_sdc $::env(ROUTE_SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $results/4_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/4_cts.hold.rpt

# Clock pin slew at the slow corner
# The kit's limit is each pin's Liberty max_transition; the SDC sets none on
# clock paths. Sign-off holds clock pins to 60 ps at the typical corner, so
# we list every pin above that here at the slow corner as a warning sign.
set report [open $results/4_cts.clock_slew.rpt w]
set worst 0.0
set over 0
set pins 0
foreach port {core_clk ring_clk} {
  foreach net [clock_tree_nets $port] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      incr pins
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > 60} {
        incr over
        puts $report [format "%8.1f  %s" $slew $name]
      }
    }
  }
}
close $report
puts [format "cts: %d clock tree pins, worst slew %.1f ps at the slow corner, %d above 60 ps" $pins $worst $over]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
