set core_period 1111
set axi_period 2222
set ref_period 10000
set pll u_clocking/u_pll

# clocks
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# the pll is a black box, so the core clock starts at its output pin
create_clock -name clk_core -period $core_period [get_pins $pll/clk_core]

# the pll's divide-by-two output starts at its own pin, rising edges aligned with clk_core and timed with it as one pair
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_pins $pll/clk_axi]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# every bypass mux selects its pll or reference clock and the synchronized resets are live
set_case_analysis 0 [get_ports scan_mode]

# scan path and the clock gates' test enable are off
set_case_analysis 0 [get_ports scan_en]

# the scan clock is held low outside test, and no bypass mux selects it here
set_case_analysis 0 [get_ports scan_clk]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# ingress
set ingress_outside 500
set_input_delay {*}$core -max $ingress_outside [get_ports {ingress_valid ingress_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ingress_valid ingress_data[*]}]
set_output_delay {*}$core -max $ingress_outside [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]

# egress
set egress_outside 720
set_input_delay {*}$core -max $egress_outside [get_ports egress_ready]
set_input_delay {*}$core -min 0 [get_ports egress_ready]
set_output_delay {*}$core -max $egress_outside [get_ports {egress_valid egress_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {egress_valid egress_data[*]}]

# axi4-lite
set axi_outside 890
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max $axi_outside $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_outside $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan chains
# scan flops check their data pin whatever scan_en is, so the chain ports are timed here too,
# with the ingress budget of the bottom edge that they share
set core_chain_inputs {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_chain_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}$core -max $ingress_outside $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max $ingress_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# the last chain starts on the reference domain's flops, ahead of its lockup latch, so its input follows ref_clk
set ref [at_mean_arrival ref_clk]
set_input_delay {*}$ref -max $ingress_outside [get_ports {scan_in[19]}]
set_input_delay {*}$ref -min 0 [get_ports {scan_in[19]}]

# forwarded clocks
# the outside logic runs on these pins while the port budgets count from the mean register arrival, so each pin
# is timed as data against that mean, and both its edges must stay within the window around the clock's own edges
set window 100

# before the tree the registers see an ideal clock, so the window also takes the expected 300 ps of insertion delay
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set window [expr {$window + 300}]
}
foreach {port clock period} [list clk_core_out $core $core_period clk_axi_out $axi $axi_period] {
    set half [expr {$period / 2.0}]
    set_output_delay {*}$clock -rise -max [expr {$period - $window}] [get_ports $port]
    set_output_delay {*}$clock -rise -min $window [get_ports $port]
    set_output_delay {*}$clock -fall -max [expr {$half - $window}] [get_ports $port]
    set_output_delay {*}$clock -fall -min [expr {$window - $half}] [get_ports $port]
}

# resets
set reset_ports [get_ports {core_rst_n axi_rst_n ref_rst_n}]
set_input_delay -clock clk_core 0 [get_ports core_rst_n]
set_input_delay -clock clk_axi 0 [get_ports axi_rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]

# The reset pins are asserted asynchronously. They reach the asynchronous pins of the synchronizers and reset
# registers, and through their clear arcs the handshake gates of the ports, the registered copy of the AXI reset and
# logic in which the same reset clears every register whose value is used after it. No register that a reset keeps
# loads from them, so their delay is bounded instead of timed to a clock.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports

# the synchronizers resolve the release, so removal and hold are not timed from the reset pins
set_false_path -hold -from $reset_ports

# pll lock
# lock is an asynchronous pll output that only synchronizers sample, so its delay is bounded instead of timed
set_max_delay -ignore_clock_latency $core_period -from [get_pins $pll/lock]

# reference crossings
# clock-stop requests and divider acknowledges reach the pll domains through synchronizers, bounded by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to [get_clocks {clk_core clk_axi}]

# the reference clock is asynchronous to both pll outputs, so these crossings have no hold relation
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {clk_core clk_axi}]

# clock-stop acknowledges and divider requests reach the reference domain through synchronizers, bounded alike
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_core clk_axi}] -to [get_clocks ref_clk]

# no hold relation back into the asynchronous reference domain
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks ref_clk]
