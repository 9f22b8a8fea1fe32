set period 10000
set outside 4000

# clock
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# shift mode selects the scan path and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the memories have only a typical view, so they take twice the derate of the cells
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports
# the functional ports are timed in shift too, because the scan flops check their data pin whatever scan_en is
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival scan_clk]
set_input_delay {*}$reference -max $outside [all_inputs -no_clocks]
set_input_delay {*}$reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$reference -max $outside [all_outputs]
set_output_delay {*}$reference -min 0 [all_outputs]
