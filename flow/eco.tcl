# ECO on the routed database, one round a session: repair, legalize the changed
# cells and route their nets again globally; flow/eco_route.tcl routes them in detail

set platform $::env(PLATFORM_DIR)
set results $::env(ECO_DIR)
set round $::env(ECO_ROUND)

# Hold margin
# Sign-off must read 10 ps of hold at every corner. A round's route moves
# hold by a few picoseconds (2.4 ps at FF in the second round of release
# 1.0), and sign-off takes the input delays from a register up to 3.8 ps
# from the one this session picks, so every hold repair aims at 15 ps.
set hold_margin 15

source [file dirname [info script]]/corners.tcl
read_corners $platform {slow fast}

if {$round == 1} {
  set from_db $::env(ECO_INPUT)
  set from_spef $::env(ECO_SPEF)
} else {
  set from [dict get {2 5_3_eco 3 5_4_eco} $round]
  set from_db $results/$from.odb
  set from_spef $results/$from.spef
}
set to [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $round]

read_db $from_db
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cell
# HB4xp67 gives about 36 ps at FF for 0.10 um2, against 15 ps for 0.07 um2
# from BUFx2, so the hold repair gets this one delay cell back from the
# platform's list of barred cells.
set hold_cell HB4xp67_ASAP7_75t_R
unset_dont_use $hold_cell

# Extracted parasitics
# Each round reads the extraction written with the database before it, so
# that no database is written from a session that has run
# extract_parasitics before its route.
foreach corner {slow fast} {
  read_spef -corner $corner $from_spef
}
set_propagated_clock [all_clocks]

source [file dirname [info script]]/eco_report.tcl
# Nets whose pins an edit below moves to another net, routed again with the
# changed ones
set rewired_nets [dict create]
report_modes "eco round $round before"
report_check_types -max_slew -max_capacitance -violators

# Parasitics of changed nets
# repair_timing moves a routed design to global-route parasitics for every
# net it changes, which took about a second an endpoint at global route.
# We mark the extracted parasitics as placement estimates instead, so that
# the repairs below estimate only the nets they touch by Steiner tree and
# keep the extraction everywhere else.
est::set_parasitics_src placement

# Routing layers, as in the route stage
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
global_route -start_incremental

# Cells before the repairs
remove_fillers
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Delay cells held during setup repair
# Setup repair would size the hold cells down or swap them for buffers:
# the first trial of round 1 sized its delay cells to BUFx4 and left 24
# hold misses at FF. Every hold cell is held as it is while setup is
# repaired.
proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc repair_setup_keeping_hold {margin} {
  set held [hold_cells]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -repair_tns 100 -max_iterations 400
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Hold in both modes (scan_mode in flow/eco_report.tcl). A hold cell may
# not take setup below the given margin.
proc repair_hold_both_modes {margin setup_margin} {
  foreach mode {func shift} {
    scan_mode $mode
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 2 -max_iterations 400
  }
  scan_mode func
}

# Routed wires over the slew limit
# repair_design judges a net by its own Steiner estimate, which misses the
# slew of a long routed wire (net8375 carried 100 ps at its BUFx5 and 544 ps
# at loads 60 to 110 um away). Each net still over the limit on the
# extraction gets one buffer, driving those loads, a third of the way from
# its driver to the centre of its failing loads. At the centre itself, a net
# with one far load got the buffer on top of that load and kept its whole
# wire on the driver: in full run 10 port ab_data[225] then drove 101 um to
# its new buffer (611 ps at its input at SS), and place6623, a BUFx2, 72 um
# (442 ps).
# Sign-off extracts the layout afresh, and the round's own route moves
# wires: after full run 16 it read 320.6 ps at two loads of net11164, where
# the Liberty limit is 320 ps and no round had split that net. Every net
# within 5% of the limit is therefore split too: the design-wide limit set
# here (304 ps) is below every cell's Liberty limit (320 ps) and above the
# SRAMs' (227 ps), and it stays for the rest of the round, which only makes
# the repairs after it more careful.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition 304 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slow_loads [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in the slew report"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set slow_loads [[$iterm getNet] getName] [$inst getName]/$pin_name $iterm
    }
  }
  dict for {net_name loads} $slow_loads {
    set net [[lindex [dict values $loads] 0] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [lrange [$iterm getAvgXY] 1 2]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [lrange [$bterm getFirstPinLocation] 1 2]
      }
    }
    if {[llength $driver] != 2} {
      error "eco: no driver found for $net_name"
    }
    set load_x 0
    set load_y 0
    set pins {}
    foreach iterm [dict values $loads] {
      lassign [[$iterm getInst] getLocation] x y
      incr load_x $x
      incr load_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $pins]
    lassign $driver driver_x driver_y
    set location [list [expr {($driver_x + ($load_x / double($count) - $driver_x) / 3.0) / $dbu}] \
                      [expr {($driver_y + ($load_y / double($count) - $driver_y) / 3.0) / $dbu}]]
    # Net and buffer take different stems: with one name for both, the SPEF's
    # internal nodes (net:n) read as instance pins (STA-1652, run 10)
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
      -buffer_name eco_slew -net_name eco_slew_net
    puts "eco: $net_name, $count loads over the slew limit given a buffer at $location um"
  }
  puts "eco: [dict size $slow_loads] nets over the slew limit split"
}

# scan_en into the ring domain: a branch of its own
# scan_en's paths into the ring registers are a crossing, bounded to 1.25 ns
# from the mean core register clock arrival (the reference of its input
# delay) to the SE pin or clock gate test enable. The electrical repair
# strings scan_en's loads on one chain of buffers, and the ring registers,
# in the corner furthest up the chain, hang near its end: full run 18's
# detailed route read -289.9 ps there at SS in the shift mode, 808 ps from
# the port to u_ring_node.request_source[4]. They get a branch of their own
# from the port buffer: a trunk buffer at their centre and a leaf buffer for
# each group of at most 64 of them, grouped along x. The nets that lose
# those pins are routed again (rewired_nets).
proc scan_en_ring_branch {} {
  global rewired_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  scan_mode shift
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks ring_clk] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1]
  # A search frees the paths of the one before, so each is read at once
  set worst 1e30
  set loads {}
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $x $y [get_full_name $pin] $iterm]
  }
  set count [llength $loads]
  if {$count == 0} {
    error "eco: scan_en reaches no ring register"
  }
  puts [format "eco: scan_en to the ring domain, %d pins, worst %.1f ps before" $count $worst]
  # The port buffer drives the trunk
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffer {}
  foreach iterm [$port_net getITerms] {
    lappend port_buffer [$iterm getInst]
  }
  if {[llength $port_buffer] != 1} {
    error "eco: scan_en drives [llength $port_buffer] cells, not one port buffer"
  }
  set source_net [[[lindex $port_buffer 0] findITerm Y] getNet]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {($count + 63) / 64}]
  set size [expr {($count + $groups - 1) / $groups}]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set trunk_net [new_buffer eco_scan_en_ring BUFx24_ASAP7_75t_R $source_net \
                   [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set gx 0
    set gy 0
    foreach load $members {
      incr gx [lindex $load 0]
      incr gy [lindex $load 1]
    }
    set leaf_net [new_buffer eco_scan_en_ring_$group BUFx12f_ASAP7_75t_R $trunk_net \
                    [expr {$gx / [llength $members]}] [expr {$gy / [llength $members]}]]
    foreach load $members {
      set iterm [lindex $load 3]
      dict set rewired_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  set worst 1e30
  set reached 0
  foreach path [find_timing_paths -from [get_ports scan_en] -to [get_clocks ring_clk] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
    incr reached
  }
  puts [format "eco: scan_en to the ring domain, %d groups, %d pins, worst %.1f ps after, its new wires not yet estimated" $groups $reached $worst]
  if {$reached != $count} {
    error "eco: scan_en reaches $reached ring pins after the branch, $count before"
  }
  scan_mode func
}

# A buffer named NAME of MASTER at (X, Y) in database units, its input on
# INPUT_NET; it returns its output net, named NAME_net
proc new_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# Round 1: slew, hold, setup on the route stage's extraction
if {$round == 1} {
  # Input ports against sign-off's reference
  # The SDC puts input delays at the register nearest the mean clock
  # arrival. With both corners loaded that register differs from the one
  # sign-off picks at each corner alone, so an input path's hold slack here
  # is off by the difference between the two registers' arrivals. We
  # measure it for the endpoint loop below.
  set reference_offsets [dict create]
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen [lindex [array get ::clock_arrival::chosen $name,*] 1]
    dict for {corner mean} $means {
      set nearest ""
      dict for {pin corners} $pins {
        set distance [expr {abs([dict get $corners $corner] - $mean)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $pin
          set best $distance
        }
      }
      set offset [expr {([dict get $pins $chosen $corner] - [dict get $pins $nearest $corner]) * 1e12}]
      dict set reference_offsets $clock $corner $offset
      puts [format "eco: %s %s reference %s, sign-off's %s, %.1f ps apart" $clock $corner \
        [get_full_name $chosen] [get_full_name $nearest] $offset]
    }
  }

  # Slew and capacitance
  # repair_design leaves a constant net alone, and scan_en reaches the SE
  # pins and some enable logic, so its case analysis is lifted here as at
  # the tree stage.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  split_slow_nets
  set_case_analysis 0 [get_ports scan_en]

  # Hold by sweeps
  # One sweep visits every endpoint below the margin once and buffers the
  # drivers along its worst path. Its iteration limit is checked only
  # between sweeps, and the buffer cap is reset whenever a buffer is backed
  # out for setup or slew, so neither bounds a sweep: we run the sweeps
  # ourselves and stop when the worst slack no longer moves. The arguments
  # are the setup and hold margins (s), setup violations allowed, the
  # buffer share, passes, iterations, footprint matching and verbose.
  proc hold_sweeps {label margin count} {
    set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    for {set sweep 1} {$sweep <= $count && $worst < $margin} {incr sweep} {
      set start [clock seconds]
      rsz::repair_hold 0 [expr {$margin * 1e-12}] 0 0.2 1 1 0 1
      set previous $worst
      set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
      puts [format "eco: %s hold sweep %d, worst %.1f ps, %.1f min" $label $sweep $worst \
        [expr {([clock seconds] - $start) / 60.0}]]
      if {$worst <= $previous + 1} {
        break
      }
    }
  }

  foreach mode {func shift} {
    scan_mode $mode
    hold_sweeps $mode $hold_margin 4
  }
  scan_mode func

  # Hold by endpoint
  # What the sweeps leave gets a chain of delay cells right at the
  # endpoint, one cell at a time while setup at the slow corner allows it.
  # Paths from input ports are held to sign-off's reference.
  proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc hold_slack {pin} {
    set worst 1e30
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      if {[string first / [get_full_name $start]] < 0 && [get_property $start direction] eq "input"} {
        set clock [get_name [get_property $path startpoint_clock]]
        if {[dict exists $::reference_offsets $clock $corner]} {
          set slack [expr {$slack - max(0.0, [dict get $::reference_offsets $clock $corner])}]
        }
      }
      set worst [expr {min($worst, $slack)}]
    }
    return $worst
  }

  set chain_cap 3000
  set chain_count 0
  set setup_cost 80
  set widest 0.0
  dict for {clock corners} $reference_offsets {
    dict for {corner offset} $corners {
      set widest [expr {max($widest, $offset)}]
    }
  }
  foreach mode {func shift} {
    scan_mode $mode
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max [expr {$hold_margin + $widest}]] {
      set pin [get_property $path endpoint]
      if {[string first / [get_full_name $pin]] > 0} {
        lappend endpoints $pin
      }
    }
    set repaired 0
    foreach pin $endpoints {
      for {set cells 0} {$cells < 6 && $chain_count < $chain_cap} {incr cells} {
        if {[hold_slack $pin] >= $hold_margin} {
          break
        }
        set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
        set setup [get_property $path slack]
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] < 0 && [get_property $start direction] eq "input"} {
          set clock [get_name [get_property $path startpoint_clock]]
          set setup [expr {$setup + [dict get $reference_offsets $clock slow]}]
        }
        if {$setup < $setup_cost} {
          break
        }
        insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell -location [pin_location $pin] \
          -buffer_name eco_hold -net_name eco_hold_net
        incr chain_count
      }
      if {$cells > 0} {
        incr repaired
      }
    }
    puts "eco: $mode, $repaired endpoints given delay cells, $chain_count cells so far"
  }
  scan_mode func

  # Setup that the hold cells cost
  # Buffer removal stays off, since it would take out the hold cells.
  repair_setup_keeping_hold 0
}

# Round 2: what the first round's route left
if {$round == 2} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_setup_keeping_hold 0
  repair_hold_both_modes $hold_margin 0
}

# Round 3: scan_en's branch into the ring domain, routed wires still over
# the slew limit, setup with margin, and hold last
# Sign-off reads some paths a few picoseconds worse than this session, which
# among other things takes the input delays from another register near the
# mean clock arrival: after the third round of full run 9 this session read
# +7.0 ps at SS and sign-off -0.06 ps, from ab_valid, and release 1.0 read
# +10.2 and +2.8 ps. The round's own route then moved setup by -1.1 ps in
# release 1.0 and by -17.4 ps in full run 10 (8,554 nets routed again). The
# setup repair therefore keeps 20 ps; the hold repair runs after it, so that
# nothing after the last hold repair takes hold back, and may take setup
# down to 10 ps.
if {$round == 3} {
  # Nets shorted to a supply
  # A net that is routed again in detail keeps its global route, and a
  # short against the grid can stay for good that way. In full run 12 the
  # route stage took net11528 up M5 into bank 0, slice 0, through the VSS
  # bar of its supply vias, and every ECO route kept that short. The last
  # round puts a buffer at the loads of each such net, so that the global
  # router routes the net anew.
  set drc_file [open $results/$from.drc.rpt]
  set shorted [dict create]
  foreach {match sources} [regexp -all -inline {violation type: Short\s+srcs: ([^\n]*)} [read $drc_file]] {
    set supply 0
    set signal {}
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } elseif {[$net getSigType] eq "SIGNAL"} {
        lappend signal $net
      }
    }
    if {$supply} {
      foreach net $signal {
        dict set shorted [$net getName] $net
      }
    }
  }
  close $drc_file
  dict for {name net} $shorted {
    set pins {}
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr load_x $x
        incr load_y $y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set count [llength $pins]
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list [expr {$load_x / double($count) / $dbu}] [expr {$load_y / double($count) / $dbu}]] \
      -buffer_name eco_short -net_name eco_short_net
    puts "eco: $name, shorted to a supply, given a buffer at its $count loads"
  }

  # scan_en's branch into the ring domain, built once on the netlist that
  # the rounds before have repaired, so that no later repair_design takes
  # its loads back onto the chain
  scan_en_ring_branch
  unset_case_analysis [get_ports scan_en]
  split_slow_nets
  set_case_analysis 0 [get_ports scan_en]
  repair_setup_keeping_hold 20
  repair_hold_both_modes $hold_margin 10
}
report_modes "eco round $round repaired"

# Legalize the new and resized cells only
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_insts $inst
  }
}
puts "eco round $round: [llength $changed_insts] new or resized cells"
detailed_placement -max_displacement {2000 400}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Global route
# Every round routes again only the signal nets of its new and resized
# cells, of the cells within 1 um of them and of the route before's
# violations, and keeps every clock wire, so that no register's clock
# arrival moves. Routing the whole block again in the first round took
# setup at SS to -273.2 ps and hold at FF to -12.5 ps in full run 10; kept,
# the clock wires held hold at FF at +12.7 ps (experiment of full run 10).

# Signal nets that reach a new or resized cell
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Signal nets of the cells beside them
# A new or moved cell can take the access point of a kept net's pin next to
# it, and the router then stops with DRT-1231 on that pin: on full run 9 it
# named the SE pin of u_descriptors.group[5].received_q[19]. Every signal
# net of a cell within 1 um of a changed one is routed again too.
set tile [expr {round(5.0 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set tiles [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend tiles "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]" $inst
}
set neighbours 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set tx [expr {$x0 / $tile - 1}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile - 1}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $tiles "$tx $ty"]} {
        continue
      }
      foreach other [dict get $tiles "$tx $ty"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
            dict set changed_nets [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco round $round: $neighbours nets of neighbouring cells routed again"
dict for {name unused} $rewired_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $changed_nets $name]} {
    dict set changed_nets $name $net
  }
}
puts "eco round $round: [dict size $rewired_nets] nets that lost pins to another net routed again"

# Nets of the violations that the route before left
# The route stage can stop with a few: full run 10 left one M5 short of
# net11528 against VSS below the SRAM strip. Their signal nets are routed
# again with the changed ones.
set drc_report [expr {$round == 1 ? "[file rootname $from_db].drc.rpt" : "$results/$from.drc.rpt"}]
set drc_file [open $drc_report]
set drc_nets 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_file]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $changed_nets [$net getName]]} {
    dict set changed_nets [$net getName] $net
    incr drc_nets
  }
}
close $drc_file
puts "eco round $round: $drc_nets nets of router violations in $drc_report routed again"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco round $round: [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $results/$to.congestion.rpt

# The route runs in sessions of its own (flow/eco_route.tcl): a route that
# stopped on a pin without access and was started again in the session that
# stopped ran down to a floor of violations (9,369 in full run 10's second
# round, 40,390 in its first round's incremental attempt), while the same
# route started in a new session converged to one.
write_db $results/$to.unrouted.odb
