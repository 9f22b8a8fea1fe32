# Constraints of the made-up case: one clock at the project's period, ports against the mean register arrival.
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
if {[file exists /opt/signoff/sdc.tcl]} {
    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]
} else {
    set core [list -clock clk]
}
set_input_delay {*}$core -max 300 [get_ports din]
set_input_delay {*}$core -min 100 [get_ports din]
set_output_delay {*}$core -max 300 [get_ports dout]
set_output_delay {*}$core -min 0 [get_ports dout]
