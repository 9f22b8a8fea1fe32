source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
run_hook after_constraints
source $::env(SET_RC)

check_port_net_names
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires, which the timer takes from the written file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full -fields {slew} -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
with_scan_enable_free $scan_enable {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
}
source $flow_dir/clock_report.tcl
write_summary $reports/final.rpt clk_core {ss ff}
if {[info exists clock_report_clocks]} {
    write_clock_report $reports/final_clocks.rpt $clock_report_clocks {ss ff}
}
