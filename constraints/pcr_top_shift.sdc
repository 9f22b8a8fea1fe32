set period 10000
set outside 4000
set core_period 1111
set pll u_clocking/u_pll

# clock
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# all three bypass muxes select scan_clk and the synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]

# scan path selected and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# the reference clock reaches only the pll, whose outputs the bypass muxes shut out here
set_case_analysis 0 [get_ports ref_clk]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports
# every register runs on scan_clk and scan flops check their data pin whatever scan_en is,
# so the functional ports are timed against scan_clk too
# the reset pins get no delay, since scan_mode holds every synchronized reset inactive
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set forwarded [get_ports {clk_core_out clk_axi_out}]
set data_inputs [get_ports {ingress_valid ingress_data[*] egress_ready axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[*]}]
set data_outputs [get_ports {ingress_ready egress_valid egress_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[*]}]
set_input_delay {*}$scan -max $outside $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max $outside $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# forwarded clocks
# both carry scan_clk here and keep the functional window around its mean register arrival
set window 100

# before the tree the registers see an ideal clock, so the window also takes the expected 300 ps of insertion delay
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set window [expr {$window + 300}]
}
set half [expr {$period / 2.0}]
set_output_delay {*}$scan -rise -max [expr {$period - $window}] $forwarded
set_output_delay {*}$scan -rise -min $window $forwarded
set_output_delay {*}$scan -fall -max [expr {$half - $window}] $forwarded
set_output_delay {*}$scan -fall -min [expr {$window - $half}] $forwarded

# pll lock
# lock is an asynchronous pll output that only synchronizers sample, so its delay is bounded instead of timed
set_max_delay -ignore_clock_latency $core_period -from [get_pins $pll/lock]
