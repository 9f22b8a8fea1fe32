set scan_period 10000

# clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports ref_clk]

# the model's clock-to-output and forwarded clock arcs hold no variation, which the chip adds on the instance
# (Fansipan-PCR integration, section Timing with the model)
set_timing_derate -early -cell_delay 0.95 [get_cells u_top]
set_timing_derate -late -cell_delay 1.05 [get_cells u_top]
