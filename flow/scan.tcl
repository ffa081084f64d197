# Scan flop swap and chain stitching
# The stock scan replacement fails on this kit, so we swap and stitch by odb.

set scan_core_chains 7

# Flop swap, after the floorplan
# Every DFFHQN becomes the SDFH of the same drive and Vt. The masters have
# different pins, so each flop is rebuilt under its own name on its old nets.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "scan: [$inst getName] is a $master_name, which has no SDFH twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose data comes from the other clock within two levels
# A chain must not end on a synchronizer's first stage, and these include them.
proc scan_crossing_flops {clock_of} {
  set crossing [dict create]
  dict for {name clock} $clock_of {
    set flop [[ord::get_db_block] findInst $name]
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 2} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver [$iterm getInst]
          if {[string match *first_stage* $name]} {
            dict set crossing $name 1
          }
          if {[dict exists $clock_of [$driver getName]]} {
            if {[dict get $clock_of [$driver getName]] ne $clock} {
              dict set crossing $name 1
            }
          } else {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $crossing
}

# A chain must not end on a crossing flop: the last plain flop moves to the end
proc scan_end_off_crossing {order crossing chain} {
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![dict exists $crossing [lindex $order $tail]]} {
      break
    }
  }
  if {$tail < 0} {
    error "scan: chain $chain has only crossing flops"
  }
  return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

# Chain list: each chain's clock, length, ports and end cell, then every
# flop by position with the polarity of the bit it holds
proc scan_chain_file {chain_file} {
  set out [open $chain_file w]
  puts $out "# chain clock length scan_in scan_out, then: chain position instance state"
  puts $out "# state is true where the flop holds the bit shifted in, inverted where it holds its complement"
  return $out
}

proc scan_write_chain {out chain clock order tail_kind} {
  puts $out "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\] $tail_kind"
  set position 0
  foreach name $order {
    puts $out "$chain $position $name [expr {$position % 2 ? "inverted" : "true"}]"
    incr position
  }
}

# Chain stitching, after global placement
# Chains 0 to 6 share the core_clk flops in horizontal bands of equal count,
# chain 7 takes the ring_clk flops. Each chain runs east along the lower half
# of its band and back west along the upper half, so both ends sit by the
# scan pins on the west edge.
proc scan_stitch_chains {chain_file} {
  global scan_core_chains
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set clock_of [dict create]
  set port_of_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $port_of_net [$clock_net getName]]} {
      dict set port_of_net [$clock_net getName] [scan_clock_port $clock_net]
    }
    dict set clock_of [$inst getName] [dict get $port_of_net [$clock_net getName]]
  }
  set crossing [scan_crossing_flops $clock_of]

  # Flops by clock
  set core_flops {}
  set ring_flops {}
  dict for {name clock} $clock_of {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    switch -- $clock {
      core_clk { lappend core_flops [list $name $x $y] }
      ring_clk { lappend ring_flops [list $name $x $y] }
      default { error "scan: cannot trace the clock of $name" }
    }
  }

  # Bands
  set core_flops [lsort -integer -index 2 $core_flops]
  set total [llength $core_flops]
  set bands {}
  for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    lappend bands [lrange $core_flops $first $last]
  }
  lappend bands [lsort -integer -index 2 $ring_flops]

  set out [scan_chain_file $chain_file]
  set chain 0
  foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set order [lmap flop $order {lindex $flop 0}]

    set order [scan_end_off_crossing $order $crossing $chain]

    # Shift path
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
      $scan_in connect $previous
    }
    set position 0
    foreach name $order {
      set flop [$block findInst $name]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$flop findITerm QN] connect $previous
      }
      incr position
    }

    # Chain end
    # SDFH has only QN, so every stage inverts. With an odd length the last QN
    # carries the complement of the bit shifted in, and an inverter restores it.
    set length [llength $order]
    set tail_flop [$block findInst [lindex $order end]]
    regexp {_ASAP7_75t_(\w+)$} [[$tail_flop getMaster] getName] -> vt
    if {$length % 2} {
      set tail_master [$db findMaster INVx2_ASAP7_75t_$vt]
      set tail_kind inverter
    } else {
      set tail_master [$db findMaster BUFx2_ASAP7_75t_$vt]
      set tail_kind buffer
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    # The netlist drives scan_out low through a buffer from a tie cell:
    # drop whatever only fed this port.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set next "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $out_net
    set tail_cell [odb::dbInst_create $block $tail_master "scan_tail_$chain"]
    [$tail_cell findITerm A] connect $previous
    [$tail_cell findITerm Y] connect $out_net
    $tail_cell setLocation {*}[$tail_flop getLocation]
    $tail_cell setPlacementStatus PLACED

    set clock [dict get $clock_of [lindex $order 0]]
    scan_write_chain $out $chain $clock $order $tail_kind
    puts "scan: chain $chain on $clock, $length flops, ends on [lindex $order end] with a $tail_kind"
    incr chain
  }
  close $out
}
