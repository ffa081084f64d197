# Cells by unit at synthesis and by kind in the final database

set flat_path $::env(CELLS_NETLIST)
set hier_path $::env(CELLS_HIER_NETLIST)
set odb_path $::env(CELLS_ODB)
set report_path $::env(CELLS_REPORT)

foreach path [list $flat_path $hier_path] {
  if {![file readable $path]} {
    error "cells: no netlist at $path"
  }
}
if {![file readable $odb_path]} {
  error "cells: no database at $odb_path"
}

read_db $odb_path
set db [ord::get_db]
set block [ord::get_db_block]

# Cell instances of each module, as {master name} pairs
proc read_netlist {path} {
  set modules [dict create]
  set module ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
      dict set modules $module {}
    } elseif {[regexp {^\s+\\?(\S+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
      dict lappend modules $module [list $master [string trimleft $name \\]]
    }
  }
  close $file
  return $modules
}

# Leaf cells below a module, as masters
proc leaf_masters {modules module} {
  set masters {}
  foreach cell [dict get $modules $module] {
    set master [lindex $cell 0]
    if {[dict exists $modules $master]} {
      lappend masters {*}[leaf_masters $modules $master]
    } elseif {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend masters $master
    } else {
      error "cells: $master in $module is neither a module nor a library cell"
    }
  }
  return $masters
}

proc master_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Synthesis by unit
# Logic cells in the flat netlist carry ABC's names (_012345_), and only
# registers, clock gates and SRAMs keep the RTL path. So the unit counts
# come from a synthesis that keeps each unit as a module, and the flat
# netlist gives only the cells whose names carry their unit.
set lines {
  {aligner and its pipeline} 12000 {u_aligner}
  {descriptors and completion tracking} 8000 {u_descriptors}
  {allocator} 7000 {u_allocator}
  {ring node and buffer registers} 6000 {u_ring_node u_buffer_regs}
  {ingress, store datapath and retire} 7000 {u_ingress u_store u_retire}
  {control} 8000 {u_control}
}
set units [concat {*}[lmap {line estimate line_units} $lines {set line_units}]]

set top harbinger_oau
set hier [read_netlist $hier_path]
if {![dict exists $hier $top]} {
  error "cells: no module $top in $hier_path"
}
set unit_cells [dict create]
set unit_area [dict create]
set unit_srams [dict create]
foreach unit [concat $units top] {
  dict set unit_cells $unit 0
  dict set unit_area $unit 0.0
  dict set unit_srams $unit 0
}
foreach cell [dict get $hier $top] {
  lassign $cell master name
  if {[dict exists $hier $master]} {
    set unit $name
    set masters [leaf_masters $hier $master]
  } else {
    set unit top
    set masters [list $master]
  }
  if {![dict exists $unit_cells $unit]} {
    error "cells: instance $name of $master is not one of the units"
  }
  foreach master $masters {
    if {[[$db findMaster $master] isBlock]} {
      dict incr unit_srams $unit
    } else {
      dict incr unit_cells $unit
      dict set unit_area $unit [expr {[dict get $unit_area $unit] + [master_area $master]}]
    }
  }
}
foreach unit $units {
  if {[dict get $unit_cells $unit] == 0} {
    error "cells: $unit was flattened in $hier_path, so its cells cannot be counted"
  }
}

set flat [read_netlist $flat_path]
if {[dict keys $flat] ne $top} {
  error "cells: $flat_path is not the flat netlist of $top"
}
set named [dict create]
set unnamed 0
foreach cell [dict get $flat $top] {
  lassign $cell master name
  if {[$db findMaster $master] eq "NULL"} {
    error "cells: $master in $flat_path is not in the database's libraries"
  }
  if {[[$db findMaster $master] isBlock]} {
    continue
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    if {$unit ni $units} {
      error "cells: $name in $flat_path names no unit of the estimate"
    }
    dict incr named $unit
  } elseif {[regexp {^_\d+_$} $name]} {
    incr unnamed
  } else {
    dict incr named top
  }
}

# Final database by kind
# Each cell takes the first rule that matches: library cell kind first,
# then the clock network, then the names that the flow gives the cells it
# adds. A cell still unmatched must keep a name from the synthesized netlist,
# otherwise it is reported as not classified.
set kinds {
  logic         {logic from synthesis}
  scan_flop     {scan flops (SDFH*)}
  flop          {flops and latches without scan}
  gate          {clock gates (ICG*)}
  gate_clone    {clock gate clones (*_clone_*)}
  clock_buffer  {clock tree buffers (clkbuf_*)}
  clock_leaf    {clock leaf buffers (clkleaf_*)}
  clock_load    {clock tree loads (clkload*)}
  clock_delay   {clock delay buffers (delaybuf*, clkdelay_*)}
  clock_other   {other cells on the clock network}
  hold          {hold buffers (hold*, eco_hold*)}
  repair_place  {repair buffers, placement (place*)}
  repair_design {repair buffers, slew, load, routing (wire*, load*, eco_slew*, eco_short*, eco_scan_en_ring*)}
  repair_setup  {repair cells, setup (rebuffer*, split*, clone*)}
  port          {port buffers (input*, output*)}
  scan_tail     {scan chain tails (scan_tail_*)}
  tie           {tie cells}
  sram          {SRAM macros}
  tap           {tap and row-end cells}
  filler        {fillers}
  decap         {decaps}
  unclassified  {not classified}
}

proc classify {master name on_clock in_synthesis} {
  set master_name [$master getName]
  switch -regexp -- $master_name {
    {^FILLER} { return filler }
    {^DECAP} { return decap }
    {^TAPCELL} { return tap }
    {^TIE(HI|LO)} { return tie }
    {^SDF} { return scan_flop }
    {^(DFF|DHL|DLL)} { return flop }
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $master_name]} {
    return [expr {[string match *_clone_* $name] ? "gate_clone" : "gate"}]
  }
  if {$on_clock} {
    switch -glob -- $name {
      clkbuf_* { return clock_buffer }
      clkleaf_* { return clock_leaf }
      clkload* { return clock_load }
      delaybuf* -
      clkdelay_* { return clock_delay }
      default { return clock_other }
    }
  }
  switch -regexp -- $name {
    {^(eco_)?hold\d} { return hold }
    {^place\d} { return repair_place }
    {^(wire|load_slew|load|eco_slew|eco_short)\d} { return repair_design }
    {^eco_scan_en_ring(_\d+)?$} { return repair_design }
    {^(rebuffer|split|clone)\d*$} { return repair_setup }
    {^(input|output)\d} { return port }
    {^scan_tail_\d} { return scan_tail }
  }
  if {$in_synthesis} {
    return logic
  }
  return unclassified
}

# Clock network: every net from the clock ports through buffers, inverters
# and clock gates, as the clock tree stage walks it
set clock_nets [dict create]
set queue {}
foreach port {core_clk ring_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

set synthesis_names [dict create]
foreach cell [dict get $flat $top] {
  dict set synthesis_names [lindex $cell 1] 1
}

foreach {kind label} $kinds {
  foreach stage {synthesis final} {
    set count($stage,$kind) 0
    set area($stage,$kind) 0.0
  }
}

foreach cell [dict get $flat $top] {
  lassign $cell master_name name
  set kind [classify [$db findMaster $master_name] $name 0 1]
  incr count(synthesis,$kind)
  set area(synthesis,$kind) [expr {$area(synthesis,$kind) + [master_area $master_name]}]
}

set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set in_synthesis [dict exists $synthesis_names [string map {\\ {}} $name]]
  incr kept $in_synthesis
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      set on_clock 1
    }
  }
  set kind [classify $master $name $on_clock $in_synthesis]
  incr count(final,$kind)
  set area(final,$kind) [expr {$area(final,$kind) + [master_area [$master getName]]}]
  if {$kind eq "unclassified"} {
    puts "cells: not classified: $name ([$master getName])"
  }
}

# Tables
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] "  "]
}

set report [open $report_path w]

set widths {36 8 8 10 8 8}
set format "%-36s  %8s  %8s  %10s  %8s  %8s"
puts $report "Synthesis by line of the estimate (units kept as modules)\n"
puts $report [rule $widths]
puts $report [format $format "Line" "Estimate" "Cells" "Area um2" "Ratio" "Named"]
puts $report [rule $widths]
set total_estimate 0
set total_cells 0
set total_area 0.0
set total_named 0
foreach {line estimate line_units} $lines {
  set cells 0
  set cell_area 0.0
  set line_named 0
  foreach unit $line_units {
    incr cells [dict get $unit_cells $unit]
    set cell_area [expr {$cell_area + [dict get $unit_area $unit]}]
    incr line_named [expr {[dict exists $named $unit] ? [dict get $named $unit] : 0}]
  }
  puts $report [format $format $line $estimate $cells [format %.1f $cell_area] \
    [format %.2f [expr {double($cells) / $estimate}]] $line_named]
  incr total_estimate $estimate
  incr total_cells $cells
  set total_area [expr {$total_area + $cell_area}]
  incr total_named $line_named
}
set top_named [expr {[dict exists $named top] ? [dict get $named top] : 0}]
puts $report [format $format "top level" "" [dict get $unit_cells top] \
  [format %.1f [dict get $unit_area top]] "" $top_named]
puts $report [format $format "no unit in the name" "" "" "" "" $unnamed]
incr total_cells [dict get $unit_cells top]
set total_area [expr {$total_area + [dict get $unit_area top]}]
incr total_named [expr {$top_named + $unnamed}]
puts $report [format $format "total" $total_estimate $total_cells [format %.1f $total_area] \
  [format %.2f [expr {double($total_cells) / $total_estimate}]] $total_named]
puts $report [rule $widths]
puts $report "\nCells and area are standard cells in $hier_path."
puts $report "Named counts the standard cells of $flat_path whose names carry the unit."
dict for {unit sram_count} $unit_srams {
  if {$sram_count > 0} {
    puts $report "$unit also holds $sram_count SRAM macros, not counted above."
  }
}

puts $report "\nBy unit\n"
set widths {16 8 10 8}
set format "%-16s  %8s  %10s  %8s"
puts $report [rule $widths]
puts $report [format $format "Unit" "Cells" "Area um2" "Named"]
puts $report [rule $widths]
foreach unit [concat $units top] {
  puts $report [format $format $unit [dict get $unit_cells $unit] [format %.1f [dict get $unit_area $unit]] \
    [expr {[dict exists $named $unit] ? [dict get $named $unit] : 0}]]
}
puts $report [rule $widths]

puts $report "\nSynthesized netlist against the final database\n"
set widths {74 9 10 9 10}
set format "%-74s  %9s  %10s  %9s  %10s"
puts $report [rule $widths]
puts $report [format $format "Kind" "Synthesis" "Area um2" "Final" "Area um2"]
puts $report [rule $widths]
foreach stage {synthesis final} {
  set all_count($stage) 0
  set all_area($stage) 0.0
  set placed($stage) 0
  set placed_area($stage) 0.0
}
foreach {kind label} $kinds {
  puts $report [format $format $label $count(synthesis,$kind) [format %.1f $area(synthesis,$kind)] \
    $count(final,$kind) [format %.1f $area(final,$kind)]]
  foreach stage {synthesis final} {
    incr all_count($stage) $count($stage,$kind)
    set all_area($stage) [expr {$all_area($stage) + $area($stage,$kind)}]
    if {$kind ni {sram tap filler decap}} {
      incr placed($stage) $count($stage,$kind)
      set placed_area($stage) [expr {$placed_area($stage) + $area($stage,$kind)}]
    }
  }
}
puts $report [format $format "all instances" $all_count(synthesis) [format %.1f $all_area(synthesis)] \
  $all_count(final) [format %.1f $all_area(final)]]
puts $report [format $format "cells without SRAMs, taps, fillers and decaps" $placed(synthesis) \
  [format %.1f $placed_area(synthesis)] $placed(final) [format %.1f $placed_area(final)]]
puts $report [rule $widths]
puts $report "\nSynthesis is $flat_path, final is $odb_path."
puts $report "Clock network: [dict size $clock_nets] nets from core_clk and ring_clk."
puts $report "Synthesized cells still present by name in the final database: $kept of [dict size $synthesis_names]."

# Hold buffers that serve only the scan chains, and those on SRAM inputs
# A hold buffer counts as scan only when every pin its chain of hold buffers
# ends on is a flop's scan input (SI), and as an SRAM one when any of them
# is an SRAM's pin.
set scan_only 0
set scan_only_area 0.0
set on_sram 0
set on_sram_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(eco_)?hold\d} [$inst getName]]} {
    continue
  }
  set pins {}
  set sram_pin 0
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] > 0} {
      lappend pins port
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(eco_)?hold\d} [$load getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend pins [[$iterm getMTerm] getName]
        set sram_pin [expr {$sram_pin || [[$load getMaster] isBlock]}]
      }
    }
  }
  if {$sram_pin} {
    incr on_sram
    set on_sram_area [expr {$on_sram_area + [master_area [[$inst getMaster] getName]]}]
  }
  if {[lsort -unique $pins] eq "SI"} {
    incr scan_only
    set scan_only_area [expr {$scan_only_area + [master_area [[$inst getMaster] getName]]}]
  }
}
puts $report [format "Hold buffers that end only on scan inputs (SI): %d of %d, %.1f um2." \
  $scan_only $count(final,hold) $scan_only_area]
puts $report [format "Hold buffers that end on SRAM inputs: %d of %d, %.1f um2." \
  $on_sram $count(final,hold) $on_sram_area]
close $report

set report [open $report_path]
puts [read $report]
close $report

if {$count(final,unclassified) > 0} {
  error "cells: $count(final,unclassified) cells of the final database are not classified"
}
