# Boundary, derates and exceptions shared by the functional and shift modes

# Clock tree
# The flow sources the mode file again once the tree is built, with
# ::clock_tree_built set, and the port budgets below then follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is characterized at the typical corner only, so we double
# its derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Beat bus
set beat_inputs [get_ports -filter "direction == input" ab_*]
set_input_delay {*}$core_outside -max 560 $beat_inputs
set_input_delay {*}$core_outside -min 0 $beat_inputs

# Beat bus ready and wave credit
set credit_outputs [get_ports {ab_ready ab_retire_seq*}]
set_output_delay {*}$core_outside -max 500 $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# L2 write
set_input_delay {*}$core_outside -max 500 [get_ports l2_ready]
set_input_delay {*}$core_outside -min 0 [get_ports l2_ready]

set l2_outputs [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_outside -max 625 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*] ring_out_ready ring_node_id[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets and scan
# These ports have no budget in the specification. We give the core side a fifth of
# the core period because core_rst_n also gates ab_ready and l2_valid on their way
# out, and that path must still cross the block within the output budgets.
set core_control_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 250 $core_control_inputs
set_input_delay {*}$core_outside -min 0 $core_control_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 250 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set ring_control_inputs [get_ports {ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_outside -max 4000 $ring_control_inputs
set_input_delay {*}$ring_outside -min 0 $ring_control_inputs

# Scan enable has the core side's budget only. It reaches the ring chain and
# the ring node's clock gates as well, and those paths are a crossing like
# any other from core_clk to ring_clk, bound below to one core period. A
# second budget against ring_clk would add a path from a 4 ns input delay
# to the core registers, which no bound of one core period can meet.

set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Ring crossings
# Requests and responses cross by four-phase handshakes through two-flop
# synchronizers, with their fields held until the acknowledge. We bound every
# path between the clocks to one core period, clock latency aside, in place of
# a setup check against edges that have no fixed relation.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so a hold check between them has no meaning. The
# synchronizers and the held fields cover it.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
