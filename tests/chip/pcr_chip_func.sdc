set core_period 1111
set axi_period 2222
set ref_period 10000

# clocks
# the model stands the pll's outputs in for pins of its own, which the netlist leaves open
create_clock -name clk_core -period $core_period [get_pins u_top/pll_clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_pins u_top/pll_clk_axi]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_propagated_clock [all_clocks]

# the block's own uncertainty, whose 35 ps of setup hold the pll's jitter
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# the model's clock-to-output and forwarded clock arcs hold no variation, which the chip adds on the instance
# (Fansipan-PCR integration, section Timing with the model)
set_timing_derate -early -cell_delay 0.95 [get_cells u_top]
set_timing_derate -late -cell_delay 1.05 [get_cells u_top]

# reference crossings
# ref_rst_n also reaches synchronizers of the pll domains, bounded by one core period as in the block
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to [get_clocks {clk_core clk_axi}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {clk_core clk_axi}]
