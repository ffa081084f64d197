# Clock tree stage, fourth session: repair at both corners

set platform $::env(PLATFORM_DIR)
set results $::env(ROUTE_DIR)

source [file dirname [info script]]/corners.tcl
read_corners $platform {slow fast}

read_db $results/4_3_taps.odb
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire model
# The platform's clock estimate is 51 ohm/um, a lower-layer figure. The tree
# is routed on M4 to M7, so the repairs below take M5's figures
# (19 ohm/um) instead.
foreach corner {slow fast} {
  set_wire_rc -clock -layer M5 -corner $corner
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

source [file dirname [info script]]/clock_leaves.tcl
report_leaf_latency "before repair"

# Scan chains in tree order
# Stitched at placement by location, a hop often joined registers under
# different gates and leaves, and 6,665 of the 7,719 hold buffers of
# release 1.0 served only scan inputs.
source [file dirname [info script]]/scan_order.tcl
scan_order_by_tree $results/scan_chains.txt
estimate_parasitics -placement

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

# Hold runs twice: on the functional paths with scan_en held low, then with
# scan_en free, as in sign-off's shift mode, which adds the shift paths and
# scan_en's own paths to the SE pins and clock gate test enables. Held high,
# scan_en would stop every rising edge at the clock gates in this timer and
# leave the gated registers untimed.
# Most endpoints are scan inputs fed straight from the previous flop. With a
# margin of 20 ps, 15,657 of them failed, by 7 ps on average, and the repair
# stopped at the buffer limit (RSZ-0060) after 16,746 buffers. The margin is
# 10 ps here, and the ECO stage repairs hold again on extracted parasitics.
# The kit's hold buffers (HB1xp67 to HB4xp67) give the most delay a cell, so
# they are free for these two passes only.
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_iterations 2500 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_iterations 2500 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
read_sdc $::env(ROUTE_SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $results/4_cts.odb

# Reports
estimate_parasitics -placement
report_leaf_latency "after repair"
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
