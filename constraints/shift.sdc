# Croaker-SRLR scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# both clocks shift at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en high, which selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The test mode is high in every test mode.
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they get twice the derate of the cells.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core-side ports and the core's scan chains
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_in scan_in[$chain]
  lappend chain_out scan_out[$chain]
}
set core_inputs [get_ports [concat cdef_valid cdef_data[*] cdef_eol cdef_eos lrp_valid lrp_data[*] dst_ready rst_n scan_en scan_mode $chain_in]]
set core_outputs [get_ports [concat cdef_ready lrp_ready dst_valid dst_data[*] dst_keep[*] dst_eol dst_eos $chain_out]]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric-side ports and the fabric's scan chain
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[16]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[16]}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock-domain crossings
# Each chain stays in one clock domain, so only the functional handshake paths cross. We keep the functional bound on them.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric into the core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks, the two-flop synchronisers absorb the timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same from the fabric into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
