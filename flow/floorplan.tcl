# Floorplan stage: outline, rows, tracks, SRAM strip, taps, pins, scan flops

# Outline targets
# The core was sized at RTL freeze from the frozen netlist at 50% and 2:1,
# and is fixed from then on. A later netlist only reports what it would need.
set utilization 0.50
set aspect_ratio 2.0
set frozen_core_width 255.096
set frozen_core_height 127.710
set core_margin 2.16

# SRAM strip
set sram_master fakeram_256x64
set pair_channel 12.0
set ring_corner_width 0.0
set halo_side 6.0
set halo_south 2.16
set min_tapped_row 14.0

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_verilog $::env(NETLIST)
link_design harbinger_oau

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 $sram_master instances, found [llength $srams]"
}

# Core and die
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: this netlist at %.0f%% and %.1f:1 needs a core of %.3f x %.3f um" \
  [expr {$utilization * 100}] $aspect_ratio $core_width $core_height]
if {$frozen_core_width > 0} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, at %.0f%% needs %.1f um2" \
  $cell_area $macro_area [expr {$utilization * 100}] $core_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# SRAM pairs, one 64-bit slice each
# A pair is bank 0 mirrored on the west and bank 1 on the east, so that both
# pin edges (M4, on the stock west side) face the channel between them.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set strip_width [expr {4 * $pair_width}]
if {$ring_corner_width <= 0} {
  set ring_corner_width [expr {$core_width - $strip_width}]
}
if {$ring_corner_width < 20.0} {
  error "floorplan: only $ring_corner_width um left west of the SRAM strip for the ring node"
}

# place_macro puts the M4 pins on track, which needs the origin on a
# multiple of the M4 pitch: round down, or the top leaves the core.
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set sram_y [expr {floor(($y1 - $sram_height) / $m4_pitch) * $m4_pitch}]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {bank\D{0,3}(\d+)} $name -> bank] || ![regexp {slice\D{0,3}(\d+)} $name -> slice]} {
    error "floorplan: cannot read bank and slice from $name"
  }
  set pair_x [expr {$x0 + $ring_corner_width + $slice * $pair_width}]
  if {$bank == 0} {
    set sram_x $pair_x
    set orient MY
  } else {
    set sram_x [expr {$pair_x + $sram_width + $pair_channel}]
    set orient R0
  }
  set sram_x [expr {round($sram_x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: slice %d bank %d %s at (%.3f, %.3f) %s" $slice $bank $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# Keep-outs and taps
# tapcell cuts the rows around each SRAM by the halo and caps every row end
# with a tap. The halo on the sides is half the pin channel, so the channel
# keeps no rows: they would be under 14 um and get no taps, and the channel
# is left to the SRAM pin routing and to the strip's continuous M6 straps.
# Row pieces shorter than that anywhere else are dropped as well.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_side -halo_width_y $halo_south -row_min_width $min_tapped_row

# The same keep-outs as hard blockages, so global placement sees them too
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_side * $dbu)}] \
    [expr {[$box yMin] - round($halo_south * $dbu)}] [expr {[$box xMax] + round($halo_side * $dbu)}] [$box yMax]
}

# Pins
source [file dirname [info script]]/pins.tcl

# Scan flops
source [file dirname [info script]]/scan.tcl
scan_swap_flops

write_db $results/1_floorplan.odb
