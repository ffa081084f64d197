# Clock tree figures of the final layout at one corner and mode
# Inputs come from the CLOCK_ variables that mk/clock.mk sets.

foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER CLOCK_MODE CLOCK_PLATFORM CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc constraints/$mode.sdc
set library_folder $::env(CLOCK_PLATFORM)/lib/NLDM
if {$corner ni {SS TT FF}} {
  puts "clock: FAIL, corner $corner is none of SS, TT and FF"
  exit 1
}
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $sdc $library_folder/fakeram_256x64.lib] {
  if {![file exists $file]} {
    puts "clock: FAIL, no file $file"
    exit 1
  }
}

# Slew limit from the caller, else each pin's Liberty max_transition
set user_limit ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set user_limit $::env(CLOCK_SLEW_LIMIT_PS)
}
file mkdir $::env(CLOCK_OUT)

# Libraries of the corner
# Only this corner is loaded. With several corners in one session the
# arrivals and slews that get_property returns are the worst over all of them.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_folder/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $library_folder/fakeram_256x64.lib

# Layout, constraints and parasitics
# The mode's SDC is read with the tree marked as built, so that it sets
# propagated clocks. The parasitics go in after it, because a load that the
# SDC sets after the SPEF is timed without them.
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $sdc

# The shift mode's SDC leaves scan_en free, so the gated registers have
# their arrivals in both modes (held high, scan_en would let this timer
# pass no rising edge through a clock gate).
read_spef $::env(CLOCK_SPEF)

# The SDC's OCV derates are taken off, so that the arrivals are the tree's
# own delays and compare directly with the sign-off figures.
unset_timing_derate

# Results come in the first library's time unit, which we turn into ps
set picoseconds [expr {[sta::unit_scale time] / 1e-12}]
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {abs($value) > 1e20} {
    return ""
  }
  return [expr {$value * $::picoseconds}]
}
proc slew {pin} {
  return [expr {[get_property $pin slew_max] * $::picoseconds}]
}

# Tree walk
# From the clock port down through every cell that passes the clock on. A
# pin with a register clock arc ends a branch (flops and SRAMs); buffers,
# inverters and clock gates pass it on. For each cell and end we keep its
# level (cells above it, itself included for a cell), its driver, and
# whether a clock gate lies above it. The tree builder's dummy loads are
# cells with their output left open, so only their input counts.
proc walk_tree {clock} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [list [get_nets [$root getName]] "" 0 0]]
  set cells [dict create]
  set ends [dict create]
  set pins {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net driver level gated
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        set kind [expr {[get_property $inst is_memory] ? "sram" : "register"}]
        dict set ends [get_full_name $load] [list $kind $driver $level $gated]
        lappend pins [list $load $kind]
        continue
      }
      if {[get_property $inst is_buffer]} {
        set kind buffer
      } elseif {[get_property $inst is_inverter]} {
        set kind inverter
      } elseif {[get_property $inst is_clock_gate] && [get_property $load is_clock]} {
        set kind gate
      } else {
        set kind other
      }
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL}} {
          lappend outputs $output $output_net
        }
      }
      if {$kind ne "other" && [llength $outputs] == 0} {
        set kind "dummy load"
      }
      lappend pins [list $load $kind]
      set name [get_full_name $inst]
      if {$kind in {other "dummy load"} || [dict exists $cells $name]} {
        continue
      }
      set below_gate [expr {$gated || $kind eq "gate"}]
      dict set cells $name [list $kind [get_property $inst ref_name] [expr {$level + 1}] $driver $below_gate $load]
      foreach {output output_net} $outputs {
        lappend pins [list $output $kind]
        lappend queue [list $output_net $name [expr {$level + 1}] $below_gate]
      }
    }
  }
  return [list $cells $ends $pins]
}

# Liberty slew limits
# The Tcl API gives no pin's slew limit, so we read max_transition from the
# Liberty file that the pin's cell came from, and the library's
# default_max_transition where the pin has none. Comments are dropped and
# groups tracked by their braces.
proc liberty_slew_limits {file} {
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text

  set limits [dict create scale 1.0]
  set groups {}
  set tokens [regexp -all -inline {(\w+)\s*\(([^)]*)\)\s*\{|\}|\m(time_unit|default_max_transition|max_transition)\s*:\s*"?([^;"]*)"?\s*;} $text]
  foreach {token head name attribute value} $tokens {
    if {$token eq "\}"} {
      set groups [lrange $groups 0 end-1]
    } elseif {$head ne ""} {
      lappend groups [list $head [string trim $name "\" "]]
    } elseif {$attribute eq "time_unit"} {
      dict set limits scale [dict get {1ps 1.0 1ns 1000.0} [string trim $value]]
    } elseif {$attribute eq "default_max_transition"} {
      dict set limits default [string trim $value]
    } elseif {[llength $groups] == 3 && [lindex $groups 1 0] eq "cell" && [lindex $groups 2 0] eq "pin"} {
      dict set limits [lindex $groups 1 1]/[lindex $groups 2 1] [string trim $value]
    }
  }
  if {[llength $groups] != 0} {
    error "groups in $file not understood"
  }
  return $limits
}

set liberty_limits [dict create]
proc slew_limit {pin} {
  if {$::user_limit ne ""} {
    return [list $::user_limit argument]
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set file [get_property $cell filename]
  if {![dict exists $::liberty_limits $file]} {
    dict set ::liberty_limits $file [liberty_slew_limits $file]
  }
  set limits [dict get $::liberty_limits $file]
  set key [get_property $cell name]/[get_property $pin lib_pin_name]
  if {[dict exists $limits $key]} {
    set limit [dict get $limits $key]
  } elseif {[dict exists $limits default]} {
    set limit [dict get $limits default]
  } else {
    return [list "" none]
  }
  return [list [expr {$limit * [dict get $limits scale]}] Liberty]
}

# Unit of an instance, from its name
proc unit_of {name} {
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

# Figures of a set of pins: count, min, mean, max, the pins at both ends and
# the count of pins that no rising clock edge reaches
proc pin_figures {pins} {
  set count 0
  set missing 0
  set total 0.0
  set low ""
  set high ""
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    incr count
    set total [expr {$total + $value}]
    if {$low eq "" || $value < [lindex $low 0]} {
      set low [list $value [get_full_name $pin]]
    }
    if {$high eq "" || $value > [lindex $high 0]} {
      set high [list $value [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    return [list 0 "" "" "" "" "" $missing]
  }
  return [list $count [lindex $low 0] [expr {$total / $count}] [lindex $high 0] [lindex $low 1] [lindex $high 1] \
    $missing]
}

# Cells from the port down to an end, with the rise arrival at each input
proc chain {cells driver} {
  set steps {}
  while {$driver ne ""} {
    lassign [dict get $cells $driver] kind master level parent gated input
    set value [arrival $input]
    set steps [linsert $steps 0 "$driver $master [expr {$value eq "" ? "no rise" : [format %.1f $value]}]"]
    set driver $parent
  }
  return $steps
}

# Table of ends by unit and branch, with their levels
proc branch_table {branches} {
  set text [format "%-18s %-6s %6s %7s %7s %7s %7s  %s\n" unit branch pins min mean max skew levels]
  foreach key [lsort [dict keys $branches]] {
    set members [dict get $branches $key]
    lassign [pin_figures [lmap member $members {lindex $member 0}]] count low mean high low_pin high_pin missing
    set levels [lmap member $members {lindex $member 1}]
    set level_text "[tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels]"
    if {$count > 0} {
      append text [format "%-18s %-6s %6d %7.1f %7.1f %7.1f %7.1f  %s" {*}$key $count $low $mean $high \
        [expr {$high - $low}] $level_text]
    } else {
      append text [format "%-18s %-6s %6s %7s %7s %7s %7s  %s" {*}$key "" "" "" "" "" $level_text]
    }
    if {$missing > 0} {
      append text ", $missing without a rising edge"
    }
    append text "\n"
  }
  return $text
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc location {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [format "%.1f,%.1f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set report [open $::env(CLOCK_OUT)/${mode}_$corner.rpt w]
set table [open $::env(CLOCK_OUT)/${mode}_$corner.table w]
puts $report "Clock tree at $corner in the $mode mode, in ps, without derates"
puts $report "database $::env(CLOCK_ODB)"
puts $report "parasitics $::env(CLOCK_SPEF)"
puts $table "$corner $mode"
set heading [format "%-9s %-15s %6s %7s %7s %7s %7s  %s" clock group pins min mean max skew "from mean"]
puts $report \n$heading
puts $table $heading

set failures {}
set slew_rows {}
set detail ""
foreach clock {core_clk ring_clk} {
  lassign [walk_tree $clock] cells ends tree_pins

  # Register and SRAM clock pins
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  set missing 0
  foreach pin [concat $registers $srams] {
    if {![dict exists $ends [get_full_name $pin]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend failures "tree walk of $clock missed $missing of [llength [concat $registers $srams]] register clock pins"
  }

  # Port registers
  # Registers in the direct fan-out of the clock's input ports, or in the
  # fan-in of its output ports, through combinational logic only. The resets
  # reach every register, so they are left out.
  set prefixes [dict get {core_clk {ab_* l2_*} ring_clk {ring_in_* ring_out_* ring_node_id*}} $clock]
  set inputs [get_ports -quiet -filter "direction == input" $prefixes]
  set outputs [get_ports -quiet -filter "direction == output" $prefixes]
  set candidates {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend candidates [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend candidates [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set candidates [lsort -unique $candidates]
  set port_registers {}
  set on_port_path [dict create]
  foreach pin $registers {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -sorted -exact $candidates $inst] >= 0} {
      lappend port_registers $pin
      dict set on_port_path $pin 1
    }
  }

  # Arrival figures
  # A clock pin that no rising edge reaches has no figure. It is counted and
  # fails the report, since its branch cannot be measured.
  foreach {group pins} [list registers $registers "SRAM clk" $srams "port registers" $port_registers] {
    if {[llength $pins] == 0} {
      continue
    }
    lassign [pin_figures $pins] count low mean high low_pin high_pin missing
    if {$missing > 0} {
      set row [format "%-9s %-15s %6d  no rising clock edge" $clock $group $missing]
      puts $report $row
      puts $table $row
      if {$group ne "port registers"} {
        lappend failures "no rising edge of $clock reaches $missing clock pins ($group)"
      }
    }
    if {$count == 0} {
      continue
    }
    set from_mean ""
    if {$group eq "port registers"} {
      set over 0
      foreach pin $pins {
        set value [arrival $pin]
        if {$value ne "" && abs($value - $mean) > 62.5} {
          incr over
        }
      }
      set from_mean [format "+%.1f -%.1f, %d beyond 62.5" [expr {$high - $mean}] [expr {$mean - $low}] $over]
    }
    set row [format "%-9s %-15s %6d %7.1f %7.1f %7.1f %7.1f  %s" $clock $group $count $low $mean $high \
      [expr {$high - $low}] $from_mean]
    puts $report $row
    puts $table $row
    append detail [format "%s %s earliest %.1f %s, latest %.1f %s\n" $clock $group $low $low_pin $high $high_pin]
  }

  # Branches by unit
  # Ends grouped by unit and by whether a clock gate lies above them, for
  # seeing where the early and late registers sit.
  set branches [dict create]
  set port_branches [dict create]
  foreach pin [concat $registers $srams] {
    set name [get_full_name $pin]
    if {![dict exists $ends $name]} {
      continue
    }
    lassign [dict get $ends $name] kind driver level gated
    set key [list [unit_of $name] [expr {$kind eq "sram" ? "SRAM" : ($gated ? "gated" : "free")}]]
    dict lappend branches $key [list $pin $level]
    if {[dict exists $on_port_path $pin]} {
      dict lappend port_branches $key [list $pin $level]
    }
  }
  append detail "\n$clock branches by unit\n[branch_table $branches]"
  if {[dict size $port_branches] > 0} {
    append detail "\n$clock port registers by unit\n[branch_table $port_branches]"
  }

  # SRAM clock pins one by one
  set sram_pins [dict create]
  foreach pin $srams {
    dict set sram_pins [get_full_name $pin] $pin
  }
  if {[dict size $sram_pins] > 0} {
    append detail "\n$clock SRAM clock pins (x,y in um)\n[format "%7s %7s" arrival slew]\n"
    foreach name [lsort -dictionary [dict keys $sram_pins]] {
      set pin [dict get $sram_pins $name]
      set value [arrival $pin]
      set driver [expr {[dict exists $ends $name] ? [lindex [dict get $ends $name] 1] : "?"}]
      append detail [format "%7s %7.1f  %s at %s, driven by %s\n" \
        [expr {$value eq "" ? "none" : [format %.1f $value]}] [slew $pin] $name [location $pin] $driver]
    }
  }

  # Earliest and latest ends, with the cells above them
  set measured {}
  foreach pin [concat $registers $srams] {
    set value [arrival $pin]
    if {$value ne "" && [dict exists $ends [get_full_name $pin]]} {
      lappend measured [list $pin $value [dict exists $on_port_path $pin]]
    }
  }
  set measured [lsort -real -index 1 $measured]
  set extremes [concat [lrange $measured 0 2] [lrange $measured end-2 end]]
  set measured_ports [lsearch -all -inline -index 2 $measured 1]
  if {[llength $measured_ports] > 0} {
    lappend extremes [lindex $measured_ports 0] [lindex $measured_ports end]
  }
  append detail "\n$clock earliest and latest ends (x,y in um), cells from the port with the rise arrival at each input\n"
  foreach entry $extremes {
    lassign $entry pin value port
    set name [get_full_name $pin]
    lassign [dict get $ends $name] kind driver level gated
    append detail [format "%.1f %s at %s, %s%s, level %d, %s\n" $value $name [location $pin] $kind \
      [expr {$port ? " on a port path" : ""}] $level [expr {$gated ? "gated" : "free-running"}]]
    foreach step [chain $cells $driver] {
      append detail "    $step\n"
    }
  }

  # Slew at every tree pin
  # Pins over 60 ps, the clock pin slew limit at the typical corner, are
  # counted at every corner as a sign of weak stages.
  set worst 0.0
  set worst_pin ""
  set over_60 0
  set over_limit 0
  set kinds [dict create]
  set slews {}
  foreach entry $tree_pins {
    lassign $entry pin kind
    set value [slew $pin]
    lappend slews [list [get_full_name $pin] $kind $value]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind {0 0.0 0}
    }
    lassign [dict get $kinds $kind] kind_pins kind_worst kind_over
    dict set kinds $kind [list [incr kind_pins] [expr {max($kind_worst, $value)}] \
      [expr {$kind_over + ($value > 60.0)}]]
    if {$value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
    if {$value > 60.0} {
      incr over_60
    }
    lassign [slew_limit $pin] limit source
    if {$limit eq ""} {
      lappend failures "no slew limit for [get_full_name $pin]"
    } elseif {$value > $limit} {
      incr over_limit
      lappend failures [format "slew %.1f ps at %s (%s, %s), limit %.1f ps (%s)" $value [get_full_name $pin] \
        $kind $clock $limit $source]
    }
  }
  lappend slew_rows [format "%-9s %6d %7.1f  %6d %6d  %s" $clock [llength $tree_pins] $worst $over_60 $over_limit \
    $worst_pin]
  append detail "\n$clock tree pin slews by kind\n[format "%-12s %6s %7s  %6s" kind pins worst "> 60"]\n"
  dict for {kind figures} $kinds {
    append detail [format "%-12s %6d %7.1f  %6d\n" $kind {*}$figures]
  }
  append detail "$clock worst slews\n"
  foreach entry [lrange [lsort -real -decreasing -index 2 $slews] 0 9] {
    lassign $entry name kind value
    append detail [format "%7.1f  %-8s %s\n" $value $kind $name]
  }
}

# Tree pin slews
set limit_text [expr {$user_limit eq "" ? "each pin's Liberty max_transition" : "$user_limit ps"}]
set heading [format "%-9s %6s %7s  %6s %6s  %s" clock pins worst "> 60" "> lim" "worst pin"]
puts $report "\nSlew at the tree pins (buffers, inverters, gates, register and SRAM clock pins), limit $limit_text"
puts $report $heading
puts $table $heading
foreach row $slew_rows {
  puts $report $row
  puts $table $row
}
puts $report "\n$detail"

foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
close $table
foreach failure [lrange $failures 0 19] {
  puts "clock: $corner $mode FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "clock: $corner $mode FAIL and [expr {[llength $failures] - 20}] more in $::env(CLOCK_OUT)/${mode}_$corner.rpt"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock: $corner $mode PASS, every tree pin within $limit_text"
