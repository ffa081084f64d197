# Global routing stage: global route and repair on its parasitics

set platform $::env(PLATFORM_DIR)
set results $::env(ROUTE_DIR)

source [file dirname [info script]]/corners.tcl
read_corners $platform {slow fast}

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]

# Supplies of the tree and repair cells
global_connect

# Failing endpoints by unit at the slow corner
proc report_setup_by_unit {file} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set units [dict create]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first . $pin] > 0 ? [lindex [split $pin .] 0] : "ports"}]
    dict lappend units $unit [get_property $path slack]
  }
  set report [open $file w]
  puts $report [format "%-16s %9s %10s %12s" unit endpoints "worst ps" "total ps"]
  dict for {unit slacks} $units {
    puts $report [format "%-16s %9d %10.1f %12.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      [tcl::mathop::+ {*}$slacks]]
  }
  close $report
}

# Routing layers
# Signals use M2 to M6 and the clock M4 to M6, and M7 is left to the grid.
# With M7 as the router's top layer, detailed routing stops in track
# assignment (Signal 11 in FlexTAWorker::assignIroute_availTracks): the
# router takes the kit's Pad layer, left directly above M7 once V7 to V9
# are removed, as the layer above M7 and finds no via to it. Without Pad,
# in a scratch technology, track assignment ends (runs/m7_track_assignment.rst).
# M2 carries the cell pins' access and the rails' vias, so it keeps less of
# its capacity than the rest.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25

# Grid bars over the SRAMs
# Each grid row over an SRAM is a via stack from the macro's M4 pins to M6
# with an M5 bar across the macro, so no M5 wire can cross it. The router
# takes a bar off the M5 edge above the GCell that holds it, which is the
# wrong edge when the bar lies in the lower half of its GCell (the VSS row at
# the bottom edge of every SRAM, for one). We block M5 from half a GCell
# below each bar to its top for the full global route, which sets the
# capacities that the incremental routes keep, and remove the blockages
# after it so that detailed routing never sees them.
set m5 [[ord::get_db_tech] findLayer M5]
set half_gcell [expr {[$block getGCellTileSize] / 2}]
set bar_blockages {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set macro [$sram getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMin] < [$macro xMin] || [$via xMax] > [$macro xMax]
            || [$via yMin] < [$macro yMin] || [$via yMax] > [$macro yMax]} {
          continue
        }
        set master [$via getTechVia]
        if {$master eq "NULL"} {
          set master [$via getBlockVia]
        }
        if {$m5 in [list [$master getTopLayer] [$master getBottomLayer]]} {
          lappend bar_blockages [odb::dbObstruction_create $block $m5 [$via xMin] \
            [expr {[$via yMin] - $half_gcell}] [$via xMax] [$via yMax]]
        }
      }
    }
  }
}
puts "route: [llength $bar_blockages] M5 blockages on the grid bars over the SRAMs"

# Global route
# We let it finish with overflow so that the congestion report and map are
# written, and stop below if any is left. The router writes the report only
# when it finds congestion, so an old one goes first. On full run 17's
# placement 30 congestion iterations left 11 units of overflow at the SRAM
# strip's lower edge, and the router reached none at its 64th: the limit is
# 100.
file delete $results/5_route.congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $results/5_route.congestion.rpt \
  -allow_congestion -verbose
foreach blockage $bar_blockages {
  odb::dbObstruction_destroy $blockage
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slack "global route"

# Repair on global-route parasitics
# repair_design can put a buffer inside the SRAM strip, where the nearest free
# row lies beyond the legalizer's default window: three such buffers stopped
# the first run with DPL-0036, so we let it search the whole block (um).
# As at the tree stage, scan_en is freed so that its net is buffered too.
# The incremental routes run without -allow_congestion. With it, the router
# keeps an overflow instead of rerouting the nets around it, and after
# repair_design it took two new nets across the bottom bar of an SRAM on
# edges of zero capacity (GRT-0115). Detailed routing shorts such a net to
# VSS. Without it, the reroute after repair_design takes about half an hour
# here, and an overflow that it cannot clear stops the stage.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(ROUTE_SDC)
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental

# Bounded as at the tree stage
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 800 -verbose

# Hold is repaired at the tree stage only. Here, on global-route parasitics,
# the functional hold repair of the first full run brought TNS from -36.4
# to -3.42 ns by its 2,800th endpoint and then ran on without changing it;
# neither -max_iterations nor -max_buffer_percent stopped it within a pass.
# What is left is reported below and after detailed routing.

# The incremental routes write their congestion report to the file named by
# the full global route, so the picture and the gate below read that file.
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_slack "global route, repaired"
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $results/5_1_grt.hold.rpt
report_setup_by_unit $results/5_1_grt.units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $results/5_1_grt.guide
global_connect
write_db $results/5_1_grt.odb

# Congestion map
# The GUI here cannot draw offscreen, so KLayout draws the placement with the
# congestion report's markers on top.
write_def $results/5_1_grt.def
set script [open $results/5_1_grt.picture.py w]
puts $script [format {import os, pya, re
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = %s
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read("%s", options)
top = layout.top_cell()
marker = layout.layer(999, 0)
report = "%s"
for line in open(report) if os.path.exists(report) else []:
    found = re.findall(r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
    if "bbox" in line and len(found) == 2:
        (x0, y0), (x1, y1) = [(float(x), float(y)) for x, y in found]
        top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))
view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image("%s", 2400, 1240)} \
  "\[[join [lmap lef [concat $platform/lef/asap7_tech_1x_201209.lef \
    [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $platform/lef/fakeram_256x64.lef] {format {"%s"} [file normalize $lef]}] ,]\]" \
  [file normalize $results/5_1_grt.def] [file normalize $results/5_route.congestion.rpt] \
  [file normalize $results/5_1_grt.congestion.png]]
close $script
exec klayout -b -r $results/5_1_grt.picture.py

# Gate to detailed routing
# Detailed routing takes about half of the run at this size, so it starts
# only with no overflow left and the slow corner within 100 ps of the
# period. Closer misses are taken to the routed database, where the
# extracted figures and sign-off show every class of violation at once.
set overflow 0
if {[file exists $results/5_route.congestion.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} \
    [read [set congestion [open $results/5_route.congestion.rpt]]]]]
  close $congestion
}
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
puts [format "route: %d congested gcells after repair, slow-corner setup %.1f ps" $overflow $setup]
if {$overflow > 0 || $setup < -100} {
  error "route: stopped after global route; see $results/5_1_grt.units.rpt"
}
