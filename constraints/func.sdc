# Croaker-SRLR functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode keeps scan shift off, so the scan muxes and the clock-gate test enables are quiet.
set_case_analysis 0 [get_ports scan_en]
# The test mode is low in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {hreadyout hrdata[*] hresp irq}]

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

# pixel input from CDEF
set_input_delay {*}$core -max 380 [get_ports {cdef_valid cdef_data[*] cdef_eol cdef_eos}]
set_input_delay {*}$core -min 0 [get_ports {cdef_valid cdef_data[*] cdef_eol cdef_eos}]
set_output_delay {*}$core -max 380 [get_ports cdef_ready]
set_output_delay {*}$core -min 0 [get_ports cdef_ready]

# slice header and unit parameters
set_input_delay {*}$core -max 500 [get_ports {lrp_valid lrp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lrp_valid lrp_data[*]}]
set_output_delay {*}$core -max 500 [get_ports lrp_ready]
set_output_delay {*}$core -min 0 [get_ports lrp_ready]

# restored output
set_input_delay {*}$core -max 450 [get_ports dst_ready]
set_input_delay {*}$core -min 0 [get_ports dst_ready]
set_output_delay {*}$core -max 450 [get_ports {dst_valid dst_data[*] dst_keep[*] dst_eol dst_eos}]
set_output_delay {*}$core -min 0 [get_ports {dst_valid dst_data[*] dst_keep[*] dst_eol dst_eos}]

# core reset and the core's scan chains
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_in scan_in[$chain]
  lappend chain_out scan_out[$chain]
}
set_input_delay {*}$core -max 380 [get_ports [concat rst_n scan_en scan_mode $chain_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n scan_en scan_mode $chain_in]]
set_output_delay {*}$core -max 380 [get_ports $chain_out]
set_output_delay {*}$core -min 0 [get_ports $chain_out]

# AHB-Lite slave, interrupt and the fabric's scan chain
set_input_delay {*}$fabric -max 1100 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_output_delay {*}$fabric -max 1100 [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$fabric -max 380 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 380 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# clock-domain crossings
# clk and hclk are asynchronous. Every path between them belongs to the configuration and status handshake, whose data
# is held stable while the synchronised request or acknowledge is in flight, so we bound each direction to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric into the core.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check between asynchronous clocks, the two-flop synchronisers absorb the timing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same from the fabric into the core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
