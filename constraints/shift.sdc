# Scan shift mode, both clocks at 10 ns

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable is left free, so that its own paths to the SE pins and the
# clock gate test enables are timed against its budget, together with the
# chains (scan_en high) and the capture paths (scan_en low)

source constraints/harbinger_oau.sdc
